`timescale 1ns/1ps
// Self-checking testbench of one tcu_tile at its own ports, against the case pool's records.
module tcu_tile_tb;

  // TILE CONTRACT
  localparam int PIXEL_SPACING = 8;
  localparam int COEF_CYCLE    = 25;
  localparam int RESULT_CYCLE  = 36;
  localparam int READ_LAST     = 8;
  localparam int RESET_CYCLES  = 8;
  localparam int ERROR_LIMIT   = 40;

  // CLOCK
  real   period_ns = 0.943;
  real   clk_high;
  real   clk_low;
  int    seed = 1;
  string test = "stream";

  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    clk_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low  = period_ns - clk_high;
  end

  initial begin
    #0.001;
    forever begin
      #(clk_high) clk = 1'b1;
      #(clk_low)  clk = 1'b0;
    end
  end

  // DESIGN
  logic         rst_n     = 1'b0;
  logic         pix_valid = 1'b0;
  logic [127:0] pix_data  = '0;
  logic         pix_epoch = 1'b0;
  logic [159:0] coef_data = '0;
  logic         mat_we    = 1'b0;
  logic         mat_bank  = 1'b0;
  logic [3:0]   mat_index = '0;
  logic [31:0]  mat_data  = '0;
  logic         res_valid;
  logic [215:0] res_data;
  logic [7:0]   scan_out;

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
    .scan_en  (1'b0),
    .scan_in  (8'b0),
    .scan_out (scan_out)
  );

  // CASE POOL
  logic [31:0]  pool_matrices[64];
  logic [255:0] pool_beats[1024];
  logic [159:0] pool_coef[256];
  logic [431:0] pool_records[4096];

  initial begin
    $readmemh("tests/cases/pool_matrices.hex", pool_matrices);
    $readmemh("tests/cases/pool_beats.hex", pool_beats);
    $readmemh("tests/cases/pool_coef.hex", pool_coef);
    $readmemh("tests/cases/pool_records.hex", pool_records);
  end

  // ERRORS
  longint cycle  = 0;
  int     errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  // RUN SETTINGS
  int run_cycles   = 30000;
  int pixel_rate   = 90;    // percent of free cycles that take a pixel
  int load_gap     = 400;   // mean idle cycles between matrix loads
  int reset_gap    = 0;     // mean cycles between resets, 0 for none
  int reset_writes = 50;    // percent of reset cycles with mat_we raised

  // PIXELS IN FLIGHT
  typedef struct {
    longint start;
    int     matrix;
    int     entry;
    int     beat;
    int     half;
  } pixel_t;

  pixel_t pending[$];
  longint last_pixel = -1000;
  logic [159:0] coef_due [64];
  bit           coef_set [64];

  // BANK MODEL
  // A mat_we raised in cycle w with rst_n high lands at the end of w + 1.
  logic [31:0] bank [2][16];
  int          bank_matrix [2];
  longint      bank_read_until [2];
  longint      bank_last_we [2];
  bit          landing = 1'b0;
  int          landing_bank;
  int          landing_index;
  logic [31:0] landing_data;

  // Load of a pool matrix into one bank, in a random order
  int load_bank    = -1;
  int load_matrix  = 0;
  int load_order [16];
  int load_next    = 0;
  int load_wait    = 0;
  int active       = 0;

  // Reset schedule
  int reset_left   = 0;
  int reset_wait   = 0;
  bit rst_before   = 1'b1;    // rst_n in the cycle before, and the one before that
  bit rst_before2  = 1'b1;
  bit powered      = 1'b0;

  // Statistics
  int pixels_sent    = 0;
  int pixels_checked = 0;
  int pixels_dropped = 0;
  int resets         = 0;
  int loads          = 0;
  int writes_dropped = 0;
  int idle_writes    = 0;

  initial begin
    for (int b = 0; b < 2; b++) begin
      bank_matrix[b]     = -1;
      bank_read_until[b] = -1000;
      bank_last_we[b]    = -1000;
      for (int e = 0; e < 16; e++)
        bank[b][e] = 'x;
    end
    for (int k = 0; k < 64; k++)
      coef_set[k] = 1'b0;
  end

  function automatic int matching_matrix(int b);
    for (int m = 0; m < 4; m++) begin
      bit same = 1'b1;
      for (int e = 0; e < 16; e++)
        if (bank[b][e] !== pool_matrices[16 * m + e])
          same = 1'b0;
      if (same)
        return m;
    end
    return -1;
  endfunction

  function automatic string record_difference(logic [215:0] want, logic [215:0] seen);
    string names[9] = '{"u", "v", "w", "du/dx", "dv/dx", "dw/dx", "du/dy", "dv/dy", "dw/dy"};
    for (int f = 0; f < 9; f++) begin
      int lo = f < 3 ? 32 * f : 96 + 20 * (f - 3);
      logic [31:0] a = f < 3 ? want[lo +: 32] : {12'b0, want[lo +: 20]};
      logic [31:0] b = f < 3 ? seen[lo +: 32] : {12'b0, seen[lo +: 20]};
      if (a !== b)
        return $sformatf("%s expected %0h seen %0h", names[f], a, b);
    end
    return "records equal";
  endfunction

  // OUTPUT CHECKS
  // Judged half a cycle after each edge, so the ports show the values of the cycle that starts there.
  function automatic void check_outputs();
    bit due = pending.size() > 0 && pending[0].start + RESULT_CYCLE == cycle;

    if (!powered)
      return;

    if (res_valid !== due) begin
      if (due)
        fail($sformatf("res_valid %b in cycle %0d, expected high for the pixel of cycle %0d", res_valid, cycle,
                       pending[0].start));
      else
        fail($sformatf("res_valid %b in cycle %0d with no pixel due", res_valid, cycle));
    end

    if (due) begin
      pixel_t p = pending.pop_front();
      logic [215:0] want = pool_records[1024 * p.matrix + 16 * p.entry + p.beat][216 * p.half +: 216];
      if (res_data !== want)
        fail($sformatf("pixel of cycle %0d (pool entry %0d beat %0d pixel %s, matrix %0d): %s", p.start, p.entry,
                       p.beat, p.half ? "B" : "A", p.matrix, record_difference(want, res_data)));
      pixels_checked++;
    end else if (res_data !== '0 && !(!rst_before && rst_before2)) begin
      // The record of a pixel whose res_valid the reset cancelled may show in the cycle after the first reset cycle.
      fail($sformatf("res_data %0h while res_valid is low", res_data));
    end
  endfunction

  // STIMULUS
  function automatic void land_write();
    if (landing) begin
      bank[landing_bank][landing_index] = landing_data;
      bank_matrix[landing_bank] = matching_matrix(landing_bank);
      landing = 1'b0;
    end
  endfunction

  task automatic drive_reset(output bit in_reset);
    if (reset_left == 0 && reset_gap > 0) begin
      if (reset_wait > 0)
        reset_wait--;
      else begin
        reset_left = RESET_CYCLES + $urandom_range(4);
        reset_wait = reset_gap / 2 + $urandom_range(reset_gap);
        resets++;
      end
    end
    in_reset = reset_left > 0;
    if (in_reset)
      reset_left--;
    rst_n <= !in_reset;
  endtask

  task automatic start_load();
    int spare = 1 - active;
    if (cycle < bank_read_until[spare])
      return;
    load_bank   = spare;
    load_matrix = $urandom_range(3);
    load_next   = 0;
    for (int e = 0; e < 16; e++)
      load_order[e] = e;
    for (int e = 15; e > 0; e--) begin
      int other = $urandom_range(e);
      int value = load_order[e];
      load_order[e]     = load_order[other];
      load_order[other] = value;
    end
    bank_matrix[spare] = -1;
    loads++;
  endtask

  // A mat_we in a reset cycle writes nothing, and mat_bank, mat_index and mat_data are free while mat_we is low.
  task automatic drive_matrix(bit in_reset);
    mat_we    <= 1'b0;
    mat_bank  <= 1'($urandom);
    mat_index <= 4'($urandom);
    mat_data  <= $urandom;

    if (in_reset) begin
      if ($urandom_range(99) < reset_writes) begin
        mat_we <= 1'b1;
        writes_dropped++;
      end
      return;
    end

    if (load_bank < 0) begin
      idle_writes++;
      if (load_wait > 0)
        load_wait--;
      else
        start_load();
      return;
    end

    if ($urandom_range(3) == 0 || cycle < bank_read_until[load_bank]) begin
      idle_writes++;
      return;
    end
    mat_we    <= 1'b1;
    mat_bank  <= load_bank[0];
    mat_index <= 4'(load_order[load_next]);
    mat_data  <= pool_matrices[16 * load_matrix + load_order[load_next]];
    landing       = 1'b1;
    landing_bank  = load_bank;
    landing_index = load_order[load_next];
    landing_data  = pool_matrices[16 * load_matrix + load_order[load_next]];
    bank_last_we[load_bank] = cycle;
    load_next++;
    if (load_next == 16) begin
      active    = load_bank;
      load_bank = -1;
      load_wait = $urandom_range(2 * load_gap);
    end
  endtask

  function automatic bit usable(int b);
    return bank_matrix[b] >= 0 && bank_last_we[b] < cycle && load_bank != b;
  endfunction

  task automatic drive_pixel(bit in_reset);
    int epoch = usable(active) ? active : 1 - active;
    pix_valid <= 1'b0;
    pix_data  <= {$urandom, $urandom, $urandom, $urandom};
    pix_epoch <= 1'($urandom);

    if (cycle - last_pixel >= PIXEL_SPACING && usable(epoch) && $urandom_range(99) < pixel_rate) begin
      pixel_t p;
      p.start  = cycle;
      p.matrix = bank_matrix[epoch];
      p.entry  = $urandom_range(63);
      p.beat   = $urandom_range(15);
      p.half   = $urandom_range(1);
      pix_valid <= 1'b1;
      pix_data  <= pool_beats[16 * p.entry + p.beat][128 * p.half +: 128];
      pix_epoch <= epoch[0];
      coef_due[(cycle + COEF_CYCLE) % 64] = pool_coef[64 * p.matrix + p.entry];
      coef_set[(cycle + COEF_CYCLE) % 64] = 1'b1;
      bank_read_until[epoch] = cycle + READ_LAST;
      last_pixel = cycle;
      pixels_sent++;
      if (in_reset)
        pixels_dropped++;
      else
        pending.push_back(p);
    end
  endtask

  task automatic drive_coef();
    int slot = int'(cycle % 64);
    if (coef_set[slot]) begin
      coef_data <= coef_due[slot];
      coef_set[slot] = 1'b0;
    end else
      coef_data <= {$urandom, $urandom, $urandom, $urandom, $urandom};
  endtask

  // Each step is one cycle: judge what the ports show, then drive the inputs that the next edge samples.
  task automatic step();
    bit in_reset;
    @(negedge clk);
    cycle++;
    check_outputs();
    land_write();
    drive_reset(in_reset);
    if (in_reset) begin
      pixels_dropped += pending.size();
      pending.delete();
    end
    drive_matrix(in_reset);
    drive_pixel(in_reset);
    drive_coef();
    rst_before2 = rst_before;
    rst_before  = !in_reset;
    if (in_reset)
      powered = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #1;
    #((run_cycles + 20000) * period_ns);
    fail($sformatf("watchdog: run %s still going", test));
    finish();
  end

  // MAIN
  task automatic finish();
    $display("RUN %s seed %0d: %0d cycles, %0d pixels sent, %0d checked, %0d dropped by reset, %0d resets, %0d loads, %0d writes in reset, %0d idle cycles of the matrix port",
             test, seed, cycle, pixels_sent, pixels_checked, pixels_dropped, resets, loads, writes_dropped, idle_writes);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, errors);
    $finish;
  endtask

  initial begin
    #0;
    void'($urandom(seed));
    case (test)
      "stream": ;
      "resets": reset_gap = 300;
      "matrix": begin
        load_gap   = 12;
        pixel_rate = 60;
        reset_gap  = 2000;
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("RUN %s seed %0d period %0.3f ns", test, seed, period_ns);

    reset_left = 2 * RESET_CYCLES;
    repeat (run_cycles)
      step();

    // drain
    pixel_rate = 0;
    reset_gap  = 0;
    repeat (RESULT_CYCLE + RESET_CYCLES + 8)
      step();
    if (pending.size() != 0)
      fail($sformatf("%0d pixels still expected at the end", pending.size()));
    if (pixels_checked == 0)
      fail("no pixel was checked");
    finish();
  end

endmodule
