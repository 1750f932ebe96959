// 1-8-11 fused a - b*c, rounded once, in four stages.
module tcu_f20_fms (
  input  logic        clk,
  input  logic [19:0] a,
  input  logic [19:0] b,
  input  logic [19:0] c,
  output logic [19:0] result
);

  // OPERANDS
  logic        a_zero, b_zero, c_zero, a_inf, b_inf, c_inf, a_nan, b_nan, c_nan;
  logic [11:0] a_sig, b_sig, c_sig;

  assign a_zero = a[18:11] == 8'h00;
  assign b_zero = b[18:11] == 8'h00;
  assign c_zero = c[18:11] == 8'h00;
  assign a_inf = a[18:11] == 8'hFF && a[10:0] == '0;
  assign b_inf = b[18:11] == 8'hFF && b[10:0] == '0;
  assign c_inf = c[18:11] == 8'hFF && c[10:0] == '0;
  assign a_nan = a[18:11] == 8'hFF && a[10:0] != '0;
  assign b_nan = b[18:11] == 8'hFF && b[10:0] != '0;
  assign c_nan = c[18:11] == 8'hFF && c[10:0] != '0;
  assign a_sig = {1'b1, a[10:0]};
  assign b_sig = b_zero ? '0 : {1'b1, b[10:0]};
  assign c_sig = c_zero ? '0 : {1'b1, c[10:0]};

  // CLASSES
  // The addend is a and the term is -(b*c).
  logic product_zero, product_inf, term_sign, subtract;

  assign product_zero = b_zero | c_zero;
  assign product_inf = b_inf | c_inf;
  assign term_sign = ~(b[19] ^ c[19]);
  assign subtract = a[19] ^ term_sign;

  // ADDEND ALIGNMENT
  // The window keeps the product at bits 26:3 and a at bits 40:29 shifted right
  // by 15 - delta, where delta = ea - (eb + ec - 127). Bits of a that fall below
  // bit 1 fold into a sticky bit at bit 0; bit j of a falls there when
  // j < shift - 28, which the trailing zeros of a tell beside the shift. Beyond
  // delta 15 the product lies wholly below the rounding position and only
  // counts as that sticky bit.
  logic signed [10:0] product_exp;
  logic signed [10:0] delta;
  logic signed [10:0] distance;
  logic signed [10:0] reference_exp;
  logic               product_sticky;
  logic [5:0]         addend_shift;
  logic [39:0]        addend_shifted;
  logic [3:0]         addend_trailing;
  logic               addend_sticky;
  logic [41:0]        addend_window;

  assign product_exp = $signed({3'b0, b[18:11]}) + $signed({3'b0, c[18:11]}) - 11'sd127;
  assign delta = $signed({3'b0, a[18:11]}) - product_exp;
  assign distance = 11'sd15 - delta;
  assign product_sticky = ~a_zero & ~product_zero & (delta > 11'sd15);

  always_comb begin
    if (a_zero) begin
      reference_exp = product_exp;
      addend_shift = 6'd0;
    end else if (product_zero) begin
      reference_exp = $signed({3'b0, a[18:11]});
      addend_shift = 6'd15;
    end else if (product_sticky) begin
      reference_exp = $signed({3'b0, a[18:11]}) - 11'sd15;
      addend_shift = 6'd0;
    end else begin
      reference_exp = product_exp;
      addend_shift = distance > 11'sd63 ? 6'd63 : distance[5:0];
    end
  end

  tcu_lzc #(
    .WIDTH(12)
  ) u_addend_trailing (
    .value({<<{a_sig}}),
    .count(addend_trailing)
  );

  assign addend_shifted = {a_zero ? 12'b0 : a_sig, 28'b0} >> addend_shift;
  assign addend_sticky = ~a_zero & ({3'b0, addend_trailing} + 7'd28 < {1'b0, addend_shift});
  assign addend_window = {1'b0, addend_shifted, addend_sticky};

  // PRODUCT
  logic [1:0][23:0] product_rows;

  tcu_booth_mul #(
    .A_WIDTH(12),
    .B_WIDTH(12)
  ) u_product (
    .multiplicand(b_sig),
    .multiplier  (c_sig),
    .rows        (product_rows)
  );

  logic [23:0]        stage1_product;
  logic [41:0]        stage1_addend;
  logic               stage1_product_sticky;
  logic signed [10:0] stage1_exp;
  logic               stage1_addend_sign;
  logic               stage1_term_sign;
  logic               stage1_subtract;
  logic               stage1_nan;
  logic               stage1_inf;
  logic               stage1_inf_sign;

  always_ff @(posedge clk) begin
    stage1_product <= product_rows[0] + product_rows[1];
    stage1_addend <= addend_window;
    stage1_product_sticky <= product_sticky;
    stage1_exp <= reference_exp;
    stage1_addend_sign <= a[19];
    stage1_term_sign <= term_sign;
    stage1_subtract <= subtract;
    stage1_nan <= a_nan | b_nan | c_nan | (b_inf & c_zero) | (b_zero & c_inf)
                | (a_inf & product_inf & subtract);
    stage1_inf <= a_inf | product_inf;
    stage1_inf_sign <= a_inf ? a[19] : term_sign;
  end

  // ADD
  // A negative difference has no sticky bit set, so the reversed one is exact.
  logic [42:0] product_window;
  logic [42:0] forward;
  logic [41:0] reverse;
  logic        negative;

  assign product_window = stage1_product_sticky ? 43'd1 : {16'b0, stage1_product, 3'b0};
  assign forward = stage1_subtract ? {1'b0, stage1_addend} - product_window
                                   : {1'b0, stage1_addend} + product_window;
  assign reverse = 42'(product_window - {1'b0, stage1_addend});
  assign negative = stage1_subtract & forward[42];

  logic [41:0]        stage2_magnitude;
  logic signed [10:0] stage2_exp;
  logic               stage2_sign;
  logic               stage2_nan;
  logic               stage2_inf;
  logic               stage2_inf_sign;

  always_ff @(posedge clk) begin
    stage2_magnitude <= negative ? reverse : forward[41:0];
    stage2_exp <= stage1_exp;
    stage2_sign <= negative ? stage1_term_sign : stage1_addend_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
  end

  // NORMALIZE
  // The leading one drops out of the shift. Its biased exponent is
  // exp + 16 - leading, and a count of 42 marks an exact zero, which is +0.
  logic [5:0]  leading;
  logic [40:0] normalized;
  logic        exact_zero;

  tcu_lzc #(
    .WIDTH(42)
  ) u_lzc (
    .value(stage2_magnitude),
    .count(leading)
  );

  assign normalized = 41'(stage2_magnitude << leading);
  assign exact_zero = leading == 6'd42;

  logic [10:0]        stage3_fraction;
  logic               stage3_round_bit;
  logic               stage3_sticky;
  logic signed [10:0] stage3_exp;
  logic               stage3_zero;
  logic               stage3_sign;
  logic               stage3_nan;
  logic               stage3_inf;
  logic               stage3_inf_sign;

  always_ff @(posedge clk) begin
    stage3_fraction <= normalized[40:30];
    stage3_round_bit <= normalized[29];
    stage3_sticky <= |normalized[28:0];
    stage3_exp <= stage2_exp + 11'sd16 - $signed({5'b0, leading});
    stage3_zero <= exact_zero;
    stage3_sign <= stage2_sign & ~exact_zero;
    stage3_nan <= stage2_nan;
    stage3_inf <= stage2_inf;
    stage3_inf_sign <= stage2_inf_sign;
  end

  // ROUND AND PACK
  logic [19:0] packed_result;

  tcu_round_pack #(
    .FRACTION (11),
    .EXP_WIDTH(11)
  ) u_round (
    .sign     (stage3_sign),
    .exponent (stage3_exp),
    .fraction (stage3_fraction),
    .round_bit(stage3_round_bit),
    .sticky   (stage3_sticky),
    .nan      (stage3_nan),
    .inf      (stage3_inf),
    .inf_sign (stage3_inf_sign),
    .zero     (stage3_zero),
    .result   (packed_result)
  );

  logic [19:0] stage4_result;

  always_ff @(posedge clk) begin
    stage4_result <= packed_result;
  end

  assign result = stage4_result;

endmodule
