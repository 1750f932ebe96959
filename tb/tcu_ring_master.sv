`timescale 1ns/1ps
// Matrix ring master that sends element beats, retries rejected ones and checks every returned beat.
module tcu_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [43:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [43:0] ring_out_data
);

  // RING TIMING
  localparam int  FORWARD_DELAY = 1;     // ring cycles from a beat's arrival to its forward on ring_out
  localparam int  MIN_LOCK      = 6;     // ring cycles that a commit's lock outlasts its arrival, at the least
  localparam real PERIOD        = 4.0;

  // With ring_rst_n first low in ring cycle k and first high in m, beats of k + 2 to m + 1 are dropped.
  localparam int  DROP_START    = 2;
  localparam int  drop_after    = 2;

  typedef struct {
    logic [31:0] value;
    logic [3:0]  index;
    logic        commit;
    logic        reject;
    logic [5:0]  hop;
    bit          retry;
    bit          consume;   // must be consumed
  } ring_beat_t;

  typedef struct {
    bit         valid;
    ring_beat_t beat;
    real        arrival;
    int         window;     // 0 judged, 1 dropped
  } sent_t;

  // MATRIX POOL
  logic [31:0] pool[64];

  // SEND QUEUE
  ring_beat_t queue[$];
  int         spacing  = 0;   // idle ring cycles between beats
  int         jitter   = 0;   // extra random idle cycles, at most this many
  int         wait_left = 0;

  sent_t  history[8];
  longint ring_cycle = 0;

  // NODE MODEL
  logic [31:0] shadow[16];
  bit          shadow_known[16];
  int          mark[16];        // 0 clear, 1 marked, 2 unknown
  real         locked_at = -1.0;
  int          low_edges  = 0;
  int          high_edges = 0;
  bit          powered    = 1'b0;   // ring_out is judged once the first ring reset has acted

  // LOGS
  real commit_time[$];
  int  commit_matrix[$];
  real commit_cancel[$];
  real commit_next_consume[$];
  int  consumed  = 0;
  int  rejected  = 0;
  int  forwarded = 0;
  int  dropped   = 0;
  int  errors    = 0;
  int  in_flight = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int k = 0; k < 8; k++)
      history[k].valid = 1'b0;
    for (int e = 0; e < 16; e++) begin
      shadow[e] = '0;
      shadow_known[e] = 1'b0;
      mark[e] = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR ring cycle %0d (%0t): %s", ring_cycle, $realtime, text);
  endfunction

  // QUEUE ACCESS
  function automatic void push(logic [31:0] value, int index, bit commit, bit reject, int hop, bit retry,
                              bit consume = 1'b0);
    ring_beat_t b;
    b.value   = value;
    b.index   = index[3:0];
    b.commit  = commit;
    b.reject  = reject;
    b.hop     = hop[5:0];
    b.retry   = retry;
    b.consume = consume;
    queue.push_back(b);
  endfunction

  function automatic void push_element(int matrix, int index, bit commit);
    push(pool[16 * matrix + index], index, commit, 1'b0, 0, 1'b1);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && in_flight == 0;
  endfunction

  // The master is reset with the ring, so the tb calls this when it lowers ring_rst_n.
  function automatic void flush();
    queue.delete();
    wait_left = 0;
  endfunction

  // Whether any beat has been consumed since commit c
  function automatic bit consumed_since(int c);
    return commit_next_consume[c] < 1.0e20;
  endfunction

  function automatic int commits();
    return commit_time.size();
  endfunction

  function automatic string show(logic [43:0] data);
    return $sformatf("hop %0d reject %0d commit %0d element %0d value %08h",
                     data[43:38], data[37], data[36], data[35:32], data[31:0]);
  endfunction

  function automatic logic [43:0] pack(ring_beat_t b);
    return {b.hop, b.reject, b.commit, b.index, b.value};
  endfunction

  // RESET WINDOW
  // The node is in reset from the third edge with the pin low to the second edge with it high; that
  // clears the lock, the request and the marks but keeps the shadow.
  real last_node_reset = -1.0;

  function automatic void node_reset();
    last_node_reset = $realtime;
    locked_at = -1.0;
    for (int e = 0; e < 16; e++)
      mark[e] = 0;
    for (int c = 0; c < commit_cancel.size(); c++)
      if (commit_cancel[c] < 0.0)
        commit_cancel[c] = $realtime;
  endfunction

  always @(posedge ring_clk) begin
    bit dropping;
    if (!ring_rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
    end
    dropping = low_edges > DROP_START && (!ring_rst_n || high_edges <= drop_after);
    if (ring_rst_n && high_edges > drop_after)
      low_edges = 0;
    if (dropping)
      node_reset();
    if (low_edges > DROP_START + 1)
      powered = 1'b1;
    if (history[ring_cycle % 8].valid && history[ring_cycle % 8].arrival < 0.0) begin
      history[ring_cycle % 8].arrival = $realtime;
      history[ring_cycle % 8].window  = dropping ? 1 : 0;
    end
  end

  // MATRIX IDENTITY
  function automatic int shadow_matrix();
    for (int e = 0; e < 16; e++)
      if (!shadow_known[e])
        return -1;
    for (int m = 0; m < 4; m++) begin
      bit same = 1'b1;
      for (int e = 0; e < 16; e++)
        if (shadow[e] != pool[16 * m + e])
          same = 1'b0;
      if (same)
        return m;
    end
    return -1;
  endfunction

  // OUTCOMES
  function automatic void consume(ring_beat_t b, real arrival);
    consumed++;
    for (int c = 0; c < commit_next_consume.size(); c++)
      if (commit_next_consume[c] > 1.0e20)
        commit_next_consume[c] = arrival;
    if (locked_at >= 0.0 && arrival - locked_at < MIN_LOCK * PERIOD)
      fail($sformatf("element %0d consumed %0.1f ns after a commit locked the shadow", b.index, arrival - locked_at));
    if (b.commit)
      for (int e = 0; e < 16; e++)
        if (e != b.index && mark[e] == 1)
          fail($sformatf("commit on element %0d consumed while element %0d is marked as rejected", b.index, e));
    shadow[b.index] = b.value;
    shadow_known[b.index] = 1'b1;
    mark[b.index] = 0;
    if (b.commit) begin
      commit_time.push_back(arrival);
      commit_matrix.push_back(shadow_matrix());
      commit_cancel.push_back(last_node_reset > arrival ? last_node_reset : -1.0);
      commit_next_consume.push_back(1.0e30);
      if (last_node_reset < arrival)
        locked_at = arrival;
    end
  endfunction

  function automatic void reject_seen(ring_beat_t b, real arrival);
    rejected++;
    if (b.consume)
      fail($sformatf("element %0d rejected where it must be consumed", b.index));
    if (last_node_reset > arrival)
      ;
    else if (b.commit)
      mark[b.index] = 2;
    else
      mark[b.index] = 1;
    if (b.retry && ring_rst_n) begin
      ring_beat_t again = b;
      again.reject = 1'b0;
      queue.push_back(again);
    end
  endfunction

  // RETURN CHECK AND SEND
  always @(negedge ring_clk) begin
    sent_t      due;
    logic [43:0] expect_data;

    ring_cycle++;

    due = history[(ring_cycle - FORWARD_DELAY) % 8];
    history[(ring_cycle - FORWARD_DELAY) % 8].valid = 1'b0;

    if (powered && !ring_out_valid && ring_out_data != '0)
      fail($sformatf("ring_out_data %011h while ring_out_valid is low", ring_out_data));

    if (!due.valid) begin
      if (ring_out_valid && powered)
        fail($sformatf("ring_out beat with nothing sent: %s", show(ring_out_data)));
    end else begin
      in_flight--;
      if (due.window == 1) begin
        dropped++;
        if (ring_out_valid)
          fail($sformatf("beat sent in the reset window came out: %s", show(ring_out_data)));
      end else if (due.beat.reject) begin
        expect_data = pack(due.beat);
        if (!ring_out_valid)
          fail($sformatf("beat with reject set was consumed or lost: %s", show(expect_data)));
        else if (ring_out_data != expect_data)
          fail($sformatf("beat with reject set came out as %s, expected %s", show(ring_out_data), show(expect_data)));
        else
          forwarded++;
      end else if (due.beat.hop != 0) begin
        expect_data = pack(due.beat);
        expect_data[43:38] = due.beat.hop - 6'd1;
        if (!ring_out_valid)
          fail($sformatf("beat for a later node was consumed or lost: %s", show(pack(due.beat))));
        else if (ring_out_data != expect_data)
          fail($sformatf("beat for a later node came out as %s, expected %s", show(ring_out_data), show(expect_data)));
        else
          forwarded++;
      end else begin
        expect_data = pack(due.beat);
        expect_data[37] = 1'b1;
        if (!ring_out_valid)
          consume(due.beat, due.arrival);
        else if (ring_out_data == expect_data)
          reject_seen(due.beat, due.arrival);
        else
          fail($sformatf("beat for this node came out as %s, expected %s or none", show(ring_out_data), show(expect_data)));
      end
    end

    ring_in_valid <= 1'b0;
    ring_in_data  <= '0;
    if (wait_left > 0) begin
      wait_left--;
    end else if (queue.size() > 0) begin
      ring_beat_t b;
      sent_t      s;
      b = queue.pop_front();
      s.valid   = 1'b1;
      s.beat    = b;
      s.arrival = -1.0;
      s.window  = 0;
      history[ring_cycle % 8] = s;
      in_flight++;
      ring_in_valid <= 1'b1;
      ring_in_data  <= pack(b);
      wait_left = spacing + (jitter > 0 ? $urandom_range(jitter) : 0);
    end
  end

endmodule
