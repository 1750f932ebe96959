// Checks a tile's ports and clock-gate enables cycle by cycle against the tile schedule.
module tcu_tile_monitor #(
  parameter bit DRIVER_RULES = 1'b1    // also judge the top's side of the matrix port
) (
  input logic         clk,
  input logic         rst_n,
  input logic         pix_valid,
  input logic         mat_we,
  input logic         mat_bank,
  input logic [3:0]   mat_index,
  input logic         res_valid,
  input logic [215:0] res_data,
  input logic         pixel_gate,
  input logic         coef_gate,
  input logic         operand_gate,
  input logic         low_gate,
  input logic         capture_gate,
  input logic         recip_run_gate,
  input logic         recip_load_gate,
  input logic         narrow_gate,
  input logic [2:0]   row_gate,
  input logic         project_run_gate,
  input logic [2:0]   coord_gate,
  input logic         lane_gate,
  input logic [3:0]   hold_gate,       // lane 0 holds 0 and 1, then lane 1
  input logic [31:0]  element_gate     // 16 * bank + element
);

  localparam int LAST_CYCLE  = 36;
  localparam int ERROR_LIMIT = 20;

  // PIXEL POSITIONS
  // stage[t] is high in a cycle in which a pixel is in tile cycle t. A pixel leaves the tile
  // at any cycle with rst_n low, except for its own cycle 0.
  logic [LAST_CYCLE:0] stage;
  logic [LAST_CYCLE:0] stage_before = '0;
  logic                rst_before   = 1'b1;
  logic                rst_before2  = 1'b1;
  logic                we_before    = 1'b0;
  logic                bank_before  = 1'b0;
  logic [3:0]          index_before = '0;
  bit                  powered      = 1'b0;
  longint              cycle        = 0;
  int                  errors       = 0;
  string               tile;

  initial tile = $sformatf("%m");

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("MONITOR ERROR %s cycle %0d: %s", tile, cycle, text);
  endfunction

  function automatic bit any(int first, int last);
    for (int t = first; t <= last; t++)
      if (stage[t])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void gate(string name, logic seen, logic expected, string cycles);
    if (seen !== expected)
      fail($sformatf("%s gate enable %b, expected %b (open in tile cycles %s only)", name, seen, expected, cycles));
  endfunction

  // CHECKS
  // Sampled at the falling edge, where every register shows the value of the cycle that began.
  always @(negedge clk) begin
    cycle++;
    stage[0] = pix_valid;
    for (int t = 1; t <= LAST_CYCLE; t++)
      stage[t] = stage_before[t - 1] && rst_before;

    if (powered) begin
      // ports
      if (res_valid !== stage[LAST_CYCLE])
        fail($sformatf("res_valid %b, expected %b", res_valid, stage[LAST_CYCLE]));
      if (!res_valid && res_data !== '0 && !(!rst_before && rst_before2))
        fail($sformatf("res_data %0h while res_valid is low", res_data));
      if (DRIVER_RULES && mat_we !== 1'b0 && !rst_before)
        fail("mat_we high in the cycle after a cycle with the tile's rst_n low");

      // clock gates
      gate("pixel", pixel_gate, stage[0], "0");
      gate("transform operand", operand_gate, any(1, 8), "1 to 8");
      gate("first-half hold", low_gate, stage[6] | stage[8] | stage[10] | stage[12], "6, 8, 10 and 12");
      gate("q' capture", capture_gate, stage[10], "10");
      gate("reciprocal pipeline", recip_run_gate, any(14, 17), "14 to 17");
      gate("reciprocal result", recip_load_gate, stage[18], "18");
      for (int k = 0; k < 3; k++)
        gate($sformatf("projection row %0d", k), row_gate[k], stage[12 + 2 * k], $sformatf("%0d", 12 + 2 * k));
      gate("projection pipeline", project_run_gate, any(19, 23), "19 to 23");
      for (int k = 0; k < 3; k++)
        gate($sformatf("projection result %0d", k), coord_gate[k], stage[22 + k], $sformatf("%0d", 22 + k));
      gate("coefficient", coef_gate, stage[25], "25");
      gate("1/q' F20 copy", narrow_gate, stage[25], "25");
      gate("derivative operand", lane_gate, any(26, 28), "26 to 28");
      for (int k = 0; k < 4; k++)
        gate($sformatf("lane %0d hold %0d", k / 2, k % 2), hold_gate[k], stage[33 + k % 2], $sformatf("%0d", 33 + k % 2));

      // matrix elements, written at the end of the cycle after their mat_we
      for (int k = 0; k < 32; k++)
        if (element_gate[k] !== (we_before && rst_before && bank_before == k / 16 && index_before == k % 16))
          fail($sformatf("bank %0d element %0d gate enable %b (mat_we %b, rst_n %b, bank %b, index %0d in the cycle before)",
                         k / 16, k % 16, element_gate[k], we_before, rst_before, bank_before, index_before));
    end

    if (rst_n === 1'b0)
      powered = 1'b1;
    stage_before = stage;
    rst_before2  = rst_before;
    rst_before   = rst_n;
    we_before    = mat_we;
    bank_before  = mat_bank;
    index_before = mat_index;
  end

  final begin
    if (errors > 0)
      $display("MONITOR FAIL %s: %0d errors", tile, errors);
  end

endmodule
