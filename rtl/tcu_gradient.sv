// Gradient transform: sixteen fused two-term products and eight sums per primitive.
module tcu_gradient (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // PRIMITIVE
  input  logic         open,
  input  logic [63:0]  in_pair,
  input  logic         beat_open,
  input  logic [255:0] beat_data,
  input  logic [6:0]   slot,

  // MATRIX
  input  logic [511:0] active,
  input  logic [127:0] copy_head,
  input  logic         swap_ready,
  input  logic         swap_now,

  // STATUS
  output logic         ready,
  output logic         idle,

  // COEFFICIENT WORD
  output logic         write_request,
  output logic [6:0]   write_slot,
  output logic [255:0] word
);

  logic         busy_q;
  logic [3:0]   step_q;
  logic [255:0] gradient_q;
  logic [63:0]  matrix_pair;
  logic [63:0]  gradient_pair;
  logic [255:0] gradient_source;
  logic [2:0]   step_word;
  logic         step_half;
  logic [31:0]  operand_a;
  logic [31:0]  operand_b;
  logic [31:0]  operand_c;
  logic [31:0]  operand_d;
  logic         issue_valid_q;
  logic [2:0]   issue_word_q;
  logic         issue_half_q;
  logic [31:0]  product;
  logic [31:0]  half_q;
  logic [31:0]  sum;
  logic [4:1]   product_valid_q;
  logic [2:0]   product_word_q [4:1];
  logic [4:1]   product_half_q;
  logic [3:1]   sum_valid_q;
  logic [2:0]   sum_word_q [3:1];
  logic         operand_clk;
  logic         gradient_clk;
  logic         half_clk;
  logic         half_load;
  logic [7:0]   word_load;
  logic [7:0]   word_clk;

  // ISSUE SEQUENCE
  // Issue 1 is captured in the cycle the gradient beat is accepted and issues
  // 2 to 16 in the following cycles, so the unit is busy for 15 cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= 1'b0;
      step_q <= 4'd0;
    end else if (busy_q) begin
      step_q <= step_q + 4'd1;
      busy_q <= step_q != 4'd15;
    end else if (open) begin
      busy_q <= 1'b1;
      step_q <= 4'd1;
    end
  end

  assign ready = !busy_q || step_q == 4'd15;
  assign idle = !busy_q;

  always_ff @(posedge clk) begin
    if (busy_q && step_q == 4'd15) begin
      write_slot <= slot;
    end
  end

  // GRADIENT HOLD
  tcu_clock_gate u_gradient_gate (
    .clk        (clk),
    .enable     (beat_open),
    .test_enable(scan_en),
    .gated_clk  (gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    gradient_q <= beat_data;
  end

  // OPERAND SELECT
  // Issue index j = step + 1 forms word (j - 1) / 2, half (j - 1) % 2, so the
  // row is word bits 1:0 and the axis is word bit 2.
  assign step_word = step_q[3:1];
  assign step_half = step_q[0];
  assign gradient_source = (step_q == 4'd1) ? beat_data : gradient_q;

  always_comb begin
    if (!busy_q) begin
      // The active copy changes at the end of the cycle after the swap, so a
      // gradient accepted in that cycle still reads the core copy.
      matrix_pair = (swap_ready || swap_now) ? copy_head[63:0] : active[63:0];
      gradient_pair = in_pair;
    end else begin
      if (step_q == 4'd1 && swap_now) begin
        matrix_pair = copy_head[127:64];
      end else begin
        matrix_pair = active[{step_word[1:0], step_half, 6'd0} +: 64];
      end
      gradient_pair = gradient_source[{step_word[2], step_half, 6'd0} +: 64];
    end
  end

  tcu_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (busy_q || open),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= matrix_pair[31:0];
    operand_c <= matrix_pair[63:32];
    operand_b <= gradient_pair[31:0];
    operand_d <= gradient_pair[63:32];
    issue_word_q <= busy_q ? step_word : 3'd0;
    issue_half_q <= busy_q && step_half;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= busy_q || open;
    end
  end

  // PRODUCTS
  tcu_fma2 u_fma2 (
    .clk   (clk),
    .a     (operand_a),
    .b     (operand_b),
    .c     (operand_c),
    .d     (operand_d),
    .result(product)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid_q <= '0;
    end else begin
      product_valid_q <= {product_valid_q[3:1], issue_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    product_word_q[1] <= issue_word_q;
    product_half_q[1] <= issue_half_q;
    for (int stage = 2; stage <= 4; stage++) begin
      product_word_q[stage] <= product_word_q[stage-1];
      product_half_q[stage] <= product_half_q[stage-1];
    end
  end

  // SUMS
  assign half_load = product_valid_q[4] && !product_half_q[4];

  tcu_clock_gate u_half_gate (
    .clk        (clk),
    .enable     (half_load),
    .test_enable(scan_en),
    .gated_clk  (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_q <= product;
  end

  tcu_fadd u_fadd (
    .clk   (clk),
    .a     (half_q),
    .b     (product),
    .result(sum)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid_q <= '0;
    end else begin
      sum_valid_q <= {sum_valid_q[2:1], product_valid_q[4] && product_half_q[4]};
    end
  end

  always_ff @(posedge clk) begin
    sum_word_q[1] <= product_word_q[4];
    sum_word_q[2] <= sum_word_q[1];
    sum_word_q[3] <= sum_word_q[2];
  end

  // COEFFICIENT WORD STAGING
  for (genvar index = 0; index < 8; index++) begin : g_word
    assign word_load[index] = sum_valid_q[3] && sum_word_q[3] == 3'(index);

    tcu_clock_gate u_word_gate (
      .clk        (clk),
      .enable     (word_load[index]),
      .test_enable(scan_en),
      .gated_clk  (word_clk[index])
    );

    logic [31:0] word_q;

    always_ff @(posedge word_clk[index]) begin
      word_q <= sum;
    end

    assign word[32*index +: 32] = word_q;
  end

  assign write_request = sum_valid_q[3] && sum_word_q[3] == 3'd7;

endmodule
