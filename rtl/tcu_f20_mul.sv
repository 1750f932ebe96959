// 1-8-11 multiplier a * b, rounded once, in two stages.
module tcu_f20_mul (
  input  logic        clk,
  input  logic [19:0] a,
  input  logic [19:0] b,
  output logic [19:0] result
);

  // OPERANDS
  logic        a_zero, b_zero, a_inf, b_inf, a_nan, b_nan;
  logic [11:0] a_sig, b_sig;

  assign a_zero = a[18:11] == 8'h00;
  assign b_zero = b[18:11] == 8'h00;
  assign a_inf = a[18:11] == 8'hFF && a[10:0] == '0;
  assign b_inf = b[18:11] == 8'hFF && b[10:0] == '0;
  assign a_nan = a[18:11] == 8'hFF && a[10:0] != '0;
  assign b_nan = b[18:11] == 8'hFF && b[10:0] != '0;
  assign a_sig = {1'b1, a[10:0]};
  assign b_sig = {1'b1, b[10:0]};

  // PRODUCT
  logic [1:0][23:0] rows;

  tcu_booth_mul #(
    .A_WIDTH(12),
    .B_WIDTH(12)
  ) u_product (
    .multiplicand(a_sig),
    .multiplier  (b_sig),
    .rows        (rows)
  );

  // Stage registers carry an attribute that makes synthesis name each flop
  // after its stage register, not after another alias of the same net.
  (* stage_register *) logic [23:0] stage1_product;
  (* stage_register *) logic [8:0]  stage1_exp;
  (* stage_register *) logic        stage1_sign;
  (* stage_register *) logic        stage1_nan;
  (* stage_register *) logic        stage1_inf;
  (* stage_register *) logic        stage1_zero;

  always_ff @(posedge clk) begin
    stage1_product <= rows[0] + rows[1];
    stage1_exp <= {1'b0, a[18:11]} + {1'b0, b[18:11]};
    stage1_sign <= a[19] ^ b[19];
    stage1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    stage1_inf <= a_inf | b_inf;
    stage1_zero <= a_zero | b_zero;
  end

  // ROUND AND PACK
  // The product lies in [2^22, 2^24); its top bit picks the rounding position.
  logic signed [9:0] exponent;
  logic [19:0]       packed_result;

  assign exponent = $signed({1'b0, stage1_exp}) - 10'sd127 + $signed({9'b0, stage1_product[23]});

  tcu_round_pack #(
    .FRACTION (11),
    .EXP_WIDTH(10)
  ) u_round (
    .sign     (stage1_sign),
    .exponent (exponent),
    .fraction (stage1_product[23] ? stage1_product[22:12] : stage1_product[21:11]),
    .round_bit(stage1_product[23] ? stage1_product[11] : stage1_product[10]),
    .sticky   (stage1_product[23] ? |stage1_product[10:0] : |stage1_product[9:0]),
    .nan      (stage1_nan),
    .inf      (stage1_inf),
    .inf_sign (stage1_sign),
    .zero     (stage1_zero),
    .result   (packed_result)
  );

  (* stage_register *) logic [19:0] stage2_result;

  always_ff @(posedge clk) begin
    stage2_result <= packed_result;
  end

  assign result = stage2_result;

endmodule
