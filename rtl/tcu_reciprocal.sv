// Holds q' and returns 1/q' in FP32 and in 1-8-11.
module tcu_reciprocal (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        capture,       // q' leaves the transform
  input  logic        run,           // the reciprocal pipeline advances
  input  logic        load,          // 1/q' leaves the pipeline
  input  logic        narrow_load,   // the 1-8-11 copy is taken
  input  logic [31:0] row_sum,
  output logic [31:0] reciprocal,
  output logic [19:0] reciprocal20
);

  logic        capture_clk, run_clk, load_clk, narrow_clk;
  logic [31:0] denominator;
  logic [31:0] quotient;
  logic [19:0] narrow;

  tcu_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  tcu_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (run_clk)
  );

  tcu_clock_gate u_load_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (load_clk)
  );

  tcu_clock_gate u_narrow_gate (
    .clk        (clk),
    .enable     (narrow_load),
    .test_enable(scan_en),
    .gated_clk  (narrow_clk)
  );

  always_ff @(posedge capture_clk) begin
    denominator <= row_sum;
  end

  tcu_recip u_recip (
    .clk   (run_clk),
    .q     (denominator),
    .result(quotient)
  );

  always_ff @(posedge load_clk) begin
    reciprocal <= quotient;
  end

  tcu_cvt20 u_cvt20 (
    .value (reciprocal),
    .result(narrow)
  );

  always_ff @(posedge narrow_clk) begin
    reciprocal20 <= narrow;
  end

endmodule
