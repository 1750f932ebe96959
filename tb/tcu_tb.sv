`timescale 1ns/1ps
// Self-checking testbench of tcu_top against the reference model's case pool.
module tcu_tb;

  // LIMITS AND TIMING
  localparam int  PAIRS             = 8;
  localparam int  PAIR_BUSY         = 8;
  localparam int  GRADIENT_INTERVAL = 16;
  localparam int  CREDITS           = 64;
  localparam int  SLOTS             = 128;
  localparam int  LATENCY_BOUND     = 44;
  localparam real RING_PERIOD       = 4.0;

  // With rst_n first low in cycle k and first high in m: in_ready low from k + 3, tex_valid low from
  // k + 4, credits ignored up to m + 2, and in_ready high no earlier than m + 37.
  localparam int  READY_DROP        = 3;
  localparam int  OUTPUT_DROP       = 4;
  localparam int  CREDIT_HOLD       = 2;
  localparam int  EARLIEST_READY    = 37;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  RING_RESET_CYCLES = 8;

  // With ring_rst_n first low in ring cycle k and first high in m, beats of k + 2 to m + 1 are dropped.
  localparam int  RING_DROP_START   = 2;
  localparam int  RING_DROP_AFTER   = 2;

  // Matrix handshake: the request needs three cycles to be seen and seventeen to load, and the lock
  // comes off three ring cycles after a swap at the soonest.
  localparam int  SWAP_EARLIEST     = 18;
  localparam int  SWAP_DEADLINE     = 24;
  localparam int  SETTLE_AFTER_RESET = 18;
  localparam real UNLOCK_AFTER_SWAP = 12.0;

  // Bench allowances: a commit this recent at rst_n may still have its request raised, and a raised
  // request wakes the core within the slack after m + 37.
  localparam int  RAISED_WINDOW     = 96;
  localparam int  WAKE_SLACK        = 3;
  localparam int  WAKE_DEADLINE     = EARLIEST_READY + WAKE_SLACK;
  localparam int  ERROR_LIMIT       = 40;

  // Credit return policies of the texture unit model
  localparam int  RETURN_PROMPT     = 0;
  localparam int  RETURN_SLOW       = 1;
  localparam int  RETURN_BURST      = 2;
  localparam int  RETURN_STARVE     = 3;
  localparam int  RETURN_RANDOM     = 4;
  localparam int  RETURN_SPURIOUS   = 5;

  // Frame states of the input
  localparam int  EXPECT_GRADIENT   = 0;
  localparam int  EXPECT_FIRST      = 1;
  localparam int  EXPECT_SECOND     = 2;

  // CLOCKS AND RESETS
  real   period_ns = 0.943;
  real   clk_high;
  real   clk_low;
  real   ring_phase;
  int    seed = 1;
  string test = "workload";

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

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

  initial begin
    #0.001;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic         in_first = 1'b0;
  logic         in_last  = 1'b0;
  logic [255:0] in_data  = '0;
  logic         tex_valid;
  logic [479:0] tex_data;
  logic         tex_credit;
  logic         ring_in_valid;
  logic [43:0]  ring_in_data;
  logic         ring_out_valid;
  logic [43:0]  ring_out_data;
  logic [135:0] scan_out;

  tcu_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_data        (in_data),
    .tex_valid      (tex_valid),
    .tex_data       (tex_data),
    .tex_credit     (tex_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (136'b0),
    .scan_out       (scan_out)
  );

  // MODELS
  tcu_texture_model texture (
    .clk        (clk),
    .rst_n      (rst_n),
    .tex_valid  (tex_valid),
    .tex_credit (tex_credit)
  );

  tcu_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CASE POOL
  logic [31:0]  pool_matrices[64];
  logic [255:0] pool_gradients[64];
  logic [255:0] pool_beats[1024];
  logic [431:0] pool_records[4096];

  initial begin
    $readmemh("tests/cases/pool_matrices.hex", pool_matrices);
    $readmemh("tests/cases/pool_gradients.hex", pool_gradients);
    $readmemh("tests/cases/pool_beats.hex", pool_beats);
    $readmemh("tests/cases/pool_records.hex", pool_records);
    for (int k = 0; k < 64; k++)
      ring.pool[k] = pool_matrices[k];
  end

  // ERRORS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + texture.errors + ring.errors;
  endfunction

  // STIMULUS QUEUE
  typedef struct {
    logic         first;
    logic         last;
    logic [255:0] data;
    int           entry;      // pool entry, or -1 for a beat that carries nothing
    int           beat;       // pool beat, or -1 for a gradient
    int           lead;       // idle cycles before the beat is offered
  } beat_t;

  beat_t  send_queue[$];
  int     lead_left  = 0;
  bit     offering   = 1'b0;
  int     junk_valid = 0;      // percent of idle cycles with in_valid high during reset

  function automatic beat_t make_beat(bit first, bit last, int entry, int beat, int lead);
    beat_t b;
    b.first     = first;
    b.last      = last;
    b.entry = entry;
    b.beat      = beat;
    b.lead      = lead;
    if (entry < 0)
      b.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    else if (beat < 0)
      b.data = pool_gradients[entry];
    else
      b.data = pool_beats[16 * entry + beat];
    return b;
  endfunction

  function automatic void push(bit first, bit last, int entry, int beat, int lead = 0);
    send_queue.push_back(make_beat(first, last, entry, beat, lead));
  endfunction

  // A primitive of pool entry j with n quads; quads take beat pairs of j in turn from a random start.
  function automatic void push_primitive(int j, int n, int lead = 0, int spread = 0);
    int start = $urandom_range(7);
    push(1'b1, n == 0, j, -1, lead);
    for (int q = 0; q < n; q++) begin
      int b = 2 * ((start + q) % 8);
      push(1'b0, 1'b0, j, b, spread > 0 ? $urandom_range(spread) : 0);
      push(1'b0, q == n - 1, j, b + 1, 0);
    end
  endfunction

  // FRAMING MODEL
  typedef struct {
    int     entry;
    int     beat;
    int     half;
    bit     last;
    int     slot;
    longint number;
    longint accepted;
    int     prim_id;
  } expect_t;

  expect_t expect_queue[$];

  longint cycle          = 0;
  int     frame          = EXPECT_GRADIENT;
  int     open_id        = -1;
  int     open_primitive = -1;
  int     next_slot      = 0;
  longint next_sequence  = 0;
  longint last_gradient  = -1000;
  int     credit         = CREDITS;
  int     credit_before  = CREDITS;
  bit     first_taken    = 1'b0;
  int     pair_turn      = 0;
  longint pair_taken[PAIRS];
  int     slot_quads[SLOTS];
  int     held_first_beat = -1;
  longint held_first_cycle = 0;

  // Per primitive with quads, from its gradient beat
  int     prim_primitive[$];
  int     prim_slot[$];
  real    prim_time[$];
  int     prim_low[$];
  longint prim_mask[$];
  bit     prim_seen[$];
  longint prim_gap[$];

  // Gradient beats that opened a primitive: time, cycle and beats accepted before each
  real    gradient_times[$];
  longint gradient_cycles[$];
  longint gradient_beats[$];

  // Accepted-beat statistics
  longint accepted_beats = 0;
  longint accepted_quads = 0;

  // Latency
  int     latency        = -1;
  longint output_beats   = 0;

  // Core reset bookkeeping; outputs are judged only once the first reset has acted
  bit     powered         = 1'b0;
  bit     has_matrix      = 1'b0;
  int     reset_low       = 0;
  bit     in_reset        = 1'b1;
  real    core_release    = 0.0;
  real    core_fall       = 0.0;
  real    matrix_since    = 1.0e30;
  longint release_cycle   = 0;
  longint wake_cycle      = -1;
  int     live_low        = 0;
  int     out_prim        = -1;
  int     commits_at_reset = 0;
  bit     last_commit_raised = 1'b0;

  initial begin
    for (int p = 0; p < PAIRS; p++)
      pair_taken[p] = -1000;
    for (int s = 0; s < SLOTS; s++)
      slot_quads[s] = 0;
  end

  function automatic real edge_time();
    return $realtime + clk_low;
  endfunction

  function automatic void reset_model();
    frame           = EXPECT_GRADIENT;
    open_id         = -1;
    open_primitive  = -1;
    next_slot       = 0;
    next_sequence   = 0;
    last_gradient   = -1000;
    credit          = CREDITS;
    credit_before   = CREDITS;
    first_taken     = 1'b0;
    pair_turn       = 0;
    held_first_beat = -1;
    has_matrix      = 1'b0;
    out_prim        = -1;
    for (int p = 0; p < PAIRS; p++)
      pair_taken[p] = -1000;
    for (int s = 0; s < SLOTS; s++)
      slot_quads[s] = 0;
  endfunction

  // FRAME UPDATE
  function automatic void take_beat(beat_t b);
    accepted_beats++;

    case (frame)
      EXPECT_GRADIENT: begin
        if (!b.first)
          return;
        gradient_times.push_back(edge_time());
        gradient_cycles.push_back(cycle);
        gradient_beats.push_back(accepted_beats - 1);
        if (b.last)
          return;
        if (slot_quads[next_slot] != 0)
          fail($sformatf("slot %0d allocated while %0d quads of its previous entry are still to come out",
                         next_slot, slot_quads[next_slot]));
        if (cycle - last_gradient < GRADIENT_INTERVAL)
          fail($sformatf("gradient accepted %0d cycles after the previous one", cycle - last_gradient));
        open_id        = prim_primitive.size();
        open_primitive = b.entry;
        prim_primitive.push_back(b.entry);
        prim_slot.push_back(next_slot);
        prim_time.push_back(edge_time());
        prim_low.push_back(0);
        prim_mask.push_back(0);
        prim_seen.push_back(1'b0);
        prim_gap.push_back(cycle - last_gradient);
        last_gradient = cycle;
        next_slot = (next_slot + 1) % SLOTS;
        frame = EXPECT_FIRST;
      end

      EXPECT_FIRST: begin
        if (b.first)
          return;
        if (credit < 2)
          fail($sformatf("quad accepted with %0d credits", credit));
        first_taken = 1'b1;
        take_pair();
        held_first_beat  = b.beat;
        held_first_cycle = cycle;
        if (b.entry != open_primitive)
          fail($sformatf("bench stimulus out of step: quad of pool entry %0d in entry %0d", b.entry, open_primitive));
        frame = EXPECT_SECOND;
      end

      EXPECT_SECOND: begin
        expect_t e;
        take_pair();
        if (b.entry != open_primitive)
          fail($sformatf("bench stimulus out of step: quad of pool entry %0d in entry %0d", b.entry, open_primitive));
        e.entry = open_primitive;
        e.last      = b.last;
        e.slot      = prim_slot[open_id];
        e.number  = next_sequence;
        e.accepted  = held_first_cycle;
        e.prim_id   = open_id;
        e.half      = 0;
        e.beat      = held_first_beat;
        expect_queue.push_back(e);
        e.half      = 1;
        e.beat      = b.beat;
        expect_queue.push_back(e);
        slot_quads[e.slot]++;
        next_sequence++;
        accepted_quads++;
        frame = b.last ? EXPECT_GRADIENT : EXPECT_FIRST;
      end

      default: ;
    endcase
  endfunction

  function automatic void take_pair();
    if (cycle - pair_taken[pair_turn] < PAIR_BUSY)
      fail($sformatf("pair %0d takes a beat %0d cycles after its previous one", pair_turn, cycle - pair_taken[pair_turn]));
    pair_taken[pair_turn] = cycle;
    pair_turn = (pair_turn + 1) % PAIRS;
  endfunction

  // READY CHECK
  function automatic bit ready_expected();
    case (frame)
      EXPECT_SECOND:
        return 1'b1;
      EXPECT_FIRST:
        return credit_before >= 2
               && cycle - pair_taken[pair_turn] >= PAIR_BUSY
               && cycle + 1 - pair_taken[(pair_turn + 1) % PAIRS] >= PAIR_BUSY;
      default:
        return cycle - last_gradient >= GRADIENT_INTERVAL;
    endcase
  endfunction

  function automatic void check_ready(logic ready);
    if (in_reset) begin
      if (ready && reset_low >= READY_DROP)
        fail($sformatf("in_ready high in cycle k + %0d of rst_n", reset_low));
      return;
    end
    if (!has_matrix) begin
      if (!ready)
        return;
      has_matrix = 1'b1;
      matrix_since = $realtime;
      wake_cycle = cycle - release_cycle;
      if (ring.commits() == commits_at_reset && !last_commit_raised)
        fail("in_ready rose after rst_n with no commit to take");
      if (wake_cycle < EARLIEST_READY)
        fail($sformatf("in_ready high in cycle m + %0d after rst_n, before a matrix can be swapped in (m + %0d)",
                       wake_cycle, EARLIEST_READY));
    end
    if (ready !== ready_expected())
      fail($sformatf("in_ready %0b, expected %0b (frame %0d, credits %0d, %0d cycles since the last gradient)",
                     ready, ready_expected(), frame, credit_before, cycle - last_gradient));
  endfunction

  // MATRIX TRACKING
  // Lowest commit that a gradient at time t must use: the latest commit older than the swap deadline
  // whose request no ring reset had lowered by then.
  function automatic int forced_commit(real t, longint gap);
    int  forced = -1;
    real settled = core_release + SETTLE_AFTER_RESET * period_ns;
    if (gap <= GRADIENT_INTERVAL)
      return -1;
    for (int c = 0; c < ring.commits(); c++) begin
      real start = ring.commit_time[c] > settled ? ring.commit_time[c] : settled;
      real due   = start + SWAP_DEADLINE * period_ns;
      if (due <= t && (ring.commit_cancel[c] < 0.0 || ring.commit_cancel[c] >= t))
        forced = c;
    end
    return forced;
  endfunction

  function automatic bit record_matches(int c, int entry, int beat, logic [431:0] seen);
    int m = ring.commit_matrix[c];
    if (m < 0)
      return 1'b0;
    return pool_records[1024 * m + 16 * entry + beat] == seen;
  endfunction

  function automatic string record_difference(int m, int entry, int beat, logic [431:0] seen);
    logic [431:0] want = pool_records[1024 * m + 16 * entry + beat];
    string names[9] = '{"u", "v", "w", "du/dx", "dv/dx", "dw/dx", "du/dy", "dv/dy", "dw/dy"};
    for (int pixel = 0; pixel < 2; pixel++) begin
      logic [215:0] a = want[216 * pixel +: 216];
      logic [215:0] b = seen[216 * pixel +: 216];
      for (int f = 0; f < 9; f++) begin
        int lo    = f < 3 ? 32 * f : 96 + 20 * (f - 3);
        logic [31:0] fa = f < 3 ? a[lo +: 32] : {12'b0, a[lo +: 20]};
        logic [31:0] fb = f < 3 ? b[lo +: 32] : {12'b0, b[lo +: 20]};
        if (fa != fb)
          return $sformatf("pixel %s %s expected %0h seen %0h", pixel ? "B" : "A", names[f], fa, fb);
      end
    end
    return "records equal";
  endfunction

  // Which pool matrices give the seen projections (u, v, w) and the seen derivatives, for a report.
  function automatic string matrix_report(int entry, int beat, logic [431:0] seen);
    string text = "";
    for (int m = 0; m < 4; m++) begin
      logic [431:0] want = pool_records[1024 * m + 16 * entry + beat];
      bit uvw   = want[95:0] == seen[95:0] && want[311:216] == seen[311:216];
      bit slope = want[215:96] == seen[215:96] && want[431:312] == seen[431:312];
      text = {text, $sformatf(" m%0d:%s%s", m, uvw ? "uvw" : "---", slope ? "+d" : "-d")};
    end
    text = {text, "; commits"};
    for (int c = (live_low > 2 ? live_low - 2 : 0); c < ring.commits(); c++)
      text = {text, $sformatf(" %0d=m%0d@%0t%s", c, ring.commit_matrix[c], ring.commit_time[c],
                              ring.commit_cancel[c] >= 0.0 ? "x" : "")};
    return text;
  endfunction

  function automatic void check_record(expect_t e, logic [431:0] seen);
    int p = e.prim_id;
    if (!prim_seen[p]) begin
      int  low;
      int  forced;
      longint mask = 0;
      if (out_prim >= 0 && prim_mask[out_prim] != 0)
        for (int k = 63; k >= 0; k--)
          if (prim_mask[out_prim][k])
            live_low = prim_low[out_prim] + k;
      out_prim = p;
      low = live_low;
      forced = forced_commit(prim_time[p], prim_gap[p]);
      if (forced > low)
        low = forced;
      for (int c = low; c < ring.commits() && c < low + 64; c++)
        if (ring.commit_time[c] < prim_time[p] && record_matches(c, e.entry, e.beat, seen))
          mask[c - low] = 1'b1;
      prim_low[p]  = low;
      prim_mask[p] = mask;
      prim_seen[p] = 1'b1;
      if (mask == 0) begin
        if (low < ring.commits() && ring.commit_matrix[low] >= 0) begin
          fail($sformatf("slot %0d number %0d beat %0d: records of pool entry %0d beat %0d (gradient at %0t, %0d cycles after the previous one) match no allowed matrix (commits %0d to %0d); against matrix %0d: %s;%s",
                         e.slot, e.number, e.half, e.entry, e.beat, prim_time[p], prim_gap[p], low, ring.commits() - 1,
                         ring.commit_matrix[low], record_difference(ring.commit_matrix[low], e.entry, e.beat, seen),
                         matrix_report(e.entry, e.beat, seen)));
          $display("BENCH RECORD entry %0d beat %0d seen %0h", e.entry, e.beat, seen);
        end else
          fail($sformatf("slot %0d number %0d: output with no committed matrix allowed (commits %0d to %0d, gradient at %0t);%s",
                         e.slot, e.number, low, ring.commits() - 1, prim_time[p], matrix_report(e.entry, e.beat, seen)));
      end else
        check_lock_held(p);
    end else if (prim_mask[p] != 0) begin
      longint mask = prim_mask[p];
      for (int k = 0; k < 64; k++)
        if (mask[k] && !record_matches(prim_low[p] + k, e.entry, e.beat, seen))
          mask[k] = 1'b0;
      if (mask == 0) begin
        int k0 = 0;
        for (int k = 63; k >= 0; k--)
          if (prim_mask[p][k])
            k0 = k;
        fail($sformatf("slot %0d number %0d beat %0d: records of pool entry %0d beat %0d leave the matrix of the entry's earlier quads; %s",
                       e.slot, e.number, e.half, e.entry, e.beat,
                       record_difference(ring.commit_matrix[prim_low[p] + k0], e.entry, e.beat, seen)));
      end
      prim_mask[p] = mask;
    end
  endfunction

  // A primitive that still used an older matrix proves the shadow was locked for every later commit.
  function automatic void check_lock_held(int p);
    int newest = 0;
    for (int k = 0; k < 64; k++)
      if (prim_mask[p][k])
        newest = prim_low[p] + k;
    for (int c = newest + 1; c < ring.commits(); c++)
      if (ring.commit_time[c] < prim_time[p] && ring.commit_cancel[c] < 0.0 && core_fall < ring.commit_time[c]
          && ring.commit_next_consume[c] < prim_time[p])
        fail($sformatf("ring beat consumed at %0t while commit %0d was still waiting for its swap (gradient at %0t)",
                       ring.commit_next_consume[c], c, prim_time[p]));
  endfunction

  // Until a gradient can take the swap, and the acknowledgement has gone round, the shadow stays locked.
  int lock_checked = 0;

  function automatic void check_lock_release();
    while (lock_checked < ring.commits() && ring.commit_next_consume[lock_checked] < 1.0e20) begin
      int  c        = lock_checked;
      real t_commit = ring.commit_time[c];
      real t_next   = ring.commit_next_consume[c];
      real swap     = -1.0;
      lock_checked++;
      if (ring.commit_cancel[c] >= 0.0 && ring.commit_cancel[c] < t_next)
        continue;
      if (core_fall > t_commit - 2.0 * RING_PERIOD || matrix_since > t_commit)
        continue;
      foreach (gradient_times[k])
        if (swap < 0.0 && gradient_times[k] >= t_commit + SWAP_EARLIEST * period_ns)
          swap = gradient_times[k];
      if (swap < 0.0 || t_next < swap + UNLOCK_AFTER_SWAP)
        fail($sformatf("ring beat consumed at %0t after commit %0d at %0t, before any gradient could take the swap",
                       t_next, c, t_commit));
    end
  endfunction

  // OUTPUT CHECK
  function automatic void check_output(logic valid, logic [479:0] data);
    expect_t e;
    longint  due;

    if (!valid) begin
      if (data != '0)
        fail($sformatf("tex_data %0h while tex_valid is low%s", data,
                       reset_low > 0 ? $sformatf(" (cycle k + %0d of rst_n)", reset_low)
                                     : $sformatf(" (cycle m + %0d after rst_n)", cycle - release_cycle)));
      if (expect_queue.size() > 0) begin
        e = expect_queue[0];
        if (latency >= 0 && cycle >= e.accepted + latency - 1 + e.half) begin
          if (in_reset || reset_low > 0) begin
            drop_outputs();
          end else begin
            fail($sformatf("output beat %0d of number %0d (slot %0d) missing", e.half, e.number, e.slot));
            retire(expect_queue.pop_front());
          end
        end else if (latency < 0 && cycle - e.accepted > LATENCY_BOUND) begin
          fail($sformatf("no output beat within %0d cycles of the first quad", LATENCY_BOUND));
          latency = LATENCY_BOUND + 1;
        end
      end
      return;
    end

    output_beats++;
    if (in_reset && reset_low >= OUTPUT_DROP) begin
      fail($sformatf("tex_valid high in cycle k + %0d of rst_n", reset_low));
      return;
    end
    if (expect_queue.size() == 0) begin
      fail($sformatf("output beat with nothing expected: slot %0d beat %0d last %0d number %0d",
                     data[438:432], data[439], data[440], data[479:441]));
      return;
    end

    e = expect_queue.pop_front();
    if (latency < 0) begin
      latency = int'(cycle - e.accepted) + 1 - e.half;
      if (latency > LATENCY_BOUND)
        fail($sformatf("latency %0d cycles, over the bound of %0d", latency, LATENCY_BOUND));
    end
    due = e.accepted + latency - 1 + e.half;
    if (cycle != due)
      fail($sformatf("output beat %0d of number %0d left in cycle %0d, %0d cycles after its quad; the first quad took %0d",
                     e.half, e.number, cycle, cycle - e.accepted + 1 - e.half, latency));

    if (data[438:432] != e.slot[6:0] || data[439] != e.half[0] || data[440] != e.last || data[479:441] != e.number[38:0])
      fail($sformatf("tag slot %0d beat %0d last %0d number %0d, expected slot %0d beat %0d last %0d number %0d",
                     data[438:432], data[439], data[440], data[479:441], e.slot, e.half, e.last, e.number));

    check_record(e, data[431:0]);
    retire(e);
  endfunction

  function automatic void retire(expect_t e);
    if (e.half == 1 && slot_quads[e.slot] > 0)
      slot_quads[e.slot]--;
  endfunction

  function automatic void drop_outputs();
    expect_queue.delete();
    for (int s = 0; s < SLOTS; s++)
      slot_quads[s] = 0;
  endfunction

  // CYCLE PROCESS
  always @(negedge clk) begin
    logic         ready;
    logic         credit_back;
    beat_t        b;

    cycle++;
    ready       = in_ready;
    credit_back = tex_credit;

    // Credit count of the cycle now starting; a return at 64 is dropped even with a take
    credit_before = credit;
    if (in_reset || cycle - 1 <= release_cycle + CREDIT_HOLD)
      credit_back = 1'b0;
    credit = (credit == CREDITS ? CREDITS : credit + credit_back) - (first_taken ? 2 : 0);
    first_taken = 1'b0;

    // Reset pin
    if (!rst_n) begin
      if (reset_low == 0) begin
        in_reset = 1'b1;
        core_fall = $realtime;
        commits_at_reset = ring.commits();
        last_commit_raised = commits_at_reset > 0
            && ring.commit_time[commits_at_reset - 1] > $realtime - RAISED_WINDOW * period_ns
            && ring.commit_cancel[commits_at_reset - 1] < 0.0;
        if (!has_matrix && commits_at_reset > 0 && ring.commit_cancel[commits_at_reset - 1] < 0.0)
          last_commit_raised = 1'b1;
        send_queue.delete();
        offering = 1'b0;
        lead_left = 0;
      end
      reset_low++;
      if (reset_low == OUTPUT_DROP) begin
        drop_outputs();
        powered = 1'b1;
      end
      if (reset_low >= READY_DROP)
        credit = CREDITS;
    end else if (reset_low > 0) begin
      reset_low = 0;
      release_cycle = cycle - 1;
      drop_outputs();
      reset_model();
      core_release = $realtime;
      live_low = last_commit_raised ? commits_at_reset - 1 : commits_at_reset;
      if (live_low < 0)
        live_low = 0;
      in_reset = 1'b0;
      credit_before = CREDITS;
    end

    if (powered) begin
      check_ready(ready);
      check_output(tex_valid, tex_data);
      check_lock_release();
    end

    // Offer a beat; hold it until it is accepted
    if (!rst_n || in_reset) begin
      in_valid <= ($urandom_range(99) < junk_valid);
      in_first <= $urandom_range(1);
      in_last  <= $urandom_range(1);
      in_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end else begin
      if (!offering && send_queue.size() > 0) begin
        if (lead_left == 0)
          lead_left = send_queue[0].lead + 1;
        lead_left--;
        if (lead_left == 0)
          offering = 1'b1;
      end
      if (offering) begin
        b = send_queue[0];
        in_valid <= 1'b1;
        in_first <= b.first;
        in_last  <= b.last;
        in_data  <= b.data;
        if (ready) begin
          void'(send_queue.pop_front());
          offering = 1'b0;
          take_beat(b);
        end
      end else begin
        in_valid <= 1'b0;
        in_first <= $urandom_range(1);
        in_last  <= $urandom_range(1);
        in_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // TEST HELPERS
  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while ((send_queue.size() > 0 || offering) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("input stalled with %0d beats still to send", send_queue.size()));
  endtask

  task automatic wait_quiet(int limit = 20000);
    int waited = 0;
    wait_sent(limit);
    while (expect_queue.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d output beats never came out", expect_queue.size()));
  endtask

  task automatic wait_ring(int limit = 4000);
    int waited = 0;
    while (!ring.idle() && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("ring master still has %0d beats to place", ring.queue.size()));
  endtask

  task automatic wait_ready(int limit, string what);
    int waited = 0;
    while (!(has_matrix && !in_reset) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("in_ready still low %0d cycles after %s", limit, what));
  endtask

  function automatic void commit_matrix(int m);
    for (int e = 0; e < 16; e++)
      ring.push_element(m, e, e == 15);
  endfunction

  task automatic wait_commits(int n, int limit = 4000);
    int waited = 0;
    while (ring.commits() < n && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("commit %0d never consumed", n - 1));
  endtask

  // Reset pins move a quarter period after the falling edge, clear of every process that samples them.
  task automatic core_reset(int length = CORE_RESET_CYCLES);
    @(negedge clk);
    #(clk_low / 4.0);
    rst_n = 1'b0;
    cycles(length);
    #(clk_low / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length = RING_RESET_CYCLES);
    @(negedge ring_clk);
    #(RING_PERIOD / 8.0);
    ring_rst_n = 1'b0;
    ring.flush();
    ring_cycles(length);
    #(RING_PERIOD / 8.0);
    ring_rst_n = 1'b1;
  endtask

  // One beat arrives in each ring cycle from k - 1 to m + 2 of a ring reset at its minimum length.
  task automatic ring_window(bit commits, int m);
    wait_ring();
    @(posedge ring_clk);
    for (int a = 0; a <= RING_RESET_CYCLES + RING_DROP_AFTER; a++) begin
      if (!commits || a < RING_DROP_START)
        ring.push(32'h5A5A_1000 | a, a % 16, a % 2, 1'b0, 2, 1'b0);
      else if (a < RING_RESET_CYCLES + RING_DROP_AFTER)
        ring.push(32'h5A5A_0000 | a, 15, 1'b1, 1'b0, 0, 1'b0);
      else
        ring.push(pool_matrices[16 * m], 0, 1'b0, 1'b0, 0, 1'b0, 1'b1);
      @(negedge ring_clk);
      #(RING_PERIOD / 8.0);
      if (a == 0)
        ring_rst_n = 1'b0;
      if (a == RING_RESET_CYCLES)
        ring_rst_n = 1'b1;
      @(posedge ring_clk);
    end
    wait_ring();
  endtask

  // First reset of every run: random inputs before and during it, both resets at their minimum length.
  task automatic power_up();
    junk_valid = 60;
    cycles(2 + $urandom_range(20));
    fork
      core_reset();
      ring_reset();
    join
    ring_cycles(RING_DROP_AFTER + 1);
  endtask

  task automatic start_matrix(int m);
    int n = ring.commits();
    commit_matrix(m);
    wait_commits(n + 1);
    wait_ready(WAKE_DEADLINE + 200, "the first commit");
  endtask

  // TRAFFIC
  int  traffic      = 0;           // 0 off, else primitives with quad counts from traffic_mix
  int  traffic_mix[$] = '{8};
  int  traffic_lead = 0;
  int  traffic_spread = 0;
  int  next_entry   = 0;

  function automatic int pick_entry();
    next_entry = (next_entry + 1 + $urandom_range(2)) % 64;
    return next_entry;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (traffic != 0 && !in_reset)
        while (send_queue.size() < 48) begin
          int n;
          n = traffic_mix[$urandom_range(traffic_mix.size() - 1)];
          push_primitive(pick_entry(), n, traffic_lead > 0 ? $urandom_range(traffic_lead) : 0, traffic_spread);
        end
    end
  end

  // RUN: WORKLOAD
  task automatic feed(int j, int n, int lead = 0, int spread = 0);
    while (send_queue.size() > 48)
      @(negedge clk);
    push_primitive(j, n, lead, spread);
  endtask

  task automatic run_workload();
    int     first;
    int     last;
    longint beats;
    longint span;
    start_matrix(0);
    texture.policy = RETURN_PROMPT;
    texture.delay  = 4;
    first = gradient_cycles.size();
    for (int k = 0; k < 200; k++) begin
      feed(pick_entry(), k % 25 == 7 ? 16 : 8);
      if (k % 40 == 20)
        commit_matrix((k / 40 + 1) % 4);
    end
    wait_quiet();
    wait_ring();
    first += 10;
    last = gradient_cycles.size() - 5;
    beats = gradient_beats[last] - gradient_beats[first];
    span  = gradient_cycles[last] - gradient_cycles[first];
    $display("FIGURE beats_per_kcycle %0d", span > 0 ? beats * 1000 / span : 0);
  endtask

  // RUN: SLOTS
  task automatic run_slots();
    start_matrix(1);
    texture.policy = RETURN_PROMPT;
    texture.delay  = 2;
    for (int k = 0; k < 440; k++) begin
      int r = $urandom_range(99);
      int n = r < 40 ? 1 : r < 75 ? 2 : r < 90 ? 0 : r < 95 ? 7 : 3;
      feed(pick_entry(), n);
      if (k % 120 == 60)
        commit_matrix(2 + (k / 120) % 2);
    end
    wait_quiet();
    wait_ring();
  endtask

  task automatic wait_texture_empty();
    texture.policy = RETURN_PROMPT;
    while (texture.held > 0 || expect_queue.size() > 0)
      @(negedge clk);
    cycles(2);
  endtask

  // RUN: CREDITS
  task automatic run_credits();
    start_matrix(2);

    // one credit every six cycles
    texture.policy   = RETURN_SLOW;
    texture.interval = 6;
    for (int k = 0; k < 20; k++)
      push_primitive(pick_entry(), 8);
    wait_quiet();

    // bursts
    texture.policy = RETURN_BURST;
    texture.burst  = 40;
    for (int k = 0; k < 20; k++)
      push_primitive(pick_entry(), 1 + $urandom_range(8));
    wait_sent();
    texture.policy = RETURN_PROMPT;
    wait_quiet();

    // starved: the input must stop with exactly 64 beats in the texture unit
    wait_texture_empty();
    texture.policy = RETURN_STARVE;
    for (int k = 0; k < 6; k++)
      push_primitive(pick_entry(), 8);
    cycles(300);
    if (texture.held != CREDITS)
      fail($sformatf("texture unit starved holds %0d beats, expected %0d", texture.held, CREDITS));
    texture.policy = RETURN_SLOW;
    texture.interval = 6;
    wait_quiet();
    texture.policy = RETURN_PROMPT;
    wait_texture_empty();

    // credits returned at 64 are ignored
    texture.policy = RETURN_SPURIOUS;
    cycles(40);
    texture.policy = RETURN_STARVE;
    for (int k = 0; k < 6; k++)
      push_primitive(pick_entry(), 8);
    cycles(300);
    if (texture.held != CREDITS)
      fail($sformatf("after extra credits at a full count the texture unit holds %0d beats, expected %0d",
                     texture.held, CREDITS));
    texture.policy = RETURN_PROMPT;
    texture.delay  = 20;
    wait_quiet();

    // random return
    texture.policy  = RETURN_RANDOM;
    texture.percent = 30;
    for (int k = 0; k < 30; k++)
      push_primitive(pick_entry(), $urandom_range(9), $urandom_range(3), 1);
    wait_sent();
    texture.policy = RETURN_PROMPT;
    texture.delay  = 2;
    wait_quiet();
  endtask

  // RUN: MATRIX
  task automatic run_matrix();
    int n;
    start_matrix(0);
    texture.policy = RETURN_PROMPT;
    texture.delay  = 3;
    traffic = 2;
    traffic_mix = '{1, 2, 3, 8, 8, 0};

    // commit in every phase of the previous swap, then retried until the lock falls
    for (int d = 0; d < 16; d++) begin
      n = ring.commits();
      commit_matrix((d + 1) % 4);
      wait_commits(n + 1);
      ring_cycles(d);
    end
    wait_ring();
    cycles(200);

    // beats for later nodes, and rejected beats passing unconsumed, inside one load
    n = ring.commits();
    for (int e = 0; e < 16; e++) begin
      if (e == 3)
        ring.push(32'hDEAD_0003, 3, 1'b0, 1'b1, 0, 1'b0);
      if (e == 7)
        ring.push(32'hDEAD_0007, 7, 1'b1, 1'b1, 0, 1'b0);
      if (e % 5 == 1)
        ring.push(32'hBEEF_0000 | e, e, e % 2, 1'b0, 1 + $urandom_range(62), 1'b0);
      if (e == 9)
        ring.push(32'hBEEF_0009, 9, 1'b1, 1'b1, 5, 1'b0);
      ring.push_element(2, e, e == 15);
    end
    ring.push(32'hDEAD_0015, 15, 1'b1, 1'b1, 0, 1'b0);
    wait_commits(n + 1);
    wait_ring();
    cycles(200);

    // mixed matrix: with no gradient the lock holds, so the first half of the next matrix is rejected;
    // after the swap the second half is written, and its commit must be refused
    traffic = 0;
    wait_sent();
    n = ring.commits();
    commit_matrix(3);
    wait_commits(n + 1);
    for (int e = 0; e < 8; e++)
      ring.push(pool_matrices[16 * 1 + e], e, 1'b0, 1'b0, 0, 1'b0);
    wait_ring();
    if (ring.consumed_since(n) != 0)
      fail("element consumed while the shadow was locked and no gradient had come");
    traffic = 2;
    cycles(300);
    for (int e = 8; e < 16; e++)
      ring.push(pool_matrices[16 * 1 + e], e, e == 15, 1'b0, 0, 1'b0);
    wait_ring();
    if (ring.commits() != n + 1)
      fail("commit consumed while earlier elements of its matrix were marked as rejected");
    for (int e = 0; e < 8; e++)
      ring.push_element(1, e, 1'b0);
    ring.push_element(1, 15, 1'b1);
    wait_commits(n + 2);
    wait_ring();
    cycles(200);

    // short primitives at the gradient interval while swaps land among them
    traffic_mix = '{1};
    for (int k = 0; k < 6; k++) begin
      n = ring.commits();
      commit_matrix(k % 4);
      wait_commits(n + 1);
      ring_cycles(k);
    end
    wait_ring();
    cycles(100);

    // a second commit retried until the lock falls, with long gaps between gradients
    traffic = 0;
    wait_sent();
    n = ring.commits();
    commit_matrix(2);
    push_primitive(pick_entry(), 40);
    wait_commits(n + 1);
    ring.push_element(2, 15, 1'b1);
    wait_sent();
    for (int k = 0; k < 3; k++)
      push_primitive(pick_entry(), 1);
    wait_commits(n + 2, 2000);
    push_primitive(pick_entry(), 40);
    commit_matrix(0);
    wait_sent();
    traffic = 2;
    traffic_mix = '{2, 8};
    wait_commits(n + 3, 2000);
    cycles(200);
    traffic = 0;
    wait_quiet();
    wait_ring();
  endtask

  // RUN: RESETS
  task automatic run_resets();
    int n;
    start_matrix(0);
    texture.policy = RETURN_PROMPT;
    texture.delay  = 5;
    traffic = 2;
    traffic_mix = '{1, 2, 8};

    // core reset alone in mid-traffic, with beats held in the texture unit
    texture.policy = RETURN_STARVE;
    cycles(150);
    core_reset();
    texture.policy = RETURN_PROMPT;
    cycles(WAKE_DEADLINE + 40);
    if (has_matrix)
      fail("in_ready rose after a core reset with no commit raised");
    n = ring.commits();
    commit_matrix(1);
    wait_commits(n + 1);
    wait_ready(WAKE_DEADLINE + 100, "a commit following a core reset");
    cycles(200);

    // ring reset alone in mid-traffic and in mid-load
    ring_reset();
    cycles(100);
    for (int e = 0; e < 9; e++)
      ring.push_element(3, e, 1'b0);
    ring_cycles(5);
    ring_reset();
    ring_cycles(RING_DROP_AFTER);
    n = ring.commits();
    commit_matrix(2);
    wait_commits(n + 1);
    cycles(200);

    // both together at the minimum length
    fork
      core_reset();
      ring_reset();
    join
    cycles(40);
    n = ring.commits();
    ring_cycles(RING_DROP_AFTER);
    commit_matrix(3);
    wait_commits(n + 1);
    wait_ready(WAKE_DEADLINE + 100, "both resets");
    cycles(200);

    // core reset in each cycle of the request crossing: the request is still raised, so the core takes it
    for (int k = 0; k < 8; k++) begin
      commit_matrix(k % 4);
      @(posedge ring_clk iff (ring_in_valid && ring_in_data[36]));
      cycles(k);
      core_reset();
      wait_ready(WAKE_DEADLINE + 10, $sformatf("a core reset %0d cycles into the request crossing", k));
      if (wake_cycle > WAKE_DEADLINE)
        fail($sformatf("in_ready high in cycle m + %0d after a core reset with the request raised, expected m + %0d",
                       wake_cycle, EARLIEST_READY));
      cycles(120);
    end

    // core reset in each cycle of the acknowledgement crossing
    for (int k = 0; k < 8; k++) begin
      traffic = 0;
      wait_sent();
      n = ring.commits();
      commit_matrix((k + 1) % 4);
      push_primitive(pick_entry(), 30);
      wait_commits(n + 1);
      wait_sent();
      push_primitive(pick_entry(), 1);
      wait_sent();
      cycles(k);
      core_reset();
      cycles(WAKE_DEADLINE);
      if (!has_matrix) begin
        n = ring.commits();
        commit_matrix(k % 4);
        wait_commits(n + 1);
        wait_ready(WAKE_DEADLINE + 100, "a core reset in the acknowledgement crossing");
      end
      traffic = 2;
      cycles(150);
    end

    // ring reset in each ring cycle of the request crossing: the load is abandoned or completed, never mixed
    for (int k = 0; k < 4; k++) begin
      commit_matrix((k + 2) % 4);
      @(posedge ring_clk iff (ring_in_valid && ring_in_data[36]));
      ring_cycles(k);
      ring_reset();
      ring_cycles(RING_DROP_AFTER);
      cycles(100);
    end
    n = ring.commits();
    commit_matrix(1);
    wait_commits(n + 1);
    cycles(200);

    // commit A, swap, five elements of B, core reset: in_ready waits for B's commit and outputs use B
    traffic = 0;
    wait_quiet();
    n = ring.commits();
    commit_matrix(0);
    wait_commits(n + 1);
    traffic = 2;
    cycles(RAISED_WINDOW + 100);
    for (int e = 0; e < 5; e++)
      ring.push_element(2, e, 1'b0);
    wait_ring();
    core_reset();
    cycles(300);
    if (has_matrix)
      fail("in_ready rose after a core reset before the partly written matrix was committed");
    n = ring.commits();
    for (int e = 5; e < 16; e++)
      ring.push_element(2, e, e == 15);
    wait_commits(n + 1);
    wait_ready(WAKE_DEADLINE + 100, "the commit of the partly written matrix");
    cycles(300);

    // ring reset window: beats of k and k + 1 are judged, beats of k + 2 to m + 1 are dropped,
    // and the first beat of m + 2 is consumed
    ring_window(1'b1, 3);
    n = ring.commits();
    for (int e = 1; e < 16; e++)
      ring.push_element(3, e, e == 15);
    wait_commits(n + 1);
    cycles(200);

    // the same window with beats for a later node in every cycle
    ring_window(1'b0, 0);
    n = ring.commits();
    commit_matrix(0);
    wait_commits(n + 1);
    cycles(200);

    // core reset with 20 or more beats in the texture unit, which is reset with it
    texture.policy = RETURN_STARVE;
    cycles(60);
    if (texture.held < 20)
      fail($sformatf("texture unit holds only %0d beats before the core reset", texture.held));
    core_reset();
    n = ring.commits();
    commit_matrix(1);
    wait_commits(n + 1);
    wait_ready(WAKE_DEADLINE + 100, "the core reset with beats held");
    cycles(400);
    if (texture.held != CREDITS)
      fail($sformatf("starved texture unit holds %0d beats after the core reset, expected %0d", texture.held, CREDITS));
    texture.policy = RETURN_PROMPT;

    // a longer core reset, from the state that random traffic leaves
    traffic_mix = '{0, 1, 2, 3, 8, 9};
    traffic_spread = 2;
    cycles(100 + $urandom_range(200));
    core_reset(CORE_RESET_CYCLES + 20);
    n = ring.commits();
    commit_matrix(2);
    wait_commits(n + 1);
    wait_ready(WAKE_DEADLINE + 100, "the long core reset");
    cycles(200);
    traffic = 0;
    wait_quiet();
    wait_ring();
  endtask

  // RUN: FRAMING
  task automatic run_framing();
    int j;
    start_matrix(1);
    texture.policy = RETURN_PROMPT;
    texture.delay  = 2;

    // quad beats where a gradient is expected, right after reset and after a primitive
    push(1'b0, 1'b0, -1, 0);
    push(1'b0, 1'b1, -1, 0);
    push_primitive(10, 2);
    push(1'b0, 1'b0, -1, 0);
    push(1'b0, 1'b1, -1, 0, 3);

    // primitives without quads, back to back
    push(1'b1, 1'b1, 11, -1);
    push(1'b1, 1'b1, 12, -1);
    push_primitive(13, 1);
    push(1'b1, 1'b1, 14, -1);

    // gradient beat where a quad's first beat is expected, with and without in_last
    j = 15;
    push(1'b1, 1'b0, j, -1);
    push(1'b1, 1'b0, 33, -1);
    push(1'b0, 1'b0, j, 0);
    push(1'b0, 1'b0, j, 1);
    push(1'b1, 1'b1, 34, -1);
    push(1'b1, 1'b0, 35, -1, 2);
    push(1'b0, 1'b0, j, 2);
    push(1'b0, 1'b1, j, 3);

    // in_last on a quad's first beat is ignored
    j = 16;
    push(1'b1, 1'b0, j, -1);
    push(1'b0, 1'b1, j, 4);
    push(1'b0, 1'b0, j, 5);
    push(1'b0, 1'b1, j, 6);
    push(1'b0, 1'b1, j, 7);

    // in_first on a quad's second beat is taken as the second beat
    j = 17;
    push(1'b1, 1'b0, j, -1);
    push(1'b0, 1'b0, j, 8);
    push(1'b1, 1'b0, j, 9);
    push(1'b0, 1'b0, j, 10);
    push(1'b1, 1'b1, j, 11);
    push(1'b0, 1'b1, -1, 0);
    push(1'b0, 1'b0, -1, 0);

    // all of it at once, with the last quad closing on a second beat with in_first
    j = 18;
    push(1'b1, 1'b0, j, -1);
    push(1'b1, 1'b1, 40, -1);
    push(1'b0, 1'b1, j, 12);
    push(1'b1, 1'b0, j, 13);
    push(1'b1, 1'b0, 41, -1, 1);
    push(1'b0, 1'b1, j, 14);
    push(1'b1, 1'b1, j, 15);
    push(1'b0, 1'b0, -1, 0);
    push_primitive(19, 3);
    wait_quiet();

    // random framing faults on a stream
    for (int k = 0; k < 60; k++) begin
      int n = $urandom_range(4);
      int start = $urandom_range(7);
      j = pick_entry();
      if ($urandom_range(3) == 0)
        push(1'b0, $urandom_range(1), -1, 0, $urandom_range(2));
      push(1'b1, n == 0, j, -1, $urandom_range(1));
      for (int q = 0; q < n; q++) begin
        int b = 2 * ((start + q) % 8);
        if ($urandom_range(4) == 0)
          push(1'b1, $urandom_range(1), pick_entry(), -1);
        push(1'b0, $urandom_range(1), j, b, $urandom_range(1));
        push($urandom_range(1), q == n - 1, j, b + 1);
      end
    end
    wait_quiet();
  endtask

  // RUN: RANDOM
  task automatic run_random();
    int n;
    start_matrix($urandom_range(3));
    traffic = 2;
    traffic_mix = '{0, 1, 2, 3, 7, 8, 8, 9, 16};
    traffic_lead = 2;
    traffic_spread = 1;
    ring.jitter = 2;
    for (int step = 0; step < 24; step++) begin
      int r = $urandom_range(99);
      case ($urandom_range(4))
        0: texture.policy = RETURN_PROMPT;
        1: texture.policy = RETURN_SLOW;
        2: texture.policy = RETURN_BURST;
        3: texture.policy = RETURN_RANDOM;
        default: texture.policy = RETURN_PROMPT;
      endcase
      texture.delay = $urandom_range(20);
      texture.percent = 20 + $urandom_range(70);
      if (r < 45 && ring.idle()) begin
        commit_matrix($urandom_range(3));
      end else if (r < 55) begin
        ring.push($urandom, $urandom_range(15), $urandom_range(1), 1'b1, $urandom_range(63), 1'b0);
        ring.push($urandom, $urandom_range(15), $urandom_range(1), 1'b0, 1 + $urandom_range(62), 1'b0);
      end else if (r < 62) begin
        core_reset(CORE_RESET_CYCLES + $urandom_range(3));
        cycles(WAKE_DEADLINE);
        if (!has_matrix && ring.idle())
          commit_matrix($urandom_range(3));
      end else if (r < 67) begin
        ring_reset(RING_RESET_CYCLES + $urandom_range(2));
        ring_cycles(RING_DROP_AFTER);
        wait_ring();
        commit_matrix($urandom_range(3));
      end
      cycles(100 + $urandom_range(200));
      if (!has_matrix && ring.idle()) begin
        n = ring.commits();
        commit_matrix($urandom_range(3));
        wait_commits(n + 1);
        wait_ready(WAKE_DEADLINE + 100, "a commit in the random run");
      end
    end
    texture.policy = RETURN_PROMPT;
    traffic = 0;
    wait_quiet();
    wait_ring();
  endtask

  // RUN: PAIRS
  task automatic run_pairs();
    longint quads_at;
    longint quads;
    longint span;
    int     first;
    int     last;
    int     rate;
    start_matrix(3);
    texture.policy = RETURN_PROMPT;
    texture.delay  = 1;

    // long primitives at one beat a cycle
    for (int k = 0; k < 4; k++)
      push_primitive(pick_entry(), 16);
    wait_sent();
    first = gradient_cycles.size();
    quads_at = accepted_quads;
    for (int k = 0; k < 12; k++)
      push_primitive(pick_entry(), 16);
    wait_sent();
    last = gradient_cycles.size() - 1;
    quads = 16 * (last - first);
    span  = gradient_cycles[last] - gradient_cycles[first] - (last - first);
    rate  = int'(quads * 8000 / span);
    $display("FIGURE pair_quads_per_8kcycles %0d", rate);
    if (rate < PAIRS * 500)
      fail($sformatf("long primitives take %0d quads per 8000 quad-beat cycles, expected %0d", rate, PAIRS * 500));

    // every primitive length at full rate, so the turn meets each pair after a gradient
    for (int k = 0; k < 48; k++)
      push_primitive(pick_entry(), k % 12);
    wait_quiet();

    // gaps of every length between quads
    for (int k = 0; k < 24; k++)
      push_primitive(pick_entry(), 6, 0, k % 10);
    wait_quiet();
  endtask

  // WATCHDOG
  initial begin
    longint limit = 60000;
    #1;
    case (test)
      "slots":  limit = 40000;
      "resets": limit = 60000;
      "matrix": limit = 60000;
      default:  limit = 40000;
    endcase
    #(limit * period_ns);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test, limit));
    finish();
  end

  // MAIN
  task automatic finish();
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
    $display("RUN %s seed %0d: %0d cycles, %0d beats in, %0d quads, %0d beats out, %0d commits, texture peak %0d, ring %0d consumed %0d rejected %0d forwarded %0d dropped",
             test, seed, cycle, accepted_beats, accepted_quads, output_beats, ring.commits(), texture.peak,
             ring.consumed, ring.rejected, ring.forwarded, ring.dropped);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, total_errors());
    $finish;
  endtask

  initial begin
    int hash = 0;
    #0;
    void'($urandom(seed));
    for (int k = 0; k < test.len(); k++)
      hash = hash * 31 + test[k];
    ring_phase = ((hash + seed * 7919) % 3989 + 3989) % 3989 / 1000.0 + 0.005;
    $display("RUN %s seed %0d period %0.3f ns ring phase %0.3f ns", test, seed, period_ns, ring_phase);

    power_up();
    junk_valid = 30;

    case (test)
      "workload": run_workload();
      "slots":    run_slots();
      "credits":  run_credits();
      "matrix":   run_matrix();
      "resets":   run_resets();
      "framing":  run_framing();
      "random":   run_random();
      "pairs":    run_pairs();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    if (latency < 0)
      fail("no output beat came out");
    finish();
  end

endmodule
