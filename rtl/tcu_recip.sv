// Reciprocal by a 256-entry seed and one Newton-Raphson step, in four stages.
module tcu_recip (
  input  logic        clk,
  input  logic [31:0] q,
  output logic [31:0] result
);

  // SEED TABLE
  // S[i] = 2^21 / (513 + 2i) rounded half up, 4088 down to 2050.
  function automatic logic [255:0][11:0] seed_table();
    logic [255:0][11:0] table_entries;
    for (int index = 0; index < 256; index++) begin
      table_entries[index] = 12'((2 ** 22 + 513 + 2 * index) / (2 * (513 + 2 * index)));
    end
    return table_entries;
  endfunction

  localparam logic [255:0][11:0] SEED = seed_table();

  // OPERAND
  logic        q_zero, q_inf, q_nan;
  logic [23:0] significand;
  logic [11:0] stage0_seed;

  assign q_zero = q[30:23] == 8'h00;
  assign q_inf = q[30:23] == 8'hFF && q[22:0] == '0;
  assign q_nan = q[30:23] == 8'hFF && q[22:0] != '0;
  assign significand = {1'b1, q[22:0]};

  // Synthesis merges the register that drives q into this table and moves it
  // past the lookup, so in the tile the table output is a register in front of
  // stage 1 and takes the name given here.
  assign stage0_seed = SEED[q[22:15]];

  // ERROR TERM IN CARRY-SAVE FORM
  // E = 2^36 - M*S, taken as -(row0 + row1) = ~row0 + ~row1 + 2 modulo 2^36.
  logic [1:0][35:0] seed_rows;
  logic [35:0]      inverted_low, inverted_high;
  logic [34:0]      error_majority;

  tcu_booth_mul #(
    .A_WIDTH(24),
    .B_WIDTH(12)
  ) u_seed_product (
    .multiplicand(significand),
    .multiplier  (stage0_seed),
    .rows        (seed_rows)
  );

  assign inverted_low = ~seed_rows[0];
  assign inverted_high = ~seed_rows[1];
  assign error_majority = (inverted_low[34:0] & inverted_high[34:0])
                        | ((inverted_low[34:0] | inverted_high[34:0]) & 35'd2);

  // Stage registers carry an attribute that makes synthesis name each flop
  // after its stage register, not after another alias of the same net.
  (* stage_register *) logic [35:0] stage1_error_sum;
  (* stage_register *) logic [35:0] stage1_error_carry;
  (* stage_register *) logic [11:0] stage1_seed;
  (* stage_register *) logic [7:0]  stage1_exp;
  (* stage_register *) logic        stage1_sign;
  (* stage_register *) logic        stage1_zero;
  (* stage_register *) logic        stage1_inf;
  (* stage_register *) logic        stage1_nan;

  always_ff @(posedge clk) begin
    stage1_error_sum <= inverted_low ^ inverted_high ^ 36'd2;
    stage1_error_carry <= {error_majority, 1'b0};
    stage1_seed <= stage0_seed;
    stage1_exp <= q[30:23];
    stage1_sign <= q[31];
    stage1_zero <= q_zero;
    stage1_inf <= q_inf;
    stage1_nan <= q_nan;
  end

  // ERROR TERM
  logic [35:0] error;

  assign error = stage1_error_sum + stage1_error_carry;

  // S * E, PARTLY REDUCED
  logic [3:0][47:0] refine_rows;

  tcu_booth_mul #(
    .A_WIDTH (36),
    .B_WIDTH (12),
    .OUT_ROWS(4)
  ) u_refine (
    .multiplicand(error),
    .multiplier  (stage1_seed),
    .rows        (refine_rows)
  );

  (* stage_register *) logic [3:0][47:0] stage2_rows;
  (* stage_register *) logic [7:0]       stage2_exp;
  (* stage_register *) logic             stage2_sign;
  (* stage_register *) logic             stage2_zero;
  (* stage_register *) logic             stage2_inf;
  (* stage_register *) logic             stage2_nan;

  always_ff @(posedge clk) begin
    stage2_rows <= refine_rows;
    stage2_exp <= stage1_exp;
    stage2_sign <= stage1_sign;
    stage2_zero <= stage1_zero;
    stage2_inf <= stage1_inf;
    stage2_nan <= stage1_nan;
  end

  // REFINED RECIPROCAL Y
  logic [1:0][47:0] final_rows;
  logic [46:0]      refined;

  tcu_csa_tree #(
    .WIDTH(48),
    .ROWS (4)
  ) u_final (
    .rows   (stage2_rows),
    .reduced(final_rows)
  );

  assign refined = 47'(final_rows[0] + final_rows[1]);

  (* stage_register *) logic [46:0] stage3_refined;
  (* stage_register *) logic [7:0]  stage3_exp;
  (* stage_register *) logic        stage3_sign;
  (* stage_register *) logic        stage3_zero;
  (* stage_register *) logic        stage3_inf;
  (* stage_register *) logic        stage3_nan;

  always_ff @(posedge clk) begin
    stage3_refined <= refined;
    stage3_exp <= stage2_exp;
    stage3_sign <= stage2_sign;
    stage3_zero <= stage2_zero;
    stage3_inf <= stage2_inf;
    stage3_nan <= stage2_nan;
  end

  // ROUND AND PACK
  // Y leads at bit 46 or 45; the biased exponent is 253 - e or 252 - e.
  logic signed [9:0] exponent;
  logic [31:0]       packed_result;

  assign exponent = 10'sd252 + $signed({9'b0, stage3_refined[46]}) - $signed({2'b0, stage3_exp});

  tcu_round_pack #(
    .FRACTION (23),
    .EXP_WIDTH(10)
  ) u_round (
    .sign     (stage3_sign),
    .exponent (exponent),
    .fraction (stage3_refined[46] ? stage3_refined[45:23] : stage3_refined[44:22]),
    .round_bit(stage3_refined[46] ? stage3_refined[22] : stage3_refined[21]),
    .sticky   (stage3_refined[46] ? |stage3_refined[21:0] : |stage3_refined[20:0]),
    .nan      (stage3_nan),
    .inf      (stage3_zero),
    .inf_sign (stage3_sign),
    .zero     (stage3_inf),
    .result   (packed_result)
  );

  (* stage_register *) logic [31:0] stage4_result;

  always_ff @(posedge clk) begin
    stage4_result <= packed_result;
  end

  assign result = stage4_result;

endmodule
