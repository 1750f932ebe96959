// Radix-4 Booth unsigned multiplier reduced to carry-save rows.
module tcu_booth_mul #(
  parameter int A_WIDTH  = 24,
  parameter int B_WIDTH  = 24,
  parameter int OUT_ROWS = 2,
  localparam int WIDTH   = A_WIDTH + B_WIDTH
) (
  input  logic [A_WIDTH-1:0]             multiplicand,
  input  logic [B_WIDTH-1:0]             multiplier,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows
);

  localparam int DIGITS = B_WIDTH / 2 + 1;
  localparam int TOP    = A_WIDTH + 1;
  localparam int WIDE   = WIDTH + 6;

  logic [2*DIGITS:0]               extended;
  logic [DIGITS-1:0]               one, two;
  logic [DIGITS-2:0]               negative;
  logic [DIGITS-1:0][WIDTH-1:0]    partial;

  // The digit selects are vectors, not wires of their own. A one-bit wire equal
  // to a multiplier bit would otherwise lend its name to the flop driving it.

  assign extended = {{(2 * DIGITS - B_WIDTH) {1'b0}}, multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       bits;
    logic [TOP-1:0]   magnitude;
    logic [TOP-1:0]   selected;

    assign bits = extended[2*digit+2:2*digit];
    assign one[digit] = bits[1] ^ bits[0];
    assign two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign magnitude = ({TOP{one[digit]}} & {1'b0, multiplicand})
                     | ({TOP{two[digit]}} & {multiplicand, 1'b0});
    assign selected = magnitude ^ {TOP{bits[2]}};

    // Sign extension is folded into a constant prefix, and the previous digit's
    // two's-complement carry sits in the free bit below this row.
    if (digit == 0) begin : g_first
      assign partial[digit] = WIDTH'(WIDE'({~bits[2], bits[2], bits[2], selected}));
    end else begin : g_next
      assign partial[digit] = WIDTH'((WIDE'({1'b1, ~bits[2], selected}) << (2 * digit))
                                   | (WIDE'(negative[digit-1]) << (2 * digit - 2)));
    end

    if (digit < DIGITS - 1) begin : g_negative
      assign negative[digit] = bits[2];
    end
  end

  tcu_csa_tree #(
    .WIDTH   (WIDTH),
    .ROWS    (DIGITS),
    .OUT_ROWS(OUT_ROWS)
  ) u_tree (
    .rows   (partial),
    .reduced(rows)
  );

endmodule
