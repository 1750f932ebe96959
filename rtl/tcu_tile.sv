// One pixel lane: transform, reciprocal, projection and derivatives of a pixel every eight cycles.
module tcu_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pix_valid,
  input  logic [127:0] pix_data,
  input  logic         pix_epoch,
  input  logic [159:0] coef_data,
  input  logic         mat_we,
  input  logic         mat_bank,
  input  logic [3:0]   mat_index,
  input  logic [31:0]  mat_data,
  output logic         res_valid,
  output logic [215:0] res_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // FRAME
  // frame[t] is high in tile cycle t of a pixel, counted from its pix_valid.
  // Pixels are at least eight cycles apart, so every unit sees one pixel at a
  // time in each of its steps.
  logic [35:0] frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame[35:1] <= '0;
    end else begin
      frame[35:1] <= frame[34:0];
    end
  end

  assign frame[0] = pix_valid;

  // INPUT REGISTERS
  logic         pixel_clk, coef_clk;
  logic [127:0] pixel;
  logic         epoch;
  logic [159:0] coef;

  tcu_clock_gate u_pixel_gate (
    .clk        (clk),
    .enable     (pix_valid),
    .test_enable(scan_en),
    .gated_clk  (pixel_clk)
  );

  tcu_clock_gate u_coef_gate (
    .clk        (clk),
    .enable     (frame[25]),
    .test_enable(scan_en),
    .gated_clk  (coef_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel <= pix_data;
    epoch <= pix_epoch;
  end

  always_ff @(posedge coef_clk) begin
    coef <= coef_data;
  end

  // MATRIX PORT REGISTER
  // The bank elements sit behind 32 clock gates whose branches spread by about
  // 70 ps, more than one port budget can cover for both setup and hold. The
  // load is registered here, so an element is written at the end of the cycle
  // after its mat_we.
  logic        load_we;
  logic        load_bank;
  logic [3:0]  load_index;
  logic [31:0] load_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_we <= 1'b0;
    end else begin
      load_we <= mat_we;
    end
    load_bank <= mat_bank;
    load_index <= mat_index;
    load_data <= mat_data;
  end

  // TRANSFORM
  // Cycles 1 to 8 read the matrix and the pixel, and cycles 2 to 9 issue the
  // multiply-adds.
  // The row sums leave the adder in cycles 10 (q'), 12 (s'), 14 (t') and 16 (r').
  logic [31:0] row_sum;

  tcu_transform u_transform (
    .clk      (clk),
    .scan_en  (scan_en),
    .read     (frame[8:1]),
    .low_half (frame[6] | frame[8] | frame[10] | frame[12]),
    .pixel    (pixel),
    .epoch    (epoch),
    .mat_we   (load_we),
    .mat_bank (load_bank),
    .mat_index(load_index),
    .mat_data (load_data),
    .row_sum  (row_sum)
  );

  // RECIPROCAL
  // Issued in cycle 14 from the held q', so that 1/q' is held over the
  // projection issues (19 to 21) and the 1-8-11 copy is taken in cycle 25.
  logic [31:0] reciprocal;
  logic [19:0] reciprocal20;

  tcu_reciprocal u_reciprocal (
    .clk         (clk),
    .scan_en     (scan_en),
    .capture     (frame[10]),
    .run         (|frame[17:14]),
    .load        (frame[18]),
    .narrow_load (frame[25]),
    .row_sum     (row_sum),
    .reciprocal  (reciprocal),
    .reciprocal20(reciprocal20)
  );

  // PROJECTION
  // u, v and w are issued in cycles 19 to 21, leave the multiplier in 22 to 24
  // and move to the record in 29 to 31.
  logic [2:0][19:0] coord20;
  logic [2:0][31:0] coord;

  tcu_project u_project (
    .clk        (clk),
    .scan_en    (scan_en),
    .row_load   ({frame[16], frame[14], frame[12]}),
    .issue_next (frame[20:18]),
    .run        (|frame[23:19]),
    .coord_load (frame[24:22]),
    .record_load(frame[31:29]),
    .row_sum    (row_sum),
    .reciprocal (reciprocal),
    .coord20    (coord20),
    .coord      (coord)
  );

  // DERIVATIVES
  // Both lanes load the operands of u, v and w in cycles 26 to 28, issue them
  // in 27 to 29 and return them in 33 to 35.
  logic [5:0][19:0] derivative;

  tcu_derivative u_derivative (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (frame[28:26]),
    .result_load (frame[34:33]),
    .coef        (coef),
    .coord20     (coord20),
    .reciprocal20(reciprocal20),
    .derivative  (derivative)
  );

  // OUTPUT REGISTER
  // The record is masked to zero outside its cycle. The mask is held in 14
  // copies so that each drives at most 16 bits.
  logic [215:0] record;
  logic [13:0]  record_valid;

  assign record = {derivative, coord[2], coord[1], coord[0]};

  for (genvar copy = 0; copy < 14; copy++) begin : g_mask
    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid[copy] <= 1'b0;
      end else begin
        record_valid[copy] <= frame[34];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= frame[35];
    end
  end

  always_ff @(posedge clk) begin
    for (int bit_index = 0; bit_index < 216; bit_index++) begin
      res_data[bit_index] <= record[bit_index] & record_valid[bit_index / 16];
    end
  end

  // SCAN
  // The chains are stitched after placement; until then scan_out is tied low.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
