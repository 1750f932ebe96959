// FP32 multiplier a * b, rounded once, in three stages.
module tcu_fmul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  // OPERANDS
  logic        a_zero, b_zero, a_inf, b_inf, a_nan, b_nan;
  logic [23:0] a_sig, b_sig;

  assign a_zero = a[30:23] == 8'h00;
  assign b_zero = b[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == '0;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == '0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != '0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != '0;
  assign a_sig = {1'b1, a[22:0]};
  assign b_sig = {1'b1, b[22:0]};

  // PRODUCT IN CARRY-SAVE FORM
  // The multiplicand a is the operand with the wide fanout.
  logic [1:0][47:0] rows;

  tcu_booth_mul #(
    .A_WIDTH(24),
    .B_WIDTH(24)
  ) u_product (
    .multiplicand(a_sig),
    .multiplier  (b_sig),
    .rows        (rows)
  );

  // Stage registers carry an attribute that makes synthesis name each flop
  // after its stage register, not after another alias of the same net.
  (* stage_register *) logic [1:0][47:0] stage1_rows;
  (* stage_register *) logic [8:0]       stage1_exp;
  (* stage_register *) logic             stage1_sign;
  (* stage_register *) logic             stage1_nan;
  (* stage_register *) logic             stage1_inf;
  (* stage_register *) logic             stage1_zero;

  always_ff @(posedge clk) begin
    stage1_rows <= rows;
    stage1_exp <= {1'b0, a[30:23]} + {1'b0, b[30:23]};
    stage1_sign <= a[31] ^ b[31];
    stage1_nan <= a_nan | b_nan | (a_inf & b_zero) | (a_zero & b_inf);
    stage1_inf <= a_inf | b_inf;
    stage1_zero <= a_zero | b_zero;
  end

  // PRODUCT
  (* stage_register *) logic [47:0] stage2_product;
  (* stage_register *) logic [8:0]  stage2_exp;
  (* stage_register *) logic        stage2_sign;
  (* stage_register *) logic        stage2_nan;
  (* stage_register *) logic        stage2_inf;
  (* stage_register *) logic        stage2_zero;

  always_ff @(posedge clk) begin
    stage2_product <= stage1_rows[0] + stage1_rows[1];
    stage2_exp <= stage1_exp;
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_zero <= stage1_zero;
  end

  // ROUND AND PACK
  // The product lies in [2^46, 2^48); its top bit picks the rounding position.
  logic signed [9:0] exponent;
  logic [31:0]       packed_result;

  assign exponent = $signed({1'b0, stage2_exp}) - 10'sd127 + $signed({9'b0, stage2_product[47]});

  tcu_round_pack #(
    .FRACTION (23),
    .EXP_WIDTH(10)
  ) u_round (
    .sign     (stage2_sign),
    .exponent (exponent),
    .fraction (stage2_product[47] ? stage2_product[46:24] : stage2_product[45:23]),
    .round_bit(stage2_product[47] ? stage2_product[23] : stage2_product[22]),
    .sticky   (stage2_product[47] ? |stage2_product[22:0] : |stage2_product[21:0]),
    .nan      (stage2_nan),
    .inf      (stage2_inf),
    .inf_sign (stage2_sign),
    .zero     (stage2_zero),
    .result   (packed_result)
  );

  (* stage_register *) logic [31:0] stage3_result;

  always_ff @(posedge clk) begin
    stage3_result <= packed_result;
  end

  assign result = stage3_result;

endmodule
