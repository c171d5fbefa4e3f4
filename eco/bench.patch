# ============================================================================
# bench.patch    Top bench tests of PLANE_EN (release 1.2)
# ============================================================================
--- a/tb/top/ifi_tb.sv
+++ b/tb/top/ifi_tb.sv
@@ -21,6 +21,11 @@
   localparam int CLOSE_EDGES       = 3;    // edges after rst_n falls that still take transfers
   localparam int HOLDOFF_WORDS     = 49;   // grant words refused after the first one after rst_n
   localparam int OPEN_EDGES        = 4;    // gated outputs open after this many edges
+  localparam int SLICE_CREDITS     = 4;    // requests that the router lets one slice hold
+  localparam int ROUTER_QUEUE      = 16;   // picks that the request router can hold
+  localparam int ROUTER_RESUME     = 2;    // queued picks at or below which req_ready is high
+  localparam int SET_TO_SLICE      = 2;    // setting write's data phase to the first new pick at the slice
+  localparam int SLICE_TO_TX       = 6;    // slice req_valid to its next TX control word
 
   // Inputs driven at edge n are first sampled by the design at edge n + 1,
   // so a port cycle is one behind the bench's cycle count for driven words.
@@ -41,6 +46,7 @@
   localparam logic [11:0] REG_PLL_CTRL      = 12'h010;
   localparam logic [11:0] REG_PLL_DIV       = 12'h014;
   localparam logic [11:0] REG_PLL_STATUS    = 12'h018;
+  localparam logic [11:0] REG_PLANE_EN      = 12'h01C;
   localparam logic [11:0] REG_CNT_SEL       = 12'h020;
   localparam logic [11:0] REG_CNT_STATUS    = 12'h024;
   localparam logic [11:0] REG_CNT_QUEUED    = 12'h028;
@@ -53,6 +59,7 @@
 
   localparam logic [31:0] ID_VALUE          = 32'h1F1A_0001;
   localparam logic [31:0] PLL_DIV_RESET     = {16'd0, 8'd85, 3'd0, 5'd16};
+  localparam logic [31:0] PLANE_EN_RESET    = 32'h0000_000F;
 
   // ---------------------------------------------------------------------------
   // Run settings
@@ -558,6 +565,20 @@
   int unsigned  measure_first [PLANES];
   int unsigned  measure_last  [PLANES];
 
+  // Plane enables, as last written. A clear bit's bound counts from the
+  // cycle after the data phase of the write that cleared it.
+  logic [3:0]   plane_enable;
+  int unsigned  plane_write_cycle    [PLANES];  // data phase of the write that last changed the bit
+  int           requests_after_clear [PLANES];
+  int           held_allowance       [PLANES];  // owed re-requests that may also leave
+  int           idle_at_clear        [PLANES];
+  int           credit_returns       [PLANES];  // requests that left while the plane was disabled
+  int           disabled_accepts     [PLANES];
+  int unsigned  first_request        [PLANES];  // first request after the bit was last set
+  bit           request_log_on;
+  int           request_log          [PLANES][$];
+  int unsigned  request_log_cycle    [PLANES][$];
+
   // ---------------------------------------------------------------------------
   // Helpers
   // ---------------------------------------------------------------------------
@@ -1353,7 +1374,31 @@
   // ---------------------------------------------------------------------------
   // TX control monitor
   // ---------------------------------------------------------------------------
+  // A disabled plane's slice sends only the requests that it held, at most
+  // its credits, and the re-requests owed for its late cells
+  function automatic void plane_request(int p, int v);
+    int limit;
+    if (request_log_on) begin
+      request_log[p].push_back(v);
+      request_log_cycle[p].push_back(cyc);
+    end
+    if (plane_enable[p]) begin
+      if (first_request[p] == 0)
+        first_request[p] = cyc;
+      return;
+    end
+    if (cyc <= plane_write_cycle[p])
+      return;
+    requests_after_clear[p]++;
+    credit_returns[p]++;
+    limit = SLICE_CREDITS + held_allowance[p] + idle_accepted[p] - idle_at_clear[p];
+    if (requests_after_clear[p] > limit)
+      fail($sformatf("plane %0d: request %0d of VOQ %0d came %0d cycles after the write that cleared PLANE_EN bit %0d; the slice held at most %0d",
+                     p, requests_after_clear[p], v, cyc - plane_write_cycle[p], p, limit));
+  endfunction
+
   function automatic void request_seen(int p, int v, int depth);
