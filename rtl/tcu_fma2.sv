// Fused two-term product sum a*b + c*d, rounded once to FP32, in four stages.
module tcu_fma2 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [31:0] d,
  output logic [31:0] result
);

  // OPERANDS
  logic        a_zero, b_zero, c_zero, d_zero;
  logic        a_inf, b_inf, c_inf, d_inf;
  logic        a_nan, b_nan, c_nan, d_nan;
  logic [23:0] a_sig, b_sig, c_sig, d_sig;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign c_zero = c[30:23] == 8'h00;
  assign d_zero = d[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == '0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == '0;
  assign c_inf = c[30:23] == 8'hFF && c[22:0] == '0;
  assign d_inf = d[30:23] == 8'hFF && d[22:0] == '0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != '0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != '0;
  assign c_nan = c[30:23] == 8'hFF && c[22:0] != '0;
  assign d_nan = d[30:23] == 8'hFF && d[22:0] != '0;

  // A flushed input zeroes its product at the stage 1 register rather than at
  // the multiplier input, which keeps the exponent decode off the Booth path.
  assign a_sig = {1'b1, a[22:0]};
  assign b_sig = {1'b1, b[22:0]};
  assign c_sig = {1'b1, c[22:0]};
  assign d_sig = {1'b1, d[22:0]};

  // PRODUCT CLASSES
  logic       ab_nan, cd_nan, ab_inf, cd_inf, ab_zero, cd_zero;
  logic       ab_sign, cd_sign;
  logic [8:0] ab_exp, cd_exp;

  assign ab_nan = a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
  assign cd_nan = c_nan | d_nan | (c_inf & d_zero) | (c_zero & d_inf);
  assign ab_inf = a_inf | b_inf;
  assign cd_inf = c_inf | d_inf;
  assign ab_zero = a_zero | b_zero;
  assign cd_zero = c_zero | d_zero;
  assign ab_sign = a[31] ^ b[31];
  assign cd_sign = c[31] ^ d[31];
  assign ab_exp = {1'b0, a[30:23]} + {1'b0, b[30:23]};
  assign cd_exp = {1'b0, c[30:23]} + {1'b0, d[30:23]};

  // ALIGNMENT CONTROL
  logic       swap;
  logic [9:0] ab_minus_cd, cd_minus_ab;
  logic [9:0] distance;
  logic [5:0] shift;

  assign ab_minus_cd = {1'b0, ab_exp} - {1'b0, cd_exp};
  assign cd_minus_ab = {1'b0, cd_exp} - {1'b0, ab_exp};
  assign swap = ab_zero | (~cd_zero & ab_minus_cd[9]);
  assign distance = swap ? cd_minus_ab : ab_minus_cd;
  assign shift = distance[9:6] != '0 ? 6'd63 : distance[5:0];

  // STICKY BIT
  // Bit j of the smaller product falls below the window when j < distance - 3.
  // A product has as many trailing zeros as its operands together, so the sticky
  // bit is known here, beside the multipliers. Both outcomes of the swap are
  // compared at once.
  logic [4:0] a_trailing, b_trailing, c_trailing, d_trailing;
  logic [5:0] ab_trailing, cd_trailing;
  logic       ab_sticky, cd_sticky, sticky;

  tcu_lzc #(.WIDTH(24)) u_a_trailing (.value({<<{1'b1, a[22:0]}}), .count(a_trailing));
  tcu_lzc #(.WIDTH(24)) u_b_trailing (.value({<<{1'b1, b[22:0]}}), .count(b_trailing));
  tcu_lzc #(.WIDTH(24)) u_c_trailing (.value({<<{1'b1, c[22:0]}}), .count(c_trailing));
  tcu_lzc #(.WIDTH(24)) u_d_trailing (.value({<<{1'b1, d[22:0]}}), .count(d_trailing));

  assign ab_trailing = {1'b0, a_trailing} + {1'b0, b_trailing};
  assign cd_trailing = {1'b0, c_trailing} + {1'b0, d_trailing};
  assign ab_sticky = $signed({4'b0, ab_trailing}) + 10'sd3 < $signed(cd_minus_ab);
  assign cd_sticky = $signed({4'b0, cd_trailing}) + 10'sd3 < $signed(ab_minus_cd);
  assign sticky = ~ab_zero & ~cd_zero & (swap ? ab_sticky : cd_sticky);

  // STAGE 1: PRODUCTS IN CARRY-SAVE FORM
  logic [1:0][47:0] ab_rows, cd_rows;

  tcu_booth_mul #(
    .A_WIDTH(24),
    .B_WIDTH(24)
  ) u_ab (
    .multiplicand(a_sig),
    .multiplier  (b_sig),
    .rows        (ab_rows)
  );

  tcu_booth_mul #(
    .A_WIDTH(24),
    .B_WIDTH(24)
  ) u_cd (
    .multiplicand(c_sig),
    .multiplier  (d_sig),
    .rows        (cd_rows)
  );

  // Stage registers carry an attribute that makes synthesis name each flop
  // after its stage register, not after another alias of the same net.
  (* stage_register *) logic [1:0][47:0] stage1_ab_rows, stage1_cd_rows;
  (* stage_register *) logic             stage1_swap;
  (* stage_register *) logic [5:0]       stage1_shift;
  (* stage_register *) logic             stage1_sticky;
  (* stage_register *) logic [8:0]       stage1_exp;
  (* stage_register *) logic             stage1_sign;
  (* stage_register *) logic             stage1_subtract;
  (* stage_register *) logic             stage1_nan;
  (* stage_register *) logic             stage1_inf;
  (* stage_register *) logic             stage1_inf_sign;

  always_ff @(posedge clk) begin
    stage1_ab_rows <= ab_zero ? '0 : ab_rows;
    stage1_cd_rows <= cd_zero ? '0 : cd_rows;
    stage1_swap <= swap;
    stage1_shift <= shift;
    stage1_sticky <= sticky;
    stage1_exp <= swap ? cd_exp : ab_exp;
    stage1_sign <= swap ? cd_sign : ab_sign;
    stage1_subtract <= ab_sign ^ cd_sign;
    stage1_nan <= ab_nan | cd_nan | (ab_inf & cd_inf & (ab_sign ^ cd_sign));
    stage1_inf <= ab_inf | cd_inf;
    stage1_inf_sign <= ab_inf ? ab_sign : cd_sign;
  end

  // STAGE 2: PRODUCTS, SWAP AND ALIGN
  // The window holds the larger product at bits 51:4 and the smaller one shifted
  // right, with everything below bit 1 folded into the sticky bit at bit 0.
  // Both products are shifted, so the swap select comes after the shifters.
  logic [47:0] ab_product, cd_product;
  logic [50:0] ab_shifted, cd_shifted;

  assign ab_product = stage1_ab_rows[0] + stage1_ab_rows[1];
  assign cd_product = stage1_cd_rows[0] + stage1_cd_rows[1];
  assign ab_shifted = {ab_product, 3'b0} >> stage1_shift;
  assign cd_shifted = {cd_product, 3'b0} >> stage1_shift;

  (* stage_register *) logic [47:0] stage2_big;
  (* stage_register *) logic [51:0] stage2_small;
  (* stage_register *) logic [8:0]  stage2_exp;
  (* stage_register *) logic        stage2_sign;
  (* stage_register *) logic        stage2_subtract;
  (* stage_register *) logic        stage2_nan;
  (* stage_register *) logic        stage2_inf;
  (* stage_register *) logic        stage2_inf_sign;

  always_ff @(posedge clk) begin
    stage2_big <= stage1_swap ? cd_product : ab_product;
    stage2_small <= {stage1_swap ? ab_shifted : cd_shifted, stage1_sticky};
    stage2_exp <= stage1_exp;
    stage2_sign <= stage1_sign;
    stage2_subtract <= stage1_subtract;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
  end

  // STAGE 3: ADD AND COUNT LEADING ZEROS
  // The difference can only turn negative when no sticky bit is set, so the
  // reversed difference is exact.
  logic [52:0] big_window, small_extended;
  logic [52:0] forward, reverse;
  logic        negative;
  logic [5:0]  leading;

  assign big_window = {1'b0, stage2_big, 4'b0};
  assign small_extended = {1'b0, stage2_small};
  assign forward = stage2_subtract ? big_window - small_extended : big_window + small_extended;
  assign reverse = small_extended - big_window;
  assign negative = stage2_subtract & forward[52];

  // Both differences are counted at once, and the trailing count is the same
  // for a value and its negation.
  logic [5:0] forward_leading, reverse_leading, trailing;

  tcu_lzc #(
    .WIDTH(53)
  ) u_forward_lzc (
    .value(forward),
    .count(forward_leading)
  );

  tcu_lzc #(
    .WIDTH(53)
  ) u_reverse_lzc (
    .value(reverse),
    .count(reverse_leading)
  );

  tcu_lzc #(
    .WIDTH(53)
  ) u_tzc (
    .value({<<{forward}}),
    .count(trailing)
  );

  assign leading = negative ? reverse_leading : forward_leading;

  // The upper two bits of the count shift the difference here, and stage 4
  // shifts by the rest.
  logic [52:0] coarse;

  assign coarse = (negative ? reverse : forward) << {leading[5:4], 4'b0};

  (* stage_register *) logic [52:0] stage3_coarse;
  (* stage_register *) logic [5:0]  stage3_leading;
  (* stage_register *) logic [5:0]  stage3_trailing;
  (* stage_register *) logic [8:0]  stage3_exp;
  (* stage_register *) logic        stage3_sign;
  (* stage_register *) logic        stage3_nan;
  (* stage_register *) logic        stage3_inf;
  (* stage_register *) logic        stage3_inf_sign;

  always_ff @(posedge clk) begin
    stage3_coarse <= coarse;
    stage3_leading <= leading;
    stage3_trailing <= trailing;
    stage3_exp <= stage2_exp;
    stage3_sign <= stage2_sign ^ negative;
    stage3_nan <= stage2_nan;
    stage3_inf <= stage2_inf;
    stage3_inf_sign <= stage2_inf_sign;
  end

  // STAGE 4: NORMALIZE, ROUND AND PACK
  // The leading one drops out of the shift. Its biased exponent is
  // exp - leading - 125, and a count of 53 marks an exact zero, which is +0.
  // Bits below the rounding position exist when trailing + leading <= 27, which
  // is known without waiting for the shift.
  logic [23:0]        normalized;
  logic signed [10:0] exponent;
  logic               exact_zero;
  logic [31:0]        packed_result;

  assign normalized = 24'((stage3_coarse << stage3_leading[3:0]) >> 28);
  assign exponent = $signed({2'b0, stage3_exp}) - $signed({5'b0, stage3_leading}) - 11'sd125;
  assign exact_zero = stage3_leading == 6'd53;

  tcu_round_pack #(
    .FRACTION (23),
    .EXP_WIDTH(11)
  ) u_round (
    .sign     (stage3_sign & ~exact_zero),
    .exponent (exponent),
    .fraction (normalized[23:1]),
    .round_bit(normalized[0]),
    .sticky   ({1'b0, stage3_trailing} + {1'b0, stage3_leading} <= 7'd27),
    .nan      (stage3_nan),
    .inf      (stage3_inf),
    .inf_sign (stage3_inf_sign),
    .zero     (exact_zero),
    .result   (packed_result)
  );

  (* stage_register *) logic [31:0] stage4_result;

  always_ff @(posedge clk) begin
    stage4_result <= packed_result;
  end

  assign result = stage4_result;

endmodule
