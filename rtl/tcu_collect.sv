// Registers each column's record at the foot of the band, and joins the two
// pixels' records with the registered tag on the tex_data pins.
module tcu_collect (
  input  logic             clk,
  input  logic             reset,

  // COLUMN RECORDS
  input  logic [215:0]     column_data [4],  // columns 0 and 2 hold pixel A, 1 and 3 pixel B

  // TAG
  input  logic             valid,
  input  logic [6:0]       slot,
  input  logic             second,
  input  logic             last,

  // TEXTURE ADDRESS UNIT
  output logic             tex_valid,
  output logic [479:0]     tex_data,
  output logic             release_slot
);

  logic [863:0] column_q;   // column c in bits 216 c + 215 to 216 c
  logic [47:0]  tag_q;
  logic [215:0] record_a;
  logic [215:0] record_b;
  logic         beat_valid;
  logic [38:0]  sequence_q;
  logic [38:0]  sequence_next_q;

  // COLUMN REGISTERS
  // Each column's record is registered where it leaves the array, and the ORs
  // across columns lie between these registers and the pins. Registered after
  // those ORs, the chain from the far row (three links over the tiles, then up
  // to 220 um across the band) missed by 100.8 ps at SS in the top's sign-off
  // on top-route-5. The ports see the same values in the same cycles.
  // The records are zero when no tile is valid, but the tiles leave reset a
  // few cycles after the core, so the column registers are cleared by the reset.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (reset) begin
        column_q[216*column +: 216] <= 216'd0;
      end else begin
        column_q[216*column +: 216] <= column_data[column];
      end
    end
  end

  // RECORD OR
  // Idle tiles drive zeros and one pair at most is valid in a cycle.
  assign record_a = column_q[0 +: 216] | column_q[432 +: 216];
  assign record_b = column_q[216 +: 216] | column_q[648 +: 216];

  // The valid comes from the tag line, not from the tiles' res_valid: an OR
  // of sixteen valids from the far row could not also enable the sequence
  // count in the same cycle. Both fall in the same cycle by the tile contract.
  assign beat_valid = valid && !reset;

  // OUTPUT
  // The tag is registered in the same cycle as the column records.
  always_ff @(posedge clk) begin
    tex_valid <= beat_valid;
    tag_q <= beat_valid ? {sequence_q, last, second, slot} : 48'd0;
  end

  assign tex_data = {tag_q, record_b, record_a};

  // QUAD SEQUENCE
  // The count moves on after each quad's second beat. The increment is
  // prepared a cycle ahead, since two second beats are never adjacent.
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_q <= 39'd0;
      sequence_next_q <= 39'd1;
    end else begin
      if (beat_valid && second) begin
        sequence_q <= sequence_next_q;
      end
      sequence_next_q <= sequence_q + 39'd1;
    end
  end

  assign release_slot = tex_valid && tex_data[439] && tex_data[440];

endmodule
