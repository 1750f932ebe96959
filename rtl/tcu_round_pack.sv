// Rounds a normalized significand to nearest even and packs it with its exponent and special cases.
module tcu_round_pack #(
  parameter int FRACTION  = 23,
  parameter int EXP_WIDTH = 11,
  localparam int WIDTH    = FRACTION + 9
) (
  input  logic                        sign,
  input  logic signed [EXP_WIDTH-1:0] exponent,   // biased exponent of the leading one
  input  logic [FRACTION-1:0]         fraction,   // bits below the leading one
  input  logic                        round_bit,
  input  logic                        sticky,
  input  logic                        nan,
  input  logic                        inf,
  input  logic                        inf_sign,
  input  logic                        zero,       // result is a zero of the given sign
  output logic [WIDTH-1:0]            result
);

  // Both outcomes of the rounding decision are packed in full, range checks
  // included, and the late sticky bit only drives the final select.
  logic                round_up;
  logic                all_ones;
  logic [FRACTION-1:0] incremented;
  logic [7:0]          exponent_up;
  logic                low, high, low_up, high_up;
  logic [WIDTH-1:0]    special, truncated, increased;

  // Running ANDs of the fraction by a Sklansky prefix tree, so that the
  // increment stays logarithmic in depth.
  localparam int LEVELS = $clog2(FRACTION);

  logic [LEVELS:0][FRACTION-1:0] prefix;

  assign prefix[0] = fraction;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    for (genvar index = 0; index < FRACTION; index++) begin : g_bit
      if ((index >> level) % 2 == 1) begin : g_merge
        assign prefix[level+1][index] = prefix[level][index]
                                      & prefix[level][((index >> level) << level) - 1];
      end else begin : g_pass
        assign prefix[level+1][index] = prefix[level][index];
      end
    end
  end

  assign round_up = round_bit & (sticky | fraction[0]);
  assign all_ones = prefix[LEVELS][FRACTION-1];
  assign incremented = fraction ^ {prefix[LEVELS][FRACTION-2:0], 1'b1};
  assign exponent_up = exponent[7:0] + 8'd1;
  assign low = exponent < 1;
  assign high = exponent > 254;
  assign low_up = all_ones ? exponent < 0 : low;
  assign high_up = all_ones ? exponent > 253 : high;

  always_comb begin
    if (nan) begin
      special = {1'b0, 8'hFF, 1'b1, (FRACTION - 1)'(0)};
    end else begin
      special = {inf_sign, 8'hFF, FRACTION'(0)};
    end

    if (zero || low) begin
      truncated = {sign, 8'h00, FRACTION'(0)};
    end else if (high) begin
      truncated = {sign, 8'hFF, FRACTION'(0)};
    end else begin
      truncated = {sign, exponent[7:0], fraction};
    end

    if (zero || low_up) begin
      increased = {sign, 8'h00, FRACTION'(0)};
    end else if (high_up) begin
      increased = {sign, 8'hFF, FRACTION'(0)};
    end else begin
      increased = {sign, all_ones ? exponent_up : exponent[7:0], incremented};
    end

    if (nan || inf) begin
      result = special;
    end else begin
      result = round_up ? increased : truncated;
    end
  end

endmodule
