// Slot allocation and hold count for primitives with quads.
module tcu_slots (
  input  logic       clk,
  input  logic       reset,
  input  logic       open,
  input  logic       release_slot,
  output logic [6:0] slot,
  output logic       slot_free
);

  logic [6:0] next_slot_q;
  logic [7:0] held_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_slot_q <= 7'd0;
      held_q <= 8'd0;
    end else begin
      if (open) begin
        next_slot_q <= next_slot_q + 7'd1;
      end
      if (open && !release_slot) begin
        held_q <= held_q + 8'd1;
      end else if (release_slot && !open) begin
        held_q <= held_q - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      slot <= next_slot_q;
    end
  end

  // Slots are taken and released in order, so the next slot is held only
  // when all 128 are.
  assign slot_free = !held_q[7] || release_slot;

endmodule
