// Joins the tile records of each beat with its tag into the output register.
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

  logic [215:0] record_a;
  logic [215:0] record_b;
  logic         beat_valid;
  logic [38:0]  sequence_q;
  logic [38:0]  sequence_next_q;

  // RECORD OR
  // Idle tiles drive zeros and one pair at most is valid in a cycle.
  assign record_a = column_data[0] | column_data[2];
  assign record_b = column_data[1] | column_data[3];

  // The valid comes from the tag line, not from the tiles' res_valid: an OR
  // of sixteen valids from the far row could not also enable the sequence
  // count in the same cycle. Both fall in the same cycle by the tile contract.
  assign beat_valid = valid && !reset;

  // OUTPUT REGISTER
  // The records are zero when no tile is valid, but the tiles leave reset a
  // few cycles after the core, so the record bits are cleared by the reset.
  always_ff @(posedge clk) begin
    tex_valid <= beat_valid;
    if (reset) begin
      tex_data[431:0] <= 432'd0;
    end else begin
      tex_data[431:0] <= {record_b, record_a};
    end
    tex_data[479:432] <= beat_valid ? {sequence_q, last, second, slot} : 48'd0;
  end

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
