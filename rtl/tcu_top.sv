// Control top of the texture-coordinate transform unit with its tiles and coefficient banks.
module tcu_top #(
  parameter int TILES = 16
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // INTERPOLATOR
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_data,

  // TEXTURE ADDRESS UNIT
  output logic         tex_valid,
  output logic [479:0] tex_data,
  input  logic         tex_credit,

  // MATRIX RING
  input  logic         ring_in_valid,
  input  logic [43:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [43:0]  ring_out_data,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [135:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [135:0] scan_out
);

  localparam int COLUMNS = 4;
  localparam int PAIRS = TILES / 2;
  localparam int WEST_PAIRS = (PAIRS + 1) / 2;
  localparam int EAST_PAIRS = PAIRS - WEST_PAIRS;

  // RESETS
  logic             reset;
  logic             reset_next;
  logic [TILES-1:0] tile_rst_n;
  logic             ring_rst_n_sync;
  logic             ring_reset;

  // INPUT
  logic             open_any;
  logic             open_quads;
  logic             quad_first;
  logic             quad_beat;
  logic             beat_valid;
  logic             beat_second;
  logic             beat_last;
  logic             beat_open;
  logic [255:0]     beat_data;
  logic             credit_ok;
  logic             slot_free;
  logic [6:0]       slot;
  logic             pair_ok_idle;
  logic             pair_ok_take;

  // GRADIENT AND BANKS
  logic             gradient_ready;
  logic             gradient_idle;
  logic             write_request;
  logic [6:0]       write_slot;
  logic [255:0]     word;
  logic             read_valid;
  logic [6:0]       read_slot;
  logic             select_valid;
  logic             select_bank;
  logic [1:0]       bank_ce;
  logic [1:0]       bank_we;
  logic [5:0]       bank_addr [2];
  logic [255:0]     bank_read [2];
  logic [159:0]     coef;

  // MATRIX
  logic             request;
  logic             acknowledge;
  logic [511:0]     shadow;
  logic             matrix_ready;
  logic             swap_ready;
  logic             swap_now;
  logic [511:0]     active;
  logic [127:0]     copy_head;
  logic             epoch;

  // TILE PORTS
  logic [TILES-1:0]   pix_valid;
  logic [127:0]       pix_data [COLUMNS];
  logic [COLUMNS-1:0] pix_epoch;
  logic [159:0]       coef_data [COLUMNS];
  logic [COLUMNS-1:0] mat_we;
  logic [COLUMNS-1:0] mat_bank;
  logic [3:0]         mat_index [COLUMNS];
  logic [31:0]        mat_data [COLUMNS];
  logic [TILES-1:0]   res_valid;
  logic [215:0]       res_data [TILES];
  logic [215:0]       column_record [COLUMNS][WEST_PAIRS+1] /* verilator split_var */;  // OR from a row south
  logic [7:0]         tile_scan_out [TILES];

  // OUTPUT
  logic [6:0]       out_slot;
  logic             out_valid;
  logic             out_second;
  logic             out_last;
  logic             release_slot;

  // RESETS
  tcu_reset #(
    .TILES(TILES)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .reset     (reset),
    .reset_next(reset_next),
    .tile_rst_n(tile_rst_n)
  );

  tcu_sync u_ring_reset_sync (
    .clk(ring_clk),
    .d  (ring_rst_n),
    .q  (ring_rst_n_sync)
  );

  assign ring_reset = !ring_rst_n_sync;

  // INPUT
  tcu_input u_input (
    .clk           (clk),
    .reset         (reset),
    .reset_next    (reset_next),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_data       (in_data),
    .matrix_ready  (matrix_ready),
    .gradient_ready(gradient_ready),
    .slot_free     (slot_free),
    .credit_ok     (credit_ok),
    .pair_ok_idle  (pair_ok_idle),
    .pair_ok_take  (pair_ok_take),
    .open_any      (open_any),
    .open_quads    (open_quads),
    .quad_first    (quad_first),
    .quad_beat     (quad_beat),
    .beat_valid    (beat_valid),
    .beat_second   (beat_second),
    .beat_last     (beat_last),
    .beat_open     (beat_open),
    .beat_data     (beat_data)
  );

  tcu_credit u_credit (
    .clk          (clk),
    .reset        (reset),
    .take         (quad_first),
    .credit_return(tex_credit),
    .credit_ok    (credit_ok)
  );

  tcu_slots u_slots (
    .clk         (clk),
    .reset       (reset),
    .open        (open_quads),
    .release_slot(release_slot),
    .slot        (slot),
    .slot_free   (slot_free)
  );

  // GRADIENT
  tcu_gradient u_gradient (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .open         (open_quads),
    .in_pair      (in_data[63:0]),
    .beat_open    (beat_open),
    .beat_data    (beat_data),
    .slot         (slot),
    .active       (active),
    .copy_head    (copy_head),
    .swap_ready   (swap_ready),
    .swap_now     (swap_now),
    .ready        (gradient_ready),
    .idle         (gradient_idle),
    .write_request(write_request),
    .write_slot   (write_slot),
    .word         (word)
  );

  // COEFFICIENT BANKS
  tcu_top_fetch u_fetch (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .write_request(write_request),
    .write_slot   (write_slot),
    .select_valid (select_valid),
    .select_bank  (select_bank),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_read    (bank_read),
    .coef         (coef)
  );

  tcu_sram u_bank_0 (
    .clk       (clk),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .write_data(word),
    .read_data (bank_read[0])
  );

  tcu_sram u_bank_1 (
    .clk       (clk),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .write_data(word),
    .read_data (bank_read[1])
  );

  // DISPATCH
  tcu_dispatch #(
    .TILES  (TILES),
    .COLUMNS(COLUMNS)
  ) u_dispatch (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .quad_beat   (quad_beat),
    .beat_valid  (beat_valid),
    .beat_second (beat_second),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .slot        (slot),
    .epoch       (epoch),
    .pair_ok_idle(pair_ok_idle),
    .pair_ok_take(pair_ok_take),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .pix_epoch   (pix_epoch),
    .coef_data   (coef_data),
    .coef        (coef),
    .read_valid  (read_valid),
    .read_slot   (read_slot),
    .select_valid(select_valid),
    .select_bank (select_bank),
    .out_valid   (out_valid),
    .out_slot    (out_slot),
    .out_second  (out_second),
    .out_last    (out_last)
  );

  // MATRIX
  tcu_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_reset    (ring_reset),
    .scan_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .acknowledge   (acknowledge),
    .request       (request),
    .shadow        (shadow)
  );

  tcu_matrix #(
    .COLUMNS(COLUMNS)
  ) u_matrix (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .request      (request),
    .shadow       (shadow),
    .acknowledge  (acknowledge),
    .open_any     (open_any),
    .gradient_idle(gradient_idle),
    .matrix_ready (matrix_ready),
    .swap_ready   (swap_ready),
    .swap_now     (swap_now),
    .active       (active),
    .copy_head    (copy_head),
    .epoch        (epoch),
    .mat_we       (mat_we),
    .mat_bank     (mat_bank),
    .mat_index    (mat_index),
    .mat_data     (mat_data)
  );

  // TILES
  // Tile 2p takes pixel A and tile 2p + 1 pixel B of pair p. The western
  // pairs sit in columns 0 and 1, the eastern pairs in columns 2 and 3.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int COLUMN = (tile / 2 >= WEST_PAIRS ? 2 : 0) + tile % 2;
    localparam int ROW = tile / 2 >= WEST_PAIRS ? tile / 2 - WEST_PAIRS : tile / 2;

    tcu_tile u_tile (
      .clk      (clk),
      .rst_n    (tile_rst_n[tile]),
      .pix_valid(pix_valid[tile]),
      .pix_data (pix_data[COLUMN]),
      .pix_epoch(pix_epoch[COLUMN]),
      .coef_data(coef_data[COLUMN]),
      .mat_we   (mat_we[COLUMN]),
      .mat_bank (mat_bank[COLUMN]),
      .mat_index(mat_index[COLUMN]),
      .mat_data (mat_data[COLUMN]),
      .res_valid(res_valid[tile]),
      .res_data (res_data[tile]),
      .scan_en  (scan_en),
      .scan_in  (scan_in[8 + 8*tile +: 8]),
      .scan_out (tile_scan_out[tile])
    );

    // A tile's chains reach the south pins only in shift mode. Held low otherwise, they are quiet
    // and carry no functional-mode path across the die.
    assign scan_out[8 + 8*tile +: 8] = tile_scan_out[tile] & {8{scan_en}};

    // Records run north on M7 over the column and are ORed in the channel
    // above each tile, so a row sends one bus up.
    tcu_record_or u_record (
      .tile_record(res_data[tile]),
      .below      (column_record[COLUMN][ROW+1]),
      .record     (column_record[COLUMN][ROW])
    );
  end

  // RECORD CHAIN ENDS
  for (genvar column = 0; column < COLUMNS; column++) begin : g_chain_end
    localparam int ROWS = column < 2 ? WEST_PAIRS : EAST_PAIRS;

    for (genvar row = ROWS; row <= WEST_PAIRS; row++) begin : g_empty
      assign column_record[column][row] = '0;
    end
  end

  // Top chains are stitched by the scan flow. Chains of absent tiles read 0.
  assign scan_out[7:0] = 8'd0;

  if (TILES < 16) begin : g_scan_unused
    assign scan_out[135:8 + 8*TILES] = '0;
  end

  // OUTPUT
  tcu_collect u_collect (
    .clk         (clk),
    .reset       (reset),
    .valid       (out_valid),
    .column_data ('{column_record[0][0], column_record[1][0], column_record[2][0], column_record[3][0]}),
    .slot        (out_slot),
    .second      (out_second),
    .last        (out_last),
    .tex_valid   (tex_valid),
    .tex_data    (tex_data),
    .release_slot(release_slot)
  );

endmodule
