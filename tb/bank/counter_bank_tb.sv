// ============================================================================
// counter_bank_tb.sv    Counter bank partition testbench
// ============================================================================
`timescale 1ns / 1ps

module counter_bank_tb;

  // ---------------------------------------------------------------------------
  // Documented latencies and sizes
  // ---------------------------------------------------------------------------
  localparam int VOQS               = 1024;
  localparam int PICK_WINDOW        = 6;
  localparam int READY_TO_PICK      = 4;
  localparam int ENQ_TO_DEPTH       = 4;
  localparam int GRANT_TO_PICK      = 8;
  localparam int GRANT_DONE_LATENCY = 4;
  localparam int CLEAR_CYCLES       = 128;
  // a limit change starts a 128-cycle refresh sweep, which enqueues wait behind
  localparam int SWEEP_CYCLES       = 144;
  // a counter read under traffic may return the counts of this many cycles before it was issued
  localparam int READ_WINDOW        = 16;
  localparam int WATCHDOG_CYCLES    = 150000;

  // traffic generator modes
  localparam int OFF        = 0;
  localparam int ANY        = 1;
  localparam int BANKS      = 2;
  localparam int ONE_CLASS  = 3;
  localparam int ONE_DEST   = 4;
  localparam int ONE_VOQ    = 5;

  localparam int READ_OFF   = 0;
  localparam int READ_SWEEP = 1;
  localparam int READ_HOT   = 2;

  // ---------------------------------------------------------------------------
  // Clock and run selection
  // ---------------------------------------------------------------------------
  real   period_ns = 1.2047;
  string test      = "workload";
  logic  clk       = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        rst_n             = 1'b0;
  logic        enq_valid         = 1'b0;
  logic [9:0]  enq_voq           = '0;
  logic        grant_valid       = 1'b0;
  logic [9:0]  grant_voq         = '0;
  logic [1:0]  grant_plane       = '0;
  logic [5:0]  grant_tag         = '0;
  logic        req_ready         = 1'b0;
  logic        sched_enable      = 1'b0;
  logic [15:0] outstanding_limit = 16'd64;
  logic        cnt_rd_valid      = 1'b0;
  logic [9:0]  cnt_rd_voq        = '0;

  wire         enq_ready;
  wire         grant_done_valid;
  wire [9:0]   grant_done_voq;
  wire [1:0]   grant_done_plane;
  wire [5:0]   grant_done_tag;
  wire         grant_done_ok;
  wire [1:0]   req_valid;
  wire [9:0]   req0_voq;
  wire [3:0]   req0_depth;
  wire [9:0]   req1_voq;
  wire [3:0]   req1_depth;
  wire         cnt_rd_done;
  wire [31:0]  cnt_rd_queued;
  wire [31:0]  cnt_rd_requested;
  wire         clear_busy;
  wire [3:0]   scan_out;

  counter_bank dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_enable       (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out),
    .enq_valid         (enq_valid),
    .enq_voq           (enq_voq),
    .enq_ready         (enq_ready),
    .grant_valid       (grant_valid),
    .grant_voq         (grant_voq),
    .grant_plane       (grant_plane),
    .grant_tag         (grant_tag),
    .grant_done_valid  (grant_done_valid),
    .grant_done_voq    (grant_done_voq),
    .grant_done_plane  (grant_done_plane),
    .grant_done_tag    (grant_done_tag),
    .grant_done_ok     (grant_done_ok),
    .req_ready         (req_ready),
    .req_valid         (req_valid),
    .req0_voq          (req0_voq),
    .req0_depth        (req0_depth),
    .req1_voq          (req1_voq),
    .req1_depth        (req1_depth),
    .sched_enable      (sched_enable),
    .outstanding_limit (outstanding_limit),
    .cnt_rd_valid      (cnt_rd_valid),
    .cnt_rd_voq        (cnt_rd_voq),
    .cnt_rd_done       (cnt_rd_done),
    .cnt_rd_queued     (cnt_rd_queued),
    .cnt_rd_requested  (cnt_rd_requested),
    .clear_busy        (clear_busy)
  );

  // ---------------------------------------------------------------------------
  // Failure reporting and random numbers
  // ---------------------------------------------------------------------------
  int          errors = 0;
  int          cycle  = 0;
  logic [31:0] random_state = 32'h2545_f491;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 400) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int n);
    return int'(random32() % n);
  endfunction

  function automatic int bank_of(input int voq);
    return ((voq >> 3) & 7) ^ (voq & 7);
  endfunction

  function automatic int make_voq(input int dest, input int class_id);
    return ((dest & 127) << 3) | (class_id & 7);
  endfunction

  function automatic int bank_from(input logic [7:0] mask);
    int count;
    int choice;
    count = $countones(mask);
    if (count == 0)
      return -1;
    choice = random_below(count);
    for (int b = 0; b < 8; b++) begin
      if (mask[b]) begin
        if (choice == 0)
          return b;
        choice--;
      end
    end
    return -1;
  endfunction

  function automatic int voq_in_bank(input int bank);
    int dest;
    if (bank < 0)
      return -1;
    dest = random_below(128);
    return make_voq(dest, (dest & 7) ^ bank);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model of the counters
  // ---------------------------------------------------------------------------
  int unsigned queued           [VOQS];
  int unsigned requested        [VOQS];
  int          log_cycle        [VOQS][$];
  int unsigned log_queued       [VOQS][$];
  int unsigned log_requested    [VOQS][$];
  int          recent_enq_cycle [$];
  int          recent_enq_voq   [$];
  int          enq_backlog      = 0;
  int          backlog_history  [16];
  int          held_off_streak  [8];
  int          pick_fifo_voq    [8][$];
  int          pick_fifo_cycle  [8][$];
  int          expect_voq       [$];
  int          expect_plane     [$];
  int          expect_tag       [$];
  int          expect_ok        [$];
  int          expect_cycle     [$];

  function automatic void log_counts(input int voq);
    int n;
    n = log_cycle[voq].size();
    if (n > 0 && log_cycle[voq][n-1] == cycle) begin
      log_queued[voq][n-1]    = queued[voq];
      log_requested[voq][n-1] = requested[voq];
    end else begin
      log_cycle[voq].push_back(cycle);
      log_queued[voq].push_back(queued[voq]);
      log_requested[voq].push_back(requested[voq]);
      if (n >= 64) begin
        void'(log_cycle[voq].pop_front());
        void'(log_queued[voq].pop_front());
        void'(log_requested[voq].pop_front());
      end
    end
  endfunction

  function automatic void model_reset();
    for (int v = 0; v < VOQS; v++) begin
      queued[v]    = 0;
      requested[v] = 0;
      log_cycle[v].delete();
      log_queued[v].delete();
      log_requested[v].delete();
      log_counts(v);
    end
    recent_enq_cycle.delete();
    recent_enq_voq.delete();
    enq_backlog = 0;
    foreach (backlog_history[k])
      backlog_history[k] = 0;
    foreach (held_off_streak[b])
      held_off_streak[b] = 0;
    for (int b = 0; b < 8; b++) begin
      pick_fifo_voq[b].delete();
      pick_fifo_cycle[b].delete();
    end
    expect_voq.delete();
    expect_plane.delete();
    expect_tag.delete();
    expect_ok.delete();
    expect_cycle.delete();
  endfunction

  function automatic bit eligible(input int voq);
    return queued[voq] > requested[voq] && requested[voq] < outstanding_limit;
  endfunction

  function automatic int pending_fifo_entries();
    int n;
    n = 0;
    for (int b = 0; b < 8; b++)
      n += pick_fifo_voq[b].size();
    return n;
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic knobs, written by the sequencer on the falling edge
  // ---------------------------------------------------------------------------
  int         enq_mode      = OFF;
  int         enq_budget    = 0;
  logic [7:0] enq_banks     = 8'hff;
  int         enq_class     = 0;
  int         enq_dest      = 0;
  int         enq_fixed     = 0;
  bit         enq_distinct  = 1'b1;
  bit         enq_holds     = 1'b0;
  int         grant_mode    = OFF;
  logic [7:0] grant_banks   = 8'hff;
  int         grant_min_age = 8;
  int         grant_oneshot [$];
  int         ready_mode    = 0;
  int         read_mode     = READ_OFF;
  int         read_timeout  = 300;
  bit         read_in_clear = 1'b0;
  bit         measure       = 1'b0;

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  int measure_cycles   = 0;
  int measure_ops      = 0;
  int measure_enq_low  = 0;
  int picks_total      = 0;
  int grants_total     = 0;
  int enqueues_total   = 0;
  int reads_total      = 0;
  int last_pick_cycle  = 0;
  int last_grant_cycle = 0;
  int done_latency_ref = -1;
  int done_latency_min = 1 << 30;
  int done_latency_max = 0;
  int enq_low_cycles   = 0;
  int watch_voq        = -1;
  int watch_picks      [$];
  int order_bank       = -1;
  int order_picks      [$];
  int order_cycles     [$];

  // ---------------------------------------------------------------------------
  // Reset and clear tracking
  // ---------------------------------------------------------------------------
  int          reset_cycles  = 0;
  int          release_cycle = -1;
  int          clear_state   = 0;
  int          clear_length  = -1;
  bit          ever_reset    = 1'b0;
  logic [15:0] ready_history = '0;
  logic [15:0] sched_history = '0;
  logic [17:0] held_done     = '0;
  logic [13:0] held_req0     = '0;
  logic [13:0] held_req1     = '0;
  logic [63:0] held_read     = '0;

  // ---------------------------------------------------------------------------
  // Counter read engine
  // ---------------------------------------------------------------------------
  bit          read_busy      = 1'b0;
  int          read_voq       = 0;
  int          read_issue     = 0;
  int          read_next      = 0;
  int          read_sweep_end = 0;
  int          hot_voq            [$];
  int          deferred_voq       [$];
  int          deferred_issue     [$];
  int          deferred_done      [$];
  int unsigned deferred_queued    [$];
  int unsigned deferred_requested [$];

  function automatic bit log_has(input int voq, input int from, input int to, input bit want_queued,
                                 input int unsigned value);
    int n;
    int start;
    int stop;
    n = log_cycle[voq].size();
    for (int k = 0; k < n; k++) begin
      start = log_cycle[voq][k];
      stop  = (k + 1 < n) ? log_cycle[voq][k+1] - 1 : 1 << 30;
      if (start <= to && stop >= from) begin
        if (want_queued && log_queued[voq][k] == value)
          return 1'b1;
        if (!want_queued && log_requested[voq][k] == value)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle by cycle: observe the outputs of the cycle that ends, then drive
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin : step
    int  voq;
    int  lane_voq   [2];
    int  lane_depth [2];
    int  not_seen_min;
    int  not_seen_max;
    int  difference;
    int  depth_low;
    int  depth_high;
    int  ops;
    int  held_bank;
    int  grant_bank;
    int  best_bank;
    int  best_cycle;
    int  latency;
    int  waiting;
    int  head_count;
    logic [7:0] head_banks;
    bit  enq_done;
    bit  enq_held;
    bit  window_ready;
    bit  window_sched;
    bit  ok;

    // Reset and clear
    ops = 0;
    if (!rst_n) begin
      reset_cycles++;
      ever_reset = 1'b1;
      if (reset_cycles >= 2) begin
        if (enq_ready !== 1'b0)        fail("enq_ready not low in reset");
        if (req_valid !== 2'b00)       fail("req_valid not low in reset");
        if (grant_done_valid !== 1'b0) fail("grant_done_valid not low in reset");
        if (cnt_rd_done !== 1'b0)      fail("cnt_rd_done not low in reset");
        if (clear_busy !== 1'b1)       fail("clear_busy not high in reset");
      end
      model_reset();
      read_busy = 1'b0;
      deferred_voq.delete();
      deferred_issue.delete();
      deferred_done.delete();
      deferred_queued.delete();
      deferred_requested.delete();
      clear_state = 1;
    end else begin
      if (reset_cycles > 0) begin
        release_cycle = cycle;
        reset_cycles  = 0;
      end
      if (ever_reset && $isunknown({enq_ready, req_valid, grant_done_valid, cnt_rd_done, clear_busy}))
        fail("control output unknown after reset");
      if (clear_state == 1) begin
        if (clear_busy === 1'b0) begin
          clear_length = cycle - release_cycle;
          if (clear_length != CLEAR_CYCLES)
            fail($sformatf("clear took %0d cycles after rst_n release, expected %0d", clear_length,
                           CLEAR_CYCLES));
          clear_state = 2;
        end else if (cycle - release_cycle > CLEAR_CYCLES + 1) begin
          fail("clear_busy still high long after the clear");
          clear_state = 2;
        end
      end else if (clear_state == 2 && clear_busy !== 1'b0) begin
        fail("clear_busy rose without a reset");
      end
      if (clear_busy === 1'b1 && enq_ready !== 1'b0)
        fail("enq_ready high during the clear");
      if (clear_busy === 1'b1 && req_valid !== 2'b00)
        fail("pick during the clear");
    end

    // Request picks
    if (rst_n && (req_valid[0] === 1'b1 || req_valid[1] === 1'b1)) begin
      window_ready = ready_history[READY_TO_PICK-1];
      window_sched = |sched_history[PICK_WINDOW-1:0];
      if (!window_ready)
        fail($sformatf("pick with req_ready low %0d cycles before", READY_TO_PICK));
      if (req_valid == 2'b10)
        fail("req1 valid without req0");
      if (!window_sched)
        fail("pick with sched_enable low for longer than the pick window");
      lane_voq[0]   = req0_voq;
      lane_voq[1]   = req1_voq;
      lane_depth[0] = req0_depth;
      lane_depth[1] = req1_depth;
      if (req_valid == 2'b11) begin
        if (req0_voq == req1_voq)
          fail($sformatf("both picks on voq %0d", req0_voq));
        else if (bank_of(req0_voq) == bank_of(req1_voq))
          fail($sformatf("both picks in memory bank %0d", bank_of(req0_voq)));
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (req_valid[lane]) begin
          voq = lane_voq[lane];
          // Enqueues of the last four cycles are not yet counted, and neither are those still in
          // the buffer four cycles ago, which are among the last enq_backlog accepted by then.
          not_seen_min = 0;
          not_seen_max = 0;
          waiting      = backlog_history[(cycle - ENQ_TO_DEPTH) % 16];
          for (int k = recent_enq_voq.size() - 1; k >= 0; k--) begin
            if (cycle - recent_enq_cycle[k] < ENQ_TO_DEPTH) begin
              if (recent_enq_voq[k] == voq) begin
                not_seen_min++;
                not_seen_max++;
              end
            end else if (waiting > 0) begin
              waiting--;
              if (recent_enq_voq[k] == voq)
                not_seen_max++;
            end
          end
          difference = int'(queued[voq]) - int'(requested[voq]);
          if (difference - not_seen_min < 1)
            fail($sformatf("pick of voq %0d beyond queued (queued %0d requested %0d)",
                           voq, queued[voq], requested[voq]));
          if (requested[voq] >= outstanding_limit)
            fail($sformatf("pick of voq %0d beyond the limit (requested %0d limit %0d)",
                           voq, requested[voq], outstanding_limit));
          depth_high = difference - not_seen_min - 1;
          depth_low  = difference - not_seen_max - 1;
          if (depth_high > 15) depth_high = 15;
          if (depth_low > 15)  depth_low  = 15;
          if (depth_low < 0)   depth_low  = 0;
          if (lane_depth[lane] < depth_low || lane_depth[lane] > depth_high)
            fail($sformatf("pick of voq %0d depth %0d, expected %0d to %0d",
                           voq, lane_depth[lane], depth_low, depth_high));
          requested[voq]++;
          log_counts(voq);
          pick_fifo_voq[bank_of(voq)].push_back(voq);
          pick_fifo_cycle[bank_of(voq)].push_back(cycle);
          picks_total++;
          ops++;
          last_pick_cycle = cycle;
          if (voq == watch_voq)
            watch_picks.push_back(cycle);
          if (bank_of(voq) == order_bank) begin
            order_picks.push_back(voq >> 3);
            order_cycles.push_back(cycle);
          end
        end
      end
    end

    // Grant update
    if (rst_n && grant_valid) begin
      voq = grant_voq;
      expect_voq.push_back(voq);
      expect_plane.push_back(grant_plane);
      expect_tag.push_back(grant_tag);
      expect_ok.push_back(requested[voq] > 0);
      expect_cycle.push_back(cycle);
      // a grant that finds requested = 0 changes neither count
      if (requested[voq] > 0) begin
        requested[voq]--;
        if (queued[voq] > 0)
          queued[voq]--;
        else
          fail($sformatf("model: voq %0d requested above queued", voq));
      end
      log_counts(voq);
      grants_total++;
      ops++;
      last_grant_cycle = cycle;
    end

    // Enqueue
    enq_done = rst_n && enq_valid && enq_ready === 1'b1;
    if (enq_done) begin
      voq = enq_voq;
      queued[voq]++;
      log_counts(voq);
      recent_enq_voq.push_back(voq);
      recent_enq_cycle.push_back(cycle);
      enqueues_total++;
      ops++;
    end

    // Buffer bound: the head is among the waiting entries and this cycle's enqueue. A bank
    // candidate that the head may have held off for seven cycles in a row may make it yield, and a
    // grant may hold a waiting head. Otherwise at least one entry issues.
    waiting    = rst_n ? enq_backlog + int'(enq_done) : 0;
    head_count = waiting;
    head_banks = '0;
    for (int k = recent_enq_voq.size() - 1; k >= 0 && head_count > 0; k--) begin
      head_banks[bank_of(recent_enq_voq[k])] = 1'b1;
      head_count--;
    end
    enq_held = enq_holds;
    if (rst_n && grant_valid && (enq_backlog > 0 ||
        (enq_done && bank_of(grant_voq) == bank_of(enq_voq) && grant_voq != enq_voq)))
      enq_held = 1'b1;
    for (int b = 0; b < 8; b++) begin
      if (head_banks[b] && held_off_streak[b] >= 7)
        enq_held = 1'b1;
      held_off_streak[b] = head_banks[b] ? held_off_streak[b] + 1 : 0;
    end
    if (!enq_held && waiting > 0)
      waiting--;
    enq_backlog = waiting > 8 ? 8 : waiting;
    backlog_history[cycle % 16] = enq_backlog;

    while (recent_enq_cycle.size() > 9 && cycle - recent_enq_cycle[0] > 80) begin
      void'(recent_enq_cycle.pop_front());
      void'(recent_enq_voq.pop_front());
    end
    if (rst_n && clear_busy === 1'b0 && enq_ready !== 1'b1)
      enq_low_cycles++;

    // Grant results, in grant order
    if (rst_n && grant_done_valid === 1'b1) begin
      if (expect_voq.size() == 0) begin
        fail("grant_done_valid without a grant");
      end else begin
        latency = cycle - expect_cycle[0];
        if (latency < done_latency_min) done_latency_min = latency;
        if (latency > done_latency_max) done_latency_max = latency;
        if (GRANT_DONE_LATENCY > 0 && latency != GRANT_DONE_LATENCY)
          fail($sformatf("grant result after %0d cycles, documented %0d", latency, GRANT_DONE_LATENCY));
        if (done_latency_ref < 0)
          done_latency_ref = latency;
        else if (latency != done_latency_ref)
          fail($sformatf("grant result after %0d cycles, earlier %0d: a grant waited", latency,
                         done_latency_ref));
        if (grant_done_voq != expect_voq[0] || grant_done_plane != expect_plane[0] ||
            grant_done_tag != expect_tag[0])
          fail($sformatf("grant result voq %0d plane %0d tag %0d, expected voq %0d plane %0d tag %0d",
                         grant_done_voq, grant_done_plane, grant_done_tag, expect_voq[0],
                         expect_plane[0], expect_tag[0]));
        if (grant_done_ok !== (expect_ok[0] != 0))
          fail($sformatf("grant result on voq %0d ok %0b, expected %0d", expect_voq[0], grant_done_ok,
                         expect_ok[0]));
        void'(expect_voq.pop_front());
        void'(expect_plane.pop_front());
        void'(expect_tag.pop_front());
        void'(expect_ok.pop_front());
        void'(expect_cycle.pop_front());
      end
    end
    if (expect_cycle.size() > 0 && cycle - expect_cycle[0] > 40) begin
      fail($sformatf("no result for the grant on voq %0d", expect_voq[0]));
      void'(expect_voq.pop_front());
      void'(expect_plane.pop_front());
      void'(expect_tag.pop_front());
      void'(expect_ok.pop_front());
      void'(expect_cycle.pop_front());
    end

    // Counter reads
    if (rst_n && cnt_rd_done === 1'b1) begin
      if (!read_busy) begin
        fail("cnt_rd_done without a read");
      end else begin
        reads_total++;
        if (read_mode == READ_SWEEP) begin
          if (cnt_rd_queued != queued[read_voq] || cnt_rd_requested != requested[read_voq])
            fail($sformatf("read of voq %0d gave queued %0d requested %0d, model %0d %0d", read_voq,
                           cnt_rd_queued, cnt_rd_requested, queued[read_voq], requested[read_voq]));
        end else begin
          deferred_voq.push_back(read_voq);
          deferred_issue.push_back(read_issue);
          deferred_done.push_back(cycle);
          deferred_queued.push_back(cnt_rd_queued);
          deferred_requested.push_back(cnt_rd_requested);
        end
        read_busy = 1'b0;
      end
    end
    if (read_busy && cycle - read_issue > read_timeout) begin
      fail($sformatf("counter read of voq %0d not done after %0d cycles", read_voq, read_timeout));
      read_busy = 1'b0;
    end
    while (deferred_done.size() > 0 && cycle - deferred_done[0] > PICK_WINDOW + 2) begin
      voq = deferred_voq[0];
      ok  = log_has(voq, deferred_issue[0] - READ_WINDOW, deferred_done[0], 1'b1, deferred_queued[0]);
      if (!ok)
        fail($sformatf("read of voq %0d gave queued %0d, never the model's value near the read", voq,
                       deferred_queued[0]));
      ok = log_has(voq, deferred_issue[0] - READ_WINDOW, deferred_done[0] + PICK_WINDOW + 2, 1'b0,
                   deferred_requested[0]);
      if (!ok)
        fail($sformatf("read of voq %0d gave requested %0d, never the model's value near the read", voq,
                       deferred_requested[0]));
      void'(deferred_voq.pop_front());
      void'(deferred_issue.pop_front());
      void'(deferred_done.pop_front());
      void'(deferred_queued.pop_front());
      void'(deferred_requested.pop_front());
    end

    // data fields hold while their valid is low, and are zero after reset
    if (!rst_n) begin
      held_done = '0;
      held_req0 = '0;
      held_req1 = '0;
      held_read = '0;
    end else begin
      if (grant_done_valid === 1'b1)
        held_done = {grant_done_voq, grant_done_plane, grant_done_tag};
      else if ({grant_done_voq, grant_done_plane, grant_done_tag} !== held_done)
        fail("grant_done fields changed while grant_done_valid was low");
      if (req_valid[0] === 1'b1)
        held_req0 = {req0_voq, req0_depth};
      else if ({req0_voq, req0_depth} !== held_req0)
        fail("req0 fields changed while req_valid[0] was low");
      if (req_valid[1] === 1'b1)
        held_req1 = {req1_voq, req1_depth};
      else if ({req1_voq, req1_depth} !== held_req1)
        fail("req1 fields changed while req_valid[1] was low");
      if (cnt_rd_done === 1'b1)
        held_read = {cnt_rd_queued, cnt_rd_requested};
      else if ({cnt_rd_queued, cnt_rd_requested} !== held_read)
        fail("counter read fields changed while cnt_rd_done was low");
    end

    // Throughput window
    if (measure) begin
      measure_cycles++;
      measure_ops += ops;
      if (enq_ready !== 1'b1)
        measure_enq_low++;
    end

    ready_history = {ready_history[14:0], req_ready};
    sched_history = {sched_history[14:0], sched_enable};

    // -------------------------------------------------------------------------
    // Inputs for the next cycle
    // -------------------------------------------------------------------------
    held_bank = -1;
    if (enq_valid && !enq_done)
      held_bank = bank_of(enq_voq);

    // grant: one-shot list first, then the oldest pick in the allowed banks
    grant_bank = -1;
    if (grant_oneshot.size() > 0 && rst_n) begin
      voq = grant_oneshot.pop_front();
      grant_valid <= 1'b1;
      grant_voq   <= voq;
      grant_plane <= random_below(4);
      grant_tag   <= random_below(64);
      grant_bank  = bank_of(voq);
    end else if (grant_mode != OFF && rst_n) begin
      best_bank  = -1;
      best_cycle = 1 << 30;
      for (int b = 0; b < 8; b++) begin
        if (grant_banks[b] && pick_fifo_voq[b].size() > 0 && !(enq_distinct && b == held_bank) &&
            cycle - pick_fifo_cycle[b][0] >= grant_min_age && pick_fifo_cycle[b][0] < best_cycle) begin
          best_bank  = b;
          best_cycle = pick_fifo_cycle[b][0];
        end
      end
      if (best_bank >= 0) begin
        voq = pick_fifo_voq[best_bank].pop_front();
        void'(pick_fifo_cycle[best_bank].pop_front());
        grant_valid <= 1'b1;
        grant_voq   <= voq;
        grant_plane <= random_below(4);
        grant_tag   <= random_below(64);
        grant_bank  = best_bank;
      end else begin
        grant_valid <= 1'b0;
      end
    end else begin
      grant_valid <= 1'b0;
    end

    // enqueue: hold an offer until it is taken
    if (enq_valid && !enq_done) begin
      enq_valid <= 1'b1;
    end else if (enq_mode != OFF && enq_budget != 0) begin
      voq = -1;
      for (int attempt = 0; attempt < 64 && voq < 0; attempt++) begin
        case (enq_mode)
          ANY:       voq = random_below(VOQS);
          BANKS:     voq = voq_in_bank(bank_from(enq_banks & ~((enq_distinct && grant_bank >= 0) ?
                                                             8'd1 << grant_bank : 8'd0)));
          ONE_CLASS: voq = make_voq(random_below(128), enq_class);
          ONE_DEST:  voq = make_voq(enq_dest, random_below(8));
          default:   voq = enq_fixed;
        endcase
        if (enq_mode == BANKS && (voq < 0 || !enq_banks[bank_of(voq)]))
          voq = -1;
        else if (enq_distinct && enq_mode != ONE_VOQ && bank_of(voq) == grant_bank)
          voq = -1;
      end
      if (voq >= 0) begin
        enq_valid <= 1'b1;
        enq_voq   <= voq;
        if (enq_budget > 0)
          enq_budget--;
      end else begin
        enq_valid <= 1'b0;
      end
    end else begin
      enq_valid <= 1'b0;
    end

    // pick acceptance
    case (ready_mode)
      0:       req_ready <= 1'b1;
      1:       req_ready <= (req_ready ? random_below(12) != 0 : random_below(6) == 0);
      default: req_ready <= 1'b0;
    endcase

    // counter read
    cnt_rd_valid <= 1'b0;
    if (read_mode != READ_OFF && !read_busy && rst_n && (clear_busy === 1'b0 || read_in_clear)) begin
      if (read_mode == READ_SWEEP && read_next < read_sweep_end) begin
        read_voq = read_next;
        read_next++;
        read_busy = 1'b1;
      end else if (read_mode == READ_HOT && hot_voq.size() > 0) begin
        read_voq  = hot_voq[random_below(hot_voq.size())];
        read_busy = 1'b1;
      end
      if (read_busy) begin
        cnt_rd_valid <= 1'b1;
        cnt_rd_voq   <= read_voq;
        read_issue   = cycle + 1;
      end
    end

    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog", cycle);
      $display("BENCH FAIL: watchdog after %0d cycles in run %s", cycle, test);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer steps
  // ---------------------------------------------------------------------------
  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_clear();
    cycles(3);
    while (clear_busy !== 1'b0)
      cycles(1);
    cycles(1);
  endtask

  task automatic reset_bank(input int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    wait_clear();
  endtask

  task automatic stop_enqueues();
    enq_mode = OFF;
    while (enq_valid)
      cycles(1);
  endtask

  task automatic wait_budget();
    while (enq_budget != 0 || enq_valid)
      cycles(1);
  endtask

  // no pick, grant or read for a while: the bank has settled
  task automatic wait_quiet(input int quiet);
    cycles(quiet);
    while (cycle - last_pick_cycle < quiet || cycle - last_grant_cycle < quiet || grant_oneshot.size() > 0 ||
           expect_voq.size() > 0)
      cycles(1);
  endtask

  task automatic measure_window(input int length, output real per_cycle);
    measure_cycles  = 0;
    measure_ops     = 0;
    measure_enq_low = 0;
    measure = 1'b1;
    cycles(length);
    measure = 1'b0;
    per_cycle = real'(measure_ops) / real'(measure_cycles);
  endtask

  task automatic read_one(input int voq, input int unsigned want_queued, input int unsigned want_requested);
    read_mode = READ_SWEEP;
    read_next = voq;
    read_sweep_end = voq + 1;
    cycles(1);
    while (read_busy || read_next < read_sweep_end)
      cycles(1);
    read_mode = READ_OFF;
    if (queued[voq] != want_queued || requested[voq] != want_requested)
      fail($sformatf("model of voq %0d holds queued %0d requested %0d, the run expects %0d %0d", voq,
                     queued[voq], requested[voq], want_queued, want_requested));
  endtask

  // sched_enable stays low around a limit write, so no pick sees a changing limit
  task automatic set_limit(input int limit);
    bit was_enabled;
    was_enabled = sched_enable;
    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    outstanding_limit = limit[15:0];
    cycles(SWEEP_CYCLES);
    sched_enable = was_enabled;
  endtask

  // stop traffic, let the scheduler pick what it may, then compare every counter
  task automatic drain_and_check();
    int stuck;
    stop_enqueues();
    grant_mode = OFF;
    ready_mode = 0;
    sched_enable = 1'b1;
    wait_quiet(40);
    stuck = 0;
    for (int v = 0; v < VOQS; v++) begin
      if (eligible(v)) begin
        stuck++;
        if (stuck <= 4)
          fail($sformatf("voq %0d eligible (queued %0d requested %0d) but not picked", v, queued[v],
                         requested[v]));
      end
    end
    if (stuck > 0)
      fail($sformatf("%0d eligible voqs never picked", stuck));
    read_mode = READ_SWEEP;
    read_next = 0;
    read_sweep_end = VOQS;
    while (read_busy || read_next < read_sweep_end)
      cycles(1);
    read_mode = READ_OFF;
  endtask

  task automatic print_figure(input string name, input real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    real per_cycle;
    set_limit(16'hffff);
    enq_mode   = ANY;
    enq_budget = 2048;
    wait_budget();
    sched_enable  = 1'b1;
    grant_mode    = ANY;
    grant_min_age = 8;
    enq_budget    = -1;
    cycles(200);
    measure_window(1000, per_cycle);
    print_figure("updates_per_cycle", per_cycle);
    $display("INFO window %0d cycles, %0d operations, enq_ready low in %0d cycles", measure_cycles,
             measure_ops, measure_enq_low);
    if (per_cycle < 4.0)
      fail($sformatf("updates_per_cycle %0.3f below 4.0", per_cycle));
    if (measure_enq_low > 0)
      fail("enq_ready fell at line rate to distinct banks");
  endtask

  task automatic run_fixed_banks();
    real per_cycle;
    set_limit(16'hffff);
    sched_enable = 1'b1;
    enq_mode   = BANKS;
    enq_banks  = 8'b0000_0100;
    enq_budget = 1100;
    wait_budget();
    wait_quiet(30);
    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    enq_banks  = 8'b1111_1010;
    enq_budget = 2400;
    wait_budget();
    enq_banks     = 8'b0000_0001;
    enq_budget    = -1;
    grant_mode    = BANKS;
    grant_banks   = 8'b0000_0100;
    grant_min_age = 1;
    sched_enable  = 1'b1;
    cycles(50);
    order_picks.delete();
    order_bank = 0;
    measure_window(1000, per_cycle);
    order_bank = -1;
    print_figure("updates_per_cycle_fixed_banks", per_cycle);
    $display("INFO window %0d cycles, %0d operations, enq_ready low in %0d cycles, %0d picks in memory bank 0",
             measure_cycles, measure_ops, measure_enq_low, order_picks.size());

    // The enqueues hold off the candidates of memory bank 0, and each held-off candidate is taken
    // in the cycle that the enqueue yields. Only those cycles may cost an enqueue, and grants and
    // picks keep their full rate. The picks lag the yields by the pick latency, which can move one
    // yield out of the window.
    if (measure_enq_low > order_picks.size() + 1)
      fail($sformatf("enq_ready low in %0d cycles with grant and enqueue in fixed distinct banks, %0d at most",
                     measure_enq_low, order_picks.size() + 1));
    if (measure_ops != 4 * measure_cycles - measure_enq_low)
      fail($sformatf("%0d operations in %0d cycles with enq_ready low in %0d, expected %0d", measure_ops,
                     measure_cycles, measure_enq_low, 4 * measure_cycles - measure_enq_low));
    grant_banks = 8'hff;
  endtask

  task automatic run_same_voq();
    int voq;
    voq = make_voq(5, 3);
    set_limit(8);
    enq_mode   = ONE_VOQ;
    enq_fixed  = voq;
    enq_budget = 12;
    wait_budget();
    cycles(20);
    read_one(voq, 12, 0);
    watch_voq = voq;
    watch_picks.delete();
    sched_enable = 1'b1;
    wait_quiet(20);
    if (watch_picks.size() != 8)
      fail($sformatf("%0d picks of voq %0d, expected 8 (limit)", watch_picks.size(), voq));
    read_one(voq, 12, 8);

    // every port on one voq in every cycle
    grant_mode    = BANKS;
    grant_banks   = 8'hff;
    grant_min_age = 1;
    enq_budget    = 200;
    wait_budget();
    stop_enqueues();
    wait_quiet(20);
    grant_mode = OFF;
    cycles(10);
    read_one(voq, queued[voq], requested[voq]);

    // grants alone, back to back, then enqueues alone
    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    for (int k = 0; k < 6; k++)
      grant_oneshot.push_back(voq);
    wait_quiet(10);
    read_one(voq, queued[voq], requested[voq]);
    enq_budget = 9;
    enq_mode   = ONE_VOQ;
    wait_budget();
    cycles(10);
    read_one(voq, queued[voq], requested[voq]);
    watch_voq = -1;

    // a backlog on one voq of each memory bank, with grants on another voq of that bank
    set_limit(16'hffff);
    for (int bank = 0; bank < 8; bank++)
      picks_around_grants(bank);
  endtask

  // A grant on another voq takes the memory bank for its own cycle only, so the backlog's picks
  // lose exactly one cycle to each grant and go on in consecutive cycles around it
  task automatic picks_around_grants(input int bank);
    int voq;
    int other;
    int span;
    voq   = bank_voq(80 + bank, bank);
    other = bank_voq(100 + bank, bank);
    sched_enable = 1'b1;
    enq_mode   = ONE_VOQ;
    enq_fixed  = other;
    enq_budget = 3;
    wait_budget();
    wait_quiet(20);

    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    enq_fixed  = voq;
    enq_budget = 40;
    wait_budget();
    cycles(10);
    watch_voq = voq;
    watch_picks.delete();
    sched_enable = 1'b1;
    for (int k = 0; k < 3; k++) begin
      while (watch_picks.size() < 4 + 10 * k)
        cycles(1);
      grant_oneshot.push_back(other);
    end
    wait_quiet(30);
    watch_voq = -1;

    if (watch_picks.size() != 40) begin
      fail($sformatf("%0d picks of voq %0d with 40 queued", watch_picks.size(), voq));
    end else begin
      span = watch_picks[39] - watch_picks[0] + 1;
      if (span != 43)
        fail($sformatf("40 picks of voq %0d around 3 grants in memory bank %0d took %0d cycles, expected 43",
                       voq, bank, span));
    end
  endtask

  task automatic run_single_voq();
    int  voq;
    int  first;
    int  consecutive;
    real per_cycle;
    voq = make_voq(77, 1);
    set_limit(16);
    enq_mode   = ONE_VOQ;
    enq_fixed  = voq;
    enq_budget = 100;
    wait_budget();
    cycles(20);
    watch_voq = voq;
    watch_picks.delete();
    sched_enable = 1'b1;
    wait_quiet(30);
    if (watch_picks.size() != 16)
      fail($sformatf("%0d picks of voq %0d, expected 16 (limit)", watch_picks.size(), voq));
    else if (watch_picks[15] - watch_picks[0] != 15)
      fail($sformatf("16 picks of one voq took %0d cycles, expected consecutive cycles",
                     watch_picks[15] - watch_picks[0] + 1));

    // full rate: enqueue, grant and pick on one voq every cycle
    grant_mode    = BANKS;
    grant_banks   = 8'hff;
    grant_min_age = 1;
    enq_budget    = -1;
    cycles(100);
    watch_picks.delete();
    measure_window(300, per_cycle);
    per_cycle = real'(watch_picks.size()) / 300.0;
    print_figure("single_voq_picks_per_cycle", per_cycle);
    if (watch_picks.size() < 300)
      fail($sformatf("one voq picked in %0d of 300 cycles at full rate", watch_picks.size()));
    stop_enqueues();
    wait_quiet(30);
    grant_mode = OFF;

    // never beyond queued: five cells, five picks
    voq = make_voq(12, 6);
    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    watch_voq = voq;
    watch_picks.delete();
    enq_fixed  = voq;
    enq_mode   = ONE_VOQ;
    enq_budget = 5;
    wait_budget();
    sched_enable = 1'b1;
    wait_quiet(30);
    if (watch_picks.size() != 5)
      fail($sformatf("%0d picks of voq %0d with 5 queued", watch_picks.size(), voq));
    else if (watch_picks[4] - watch_picks[0] != 4)
      fail("5 picks of one voq not in consecutive cycles");
    enq_budget = 1;
    wait_budget();
    wait_quiet(30);
    if (watch_picks.size() != 6)
      fail($sformatf("%0d picks of voq %0d after a sixth cell", watch_picks.size(), voq));
    watch_voq = -1;

    // every memory bank: 16 consecutive picks under limit 16, full rate on one voq, then exactly
    // five picks for five cells
    for (int bank = 0; bank < 8; bank++) begin
      voq = bank_voq(90 + bank, bank);
      sched_enable = 1'b0;
      cycles(PICK_WINDOW + 4);
      watch_voq = voq;
      watch_picks.delete();
      enq_fixed = voq;
      enq_mode  = ONE_VOQ;
      enq_budget = 20;
      wait_budget();
      cycles(10);
      sched_enable = 1'b1;
      wait_quiet(30);
      if (watch_picks.size() != 16)
        fail($sformatf("%0d picks of voq %0d of memory bank %0d, expected 16 (limit)", watch_picks.size(), voq,
                       bank));
      else if (watch_picks[15] - watch_picks[0] != 15)
        fail($sformatf("16 picks of voq %0d of memory bank %0d took %0d cycles", voq, bank,
                       watch_picks[15] - watch_picks[0] + 1));
      grant_mode    = BANKS;
      grant_banks   = 8'hff;
      grant_min_age = 1;
      enq_budget    = -1;
      cycles(40);
      watch_picks.delete();
      cycles(100);
      if (watch_picks.size() < 100)
        fail($sformatf("voq %0d of memory bank %0d picked in %0d of 100 cycles at full rate", voq, bank,
                       watch_picks.size()));
      stop_enqueues();
      wait_quiet(30);
      grant_mode = OFF;
      watch_voq  = -1;
      exact_picks(bank_voq(30 + bank, bank), 5, 0);

      // two to five cells enqueued with the scheduler off, then exactly that many picks
      for (int count = 2; count <= 5; count++) begin
        voq = bank_voq(10 + 4 * bank + count - 2, bank);
        sched_enable = 1'b0;
        cycles(PICK_WINDOW + 4);
        watch_voq = voq;
        watch_picks.delete();
        enq_fixed  = voq;
        enq_budget = count;
        wait_budget();
        cycles(10);
        sched_enable = 1'b1;
        wait_quiet(30);
        if (watch_picks.size() != count)
          fail($sformatf("%0d picks of voq %0d with %0d queued", watch_picks.size(), voq, count));
        watch_voq = -1;
      end
    end

    // an idle voq picked as its enqueue is written, and two enqueues back to back or close together
    for (int bank = 0; bank < 8; bank++)
      exact_picks(bank_voq(50 + bank, bank), 1, 0);
    exact_picks(bank_voq(23, 6), 1, 0);
    exact_picks(bank_voq(62, 6), 1, 0);
    for (int gap = 0; gap < 6; gap++)
      exact_picks(bank_voq(110 + gap, gap), 2, gap);
    exact_picks(bank_voq(23, 6), 2, 0);
    exact_picks(bank_voq(62, 6), 2, 1);

    // an enqueue with the scheduler off on the voq that its bank's picker took last
    for (int bank = 0; bank < 8; bank++) begin
      voq = bank_voq(62, bank);
      exact_picks(voq, 1, 0);
      sched_enable = 1'b0;
      cycles(PICK_WINDOW + 4);
      watch_voq = voq;
      watch_picks.delete();
      enq_fixed  = voq;
      enq_budget = 1;
      wait_budget();
      cycles(20);
      sched_enable = 1'b1;
      wait_quiet(30);
      if (watch_picks.size() != 1)
        fail($sformatf("%0d picks of voq %0d after an enqueue with the scheduler off", watch_picks.size(), voq));
      watch_voq = -1;
    end

    // round-robin order in every memory bank, each entry held first once
    set_limit(16'hffff);
    for (int bank = 0; bank < 8; bank++)
      for (int start = 0; start < 8; start++)
        pick_order(bank, start);
  endtask

  function automatic int bank_voq(input int dest, input int bank);
    return make_voq(dest, (dest & 7) ^ bank);
  endfunction

  // cells on an idle voq, gap cycles apart, with the scheduler on: one pick each, exact counts
  task automatic exact_picks(input int voq, input int count, input int gap);
    int unsigned start;
    start     = queued[voq];
    if (requested[voq] != start)
      fail($sformatf("voq %0d not idle before its exact-pick case", voq));
    watch_voq = voq;
    watch_picks.delete();
    enq_mode  = ONE_VOQ;
    enq_fixed = voq;
    if (gap == 0) begin
      enq_budget = count;
      wait_budget();
    end else begin
      for (int k = 0; k < count; k++) begin
        enq_budget = 1;
        wait_budget();
        cycles(gap);
      end
    end
    wait_quiet(30);
    if (watch_picks.size() != count)
      fail($sformatf("%0d picks of voq %0d after %0d enqueues %0d cycles apart", watch_picks.size(), voq, count,
                     gap));
    read_one(voq, start + count, start + count);
    watch_voq = -1;
  endtask

  // Eight voqs of one memory bank with three cells each, loaded with the scheduler off from the
  // given one on, so that the picker holds that voq with its full headroom: the bank's picks go
  // round their entries in order from there
  task automatic pick_order(input int bank, input int start);
    int entries [8];
    int first;
    entries = '{2, 13, 21, 40, 57, 64, 101, 127};
    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    enq_mode = ONE_VOQ;
    for (int k = 0; k < 8; k++) begin
      enq_fixed  = bank_voq(entries[(start + k) % 8], bank);
      enq_budget = 3;
      wait_budget();
    end
    cycles(10);
    order_picks.delete();
    order_bank   = bank;
    sched_enable = 1'b1;
    wait_quiet(30);
    order_bank = -1;
    if (order_picks.size() != 24) begin
      fail($sformatf("%0d picks in memory bank %0d, expected 24", order_picks.size(), bank));
      return;
    end
    first = -1;
    foreach (entries[k])
      if (entries[k] == order_picks[0])
        first = k;
    for (int n = 0; n < 16 && first >= 0; n++)
      if (order_picks[n] != entries[(first + n) % 8]) begin
        fail($sformatf("pick %0d in memory bank %0d on entry %0d, round-robin order gives %0d", n, bank,
                       order_picks[n], entries[(first + n) % 8]));
        break;
      end
  endtask

  task automatic run_class_dest();
    real per_cycle;
    set_limit(16'hffff);
    enq_mode   = ONE_CLASS;
    enq_class  = 3;
    enq_budget = 1400;
    wait_budget();
    sched_enable  = 1'b1;
    grant_mode    = ANY;
    grant_min_age = 8;
    enq_budget    = -1;
    cycles(100);
    measure_window(1000, per_cycle);
    print_figure("updates_per_cycle_single_class", per_cycle);
    if (per_cycle < 4.0)
      fail($sformatf("updates_per_cycle %0.3f below 4.0 on one class", per_cycle));
    stop_enqueues();
    while (pending_fifo_entries() > 0)
      cycles(1);
    wait_quiet(30);
    grant_mode = OFF;
    drain_and_check();

    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    enq_mode   = ONE_DEST;
    enq_dest   = 77;
    enq_budget = 1400;
    wait_budget();
    sched_enable = 1'b1;
    grant_mode   = ANY;
    enq_budget   = -1;
    cycles(100);
    measure_window(1000, per_cycle);
    print_figure("updates_per_cycle_single_destination", per_cycle);
    if (per_cycle < 4.0)
      fail($sformatf("updates_per_cycle %0.3f below 4.0 on one destination", per_cycle));
  endtask

  task automatic run_conflict();
    int enq_before;
    enq_holds = 1'b1;
    set_limit(16'hffff);
    sched_enable = 1'b1;
    enq_mode   = BANKS;
    enq_banks  = 8'b0001_0000;
    enq_budget = 300;
    wait_budget();
    wait_quiet(30);
    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    enq_budget = 200;
    wait_budget();
    cycles(10);

    // grant against enqueue and read, all in memory bank 4
    for (int k = 0; k < 16; k++)
      hot_voq.push_back(voq_in_bank(4));
    enq_distinct  = 1'b0;
    grant_mode    = BANKS;
    grant_banks   = 8'b0001_0000;
    grant_min_age = 1;
    enq_before = enqueues_total;
    enq_budget = -1;
    read_mode    = READ_HOT;
    read_timeout = 400;
    cycles(60);
    $display("INFO grants every cycle in bank 4: %0d of 60 enqueues taken, enq_ready low in %0d cycles",
             enqueues_total - enq_before, enq_low_cycles);
    grant_mode = OFF;
    cycles(40);

    // picks against enqueue and read in memory bank 4
    enq_low_cycles = 0;
    enq_before = enqueues_total;
    sched_enable = 1'b1;
    cycles(100);
    $display("INFO picks and enqueues in bank 4: %0d of 100 enqueues taken, enq_ready low in %0d cycles",
             enqueues_total - enq_before, enq_low_cycles);
    stop_enqueues();
    wait_quiet(30);
    read_mode = READ_OFF;
    while (read_busy)
      cycles(1);
    enq_distinct = 1'b1;
    hot_voq.delete();
  endtask

  task automatic run_reset();
    int stale [$];
    enq_holds = 1'b1;
    set_limit(16'hffff);
    sched_enable  = 1'b1;
    enq_mode      = ANY;
    enq_budget    = -1;
    grant_mode    = ANY;
    grant_min_age = 8;
    for (int k = 0; k < 16; k++)
      hot_voq.push_back(random_below(VOQS));
    read_mode = READ_HOT;
    cycles(600);
    for (int b = 0; b < 8; b++)
      if (pick_fifo_voq[b].size() > 0)
        stale.push_back(pick_fifo_voq[b][0]);

    // rst_n alone, with every port busy; the enqueue offer stays up into the first cycle after,
    // and a grant and a counter read arrive during the clear
    rst_n = 1'b0;
    cycles(3);
    rst_n       = 1'b1;
    grant_valid = 1'b1;
    grant_voq   = stale.size() > 0 ? stale[0] : 10'd9;
    if (enq_valid !== 1'b1)
      fail("no enqueue offered in the first cycle after reset");
    read_mode = READ_OFF;
    cycles(5);
    read_in_clear  = 1'b1;
    read_mode      = READ_SWEEP;
    read_next      = grant_voq;
    read_sweep_end = read_next + 1;
    read_timeout   = CLEAR_CYCLES + 40;
    while (read_busy || read_next < read_sweep_end)
      cycles(1);
    read_in_clear = 1'b0;
    read_timeout  = 300;
    if (clear_busy !== 1'b0)
      fail("counter read done during the clear");
    read_mode = READ_HOT;
    wait_clear();
    cycles(400);
    stop_enqueues();
    grant_mode = OFF;
    read_mode  = READ_OFF;
    while (read_busy)
      cycles(1);
    drain_and_check();

    // grants left over from before the reset find requested = 0
    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    foreach (stale[k])
      if (requested[stale[k]] == 0)
        grant_oneshot.push_back(stale[k]);
    wait_quiet(10);

    // reset in a quiet bank: all counters zero afterwards
    rst_n = 1'b0;
    cycles(2);
    rst_n = 1'b1;
    wait_clear();
    hot_voq.delete();
  endtask

  task automatic run_grant_zero();
    int empty_voq;
    int queued_voq;
    int single_voq;
    empty_voq  = make_voq(3, 0);
    queued_voq = make_voq(90, 5);
    single_voq = make_voq(64, 2);
    set_limit(1);
    grant_oneshot.push_back(empty_voq);
    grant_oneshot.push_back(empty_voq);
    wait_quiet(10);
    read_one(empty_voq, 0, 0);
    enq_mode   = ONE_VOQ;
    enq_fixed  = queued_voq;
    enq_budget = 3;
    wait_budget();
    cycles(10);
    grant_oneshot.push_back(queued_voq);
    wait_quiet(10);
    read_one(queued_voq, 3, 0);
    enq_fixed  = single_voq;
    enq_budget = 2;
    wait_budget();
    sched_enable = 1'b1;
    wait_quiet(20);
    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    read_one(single_voq, 2, 1);
    grant_oneshot.push_back(single_voq);
    grant_oneshot.push_back(single_voq);
    grant_oneshot.push_back(single_voq);
    wait_quiet(10);
    read_one(single_voq, 1, 0);
  endtask

  task automatic run_reads();
    enq_holds = 1'b1;
    set_limit(16'hffff);
    enq_mode   = ANY;
    enq_budget = 1024;
    wait_budget();
    sched_enable  = 1'b1;
    grant_mode    = ANY;
    grant_min_age = 8;
    enq_budget    = -1;
    for (int k = 0; k < 32; k++)
      hot_voq.push_back(random_below(VOQS));
    read_mode    = READ_HOT;
    read_timeout = 64;
    cycles(1500);
    read_mode = READ_OFF;
    while (read_busy)
      cycles(1);
    hot_voq.delete();
    $display("INFO %0d counter reads under traffic", reads_total);
  endtask

  task automatic run_limit();
    int voqs [$];
    int held [$];
    int target;
    int grant_cycle;

    // a candidate held with headroom when the limit falls to its requests: no pick afterwards. The
    // cell enqueued with the scheduler off raises the held candidate's headroom above one.
    for (int bank = 0; bank < 8; bank++)
      held.push_back(bank_voq(62, bank));
    set_limit(2);
    enq_mode = ONE_VOQ;
    foreach (held[k]) begin
      enq_fixed  = held[k];
      enq_budget = 10;
      wait_budget();
    end
    sched_enable = 1'b1;
    wait_quiet(30);
    sched_enable = 1'b0;
    set_limit(8);
    foreach (held[k]) begin
      enq_fixed  = held[k];
      enq_budget = 1;
      wait_budget();
    end
    cycles(10);
    set_limit(2);
    sched_enable = 1'b1;
    wait_quiet(30);
    foreach (held[k])
      if (requested[held[k]] != 2)
        fail($sformatf("voq %0d requested %0d after the limit fell back to 2", held[k], requested[held[k]]));

    for (int k = 0; k < 16; k++)
      voqs.push_back(make_voq(8 * k + 1, k & 7));
    set_limit(8);
    enq_mode = ONE_VOQ;
    foreach (voqs[k]) begin
      enq_fixed  = voqs[k];
      enq_budget = 20;
      wait_budget();
    end
    sched_enable = 1'b1;
    wait_quiet(30);
    foreach (voqs[k])
      if (requested[voqs[k]] != 8)
        fail($sformatf("voq %0d requested %0d under limit 8", voqs[k], requested[voqs[k]]));

    // lower the limit: nothing may request until grants bring it below
    set_limit(3);
    cycles(60);
    target = voqs[5];
    watch_voq = target;
    watch_picks.delete();
    for (int k = 0; k < 6; k++)
      grant_oneshot.push_back(target);
    while (grant_oneshot.size() > 0)
      cycles(1);
    grant_cycle = cycle;
    wait_quiet(30);
    if (watch_picks.size() != 1) begin
      fail($sformatf("%0d picks after requested fell to 2 under limit 3, expected 1", watch_picks.size()));
    end else begin
      print_figure("grant_to_pick_cycles", real'(watch_picks[0] - grant_cycle));
      if (watch_picks[0] - grant_cycle != GRANT_TO_PICK)
        fail($sformatf("grant to pick %0d cycles, documented %0d", watch_picks[0] - grant_cycle,
                       GRANT_TO_PICK));
    end
    watch_voq = -1;

    // limit changes while enqueues of one memory bank arrive, which wait behind the refresh sweep
    enq_holds = 1'b1;
    enq_mode  = BANKS;
    for (int bank = 0; bank < 8; bank++) begin
      enq_banks  = 8'd1 << bank;
      enq_budget = 24;
      set_limit(2 + bank % 2);
      wait_budget();
    end
    enq_banks = 8'hff;

    // raise the limit
    set_limit(12);
    wait_quiet(30);
    foreach (voqs[k])
      if (requested[voqs[k]] != 12)
        fail($sformatf("voq %0d requested %0d under limit 12", voqs[k], requested[voqs[k]]));
  endtask

  task automatic run_shared_bank();
    set_limit(16'hffff);
    for (int bank = 0; bank < 8; bank++)
      line_rate_in_bank(bank, 20, 1'b0);
    line_rate_in_bank(6, 30, 1'b1);
  endtask

  // Line-rate enqueues, picks and grants on one voq of a memory bank while three other voqs of that
  // bank wait with six cells each, and optionally one voq of every other memory bank with sixty.
  // The enqueue holds off each candidate on another voq for seven cycles in a row and then yields,
  // and the candidate is taken next, so those picks come exactly eight cycles after the bank's
  // previous pick. Each voq there is picked within one such turn per other voq and the line-rate
  // voq's own turn, which waits up to three cycles more for the selector's round robin when other
  // banks are busy.
  task automatic line_rate_in_bank(input int bank, input int first_dest, input bit others_busy);
    int voq;
    int turn_limit;
    int start;
    int own_picks;
    int other_picks;
    int gap;
    int bank_gap;
    int early_gap;
    int turn_gap;
    int neighbours      [3];
    int neighbour_picks [3];
    int last_pick       [4];
    voq           = bank_voq(5, bank);
    neighbours[0] = bank_voq(first_dest, bank);
    neighbours[1] = bank_voq(first_dest + 20, bank);
    neighbours[2] = bank_voq(first_dest + 80, bank);
    sched_enable = 1'b0;
    cycles(PICK_WINDOW + 4);
    enq_mode = ONE_VOQ;
    foreach (neighbours[k]) begin
      enq_fixed  = neighbours[k];
      enq_budget = 6;
      wait_budget();
    end
    for (int other = 0; other < 8 && others_busy; other++) begin
      if (other != bank) begin
        enq_fixed  = bank_voq(60, other);
        enq_budget = 60;
        wait_budget();
      end
    end
    cycles(10);

    // the enqueue stream reaches the bank before the scheduler starts
    order_picks.delete();
    order_cycles.delete();
    order_bank    = bank;
    enq_fixed     = voq;
    enq_budget    = 200;
    grant_mode    = BANKS;
    grant_banks   = 8'hff;
    grant_min_age = 1;
    cycles(20);
    sched_enable = 1'b1;
    start        = cycle;
    wait_budget();
    order_bank = -1;

    own_picks   = 0;
    other_picks = 0;
    bank_gap    = 0;
    early_gap   = 1 << 30;
    turn_gap    = 0;
    foreach (neighbour_picks[k])
      neighbour_picks[k] = 0;
    foreach (last_pick[k])
      last_pick[k] = -1;
    foreach (order_picks[n]) begin
      if (other_picks < 3 * 6) begin
        if (n == 0 && order_cycles[n] - start > 8 + READY_TO_PICK)
          fail($sformatf("first pick in memory bank %0d %0d cycles after the scheduler started", bank,
                         order_cycles[n] - start));
        gap = n > 0 ? order_cycles[n] - order_cycles[n-1] : 0;
        if (gap > bank_gap)
          bank_gap = gap;
        if (n > 0 && order_picks[n] != (voq >> 3) && gap < early_gap)
          early_gap = gap;
      end
      for (int k = 0; k < 4; k++) begin
        if (order_picks[n] == ((k < 3 ? neighbours[k] : voq) >> 3)) begin
          if (last_pick[k] >= 0 && other_picks < 3 * 6 && order_cycles[n] - last_pick[k] > turn_gap)
            turn_gap = order_cycles[n] - last_pick[k];
          last_pick[k] = order_cycles[n];
          if (k < 3) begin
            neighbour_picks[k]++;
            other_picks++;
          end else begin
            own_picks++;
          end
        end
      end
    end
    $display("INFO 200 line-rate enqueues on voq %0d: %0d picks of it, %0d %0d %0d picks of voqs %0d %0d %0d",
             voq, own_picks, neighbour_picks[0], neighbour_picks[1], neighbour_picks[2], neighbours[0],
             neighbours[1], neighbours[2]);
    $display("INFO memory bank %0d while other voqs wait, %0s: picks %0d to %0d cycles apart, each voq's at most %0d",
             bank, others_busy ? "other banks busy" : "other banks idle", early_gap, bank_gap, turn_gap);
    foreach (neighbours[k])
      if (neighbour_picks[k] != 6)
        fail($sformatf("voq %0d of memory bank %0d picked %0d times for 6 cells during line-rate enqueues on voq %0d",
                       neighbours[k], bank, neighbour_picks[k], voq));
    if (bank_gap > 8)
      fail($sformatf("memory bank %0d went %0d cycles without a pick while other voqs waited", bank, bank_gap));
    if (early_gap < 8)
      fail($sformatf("a voq of memory bank %0d picked %0d cycles after the bank's last pick, under line-rate enqueues on voq %0d",
                     bank, early_gap, voq));
    turn_limit = 3 * 8 + (others_busy ? 4 : 1);
    if (turn_gap > turn_limit)
      fail($sformatf("a voq of memory bank %0d went %0d cycles between picks, expected at most %0d", bank, turn_gap,
                     turn_limit));
    if (own_picks == 0 || cycle - last_pick[3] > (others_busy ? 5 : 2))
      fail($sformatf("line-rate voq %0d picked %0d times, last %0d cycles before the stream ended", voq, own_picks,
                     cycle - last_pick[3]));
    stop_enqueues();
    wait_quiet(30);
    grant_mode = OFF;
  endtask

  task automatic run_req_ready();
    set_limit(16'hffff);
    enq_mode   = ANY;
    enq_budget = 1024;
    wait_budget();
    sched_enable  = 1'b1;
    ready_mode    = 1;
    grant_mode    = ANY;
    grant_min_age = 8;
    enq_budget    = -1;
    cycles(1500);
    ready_mode = 2;
    cycles(100);
    ready_mode = 0;
    $display("INFO %0d picks with req_ready toggling", picks_total);
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  initial begin : sequencer
    void'($value$plusargs("test=%s", test));
    model_reset();
    reset_bank(4);
    case (test)
      "workload":    run_workload();
      "fixed_banks": run_fixed_banks();
      "same_voq":    run_same_voq();
      "single_voq":  run_single_voq();
      "class_dest":  run_class_dest();
      "conflict":    run_conflict();
      "reset":       run_reset();
      "grant_zero":  run_grant_zero();
      "reads":       run_reads();
      "limit":       run_limit();
      "req_ready":   run_req_ready();
      "shared_bank": run_shared_bank();
      default:       fail($sformatf("unknown run %s", test));
    endcase
    drain_and_check();
    $display("INFO run %s: %0d cycles, %0d enqueues, %0d grants, %0d picks, %0d reads, grant result %0d to %0d cycles, clear %0d cycles",
             test, cycle, enqueues_total, grants_total, picks_total, reads_total, done_latency_min,
             done_latency_max, clear_length);
    if (errors == 0 && picks_total == 0 && test != "grant_zero")
      fail("no pick in the whole run");
    if (errors == 0 && reads_total == 0)
      fail("no counter read in the whole run");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
