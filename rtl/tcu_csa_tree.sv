// Carry-save reduction of partial-product rows by 3:2 compressors.
module tcu_csa_tree #(
  parameter int WIDTH    = 48,
  parameter int ROWS     = 13,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(int levels);
    int count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    while (count > OUT_ROWS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x, y, z, majority;
      assign x = level_rows[level][3*group];
      assign y = level_rows[level][3*group+1];
      assign z = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group] = x ^ y ^ z;
      assign majority = (x & y) | (x & z) | (y & z);
      assign level_rows[level+1][2*group+1] = WIDTH'({majority, 1'b0});
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_idle
      assign level_rows[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < rows_after(LEVELS)) begin : g_used
      assign reduced[row] = level_rows[LEVELS][row];
    end else begin : g_zero
      assign reduced[row] = '0;
    end
  end

endmodule
