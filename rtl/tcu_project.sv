// Projects s', t' and r' by 1/q' into u, v and w.
module tcu_project (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       row_load,      // s', t', r' leave the transform
  input  logic [2:0]       issue_next,    // u, v, w are issued in the next cycle
  input  logic             run,           // the multiplier pipeline advances
  input  logic [2:0]       coord_load,    // u, v, w leave the multiplier
  input  logic [2:0]       record_load,   // u, v, w move to the record
  input  logic [31:0]      row_sum,
  input  logic [31:0]      reciprocal,
  output logic [2:0][19:0] coord20,
  output logic [2:0][31:0] coord
);

  // ROW HOLDS
  logic [2:0][31:0] row_hold;

  for (genvar index = 0; index < 3; index++) begin : g_row
    logic        row_clk;
    logic [31:0] row_value;

    tcu_clock_gate u_gate (
      .clk        (clk),
      .enable     (row_load[index]),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_value <= row_sum;
    end

    assign row_hold[index] = row_value;
  end

  // OPERAND SELECT
  // One copy of each select drives each half of the operand.
  logic [1:0][2:0] select;
  logic [31:0]     numerator;

  for (genvar copy = 0; copy < 2; copy++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      select[copy] <= issue_next;
    end
  end

  always_comb begin
    numerator = '0;
    for (int index = 0; index < 3; index++) begin
      numerator[15:0] |= {16{select[0][index]}} & row_hold[index][15:0];
      numerator[31:16] |= {16{select[1][index]}} & row_hold[index][31:16];
    end
  end

  // MULTIPLY
  // 1/q' goes to the Booth recoder, which keeps its register's load low.
  logic        run_clk;
  logic [31:0] product;
  logic [19:0] product20;

  tcu_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (run_clk)
  );

  tcu_fmul u_fmul (
    .clk   (run_clk),
    .a     (numerator),
    .b     (reciprocal),
    .result(product)
  );

  tcu_cvt20 u_cvt20 (
    .value (product),
    .result(product20)
  );

  // COORDINATE HOLDS
  // A coordinate is held for the derivative issues and then moved to the record,
  // so that neither register has to live longer than the eight-cycle frame.
  for (genvar index = 0; index < 3; index++) begin : g_coord
    logic        coord_clk, record_clk;
    logic [31:0] coord_value, record_value;
    logic [19:0] narrow_value;

    tcu_clock_gate u_coord_gate (
      .clk        (clk),
      .enable     (coord_load[index]),
      .test_enable(scan_en),
      .gated_clk  (coord_clk)
    );

    tcu_clock_gate u_record_gate (
      .clk        (clk),
      .enable     (record_load[index]),
      .test_enable(scan_en),
      .gated_clk  (record_clk)
    );

    always_ff @(posedge coord_clk) begin
      coord_value <= product;
      narrow_value <= product20;
    end

    always_ff @(posedge record_clk) begin
      record_value <= coord_value;
    end

    assign coord20[index] = narrow_value;
    assign coord[index] = record_value;
  end

endmodule
