// Pair rotation, tile port registers and the tag delay line.
module tcu_dispatch #(
  parameter int TILES = 16,
  parameter int COLUMNS = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // INPUT
  input  logic               quad_beat,
  input  logic               beat_valid,
  input  logic               beat_second,
  input  logic               beat_last,
  input  logic [255:0]       beat_data,
  input  logic [6:0]         slot,
  input  logic               epoch,
  output logic               pair_ok_idle,
  output logic               pair_ok_take,

  // TILE PORTS
  output logic [TILES-1:0]   pix_valid,
  output logic [127:0]       pix_data [COLUMNS],
  output logic [COLUMNS-1:0] pix_epoch,
  output logic [159:0]       coef_data [COLUMNS],
  input  logic [159:0]       coef,

  // TAG TAPS
  output logic               read_valid,
  output logic [6:0]         read_slot,
  output logic               select_valid,
  output logic               select_bank,
  output logic               out_valid,
  output logic [6:0]         out_slot,
  output logic               out_second,
  output logic               out_last
);

  localparam int PAIRS = TILES / 2;
  localparam int WEST_PAIRS = (PAIRS + 1) / 2;
  localparam int READ_STAGE = 23;
  localparam int SELECT_STAGE = 25;
  localparam int COEF_STAGE = 26;
  localparam int OUT_STAGE = 38;
  localparam logic [PAIRS-1:0] EAST_PAIRS = {PAIRS{1'b1}} << WEST_PAIRS;

  logic [PAIRS-1:0] turn_q;
  logic [PAIRS-1:0] turn_next;
  logic [PAIRS-1:0] turn_after;
  logic [2:0]       busy_q [PAIRS];
  logic [PAIRS-1:0] free_next;
  logic [PAIRS-1:0] free_after;
  logic [PAIRS-1:0] beat_pair_q;
  logic             beat_east;
  logic [127:0]     pix_west_q [2];
  logic [127:0]     pix_east_q [2];
  logic [1:0]       epoch_west_q;
  logic [1:0]       epoch_east_q;
  logic [159:0]     coef_west_q [2];
  logic [159:0]     coef_east_q [2];
  logic             pix_west_clk;
  logic             pix_east_clk;
  logic             coef_west_clk;
  logic             coef_east_clk;
  logic             tag_valid_q [2:OUT_STAGE];
  logic             tag_east_q [2:COEF_STAGE];
  logic [6:0]       tag_slot_q [2:OUT_STAGE];
  logic             tag_second_q [2:OUT_STAGE];
  logic             tag_last_q [2:OUT_STAGE];

  // PAIR ROTATION
  // A pair takes a beat at most once in eight cycles. busy_q counts down from 7
  // after a beat, so a pair is free again when it reads 0.
  assign turn_next = {turn_q[PAIRS-2:0], turn_q[PAIRS-1]};
  assign turn_after = {turn_next[PAIRS-2:0], turn_next[PAIRS-1]};

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    assign free_next[pair] = busy_q[pair] <= 3'd1;
    assign free_after[pair] = busy_q[pair] <= 3'd2;

    always_ff @(posedge clk) begin
      if (reset) begin
        busy_q[pair] <= 3'd0;
      end else if (quad_beat && turn_q[pair]) begin
        busy_q[pair] <= 3'd7;
      end else if (busy_q[pair] != 3'd0) begin
        busy_q[pair] <= busy_q[pair] - 3'd1;
      end
    end
  end

  // The first beat goes to the pair in turn next cycle and the second beat to
  // the pair after it one cycle later.
  assign pair_ok_idle = (turn_q & free_next) != '0 && (turn_next & free_after) != '0;
  assign pair_ok_take = (turn_next & free_next) != '0 && (turn_after & free_after) != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_q <= {{(PAIRS-1){1'b0}}, 1'b1};
    end else if (quad_beat) begin
      turn_q <= turn_next;
    end
  end

  always_ff @(posedge clk) begin
    beat_pair_q <= turn_q;
  end

  assign beat_east = (beat_pair_q & EAST_PAIRS) != '0;

  // PIXEL STROBES
  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid <= '0;
    end else begin
      for (int tile = 0; tile < TILES; tile++) begin
        pix_valid[tile] <= beat_valid && beat_pair_q[tile/2];
      end
    end
  end

  // PIXEL COLUMNS
  // Columns 0 and 1 hold the even and odd tiles of the western pairs, columns
  // 2 and 3 those of the eastern pairs.
  tcu_clock_gate u_pix_west_gate (
    .clk        (clk),
    .enable     (beat_valid && !beat_east),
    .test_enable(scan_en),
    .gated_clk  (pix_west_clk)
  );

  tcu_clock_gate u_pix_east_gate (
    .clk        (clk),
    .enable     (beat_valid && beat_east),
    .test_enable(scan_en),
    .gated_clk  (pix_east_clk)
  );

  always_ff @(posedge pix_west_clk) begin
    pix_west_q[0] <= beat_data[127:0];
    pix_west_q[1] <= beat_data[255:128];
    epoch_west_q <= {2{epoch}};
  end

  always_ff @(posedge pix_east_clk) begin
    pix_east_q[0] <= beat_data[127:0];
    pix_east_q[1] <= beat_data[255:128];
    epoch_east_q <= {2{epoch}};
  end

  assign pix_data[0] = pix_west_q[0];
  assign pix_data[1] = pix_west_q[1];
  assign pix_data[2] = pix_east_q[0];
  assign pix_data[3] = pix_east_q[1];
  assign pix_epoch = {epoch_east_q, epoch_west_q};

  // TAG LINE
  // Beat 0 learns whether its quad is the last one when beat 1 reaches the
  // input register, one cycle behind it.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 2; stage <= OUT_STAGE; stage++) begin
        tag_valid_q[stage] <= 1'b0;
      end
    end else begin
      tag_valid_q[2] <= beat_valid;
      for (int stage = 3; stage <= OUT_STAGE; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_east_q[2] <= beat_east;
    tag_slot_q[2] <= slot;
    tag_second_q[2] <= beat_second;
    tag_last_q[2] <= beat_second && beat_last;
    tag_last_q[3] <= tag_last_q[2] || (!tag_second_q[2] && beat_valid && beat_second && beat_last);
    for (int stage = 3; stage <= COEF_STAGE; stage++) begin
      tag_east_q[stage] <= tag_east_q[stage-1];
    end
    for (int stage = 3; stage <= OUT_STAGE; stage++) begin
      tag_slot_q[stage] <= tag_slot_q[stage-1];
      tag_second_q[stage] <= tag_second_q[stage-1];
    end
    for (int stage = 4; stage <= OUT_STAGE; stage++) begin
      tag_last_q[stage] <= tag_last_q[stage-1];
    end
  end

  assign read_valid = tag_valid_q[READ_STAGE];
  assign read_slot = tag_slot_q[READ_STAGE];
  assign select_valid = tag_valid_q[SELECT_STAGE];
  assign select_bank = tag_slot_q[SELECT_STAGE][0];
  assign out_valid = tag_valid_q[OUT_STAGE];
  assign out_slot = tag_slot_q[OUT_STAGE];
  assign out_second = tag_second_q[OUT_STAGE];
  assign out_last = tag_last_q[OUT_STAGE];

  // COEFFICIENT COLUMNS
  tcu_clock_gate u_coef_west_gate (
    .clk        (clk),
    .enable     (tag_valid_q[COEF_STAGE] && !tag_east_q[COEF_STAGE]),
    .test_enable(scan_en),
    .gated_clk  (coef_west_clk)
  );

  tcu_clock_gate u_coef_east_gate (
    .clk        (clk),
    .enable     (tag_valid_q[COEF_STAGE] && tag_east_q[COEF_STAGE]),
    .test_enable(scan_en),
    .gated_clk  (coef_east_clk)
  );

  always_ff @(posedge coef_west_clk) begin
    coef_west_q[0] <= coef;
    coef_west_q[1] <= coef;
  end

  always_ff @(posedge coef_east_clk) begin
    coef_east_q[0] <= coef;
    coef_east_q[1] <= coef;
  end

  assign coef_data[0] = coef_west_q[0];
  assign coef_data[1] = coef_west_q[1];
  assign coef_data[2] = coef_east_q[0];
  assign coef_data[3] = coef_east_q[1];

endmodule
