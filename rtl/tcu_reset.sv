// Core reset synchronizer and the reset pipeline to the tiles.
module tcu_reset #(
  parameter int TILES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             reset,
  output logic             reset_next,
  output logic [TILES-1:0] tile_rst_n
);

  logic rst_n_sync;

  tcu_sync u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  assign reset_next = !rst_n_sync;

  // One register for the core and one for each tile, so the core and the
  // tiles enter and leave reset on the same edge.
  always_ff @(posedge clk) begin
    reset <= reset_next;
    tile_rst_n <= {TILES{rst_n_sync}};
  end

endmodule
