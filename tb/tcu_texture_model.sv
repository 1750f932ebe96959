`timescale 1ns/1ps
// Texture address unit model that holds output beats and returns one credit a cycle by policy.
module tcu_texture_model (
  input  logic clk,
  input  logic rst_n,
  input  logic tex_valid,
  output logic tex_credit
);

  // POLICIES
  localparam int PROMPT   = 0;  // each beat returned a fixed delay after it arrives
  localparam int SLOW     = 1;  // one credit every interval cycles
  localparam int BURST    = 2;  // hold until burst beats, then return them back to back
  localparam int STARVE   = 3;  // return nothing
  localparam int RANDOM   = 4;  // return with a chance of percent in each cycle
  localparam int SPURIOUS = 5;  // a credit every cycle, held beats or not

  localparam int DEPTH = 64;

  int policy   = PROMPT;
  int delay    = 4;
  int interval = 6;
  int burst    = 40;
  int percent  = 50;

  // STATE
  longint cycle   = 0;
  longint arrived[$];
  int     held    = 0;
  int     peak    = 0;
  int     beats   = 0;
  int     credits = 0;
  int     errors  = 0;
  int     pause   = 0;
  bit     draining = 0;

  initial tex_credit = 1'b0;

  function automatic void reset_state();
    arrived.delete();
    held = 0;
    pause = 0;
    draining = 0;
  endfunction

  // The unit is reset with rst_n, so it drops what it holds and returns nothing while the pin is low.
  always @(negedge clk) begin
    bit give;

    cycle++;
    give = 1'b0;

    if (!rst_n) begin
      reset_state();
    end else begin
      if (tex_valid) begin
        arrived.push_back(cycle);
        held++;
        beats++;
        if (held > peak)
          peak = held;
        if (held > DEPTH) begin
          errors++;
          $display("BENCH ERROR cycle %0d: texture unit holds %0d beats, more than %0d", cycle, held, DEPTH);
        end
      end

      case (policy)
        PROMPT:
          give = held > 0 && cycle - arrived[0] >= delay;
        SLOW: begin
          if (pause > 0)
            pause--;
          give = held > 0 && pause == 0;
          if (give)
            pause = interval - 1;
        end
        BURST: begin
          if (held >= burst)
            draining = 1'b1;
          give = draining && held > 0;
          if (held == 0)
            draining = 1'b0;
        end
        STARVE:
          give = 1'b0;
        RANDOM:
          give = held > 0 && $urandom_range(99) < percent;
        SPURIOUS:
          give = 1'b1;
        default:
          give = 1'b0;
      endcase

      if (give && held > 0) begin
        void'(arrived.pop_front());
        held--;
      end
      if (give)
        credits++;
    end

    tex_credit <= give;
  end

endmodule
