// Forms the six screen-space derivatives of a pixel in 1-8-11, one lane per screen axis.
module tcu_derivative (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       load,          // the operands of coordinate j are loaded
  input  logic [1:0]       result_load,   // the results for coordinate j leave the lanes
  input  logic [7:0][19:0] coef,
  input  logic [2:0][19:0] coord20,
  input  logic [19:0]      reciprocal20,
  output logic [5:0][19:0] derivative
);

  // OPERAND REGISTERS
  // Lane a forms d[3a + j] = (c[4a + j] - coordinate j * c[4a + 3]) * 1/q' for
  // j = 0, 1, 2, issued in consecutive cycles from registers loaded the cycle
  // before.
  logic operand_clk;

  tcu_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (|load),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  for (genvar axis = 0; axis < 2; axis++) begin : g_lane
    logic [19:0] addend_next, coordinate_next;
    logic [19:0] addend, coordinate, slope;
    logic [19:0] difference;
    logic [19:0] scaled;

    always_comb begin
      addend_next = '0;
      coordinate_next = '0;
      for (int index = 0; index < 3; index++) begin
        addend_next |= {20{load[index]}} & coef[4 * axis + index];
        coordinate_next |= {20{load[index]}} & coord20[index];
      end
    end

    always_ff @(posedge operand_clk) begin
      addend <= addend_next;
      coordinate <= coordinate_next;
      slope <= coef[4 * axis + 3];
    end

    tcu_f20_fms u_fms (
      .clk   (clk),
      .a     (addend),
      .b     (coordinate),
      .c     (slope),
      .result(difference)
    );

    tcu_f20_mul u_mul (
      .clk   (clk),
      .a     (difference),
      .b     (reciprocal20),
      .result(scaled)
    );

    // RESULT HOLDS
    // The last coordinate's results go straight to the output register.
    for (genvar index = 0; index < 2; index++) begin : g_hold
      logic        hold_clk;
      logic [19:0] hold_value;

      tcu_clock_gate u_gate (
        .clk        (clk),
        .enable     (result_load[index]),
        .test_enable(scan_en),
        .gated_clk  (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        hold_value <= scaled;
      end

      assign derivative[3 * axis + index] = hold_value;
    end

    assign derivative[3 * axis + 2] = scaled;
  end

endmodule