+    plane_request(p, v);
     foreach (side_voqs[i])
       if (side_voqs[i] == v && side_requested[i] == 0)
         side_requested[i] = cyc;
@@ -1391,6 +1436,8 @@
     t = ts;
     accepts_total[p]++;
     acc_seen[v]++;
+    if (!plane_enable[p])
+      disabled_accepts[p]++;
 
     if (group_state[p][t] == GROUP_FREE || group_abs[p][t] <= abs_of_cycle(p, cyc)) begin
       fail($sformatf("plane %0d: accept of VOQ %0d for timeslot %0d, which has no live grant", p, v, ts));
@@ -1846,6 +1893,25 @@
     bank_model.limit = value;
   endtask
 
+  // PLANE_EN, keeping the data phase cycle of each bit that changed
+  task automatic set_plane_enable(logic [3:0] bits);
+    reg_write(REG_PLANE_EN, {28'd0, bits});
+    for (int p = 0; p < PLANES; p++) begin
+      if (bits[p] == plane_enable[p])
+        continue;
+      plane_write_cycle[p] = cyc;
+      if (bits[p]) begin
+        first_request[p] = 0;
+      end else begin
+        requests_after_clear[p] = 0;
+        idle_at_clear[p]        = idle_accepted[p];
+        held_allowance[p]       = tracked[p] ? staging[p].late_held() + staging[p].owed_voq.size()
+                                             : slice_model[p].late_total;
+      end
+    end
+    plane_enable = bits;
+  endtask
+
   // ---------------------------------------------------------------------------
   // Counter reads
   // ---------------------------------------------------------------------------
@@ -2056,11 +2122,13 @@
       measure_count[p] = 0;
   endfunction
 
-  function automatic real worst_cycles_per_cell(bit print_each);
+  function automatic real worst_cycles_per_cell(bit print_each, logic [3:0] planes = 4'hF);
     real worst;
     real mean;
     worst = 0.0;
     for (int p = 0; p < PLANES; p++) begin
+      if (!planes[p])
+        continue;
       if (measure_count[p] < 2)
         mean = 1.0e9;
       else
@@ -2183,6 +2251,313 @@
     line_rate_run("workload", 200, 300, 1000, 1, 4.0);
     wait_drain(8000, "workload");
     counters_against_bench("workload");
+    plane_off_phase();
+    all_planes_off_phase();
+    plane_end_checks();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Plane enables in the workload run
+  // ---------------------------------------------------------------------------
+  localparam int  PLANE_OFF          = 2;     // taken out under sustained load
+  localparam int  PLANE_REFERENCE    = 1;     // cleared while its slice holds no request
+  localparam int  THREE_PLANE_CELLS  = 300;
+  localparam real THREE_PLANE_LIMIT  = 4.0;   // the workload window's own limit
+  localparam int  PLANE_SETTLE       = 40;    // held requests have left by then
+  localparam int  ALONE_CYCLES       = 100;
+  localparam int  CREDIT_TOLERANCE   = 2;
+  localparam int  TOGGLE_HOLDS [4]   = '{2, 3, 7, 16};
+  localparam int  PLANE_VOQS [8]     = '{8 * 11 + 1, 8 * 22 + 2, 8 * 33 + 3, 8 * 44 + 4,
+                                         8 * 55 + 5, 8 * 60 + 6, 8 * 2 + 7, 8 * 19 + 0};
+
+  // req_ready falls once the router holds three picks, so a bank that has
+  // stopped with VOQs eligible leaves at least three waiting
+  localparam int  ROUTER_STOP_MIN    = ROUTER_RESUME + 1;
+
+  int waiting [VOQS];                         // picks that no slice has sent, by VOQ
+  int waiting_total;
+  int waiting_eligible;                       // VOQs that the bank could still pick
+  int waiting_left = -1;                      // picks left by a short enable, -1 if the bank may resume
+
+  // One plane cleared under sustained load, with its grants stopped for a
+  // while as on a link that is down, then three planes at line rate
+  task automatic plane_off_phase();
+    logic [3:0]  three;
+    real         worst;
+    int          after_clear [$];
+    int unsigned set_cycle;
+
+    three = 4'hF & ~(4'd1 << PLANE_OFF);
+    traffic_on = 1;
+    wait_cycles(4 * 150);
+
+    grant_enable[PLANE_OFF] = 1'b0;
+    set_plane_enable(three);
+    wait_cycles(4 * 30);
+    grant_enable[PLANE_OFF] = 1'b1;
+    wait_cycles(4 * 50);
+    after_clear.push_back(requests_after_clear[PLANE_OFF]);
+
+    measure_window(cyc, 4 * THREE_PLANE_CELLS);
+    wait_cycles(4 * THREE_PLANE_CELLS + 8);
+    worst = worst_cycles_per_cell(1, three);
+    $display("FIGURE three_plane_cycles_per_cell %.3f", worst);
+    if (worst > THREE_PLANE_LIMIT)
+      fail($sformatf("plane off: with plane %0d disabled the worst enabled slice needs %.5f cycles per cell, limit %.5f",
+                     PLANE_OFF, worst, THREE_PLANE_LIMIT));
+    note($sformatf("plane off: %0d grants of disabled plane %0d accepted", disabled_accepts[PLANE_OFF], PLANE_OFF));
+    if (disabled_accepts[PLANE_OFF] == 0)
+      fail($sformatf("plane off: no grant of disabled plane %0d was accepted, so the run did not reach its case",
+                     PLANE_OFF));
+
+    // Short enables under load, the first cleared right behind its set
+    foreach (TOGGLE_HOLDS[i]) begin
+      set_plane_enable(4'hF);
+      if (TOGGLE_HOLDS[i] > 2)
+        wait_cycles(TOGGLE_HOLDS[i] - 2);
+      set_plane_enable(three);
+      wait_cycles(4 * 15);
+      after_clear.push_back(requests_after_clear[PLANE_OFF]);
+    end
+    note($sformatf("plane off: requests of plane %0d after each clear %s", PLANE_OFF, list_text(after_clear)));
+
+    set_plane_enable(4'hF);
+    set_cycle = cyc;
+    wait_cycles(64);
+    if (first_request[PLANE_OFF] == 0)
+      fail($sformatf("plane off: no request on plane %0d within 64 cycles of setting its PLANE_EN bit again",
+                     PLANE_OFF));
+    else
+      note($sformatf("plane off: first request on plane %0d %0d cycles after its bit was set again", PLANE_OFF,
+                     first_request[PLANE_OFF] - set_cycle));
+    wait_cycles(4 * 100);
+  endtask
+
+  // Picks that wait for a slice: the bank's requested count less the
+  // requests that the TX ports showed and the fabric has not yet accepted.
+  // Grants stop while the counters are read, so that nothing moves.
+  task automatic count_waiting(string what);
+    logic [31:0] queued;
+    logic [31:0] requested;
+    int          v;
+    grant_enable = 4'h0;
+    wait_cycles(24);
+    waiting_total    = 0;
+    waiting_eligible = 0;
+    foreach (PLANE_VOQS[i]) begin
+      v = PLANE_VOQS[i];
+      read_counter(10'(v), queued, requested);
+      waiting[v] = int'(requested) - (int'(req_seen[v]) - int'(acc_seen[v]));
+      if (waiting[v] < 0)
+        fail($sformatf("%s: VOQ %0d has requested count %0d for %0d requests open at the fabric", what, v,
+                       requested, req_seen[v] - acc_seen[v]));
+      waiting_total += waiting[v];
+      if (queued > requested && requested < limit_written)
+        waiting_eligible++;
+    end
+    grant_enable = 4'hF;
+    if (waiting_eligible > 0 && waiting_total < ROUTER_STOP_MIN)
+      fail($sformatf("%s: the bank stopped picking with %0d picks waiting and %0d VOQs eligible; req_ready stays high while the router holds %0d or fewer, so it stops at %0d or more",
+                     what, waiting_total, waiting_eligible, ROUTER_RESUME, ROUTER_STOP_MIN));
+    if (waiting_total > ROUTER_QUEUE)
+      fail($sformatf("%s: %0d picks wait for a slice, the router holds %0d", what, waiting_total,
+                     ROUTER_QUEUE));
+    if (waiting_left >= 0 && waiting_total != waiting_left)
+      fail($sformatf("%s: %0d picks wait where the last enable left %0d; the bank picks again only when %0d or fewer are left",
+                     what, waiting_total, waiting_left, ROUTER_RESUME));
+    waiting_left = -1;
+  endtask
+
+  // Plane p alone from a setting write to a clearing write hold cycles later
+  // (2 for back-to-back writes). The router may choose the slice from the
+  // cycle after the setting write's data phase to the clearing write's.
+  task automatic plane_alone(int p, int hold, string what, output int count);
+    int          remaining [VOQS];
+    int          matched;
+    int          v;
+    int unsigned set_cycle;
+    int unsigned clear_cycle;
+    int unsigned bound;
+
+    count_waiting(what);
+    foreach (remaining[v])
+      remaining[v] = 0;
+    foreach (PLANE_VOQS[i])
+      remaining[PLANE_VOQS[i]] = waiting[PLANE_VOQS[i]];
+    for (int q = 0; q < PLANES; q++) begin
+      request_log[q].delete();
+      request_log_cycle[q].delete();
+    end
+    request_log_on = 1;
+    set_plane_enable(4'd1 << p);
+    set_cycle = cyc;
+    if (hold > 2)
+      wait_cycles(hold - 2);
+    set_plane_enable(4'h0);
+    clear_cycle = cyc;
+    wait_cycles(PLANE_SETTLE);
+    request_log_on = 0;
+
+    count = request_log[p].size();
+    for (int q = 0; q < PLANES; q++)
+      if (q != p && request_log[q].size() > 0)
+        fail($sformatf("%s: plane %0d carried %0d requests while only plane %0d was enabled", what, q,
+                       request_log[q].size(), p));
+    if (count == 0) begin
+      fail($sformatf("%s: plane %0d carried no request after its PLANE_EN bit was set with %0d picks waiting",
+                     what, p, waiting_total));
+      return;
+    end
+
+    bound = set_cycle + SET_TO_SLICE + SLICE_TO_TX;
+    if (request_log_cycle[p][0] > bound)
+      fail($sformatf("%s: plane %0d's first request came %0d cycles after the setting write, limit %0d", what,
+                     p, request_log_cycle[p][0] - set_cycle, bound - set_cycle));
+    if (count > clear_cycle - set_cycle && clear_cycle - set_cycle < SLICE_CREDITS)
+      fail($sformatf("%s: plane %0d carried %0d requests, but the router could choose it in %0d cycles only",
+                     what, p, count, clear_cycle - set_cycle));
+
+    // Picking resumes once two or fewer picks are left, so a long enable
+    // carries more than the picks that waited
+    if (hold >= ALONE_CYCLES && waiting_eligible > 0 && count <= waiting_total)
+      fail($sformatf("%s: plane %0d enabled for %0d cycles carried %0d requests, no more than the %0d picks that waited with %0d VOQs eligible; picking resumes once %0d or fewer are left",
+                     what, p, clear_cycle - set_cycle, count, waiting_total, waiting_eligible, ROUTER_RESUME));
+
+    // With three or more picks left the bank stays stopped
+    if (waiting_total - count >= ROUTER_STOP_MIN)
+      waiting_left = waiting_total - count;
+
+    // The picks that waited leave first, in the router's order
+    matched = 0;
+    for (int i = 0; i < count && i < waiting_total; i++) begin
+      v = request_log[p][i];
+      if (remaining[v] > 0) begin
+        remaining[v]--;
+        matched++;
+      end else begin
+        fail($sformatf("%s: request %0d on plane %0d is for VOQ %0d, which had no pick left waiting", what, i,
+                       p, v));
+        break;
+      end
+    end
+    note($sformatf("%s: %0d picks waited with %0d VOQs eligible, plane %0d enabled for %0d cycles carried %0d requests, the first %0d cycles after the setting write, %0d of them the waiting picks",
+                   what, waiting_total, waiting_eligible, p, clear_cycle - set_cycle, count,
+                   request_log_cycle[p][0] - set_cycle, matched));
+  endtask
+
+  // Every plane cleared under load with its slice holding requests, the
+  // reference plane cleared earlier with none. Picks collect in the router
+  // until the bank stops, and single planes are then enabled in turn.
+  task automatic all_planes_off_phase();
+    int first_count [VOQS];
+    int requests_before;
+    int alone [PLANES];
+    int pulse;
+    int returned;
+    int unsigned set_cycle;
+    int unsigned bound;
+
+    traffic_on = 0;
+    wait_drain(8000, "planes off");
+    wait_requests_granted(4000, "planes off");
+    wait_cycles(PLANE_SETTLE);
+    set_plane_enable(4'hF & ~(4'd1 << PLANE_REFERENCE));
+
+    voq_pattern = PATTERN_LIST;
+    pattern_list.delete();
+    foreach (PLANE_VOQS[i])
+      pattern_list.push_back(PLANE_VOQS[i]);
+    traffic_on = 1;
+    wait_cycles(4 * 100);
+    set_plane_enable(4'h0);
+    wait_cycles(PLANE_SETTLE);
+
+    // Nothing leaves once the held requests are out; the fabric still grants
+    requests_before = requests_total;
+    wait_cycles(4 * 60);
+    if (requests_total != requests_before)
+      fail($sformatf("planes off: %0d requests left the slices from %0d cycles after every PLANE_EN bit was cleared",
+                     requests_total - requests_before, PLANE_SETTLE));
+    note($sformatf("planes off: requests after the clear %0d %0d %0d %0d, grants accepted from disabled planes %0d %0d %0d %0d",
+                   requests_after_clear[0], requests_after_clear[1], requests_after_clear[2],
+                   requests_after_clear[3], disabled_accepts[0], disabled_accepts[1], disabled_accepts[2],
+                   disabled_accepts[3]));
+
+    // The bank has stopped picking
+    count_waiting("planes off");
+    foreach (PLANE_VOQS[i])
+      first_count[PLANE_VOQS[i]] = waiting[PLANE_VOQS[i]];
+    wait_cycles(100);
+    count_waiting("planes off");
+    foreach (PLANE_VOQS[i])
+      if (waiting[PLANE_VOQS[i]] != first_count[PLANE_VOQS[i]])
+        fail($sformatf("planes off: VOQ %0d had %0d picks waiting, %0d a hundred cycles later with every plane disabled",
+                       PLANE_VOQS[i], first_count[PLANE_VOQS[i]], waiting[PLANE_VOQS[i]]));
+    note($sformatf("planes off: %0d picks wait in the router, %0d VOQs still eligible", waiting_total,
+                   waiting_eligible));
+    if (waiting_total == 0 || waiting_eligible == 0)
+      fail("planes off: no pick waits while VOQs stay eligible, so the run did not reach its case");
+
+    // Credits: the reference plane first, before any credit of its own has
+    // come back while it was disabled
+    if (credit_returns[PLANE_REFERENCE] != 0)
+      fail($sformatf("planes off: reference plane %0d returned credits while disabled, so the run did not reach its case",
+                     PLANE_REFERENCE));
+    returned = 0;
+    plane_alone(PLANE_REFERENCE, ALONE_CYCLES, "plane alone", alone[PLANE_REFERENCE]);
+    for (int p = 0; p < PLANES; p++) begin
+      if (p == PLANE_REFERENCE)
+        continue;
+      if (credit_returns[p] > 0)
+        returned++;
+      plane_alone(p, ALONE_CYCLES, "plane alone", alone[p]);
+      if (alone[p] > alone[PLANE_REFERENCE] + CREDIT_TOLERANCE ||
+          alone[p] + CREDIT_TOLERANCE < alone[PLANE_REFERENCE])
+        fail($sformatf("plane alone: plane %0d, whose slice returned %0d credits while disabled, carried %0d requests, reference plane %0d carried %0d",
+                       p, credit_returns[p], alone[p], PLANE_REFERENCE, alone[PLANE_REFERENCE]));
+    end
+    if (returned == 0)
+      fail("planes off: no slice held a request when its bit was cleared, so no credit returned while it was disabled");
+
+    // Back-to-back set and clear: a pick in the clearing write's cycle
+    for (int p = 0; p < PLANES; p++)
+      plane_alone(p, 2, "plane pulse", pulse);
+
+    // Every bit set again while picks wait
+    count_waiting("planes on");
+    set_plane_enable(4'hF);
+    set_cycle = cyc;
+    bound = set_cycle + SET_TO_SLICE + (PLANES / 2 - 1) + SLICE_TO_TX;
+    wait_cycles(PLANE_SETTLE);
+    for (int p = 0; p < PLANES; p++) begin
+      if (first_request[p] == 0)
+        fail($sformatf("planes on: plane %0d carried no request after every PLANE_EN bit was set again", p));
+      else if (waiting_total >= PLANES && first_request[p] > bound)
+        fail($sformatf("planes on: plane %0d's first request came %0d cycles after the setting write with %0d picks waiting, limit %0d",
+                       p, first_request[p] - set_cycle, waiting_total, bound - set_cycle));
+    end
+    wait_cycles(4 * 100);
+    voq_pattern = PATTERN_UNIFORM;
+    wait_cycles(4 * 100);
+  endtask
+
+  // The workload's end checks, with every plane's held requests granted
+  task automatic plane_end_checks();
+    logic [31:0] queued;
+    logic [31:0] requested;
+    traffic_on = 0;
+    wait_drain(12000, "plane enable");
+    wait_requests_granted(4000, "plane enable");
+    wait_cycles(100);
+    counters_against_bench("plane enable");
+    check_dequeue_pairing("plane enable");
+    check_counters_quiet(16);
+    foreach (PLANE_VOQS[i]) begin
+      read_counter(10'(PLANE_VOQS[i]), queued, requested);
+      if (queued != 0 || requested != 0)
+        fail($sformatf("plane enable: VOQ %0d counts queued %0d requested %0d after the drain", PLANE_VOQS[i],
+                       queued, requested));
+    end
   endtask
 
   // After the window the single VOQ run enqueues one cell on each of four
@@ -2488,6 +2863,9 @@
     if (data == 0)
       fail("core reset: no cell sent before the reset");
 
+    // A cleared plane that rst_n enables again
+    set_plane_enable(4'hE);
+
     // Assert at a random point of a cycle that follows an edge with every
     // ready high, away from both edges
     ready_before_reset = 0;
@@ -2566,6 +2944,7 @@
     reg_expect(REG_GRANT_ERRORS, 32'hFFFF_FFFF, 32'd0, "GRANT_ERRORS after the reset");
     reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after the reset");
     reg_expect(REG_LIMIT, 32'h0000_FFFF, LIMIT_RESET, "OUTSTANDING_LIMIT after the reset");
+    reg_expect(REG_PLANE_EN, 32'hFFFF_FFFF, PLANE_EN_RESET, "PLANE_EN after the reset");
     req_en_written = 0;
     req_stop_cycle = reset_assert_cycle;
     reg_expect(REG_PLL_STATUS, 32'h2, 32'h2, "rst_n left the switch on the PLL");
@@ -2710,6 +3089,7 @@
     end
     limit_written = LIMIT_RESET;
     bank_model.limit = LIMIT_RESET;
+    plane_enable = 4'hF;
   endfunction
 
   task automatic run_ref_reset();
@@ -2721,6 +3101,8 @@
     set_req_en(1);
     wait_cycles(4 * 300);
 
+    // A cleared plane that ref_rst_n leaves alone
+    set_plane_enable(4'hB);
     sent_before = cells_sent_total;
     @(posedge refclk);
     #(ref_half * 0.37);
@@ -2753,6 +3135,8 @@
       fail("ref_rst_n: traffic stopped while the reference domain was in reset");
     check_period(period_ns, "core clock on refclk after ref_rst_n");
     reg_expect(REG_PLL_CTRL, 32'h1, 32'h0, "PLL_SEL after ref_rst_n");
+    reg_expect(REG_PLANE_EN, 32'hFFFF_FFFF, 32'h0000_000B, "PLANE_EN after ref_rst_n");
+    set_plane_enable(4'hF);
     reg_poll(REG_PLL_STATUS, 32'h4, 32'h0, 400, "controller ready after ref_rst_n");
     reg_expect(REG_PLL_STATUS, 32'h2, 32'h0, "switch on refclk after ref_rst_n");
     reg_expect(REG_PLL_DIV, 32'h0000_FF1F, PLL_DIV_RESET, "PLL_DIV after a write lost to ref_rst_n");
@@ -2810,6 +3194,9 @@
     return depths;
   endfunction
 
+  localparam logic [31:0] PLANE_EN_WRITES [7] = '{32'h0000_0000, 32'h0000_000A, 32'h0000_0003, 32'h0000_000C,
+                                                  32'hFFFF_FFF0, 32'h1234_5679, 32'hFFFF_FFFF};
+
   task automatic run_ahb();
     logic [31:0] data;
     int          depth_sorted [$];
@@ -2820,6 +3207,21 @@
     int          voq_d;
     int          worst;
 
+    // Plane enables: reset value, read after write, read back
+    reg_expect(REG_PLANE_EN, 32'hFFFF_FFFF, PLANE_EN_RESET, "PLANE_EN reset value");
+    reg_write_read(REG_PLANE_EN, 32'h0000_0005, data);
+    if (data != 32'h0000_0005)
+      fail($sformatf("PLANE_EN read right after its write gives %08h", data));
+    foreach (PLANE_EN_WRITES[i]) begin
+      reg_write(REG_PLANE_EN, PLANE_EN_WRITES[i]);
+      reg_expect(REG_PLANE_EN, 32'hFFFF_FFFF, PLANE_EN_WRITES[i] & 32'hF,
+                 $sformatf("PLANE_EN after writing %08h", PLANE_EN_WRITES[i]));
+    end
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after the PLANE_EN writes");
+    reg_expect(REG_LIMIT, 32'h0000_FFFF, LIMIT_RESET, "OUTSTANDING_LIMIT after the PLANE_EN writes");
+    reg_expect(REG_CNT_SEL, 32'hFFFF_FFFF, 32'd0, "CNT_SEL after the PLANE_EN writes");
+    set_plane_enable(4'hF);
+
     // Read after write
     reg_write_read(REG_LIMIT, 32'd1234, data);
     if (data[15:0] != 1234)
@@ -2985,6 +3387,9 @@
     measure_from      = 0;
     measure_to        = 0;
     bank_model        = new();
+    plane_enable      = 4'hF;
+    request_log_on    = 0;
+    waiting_left      = -1;
     for (int p = 0; p < PLANES; p++) begin
       delivery_delay[p] = 6;
       delivery_spread[p] = 0;
@@ -3003,6 +3408,13 @@
       cell_data[p]      = '0;
       cell_tag[p]       = '0;
       dest_pointer[p]   = 0;
+      plane_write_cycle[p]    = 0;
+      requests_after_clear[p] = 0;
+      held_allowance[p]       = 0;
+      idle_at_clear[p]        = 0;
+      credit_returns[p]       = 0;
+      disabled_accepts[p]     = 0;
+      first_request[p]        = 0;
       for (int t = 0; t < TIMESLOTS; t++) begin
         group_stale[p][t] = 0;
         group_extra[p][t] = 0;
