`timescale 1ps/100fs
// Reset check of the tile netlist in four states, with every flop starting unknown.
module four_state_tile_tb;

  // TIMING
  localparam real HALF_PERIOD  = 471.5;   // clk of 943 ps
  localparam int  RESET_CYCLES = 8;       // rst_n low in cycles 0 to 7, as the shortest core reset
  localparam int  VALID_FROM   = 1;       // res_valid takes its reset value at edge 0
  localparam int  LATENCY      = 36;      // res_valid follows pix_valid after this many cycles
  localparam int  PIXEL_GAP    = 8;

  int seed = 1;
  integer state = 1;
  int cycles = 400;                       // cycles sampled after the release
  int last;
  int cycle = 0;

  // CLOCK AND STIMULUS
  // No cell model and no part of this bench sets a flop of the netlist, so
  // every flop holds x until it is loaded. The clock starts high so that
  // cycle 0 is sampled before the first rising edge.
  logic         clk = 1'b1;
  logic         rst_n = 1'b0;
  logic         pix_valid = 1'b0;
  logic [127:0] pix_data = '0;
  logic         pix_epoch = 1'b0;
  logic [159:0] coef_data = '0;
  logic         mat_we = 1'b0;
  logic         mat_bank = 1'b0;
  logic [3:0]   mat_index = '0;
  logic [31:0]  mat_data = '0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic         res_valid;
  logic [215:0] res_data;
  logic [7:0]   scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  tcu_tile dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .pix_valid(pix_valid),
    .pix_data (pix_data),
    .pix_epoch(pix_epoch),
    .coef_data(coef_data),
    .mat_we   (mat_we),
    .mat_bank (mat_bank),
    .mat_index(mat_index),
    .mat_data (mat_data),
    .res_valid(res_valid),
    .res_data (res_data),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The tile's rst_n and pix_valid come from registers of the top, so they
  // change with the data at the falling edge. Pixels are at least eight
  // cycles apart, as the pair rotation keeps them.
  int pixel_wait = 0;
  bit pixel_at[0:65535];

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    rst_n     <= cycle >= RESET_CYCLES;
    pix_data  <= {$urandom(state), $urandom(state), $urandom(state), $urandom(state)};
    pix_epoch <= $urandom(state);
    coef_data <= {$urandom(state), $urandom(state), $urandom(state), $urandom(state), $urandom(state)};
    mat_we    <= $urandom(state);
    mat_bank  <= $urandom(state);
    mat_index <= $urandom(state);
    mat_data  <= $urandom(state);
    scan_in   <= $urandom(state);
    if (cycle >= RESET_CYCLES && pixel_wait == 0 && $urandom(state) % 3 == 0) begin
      pix_valid <= 1'b1;
      pixel_at[cycle] = 1'b1;
      pixel_wait = PIXEL_GAP - 1;
    end else begin
      pix_valid <= 1'b0;
      if (pixel_wait > 0) pixel_wait = pixel_wait - 1;
    end
  end

  // CHECKS
  bit power_up;
  int known_from, unknown, samples;
  int wrong = 0;
  int pulses = 0;

  four_state_watch #(.NAME("res_valid"), .FROM(VALID_FROM)) u_res_valid (
    .clock     (clk),
    .cycle     (cycle),
    .value     (res_valid),
    .last      (last),
    .power_up  (power_up),
    .known_from(known_from),
    .unknown   (unknown),
    .samples   (samples)
  );

  // A known res_valid must also keep the pipeline's latency, which shows that
  // the zero-delay clock tree does not race the registers.
  always @(negedge clk) begin
    if (cycle >= VALID_FROM && cycle <= last && (res_valid === 1'b0 || res_valid === 1'b1)) begin
      if (res_valid) pulses = pulses + 1;
      if (res_valid !== (cycle >= LATENCY && pixel_at[cycle - LATENCY])) begin
        if (wrong < 4) $display("FAIL res_valid is %b in cycle %0d, %0d cycles after pix_valid was %b",
                                res_valid, cycle, LATENCY, !res_valid);
        wrong = wrong + 1;
      end
    end
  end

  // RESULT
  initial begin
    int failed;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    state = seed;
    last = RESET_CYCLES + cycles;
    if (last + LATENCY > 65535) $fatal(1, "FAIL %0d cycles are more than the bench keeps", cycles);
    $display("four-state tile: seed %0d, rst_n low in cycles 0 to %0d, sampled up to cycle %0d", seed, RESET_CYCLES - 1, last);

    wait (cycle == last + 1);
    #1;
    $display("output              clock     must be known  known from  after release  unknown  samples  high");
    $display("%-18s  %-8s  %13d  %10d  %13d  %7d  %7d  %4d", "res_valid", "clk", VALID_FROM, known_from,
             known_from - RESET_CYCLES, unknown, samples, pulses);
    failed = unknown != 0 || wrong != 0;
    if (!power_up) begin
      $display("FAIL res_valid is known in cycle 0, before any flop was loaded");
      failed = 1;
    end
    if (samples != last - VALID_FROM + 1 || pulses == 0) begin
      $display("FAIL res_valid sampled in %0d cycles and high in %0d", samples, pulses);
      failed = 1;
    end
    $display("four-state tile: %0d passed, %0d failed", !failed, failed);
    if (!failed) begin
      $display("FOUR-STATE PASS");
      $finish;
    end
    $display("FOUR-STATE FAIL");
    $fatal(1);
  end

endmodule
