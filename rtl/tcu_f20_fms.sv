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
  assign b_sig = {1'b1, b[10:0]};
  assign c_sig = {1'b1, c[10:0]};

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
  // The significands go to the multiplier unmasked, and a zero or sticky-only
  // product is cleared at the stage 1 register, off the multiplier's path.
  logic [1:0][23:0] product_rows;

  tcu_booth_mul #(
    .A_WIDTH(12),
    .B_WIDTH(12)
  ) u_product (
    .multiplicand(b_sig),
    .multiplier  (c_sig),
    .rows        (product_rows)
  );

  // Stage registers carry an attribute that makes synthesis name each flop
  // after its stage register, not after another alias of the same net.
  (* stage_register *) logic [23:0]        stage1_product;
  (* stage_register *) logic [41:0]        stage1_addend;
  (* stage_register *) logic               stage1_product_sticky;
  (* stage_register *) logic signed [10:0] stage1_exp;
  (* stage_register *) logic               stage1_addend_sign;
  (* stage_register *) logic               stage1_term_sign;
  (* stage_register *) logic               stage1_subtract;
  (* stage_register *) logic               stage1_nan;
  (* stage_register *) logic               stage1_inf;
  (* stage_register *) logic               stage1_inf_sign;

  always_ff @(posedge clk) begin
    stage1_product <= (product_zero | product_sticky) ? '0 : product_rows[0] + product_rows[1];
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
  // Both are registered, and the select waits for stage 3.
  logic [42:0] product_window;
  logic [42:0] forward;
  logic [41:0] reverse;

  assign product_window = {16'b0, stage1_product, 2'b0, stage1_product_sticky};
  assign forward = stage1_subtract ? {1'b0, stage1_addend} - product_window
                                   : {1'b0, stage1_addend} + product_window;
  assign reverse = 42'(product_window - {1'b0, stage1_addend});

  (* stage_register *) logic [41:0]        stage2_forward;
  (* stage_register *) logic [41:0]        stage2_reverse;
  (* stage_register *) logic               stage2_negative;
  (* stage_register *) logic signed [10:0] stage2_exp;
  (* stage_register *) logic               stage2_addend_sign;
  (* stage_register *) logic               stage2_term_sign;
  (* stage_register *) logic               stage2_nan;
  (* stage_register *) logic               stage2_inf;
  (* stage_register *) logic               stage2_inf_sign;

  always_ff @(posedge clk) begin
    stage2_forward <= forward[41:0];
    stage2_reverse <= reverse;
    stage2_negative <= stage1_subtract & forward[42];
    stage2_exp <= stage1_exp;
    stage2_addend_sign <= stage1_addend_sign;
    stage2_term_sign <= stage1_term_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
  end

  // COUNT AND COARSE SHIFT
  // The magnitude is shifted by the upper four bits of its leading-zero count
  // here and by the lower two in stage 4. A value and its negation have the
  // same trailing zeros, so the trailing count needs no select.
  logic [41:0] magnitude;
  logic [5:0]  leading;
  logic [5:0]  trailing;
  logic [41:0] coarse;

  assign magnitude = stage2_negative ? stage2_reverse : stage2_forward;

  tcu_lzc #(
    .WIDTH(42)
  ) u_lzc (
    .value(magnitude),
    .count(leading)
  );

  tcu_lzc #(
    .WIDTH(42)
  ) u_tzc (
    .value({<<{stage2_forward}}),
    .count(trailing)
  );

  assign coarse = magnitude << {leading[5:2], 2'b0};

  (* stage_register *) logic [41:0]        stage3_coarse;
  (* stage_register *) logic [5:0]         stage3_leading;
  (* stage_register *) logic [5:0]         stage3_trailing;
  (* stage_register *) logic signed [10:0] stage3_exp;
  (* stage_register *) logic               stage3_sign;
  (* stage_register *) logic               stage3_nan;
  (* stage_register *) logic               stage3_inf;
  (* stage_register *) logic               stage3_inf_sign;

  always_ff @(posedge clk) begin
    stage3_coarse <= coarse;
    stage3_leading <= leading;
    stage3_trailing <= trailing;
    stage3_exp <= stage2_exp;
    stage3_sign <= stage2_negative ? stage2_term_sign : stage2_addend_sign;
    stage3_nan <= stage2_nan;
    stage3_inf <= stage2_inf;
    stage3_inf_sign <= stage2_inf_sign;
  end

  // NORMALIZE, ROUND AND PACK
  // The leading one drops out of the shift. Its biased exponent is
  // exp + 16 - leading, and a count of 42 marks an exact zero, which is +0.
  // Bits below the rounding position exist when trailing + leading <= 28.
  logic [11:0]        normalized;
  logic signed [10:0] exponent;
  logic               exact_zero;
  logic [19:0]        packed_result;

  assign normalized = 12'((stage3_coarse << stage3_leading[1:0]) >> 29);
  assign exponent = stage3_exp + 11'sd16 - $signed({5'b0, stage3_leading});
  assign exact_zero = stage3_leading == 6'd42;

  tcu_round_pack #(
    .FRACTION (11),
    .EXP_WIDTH(11)
  ) u_round (
    .sign     (stage3_sign & ~exact_zero),
    .exponent (exponent),
    .fraction (normalized[11:1]),
    .round_bit(normalized[0]),
    .sticky   ({1'b0, stage3_trailing} + {1'b0, stage3_leading} <= 7'd28),
    .nan      (stage3_nan),
    .inf      (stage3_inf),
    .inf_sign (stage3_inf_sign),
    .zero     (exact_zero),
    .result   (packed_result)
  );

  (* stage_register *) logic [19:0] stage4_result;

  always_ff @(posedge clk) begin
    stage4_result <= packed_result;
  end

  assign result = stage4_result;

endmodule
