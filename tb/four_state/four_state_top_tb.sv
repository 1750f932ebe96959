`timescale 1ps/100fs
// Reset check of the top netlist with its sixteen tiles in four states, with every flop starting unknown.
module four_state_top_tb;

  // TIMING
  localparam real HALF_PERIOD      = 471.5;    // clk of 943 ps
  localparam real RING_HALF_PERIOD = 2000.0;   // ring_clk of 4 ns
  localparam int  RESET_CYCLES     = 8;        // rst_n and ring_rst_n each low for 8 cycles of their own clock
  localparam int  TILES            = 16;

  // rst_n low at edge 0 leaves the synchronizer at edge 1. At edge 2 the core
  // reset register and the tiles' rst_n registers are set and in_ready is
  // cleared, and at edge 3 tex_valid and every res_valid are cleared. The
  // ring synchronizer clears ring_out_valid at ring edge 2 in the same way.
  localparam int  READY_FROM       = 3;
  localparam int  VALID_FROM       = 4;
  localparam int  RING_FROM        = 3;

  // Foreign ring beats and idle cycles are mixed into the matrix loads, and
  // a load is sent again this many ring cycles after its commit.
  localparam int  RING_PAUSE       = 40;

  int     seed = 1;
  int     cycles = 400;                        // clk cycles sampled after the release
  integer state = 1;
  int     last;
  int     ring_last = 1 << 30;
  int     cycle = 0;
  int     ring_cycle = 0;
  real    ring_phase;

  // CLOCKS AND RESETS
  // No cell model and no part of this bench sets a flop of the netlists, so
  // every flop holds x until it is loaded. Both clocks start high so that
  // cycle 0 is sampled before the first rising edge, and the ring phase has
  // a fraction that keeps its edges off the edges of clk.
  logic clk = 1'b1;
  logic ring_clk = 1'b1;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(HALF_PERIOD) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // PORTS
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [255:0] in_data = '0;
  logic         tex_credit = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [43:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [135:0] scan_in = '0;
  logic         in_ready;
  logic         tex_valid;
  logic [479:0] tex_data;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The top does not read the tiles' res_valid, so it is taken from inside.
  logic [TILES-1:0] res_valid;

  assign res_valid[0]  = dut.\g_tile[0].u_tile .res_valid;
  assign res_valid[1]  = dut.\g_tile[1].u_tile .res_valid;
  assign res_valid[2]  = dut.\g_tile[2].u_tile .res_valid;
  assign res_valid[3]  = dut.\g_tile[3].u_tile .res_valid;
  assign res_valid[4]  = dut.\g_tile[4].u_tile .res_valid;
  assign res_valid[5]  = dut.\g_tile[5].u_tile .res_valid;
  assign res_valid[6]  = dut.\g_tile[6].u_tile .res_valid;
  assign res_valid[7]  = dut.\g_tile[7].u_tile .res_valid;
  assign res_valid[8]  = dut.\g_tile[8].u_tile .res_valid;
  assign res_valid[9]  = dut.\g_tile[9].u_tile .res_valid;
  assign res_valid[10] = dut.\g_tile[10].u_tile .res_valid;
  assign res_valid[11] = dut.\g_tile[11].u_tile .res_valid;
  assign res_valid[12] = dut.\g_tile[12].u_tile .res_valid;
  assign res_valid[13] = dut.\g_tile[13].u_tile .res_valid;
  assign res_valid[14] = dut.\g_tile[14].u_tile .res_valid;
  assign res_valid[15] = dut.\g_tile[15].u_tile .res_valid;

  // CORE STIMULUS
  // Every input changes at the falling edge with random values, also during
  // the reset.
  always @(negedge clk) begin
    in_valid   <= $urandom(state) % 4 != 0;
    in_first   <= $urandom(state) % 8 == 0;
    in_last    <= $urandom(state) % 8 == 0;
    tex_credit <= $urandom(state) % 2;
    for (int word = 0; word < 8; word++) in_data[32 * word +: 32] <= $urandom(state);
    for (int word = 0; word < 5; word++) scan_in[32 * word +: 32] <= $urandom(state);
  end

  // RING STIMULUS
  // Random beats until the node leaves reset, then full matrix loads with
  // commits among foreign beats, which pass with reject set or a hop count.
  int element = 0;
  int pause = 0;

  always @(negedge ring_clk) begin
    int choice;
    choice = $urandom(state) % 8;
    if (ring_cycle < RESET_CYCLES + 2) begin
      ring_in_valid <= $urandom(state);
      ring_in_data  <= {$urandom(state), $urandom(state)};
    end else if (choice == 0) begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= '0;
    end else if (choice == 1 || pause > 0) begin
      ring_in_valid <= 1'b1;
      if ($urandom(state) % 2)
        ring_in_data <= {6'd0, 1'b1, 5'($urandom(state)), 32'($urandom(state))};
      else
        ring_in_data <= {6'(1 + $urandom(state) % 63), 1'b0, 5'($urandom(state)), 32'($urandom(state))};
    end else begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= {6'd0, 1'b0, element == 15, 4'(element), 32'($urandom(state))};
      element = element + 1;
      if (element == 16) begin
        element = 0;
        pause = RING_PAUSE;
      end
    end
    if (pause > 0 && ring_cycle >= RESET_CYCLES + 2) pause = pause - 1;
  end

  // CHECKS
  localparam int OUTPUTS = TILES + 3;

  bit power_up[OUTPUTS];
  int known_from[OUTPUTS];
  int unknown[OUTPUTS];
  int samples[OUTPUTS];
  int high[OUTPUTS];
  logic [OUTPUTS-1:0] outputs;

  assign outputs = {ring_out_valid, tex_valid, in_ready, res_valid};

  four_state_watch #(.NAME("in_ready"), .FROM(READY_FROM)) u_in_ready (
    .clock(clk), .cycle(cycle), .value(in_ready), .last(last),
    .power_up(power_up[TILES]), .known_from(known_from[TILES]), .unknown(unknown[TILES]), .samples(samples[TILES])
  );

  four_state_watch #(.NAME("tex_valid"), .FROM(VALID_FROM)) u_tex_valid (
    .clock(clk), .cycle(cycle), .value(tex_valid), .last(last),
    .power_up(power_up[TILES + 1]), .known_from(known_from[TILES + 1]), .unknown(unknown[TILES + 1]), .samples(samples[TILES + 1])
  );

  four_state_watch #(.NAME("ring_out_valid"), .FROM(RING_FROM)) u_ring_out_valid (
    .clock(ring_clk), .cycle(ring_cycle), .value(ring_out_valid), .last(ring_last),
    .power_up(power_up[TILES + 2]), .known_from(known_from[TILES + 2]), .unknown(unknown[TILES + 2]), .samples(samples[TILES + 2])
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    four_state_watch #(.NAME("res_valid"), .INDEX(tile), .FROM(VALID_FROM)) u_res_valid (
      .clock(clk), .cycle(cycle), .value(res_valid[tile]), .last(last),
      .power_up(power_up[tile]), .known_from(known_from[tile]), .unknown(unknown[tile]), .samples(samples[tile])
    );
  end

  // Cycles in which each output is high, to show the traffic reached it
  initial for (int index = 0; index < OUTPUTS; index++) high[index] = 0;

  always @(negedge clk)
    if (cycle <= last)
      for (int index = 0; index < TILES + 2; index++)
        if (outputs[index] === 1'b1) high[index] = high[index] + 1;

  always @(negedge ring_clk)
    if (ring_out_valid === 1'b1) high[TILES + 2] = high[TILES + 2] + 1;

  // Every tile result passes the output register with its tag, so a known
  // tex_valid follows the tiles' res_valid by one cycle. A mismatch would mean
  // that the zero-delay clock trees race the registers between the levels.
  logic any_result = 1'b0;
  int   wrong = 0;

  always @(negedge clk) begin
    if (cycle > VALID_FROM && cycle <= last && (tex_valid === 1'b0 || tex_valid === 1'b1)
        && (any_result === 1'b0 || any_result === 1'b1) && tex_valid !== any_result) begin
      if (wrong < 4) $display("FAIL tex_valid is %b in cycle %0d, tile results in cycle %0d are %b",
                              tex_valid, cycle, cycle - 1, res_valid);
      wrong = wrong + 1;
    end
    any_result = |res_valid;
  end

  // RESULT
  function automatic string label(int index);
    if (index < TILES) return $sformatf("res_valid[%0d]", index);
    if (index == TILES) return "in_ready";
    if (index == TILES + 1) return "tex_valid";
    return "ring_out_valid";
  endfunction

  initial begin
    int failed;
    int from;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = seed;
    last = RESET_CYCLES + cycles;
    ring_phase = 1.3 + $urandom(state) % 3990;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      begin
        #(ring_phase);
        forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
      end
      begin
        wait (cycle == RESET_CYCLES);
        #(50 + $urandom(state) % 800);
        rst_n = 1'b1;
      end
      begin
        wait (ring_cycle == RESET_CYCLES);
        #(100 + $urandom(state) % 3800);
        ring_rst_n = 1'b1;
      end
    join_none

    $display("four-state top: seed %0d, rst_n low in clk cycles 0 to %0d, ring_rst_n low in ring cycles 0 to %0d, sampled up to clk cycle %0d",
             seed, RESET_CYCLES - 1, RESET_CYCLES - 1, last);

    wait (cycle == last + 1);
    #1;
    failed = 0;
    $display("output              clock     must be known  known from  after release  unknown  samples  high");
    for (int index = 0; index < OUTPUTS; index++) begin
      from = index == TILES ? READY_FROM : index == TILES + 2 ? RING_FROM : VALID_FROM;
      $display("%-18s  %-8s  %13d  %10d  %13d  %7d  %7d  %4d", label(index), index == TILES + 2 ? "ring_clk" : "clk",
               from, known_from[index], known_from[index] - RESET_CYCLES, unknown[index], samples[index], high[index]);
      if (unknown[index] != 0) failed = failed + 1;
      else if (!power_up[index]) begin
        $display("FAIL %s is known in cycle 0, before any flop was loaded", label(index));
        failed = failed + 1;
      end else if (index == TILES + 2 ? samples[index] < ring_cycle - RING_FROM : samples[index] != last - from + 1) begin
        $display("FAIL %s sampled in %0d cycles only", label(index), samples[index]);
        failed = failed + 1;
      end
    end
    if (wrong != 0) begin
      $display("FAIL tex_valid differs from the tile results of the cycle before in %0d cycles", wrong);
      failed = failed + 1;
    end
    $display("four-state top: %0d passed, %0d failed", OUTPUTS + 1 - failed, failed);
    if (failed == 0) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL");
    $fatal(1);
  end

endmodule
