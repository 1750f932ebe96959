// Credit counter for the output beats held by the texture address unit.
module tcu_credit (
  input  logic clk,
  input  logic reset,
  input  logic take,
  input  logic credit_return,
  output logic credit_ok
);

  localparam logic [6:0] CREDITS = 7'd64;

  logic [6:0] count_q;
  logic       full;
  logic       counted;
  logic [6:0] count_up;
  logic [6:0] count_down;
  logic [6:0] count_net;

  // The sums are formed from the register alone, so take and tex_credit
  // only steer the final select. A return at the full count is dropped.
  assign full = count_q == CREDITS;
  assign counted = credit_return && !full;
  assign count_up = count_q + 7'd1;
  assign count_down = count_q - 7'd2;
  assign count_net = count_q - 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= CREDITS;
    end else if (take) begin
      count_q <= counted ? count_net : count_down;
    end else if (counted) begin
      count_q <= count_up;
    end
  end

  assign credit_ok = count_q[6:1] != 6'd0;

endmodule
