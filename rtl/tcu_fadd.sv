// FP32 adder a + b, rounded once, in three stages.
module tcu_fadd (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // OPERANDS
  logic a_zero, b_zero, a_inf, b_inf, a_nan, b_nan;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == '0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == '0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != '0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != '0;

  // SWAP AND ALIGN
  // Only the exponents pick the larger operand, so the difference can turn
  // negative when they are equal; the reversed difference covers that case and
  // is exact, since there is no shift. The window holds the larger significand
  // at bits 26:3 and folds everything of the smaller one below bit 1 into a
  // sticky bit at bit 0.
  logic [23:0] a_sig, b_sig;
  logic [8:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic        swap;
  logic [7:0]  distance;
  logic [4:0]  shift;
  logic [23:0] larger, smaller;
  logic [55:0] shifted;

  assign a_sig = a_zero ? '0 : {1'b1, a[22:0]};
  assign b_sig = b_zero ? '0 : {1'b1, b[22:0]};
  assign a_minus_b = {1'b0, a[30:23]} - {1'b0, b[30:23]};
  assign b_minus_a = b[30:23] - a[30:23];
  assign swap = a_minus_b[8];
  assign distance = swap ? b_minus_a : a_minus_b[7:0];
  assign shift = distance[7:5] != '0 ? 5'd31 : distance[4:0];
  assign larger = swap ? b_sig : a_sig;
  assign smaller = swap ? a_sig : b_sig;
  assign shifted = {smaller, 32'b0} >> shift;

  // Stage registers carry an attribute that makes synthesis name each flop
  // after its stage register, not after another alias of the same net.
  (* stage_register *) logic [26:0] stage1_larger;
  (* stage_register *) logic [26:0] stage1_smaller;
  (* stage_register *) logic [7:0]  stage1_exp;
  (* stage_register *) logic        stage1_sign;
  (* stage_register *) logic        stage1_subtract;
  (* stage_register *) logic        stage1_nan;
  (* stage_register *) logic        stage1_inf;
  (* stage_register *) logic        stage1_inf_sign;

  always_ff @(posedge clk) begin
    stage1_larger <= {larger, 3'b0};
    stage1_smaller <= {shifted[55:30], |shifted[29:0]};
    stage1_exp <= swap ? b[30:23] : a[30:23];
    stage1_sign <= swap ? b[31] : a[31];
    stage1_subtract <= a[31] ^ b[31];
    stage1_nan <= a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
    stage1_inf <= a_inf | b_inf;
    stage1_inf_sign <= a_inf ? a[31] : b[31];
  end

  // ADD AND COUNT LEADING ZEROS
  logic [27:0] forward;
  logic [26:0] reverse;
  logic        negative;
  logic [27:0] magnitude;
  logic [4:0]  leading;

  assign forward = stage1_subtract ? {1'b0, stage1_larger} - {1'b0, stage1_smaller}
                                   : {1'b0, stage1_larger} + {1'b0, stage1_smaller};
  assign reverse = stage1_smaller - stage1_larger;
  assign negative = stage1_subtract & forward[27];
  assign magnitude = negative ? {1'b0, reverse} : forward;

  tcu_lzc #(
    .WIDTH(28)
  ) u_lzc (
    .value(magnitude),
    .count(leading)
  );

  // The top bit of the count shifts the magnitude here, the rest in stage 3.
  logic [27:0] coarse;

  assign coarse = leading[4] ? magnitude << 16 : magnitude;

  (* stage_register *) logic [27:0] stage2_coarse;
  (* stage_register *) logic [4:0]  stage2_leading;
  (* stage_register *) logic [7:0]  stage2_exp;
  (* stage_register *) logic        stage2_sign;
  (* stage_register *) logic        stage2_nan;
  (* stage_register *) logic        stage2_inf;
  (* stage_register *) logic        stage2_inf_sign;

  always_ff @(posedge clk) begin
    stage2_coarse <= coarse;
    stage2_leading <= leading;
    stage2_exp <= stage1_exp;
    stage2_sign <= stage1_sign ^ negative;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
  end

  // NORMALIZE, ROUND AND PACK
  // The leading one drops out of the shift. Its biased exponent is
  // exp + 1 - leading, and a count of 28 marks an exact zero, which is +0.
  logic [26:0]       normalized;
  logic signed [9:0] exponent;
  logic              exact_zero;
  logic [31:0]       packed_result;

  assign normalized = 27'(stage2_coarse << stage2_leading[3:0]);
  assign exponent = $signed({2'b0, stage2_exp}) + 10'sd1 - $signed({5'b0, stage2_leading});
  assign exact_zero = stage2_leading == 5'd28;

  tcu_round_pack #(
    .FRACTION (23),
    .EXP_WIDTH(10)
  ) u_round (
    .sign     (stage2_sign & ~exact_zero),
    .exponent (exponent),
    .fraction (normalized[26:4]),
    .round_bit(normalized[3]),
    .sticky   (|normalized[2:0]),
    .nan      (stage2_nan),
    .inf      (stage2_inf),
    .inf_sign (stage2_inf_sign),
    .zero     (exact_zero),
    .result   (packed_result)
  );

  (* stage_register *) logic [31:0] stage3_result;

  always_ff @(posedge clk) begin
    stage3_result <= packed_result;
  end

  assign result = stage3_result;

endmodule
