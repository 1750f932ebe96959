// Watches one control output on its own clock and counts the cycles in which it is unknown.
module four_state_watch #(
  parameter NAME = "signal",
  parameter int INDEX = -1,  // bit of a vector output, if any
  parameter int FROM = 0     // first cycle in which the output must be known
) (
  input  logic clock,
  input  int   cycle,       // rising edges of clock so far
  input  logic value,
  input  int   last,        // last cycle sampled
  output bit   power_up,    // unknown in cycle 0
  output int   known_from,  // cycle after the last unknown sample
  output int   unknown,     // unknown samples from cycle FROM on
  output int   samples      // samples from cycle FROM on
);

  initial begin
    power_up = 1'b0;
    known_from = 0;
    unknown = 0;
    samples = 0;
  end

  // Cycle n is sampled at the falling edge before rising edge n, counting
  // the first rising edge as 0.
  always @(negedge clock) begin
    if (cycle <= last) begin
      if (value !== 1'b0 && value !== 1'b1) begin
        if (cycle == 0) power_up = 1'b1;
        known_from = cycle + 1;
        if (cycle >= FROM) begin
          if (unknown < 4 && INDEX < 0) $display("FAIL %s is %b in cycle %0d", NAME, value, cycle);
          if (unknown < 4 && INDEX >= 0) $display("FAIL %s[%0d] is %b in cycle %0d", NAME, INDEX, value, cycle);
          unknown = unknown + 1;
        end
      end
      if (cycle >= FROM) samples = samples + 1;
    end
  end

endmodule
