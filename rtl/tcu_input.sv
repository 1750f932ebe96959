// Input register, beat framing and the registered in_ready.
module tcu_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_next,

  // INTERPOLATOR
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_data,

  // CONDITIONS FOR THE NEXT CYCLE
  input  logic         matrix_ready,
  input  logic         gradient_ready,
  input  logic         slot_free,
  input  logic         credit_ok,
  input  logic         pair_ok_idle,
  input  logic         pair_ok_take,

  // ACCEPTED THIS CYCLE
  output logic         open_any,
  output logic         open_quads,
  output logic         quad_first,
  output logic         quad_beat,

  // INPUT REGISTER
  output logic         beat_valid,
  output logic         beat_second,
  output logic         beat_last,
  output logic         beat_open,
  output logic [255:0] beat_data
);

  localparam logic [1:0] EXPECT_GRADIENT = 2'd0;
  localparam logic [1:0] EXPECT_FIRST = 2'd1;
  localparam logic [1:0] EXPECT_SECOND = 2'd2;

  logic [1:0] expect_q;
  logic [1:0] expect_next;
  logic       accept;
  logic       quad_second;
  logic       ready_first;
  logic       ready_next;

  // FRAMING
  assign accept = in_valid && in_ready;
  assign open_any = accept && expect_q == EXPECT_GRADIENT && in_first;
  assign open_quads = open_any && !in_last;
  assign quad_first = accept && expect_q == EXPECT_FIRST && !in_first;
  assign quad_second = accept && expect_q == EXPECT_SECOND;
  assign quad_beat = quad_first || quad_second;

  always_comb begin
    expect_next = expect_q;
    case (expect_q)
      EXPECT_GRADIENT: begin
        if (open_quads) begin
          expect_next = EXPECT_FIRST;
        end
      end
      EXPECT_FIRST: begin
        if (quad_first) begin
          expect_next = EXPECT_SECOND;
        end
      end
      default: begin
        if (quad_second) begin
          expect_next = in_last ? EXPECT_GRADIENT : EXPECT_FIRST;
        end
      end
    endcase
  end

  // READY FOR THE NEXT CYCLE
  // A second beat taken now moves the pair turn, so the pair check looks one pair further.
  assign ready_first = credit_ok && (quad_second ? pair_ok_take : pair_ok_idle);

  always_comb begin
    case (expect_next)
      EXPECT_GRADIENT: ready_next = matrix_ready && gradient_ready && slot_free;
      EXPECT_FIRST: ready_next = ready_first;
      default: ready_next = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_q <= EXPECT_GRADIENT;
    end else begin
      expect_q <= expect_next;
    end
  end

  // in_ready falls a cycle ahead of the reset register, so that no beat is
  // accepted in a cycle in which the core is in reset.
  always_ff @(posedge clk) begin
    if (reset || reset_next) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_open <= 1'b0;
    end else begin
      beat_valid <= quad_beat;
      beat_open <= open_quads;
    end
  end

  always_ff @(posedge clk) begin
    beat_second <= quad_second;
    beat_last <= in_last;
    beat_data <= in_data;
  end

endmodule
