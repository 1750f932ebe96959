// Forms the six screen-space derivatives of a pixel in 1-8-11, one lane per screen axis.
module tcu_derivative (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [2:0]       issue_next,    // coordinate j is issued in the next cycle
  input  logic [2:0]       result_load,   // the results for coordinate j leave the lanes
  input  logic [7:0][19:0] coef,
  input  logic [2:0][19:0] coord20,
  input  logic [19:0]      reciprocal20,
  output logic [5:0][19:0] derivative
);

  // ISSUE SELECT
  // Lane a forms d[3a + j] = (c[4a + j] - coordinate j * c[4a + 3]) * 1/q' for
  // j = 0, 1, 2 in consecutive cycles. The select is kept in four copies, one
  // for each half of the coordinate and of each lane's addend.
  logic [3:0][2:0] select;

  for (genvar copy = 0; copy < 4; copy++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      select[copy] <= issue_next;
    end
  end

  logic [19:0] coordinate;

  always_comb begin
    coordinate = '0;
    for (int index = 0; index < 3; index++) begin
      coordinate[9:0] |= {10{select[0][index]}} & coord20[index][9:0];
      coordinate[19:10] |= {10{select[1][index]}} & coord20[index][19:10];
    end
  end

  // LANES
  for (genvar axis = 0; axis < 2; axis++) begin : g_lane
    logic [19:0] addend;
    logic [19:0] difference;
    logic [19:0] scaled;

    always_comb begin
      addend = '0;
      for (int index = 0; index < 3; index++) begin
        addend[9:0] |= {10{select[2][index]}} & coef[4 * axis + index][9:0];
        addend[19:10] |= {10{select[3][index]}} & coef[4 * axis + index][19:10];
      end
    end

    tcu_f20_fms u_fms (
      .clk   (clk),
      .a     (addend),
      .b     (coordinate),
      .c     (coef[4 * axis + 3]),
      .result(difference)
    );

    tcu_f20_mul u_mul (
      .clk   (clk),
      .a     (difference),
      .b     (reciprocal20),
      .result(scaled)
    );

    // RESULT HOLDS
    for (genvar index = 0; index < 3; index++) begin : g_hold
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
  end

endmodule
