// Smoke bench for tcu_top with an identity matrix, one quad and a run of 8-quad primitives.
`timescale 1ns/1ps
module tcu_top_smoke_tb;

  localparam int PRIMITIVES = 6;
  localparam int QUADS = 8;
  localparam logic [31:0] ONE = 32'h3F800000;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic         tex_valid;
  logic [479:0] tex_data;
  logic         tex_credit = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [43:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [43:0]  ring_out_data;
  logic [135:0] scan_out;

  tcu_top dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_data       (in_data),
    .tex_valid     (tex_valid),
    .tex_data      (tex_data),
    .tex_credit    (tex_credit),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       (136'd0),
    .scan_out      (scan_out)
  );

  always #0.5 clk = !clk;
  always #2.0 ring_clk = !ring_clk;

  // STIMULUS QUEUE
  typedef struct packed {
    logic         first;
    logic         last;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    int          cycle;
    logic [47:0] tag;
  } expect_t;

  beat_t   beats [$];
  expect_t expected [$];
  int      cycle = 0;
  int      errors = 0;
  int      stalls = 0;
  int      outputs = 0;
  int      first_gradient = -1;
  bit      second_pending = 1'b0;
  int      first_cycle;
  int      slot_of_quads = -1;
  int      quad_number = 0;
  logic [7:0] credit_line = '0;

  // Exact FP32 bits of a small integer
  function automatic logic [31:0] float_of(input int value);
    int magnitude;
    int exponent;
    logic [31:0] bits;
    if (value == 0) return 32'd0;
    magnitude = value < 0 ? -value : value;
    exponent = 0;
    while ((magnitude >> exponent) > 1) exponent++;
    bits = {value < 0, 8'(127 + exponent), 23'((magnitude << (23 - exponent)) & 32'h7FFFFF)};
    return bits;
  endfunction

  function automatic logic [31:0] pixel_value(input int quad, input int index);
    return float_of(quad * 16 + index + 1);
  endfunction

  // RING LOAD
  task automatic ring_beat(input logic [3:0] element, input logic [31:0] value, input logic commit);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {6'd0, 1'b0, commit, element, value};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // INPUT DRIVER
  always @(negedge clk) begin
    if (beats.size() != 0) begin
      in_valid = 1'b1;
      in_first = beats[0].first;
      in_last = beats[0].last;
      in_data = beats[0].data;
    end else begin
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last = 1'b0;
      in_data = '0;
    end
    tex_credit = credit_line[3];
  end

  // MONITOR
  always @(posedge clk) begin
    credit_line <= {credit_line[6:0], tex_valid};
    if (in_valid && !in_ready && first_gradient >= 0) begin
      stalls++;
    end
    if (in_valid && in_ready) begin
      if (beats[0].first) begin
        if (first_gradient < 0) first_gradient = cycle;
        if (!beats[0].last) begin
          slot_of_quads++;
        end
      end else if (!second_pending) begin
        second_pending = 1'b1;
        first_cycle = cycle;
      end else begin
        second_pending = 1'b0;
        if (cycle != first_cycle + 1) begin
          $display("BENCH FAIL quad %0d second beat at %0d, first at %0d", quad_number, cycle, first_cycle);
          errors++;
        end
        expected.push_back('{first_cycle + 39, {39'(quad_number), beats[0].last, 1'b0, 7'(slot_of_quads)}});
        expected.push_back('{first_cycle + 40, {39'(quad_number), beats[0].last, 1'b1, 7'(slot_of_quads)}});
        quad_number++;
      end
      void'(beats.pop_front());
    end
    if (tex_valid) begin
      outputs++;
      if (expected.size() == 0) begin
        $display("BENCH FAIL unexpected output beat at cycle %0d", cycle);
        errors++;
      end else begin
        if (expected[0].cycle != cycle) begin
          $display("BENCH FAIL output beat at cycle %0d, expected at %0d", cycle, expected[0].cycle);
          errors++;
        end
        if (tex_data[479:432] != expected[0].tag) begin
          $display("BENCH FAIL tag %h, expected %h", tex_data[479:432], expected[0].tag);
          errors++;
        end
        // Every pixel has u = s / q with s and q nonzero, so a zero u means a lost record.
        if (tex_data[31:0] == 32'd0 || tex_data[247:216] == 32'd0) begin
          $display("BENCH FAIL empty pixel record at cycle %0d", cycle);
          errors++;
        end
        void'(expected.pop_front());
      end
    end else if (tex_data != '0) begin
      $display("BENCH FAIL tex_data not zero while tex_valid is low at cycle %0d", cycle);
      errors++;
    end
    if (ring_out_valid) begin
      $display("BENCH FAIL ring beat forwarded at cycle %0d: %h", cycle, ring_out_data);
      errors++;
    end
    cycle++;
  end

  // SEQUENCE
  initial begin
    logic [255:0] gradient;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    for (int element = 0; element < 16; element++) begin
      ring_beat(4'(element), (element % 5 == 0) ? ONE : 32'd0, element == 15);
    end

    // One primitive with one quad.
    gradient = {float_of(8), float_of(-7), 32'h3DCCCCCD, float_of(5),
                float_of(4), 32'hC0500000, 32'h3A83126F, 32'h3FC00000};
    beats.push_back('{1'b1, 1'b0, gradient});
    beats.push_back('{1'b0, 1'b0, {pixel_value(0, 7), pixel_value(0, 6), pixel_value(0, 5), pixel_value(0, 4),
                                   pixel_value(0, 3), pixel_value(0, 2), pixel_value(0, 1), pixel_value(0, 0)}});
    beats.push_back('{1'b0, 1'b1, {pixel_value(0, 15), pixel_value(0, 14), pixel_value(0, 13), pixel_value(0, 12),
                                   pixel_value(0, 11), pixel_value(0, 10), pixel_value(0, 9), pixel_value(0, 8)}});
    wait (beats.size() == 0);
    repeat (60) @(posedge clk);
    if (outputs != 2) begin
      $display("BENCH FAIL %0d output beats for the first quad", outputs);
      errors++;
    end
    stalls = 0;
    first_gradient = -1;

    // Primitives of eight quads, back to back.
    for (int number = 0; number < PRIMITIVES; number++) begin
      for (int k = 0; k < 8; k++) gradient[32*k +: 32] = float_of(number * 8 + k - 20);
      beats.push_back('{1'b1, 1'b0, gradient});
      for (int quad = 0; quad < QUADS; quad++) begin
        logic [255:0] beat_data;
        for (int k = 0; k < 8; k++) beat_data[32*k +: 32] = pixel_value(number * QUADS + quad + 1, k);
        beats.push_back('{1'b0, 1'b0, beat_data});
        for (int k = 0; k < 8; k++) beat_data[32*k +: 32] = pixel_value(number * QUADS + quad + 1, k + 8);
        beats.push_back('{1'b0, quad == QUADS - 1, beat_data});
      end
    end
    wait (beats.size() == 0);
    repeat (60) @(posedge clk);

    if (stalls != 0) begin
      $display("BENCH FAIL in_ready fell %0d times during 8-quad primitives", stalls);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d output beats missing", expected.size());
      errors++;
    end
    $display("FIGURE output_beats %0d", outputs);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
