// Transforms a pixel by its epoch's matrix, one row at a time with q first.
module tcu_transform (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [7:0]   read,       // issue i reads its matrix elements in tile cycle 1 + i
  input  logic         low_half,   // the first half of a row leaves the multiply-add
  input  logic [127:0] pixel,
  input  logic         epoch,
  input  logic         mat_we,
  input  logic         mat_bank,
  input  logic [3:0]   mat_index,
  input  logic [31:0]  mat_data,
  output logic [31:0]  row_sum
);

  // MATRIX BANKS
  // Each element has its own clock gate, opened by a write to it, so a write
  // lands at the end of the cycle in which mat_we is high.
  logic [1:0][15:0][31:0] bank;

  for (genvar bank_index = 0; bank_index < 2; bank_index++) begin : g_bank
    for (genvar element = 0; element < 16; element++) begin : g_element
      logic        write;
      logic        element_clk;
      logic [31:0] element_value;

      assign write = mat_we && mat_bank == bank_index[0] && mat_index == element[3:0];

      tcu_clock_gate u_gate (
        .clk        (clk),
        .enable     (write),
        .test_enable(scan_en),
        .gated_clk  (element_clk)
      );

      always_ff @(posedge element_clk) begin
        element_value <= mat_data;
      end

      assign bank[bank_index][element] = element_value;
    end
  end

  // ELEMENT SELECT
  // Issue i works on row ROW_ORDER[i / 2] and columns 2h and 2h + 1 of half h = i % 2.
  localparam logic [3:0][1:0] ROW_ORDER = {2'd2, 2'd1, 2'd0, 2'd3};

  logic [31:0] left_element, right_element;

  always_comb begin
    left_element = '0;
    right_element = '0;
    for (int issue = 0; issue < 8; issue++) begin
      for (int bank_index = 0; bank_index < 2; bank_index++) begin
        if (read[issue] && epoch == bank_index[0]) begin
          left_element |= bank[bank_index][4 * ROW_ORDER[issue / 2] + 2 * (issue % 2)];
          right_element |= bank[bank_index][4 * ROW_ORDER[issue / 2] + 2 * (issue % 2) + 1];
        end
      end
    end
  end

  // OPERAND REGISTERS
  // The matrix elements enter the multipliers' Booth recoders and the pixel
  // values their partial-product selects. Issue i takes s and t for even i and
  // r and q for odd i.
  logic        operand_clk;
  logic        odd_issue;
  logic [31:0] left_matrix, right_matrix;
  logic [31:0] left_pixel, right_pixel;

  tcu_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (|read),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  assign odd_issue = read[1] | read[3] | read[5] | read[7];

  always_ff @(posedge operand_clk) begin
    left_matrix <= left_element;
    right_matrix <= right_element;
    left_pixel <= odd_issue ? pixel[95:64] : pixel[31:0];
    right_pixel <= odd_issue ? pixel[127:96] : pixel[63:32];
  end

  // MULTIPLY-ADD
  logic [31:0] half_sum;

  tcu_fma2 u_fma2 (
    .clk   (clk),
    .a     (left_pixel),
    .b     (left_matrix),
    .c     (right_pixel),
    .d     (right_matrix),
    .result(half_sum)
  );

  // ROW SUM
  logic        low_clk;
  logic [31:0] low_sum;

  tcu_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (low_half),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_sum <= half_sum;
  end

  tcu_fadd u_fadd (
    .clk   (clk),
    .a     (low_sum),
    .b     (half_sum),
    .result(row_sum)
  );

endmodule
