// ============================================================================
// link_slice_tb.sv    Link slice partition testbench
// ============================================================================
`timescale 1ns / 1ps

module link_slice_tb;

  // ---------------------------------------------------------------------------
  // Documented latencies and sizes
  // ---------------------------------------------------------------------------
  localparam int ACCEPT_LATENCY  = 4;
  localparam int ACC_LATENCY     = 4;
  localparam int ACCEPT_LIMIT    = 9;
  localparam int TX_OFFSET       = 8;
  // a cell is in time when its last beat crossed the cell port by cycle 4T+1
  localparam int DECISION_LEAD   = -1;
  // when a slot is freed, or a late cell can be bound, is not documented to the cycle
  localparam int FREE_SLACK      = 8;
  localparam int LATE_SLACK      = 4;
  // With every slot late, a bind and a deferral look alike at the accept, so there a late cell binds
  // only if its last beat crossed the cell port by w-1 for the word in cycle w, two cycles ahead of
  // the decoder as the decision point is ahead of the reader, and the word came after its timeslot
  localparam int BIND_BEAT_LEAD  = 1;
  localparam int ENABLE_BEFORE   = 0;
  localparam int ENABLE_AFTER    = 0;
  localparam int TABLE_CLEAR     = 64;
  // grant words refused after rst_n, counted from the word that teaches the timeslot
  localparam int HOLD_OFF_WORDS  = 49;
  localparam int READY_AFTER     = 65;
  localparam int REQUEST_DELAY   = 3;
  localparam int DISCARD_DELAY   = 2;
  localparam int REREQUEST_LIMIT = 40;
  localparam int SLOTS           = 32;
  // a deferral is only required while the owed requests leave room in a 32-entry queue
  localparam int OWED_SURE       = 24;
  localparam int LEAD_MIN        = 16;
  localparam int LEAD_MAX        = 48;
  localparam int MAX_CELLS       = 16384;
  localparam int WATCHDOG_CYCLES = 60000;
  localparam int VOQS            = 1024;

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
  logic         rst_n         = 1'b0;
  logic         epoch         = 1'b0;
  logic [63:0]  rx_ctrl       = '0;
  logic         rx_ctrl_valid = 1'b0;
  logic [511:0] cell_data     = '0;
  logic [5:0]   cell_tag      = '0;
  logic         cell_valid    = 1'b0;
  logic         req_valid     = 1'b0;
  logic [9:0]   req_voq       = '0;
  logic [3:0]   req_depth     = '0;
  logic         accept_enable = 1'b1;
  logic         void_valid    = 1'b0;
  logic [4:0]   void_slot     = '0;

  wire [63:0]   tx_ctrl;
  wire          tx_ctrl_valid;
  wire [511:0]  tx_data;
  wire          tx_valid;
  wire          tx_sop;
  wire          cell_ready;
  wire [1:0]    req_release;
  wire          acc_valid;
  wire [9:0]    acc_voq;
  wire [5:0]    acc_tag;
  wire          ev_sent;
  wire          ev_late;
  wire          ev_discard;
  wire [3:0]    scan_out;

  link_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_enable   (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .epoch         (epoch),
    .rx_ctrl       (rx_ctrl),
    .rx_ctrl_valid (rx_ctrl_valid),
    .tx_ctrl       (tx_ctrl),
    .tx_ctrl_valid (tx_ctrl_valid),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_sop        (tx_sop),
    .cell_data     (cell_data),
    .cell_tag      (cell_tag),
    .cell_valid    (cell_valid),
    .cell_ready    (cell_ready),
    .req_valid     (req_valid),
    .req_voq       (req_voq),
    .req_depth     (req_depth),
    .req_release   (req_release),
    .accept_enable (accept_enable),
    .acc_valid     (acc_valid),
    .acc_voq       (acc_voq),
    .acc_tag       (acc_tag),
    .void_valid    (void_valid),
    .void_slot     (void_slot),
    .ev_sent       (ev_sent),
    .ev_late       (ev_late),
    .ev_discard    (ev_discard)
  );

  // ---------------------------------------------------------------------------
  // Failure reporting and random numbers
  // ---------------------------------------------------------------------------
  int          errors = 0;
  int          cycle  = 0;
  logic [31:0] random_state = 32'h6b43_a9b5;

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

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Cell contents and CRC-32
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [511:0] cell_beat(input int id, input int beat);
    logic [511:0] data;
    logic [31:0]  hash;
    for (int k = 0; k < 16; k++) begin
      hash = 32'(id) * 32'h9e37_79b1 + 32'(beat) * 32'h85eb_ca6b + 32'(k) * 32'hc2b2_ae35 + 32'h27d4_eb2f;
      hash = hash ^ (hash >> 15);
      hash = hash * 32'h2c1b_3c6d;
      hash = hash ^ (hash >> 12);
      data[32*k +: 32] = hash;
    end
    if (beat == 0)
      data[31:0] = 32'(id);
    if (beat == 3)
      data[511:480] = '0;
    return data;
  endfunction

  function automatic logic [31:0] cell_crc(input int id);
    logic [31:0]  crc;
    logic [511:0] data;
    crc = 32'hffff_ffff;
    for (int b = 0; b < 4; b++) begin
      data = cell_beat(id, b);
      for (int k = 0; k < 64; k++)
        if (64 * b + k < 252)
          crc = crc_byte(crc, data[8*k +: 8]);
    end
    return ~crc;
  endfunction

  function automatic logic [511:0] sent_beat(input int id, input int beat);
    logic [511:0] data;
    data = cell_beat(id, beat);
    if (beat == 3)
      data[511:480] = cell_crc(id);
    return data;
  endfunction

  // CRC-32 check value of the ASCII string 123456789
  function automatic bit crc_self_test();
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int k = 0; k < 9; k++)
      crc = crc_byte(crc, 8'h31 + 8'(k));
    return ~crc == 32'hcbf4_3926;
  endfunction

  // ---------------------------------------------------------------------------
  // Fabric timeslots
  // ---------------------------------------------------------------------------
  int fabric_base = 4;
  int ts_base     = 0;

  function automatic bit is_word_cycle(input int c);
    return c >= fabric_base && (c - fabric_base) % 4 == 0;
  endfunction

  function automatic int ts_at(input int c);
    return (ts_base + (c - fabric_base) / 4) % 64;
  endfunction

  function automatic int start_of(input int timeslot, input int after);
    int first;
    first = fabric_base + 4 * ((after - fabric_base + 3) / 4);
    return first + 4 * ((timeslot - ts_at(first) + 64) % 64);
  endfunction

  function automatic int lead_of(input int timeslot, input int c);
    return (timeslot - ts_at(c) + 64) % 64;
  endfunction

  function automatic int dest_of(input int voq);
    return (voq >> 3) & 127;
  endfunction

  // ---------------------------------------------------------------------------
  // Run knobs, written by the sequencer on the falling edge
  // ---------------------------------------------------------------------------
  int  lead_low         = 16;
  int  lead_high        = 20;
  int  grant_load       = 100;
  int  grants_max       = 4;
  bit  add_on_reissue   = 1'b1;
  bit  blind_reissue    = 1'b0;
  bit  lead_random      = 1'b0;
  // accepts reach the fabric visibility cycles after they leave, or a random
  // number of cycles from visibility_low up to it
  int  visibility       = 2;
  int  visibility_low   = -1;
  int  reissue_rate     = 0;
  bit  regrant_accepted = 1'b0;
  int  probe_rate       = 0;
  bit  router_on        = 1'b0;
  int  router_rate      = 30;
  bit  distinct_dests   = 1'b0;
  int  tm_delay_low     = 8;
  int  tm_delay_high    = 40;
  int  tm_gap           = 0;
  bit  tm_hold          = 1'b0;
  int  void_rate        = 0;
  int  late_void_rate   = 0;
  int  wrong_epoch_rate = 0;
  int  duplicate_rate   = 0;
  int  same_dest_rate   = 0;
  int  router_dest_step = 1;
  bit  measure          = 1'b0;
  bit  firm_outputs     = 1'b0;
  int  hold_voq         = -1;
  int  prereset_rate    = 0;
  int  stall_limit      = 0;

  // ---------------------------------------------------------------------------
  // Fabric plane model
  // ---------------------------------------------------------------------------
  int          request_pool   [$];
  bit          ts_held        [64];
  int          pending_ts     [$];
  logic [43:0] pending_grants [$];
  int          pending_last   [$];
  int          pending_settle [$];
  bit          pending_done   [$];
  int          seen_cycle     [$];
  int          seen_voq       [$];
  int          seen_ts        [$];
  int          words_new      = 0;
  int          words_reissued = 0;
  int          words_moved    = 0;
  int          grants_moved   = 0;
  int          words_regranted = 0;
  int          words_next     = 0;
  logic [43:0] last_grants    = '0;
  int          words_probe    = 0;
  int          words_prereset = 0;
  int          reissues_prereset = 0;

  // FIRM: an output keeps offering its granted voq until the accept arrives
  int          output_voq     [128];
  int          held_requests  [$];
  int          router_script  [$];
  // words at the RX port, kept for the accept check
  int          sent_cycle  [$];
  int          sent_ts     [$];
  logic [43:0] sent_grants [$];
  bit          sent_probe  [$];
  // scripted words, each a lead and its grants, sent ahead of the plane model
  int          script_lead   [$];
  logic [43:0] script_grants [$];
  int          script_sent   [$];
  // TX accepts, logged for the scripted checks
  bit          accept_log    = 1'b0;
  int          logged_cycle  [$];
  int          logged_voq    [$];
  int          logged_ts     [$];

  function automatic void return_grants(input logic [43:0] grants, input bit to_back);
    for (int g = 3; g >= 0; g--) begin
      if (grants[11*g+10]) begin
        if (to_back)
          request_pool.push_back(grants[11*g +: 10]);
        else
          request_pool.push_front(grants[11*g +: 10]);
      end
    end
  endfunction

  // add requests whose destinations are not yet in the word, or now and then one that is
  function automatic logic [43:0] fill_grants(input logic [43:0] grants, input int limit);
    int count;
    bit used [128];
    bit voq_used;
    int k;
    count = 0;
    for (int g = 0; g < 4; g++) begin
      if (grants[11*g+10]) begin
        count++;
        used[dest_of(grants[11*g +: 10])] = 1'b1;
      end
    end
    k = 0;
    while (k < request_pool.size() && count < limit) begin
      voq_used = 1'b0;
      for (int g = 0; g < 4; g++)
        if (grants[11*g+10] && grants[11*g +: 10] == request_pool[k])
          voq_used = 1'b1;
      if (firm_outputs && output_voq[dest_of(request_pool[k])] >= 0 &&
          output_voq[dest_of(request_pool[k])] != request_pool[k])
        voq_used = 1'b1;
      if (!voq_used && (!used[dest_of(request_pool[k])] || random_below(100) < same_dest_rate)) begin
        for (int g = 0; g < 4; g++) begin
          if (!grants[11*g+10]) begin
            grants[11*g +: 11] = {1'b1, 10'(request_pool[k])};
            break;
          end
        end
        used[dest_of(request_pool[k])] = 1'b1;
        if (firm_outputs)
          output_voq[dest_of(request_pool[k])] = request_pool[k];
        request_pool.delete(k);
        count++;
      end else begin
        k++;
      end
    end
    return grants;
  endfunction

  // The fabric has received an accept. The timeslot is kept, and the word's other grants go back
  // once the last word that carried them has had its round trip.
  function automatic void fabric_sees(input int voq, input int timeslot);
    bit matched;
    ts_held[timeslot] = 1'b1;
    if (output_voq[dest_of(voq)] == voq)
      output_voq[dest_of(voq)] = -1;
    matched = 1'b0;
    for (int k = 0; k < pending_ts.size() && !matched; k++) begin
      if (pending_ts[k] == timeslot && !pending_done[k]) begin
        for (int g = 0; g < 4; g++) begin
          if (pending_grants[k][11*g+10] && pending_grants[k][11*g +: 10] == voq) begin
            pending_grants[k][11*g+10] = 1'b0;
            pending_done[k] = 1'b1;
            matched = 1'b1;
          end
        end
      end
    end
    if (!matched)
      fail($sformatf("accept of voq %0d timeslot %0d reached the fabric, which holds no unaccepted grant of it there",
                     voq, timeslot));
  endfunction

  function automatic bit ts_unsettled(input int timeslot);
    foreach (pending_ts[k])
      if (pending_ts[k] == timeslot && !pending_done[k])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit accept_on_way(input int voq);
    foreach (seen_voq[k])
      if (seen_voq[k] == voq)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void request_to_front(input int voq);
    for (int j = 0; j < request_pool.size(); j++) begin
      if (request_pool[j] == voq) begin
        request_pool.delete(j);
        request_pool.push_front(voq);
        return;
      end
    end
  endfunction

  // Requests of the voqs whose accepts are on the way go to the front of the pool, newest first, and
  // ahead of them those of the word before, whose accept leaves as the next word arrives.
  function automatic void regrant_first();
    for (int k = 0; k < seen_voq.size(); k++)
      request_to_front(seen_voq[k]);
    for (int g = 0; g < 4; g++)
      if (last_grants[11*g+10])
        request_to_front(last_grants[11*g +: 10]);
  endfunction

  function automatic void add_pending(input int timeslot, input logic [43:0] grants, input int w);
    pending_ts.push_back(timeslot);
    pending_grants.push_back(grants);
    pending_last.push_back(w);
    pending_settle.push_back(w + ACCEPT_LIMIT + visibility);
    pending_done.push_back(1'b0);
    ts_held[timeslot] = 1'b1;
  endfunction

  function automatic void drop_pending(input int k);
    pending_ts.delete(k);
    pending_grants.delete(k);
    pending_last.delete(k);
    pending_settle.delete(k);
    pending_done.delete(k);
  endfunction

  function automatic logic [63:0] word_bits(input int timeslot, input int current, input logic [43:0] grants);
    logic [63:0] bits;
    bits = '0;
    bits[43:0]  = grants;
    bits[49:44] = 6'(timeslot);
    bits[55:50] = 6'(current);
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Slice state as the specification predicts it
  // ---------------------------------------------------------------------------
  int  cell_voq       [MAX_CELLS];
  int  cell_slot      [MAX_CELLS];
  int  cell_beats     [MAX_CELLS];
  int  cell_last_beat [MAX_CELLS];
  int  cell_state     [MAX_CELLS];   // 0 unused, 1 waiting, 2 sent, 3 void, 4 lost, 5 wrong epoch, 6 copy, 7 deferred grant, 8 cut
  bit  cell_late      [MAX_CELLS];
  int  cell_late_cycle [MAX_CELLS];
  int  cell_rerequest [MAX_CELLS];   // 0 none, 1 due, 2 seen, 3 optional
  int  cell_due_cycle [MAX_CELLS];
  int  rerequest_cycle [MAX_CELLS];
  int  bound_cycle    [MAX_CELLS];
  int  cells          = 1;
  int  slot_cell      [SLOTS];
  int  slot_freed     [SLOTS];
  bit  entry_valid    [64];
  int  entry_cell     [64];
  int  entry_start    [64];
  int  late_cells     [$];
  int  owed           [$];
  int  pointer        = -1;
  bit  enable_history [128];
  int  prereset_start [64];
  int  resets         = 0;

  // per voq: requests and accepts on the fabric link, router requests and new accepts at the bank side
  int  link_requests  [VOQS];
  int  link_accepts   [VOQS];
  int  router_given   [VOQS];
  int  new_accepts    [VOQS];

  function automatic int new_cell();
    if (cells == MAX_CELLS) begin
      $display("BENCH FAIL: more than %0d cells in one run", MAX_CELLS);
      $finish;
    end
    return cells++;
  endfunction

  function automatic void slice_reset();
    resets++;
    for (int t = 0; t < 64; t++)
      prereset_start[t] = entry_valid[t] ? entry_start[t] : -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_cell[s] >= 0 && cell_state[slot_cell[s]] == 1)
        cell_state[slot_cell[s]] = 4;
      slot_cell[s]  = -1;
      slot_freed[s] = -1000;
    end
    for (int t = 0; t < 64; t++) begin
      if (entry_valid[t] && cell_state[entry_cell[t]] == 1)
        cell_state[entry_cell[t]] = 4;
      entry_valid[t] = 1'b0;
    end
    late_cells.delete();
    owed.delete();
    pointer    = 0;
  endfunction

  // 2: surely has a staged late cell at word w, 1: perhaps, 0: no
  function automatic int late_status(input int voq, input int w);
    int status;
    int since;
    status = 0;
    foreach (late_cells[k]) begin
      int id;
      id = late_cells[k];
      if (cell_voq[id] == voq && cell_late[id] && cell_beats[id] == 4) begin
        since = cell_late_cycle[id] > cell_last_beat[id] ? cell_late_cycle[id] : cell_last_beat[id];
        if (since <= w + 2 - LATE_SLACK)
          return 2;
        if (since <= w + 2 + LATE_SLACK)
          status = 1;
      end
    end
    for (int t = 0; t < 64; t++) begin
      if (entry_valid[t] && cell_voq[entry_cell[t]] == voq && cell_state[entry_cell[t]] == 1 &&
          entry_start[t] - DECISION_LEAD <= w + 2 + LATE_SLACK &&
          !(cell_beats[entry_cell[t]] == 4 && cell_last_beat[entry_cell[t]] <= entry_start[t] - DECISION_LEAD))
        status = 1;
    end
    return status;
  endfunction

  // 2: surely a free staging slot at word w, 1: perhaps, 0: surely none
  function automatic int free_status(input int w);
    int sure;
    int maybe;
    int id;
    int predicted;
    sure  = 0;
    maybe = 0;
    for (int s = 0; s < SLOTS; s++) begin
      id = slot_cell[s];
      if (id >= 0) begin
        predicted = 1 << 30;
        // a voided slot is freed at the decision point, a sent one after its cell
        for (int t = 0; t < 64; t++)
          if (entry_valid[t] && entry_cell[t] == id)
            predicted = cell_state[id] == 3 ? entry_start[t] - DECISION_LEAD : entry_start[t] + TX_OFFSET + 3;
        maybe++;
        if (predicted - FREE_SLACK > w + 2)
          sure++;
      end else if (slot_freed[s] + FREE_SLACK >= w + 2) begin
        maybe++;
      end
    end
    if (maybe < SLOTS)
      return 2;
    if (sure >= SLOTS)
      return 0;
    return 1;
  endfunction

  // 2: every slot surely holds a late cell at word w, 1: perhaps, 0: no
  function automatic int all_late_status(input int w);
    int sure;
    int id;
    bit turning;
    sure = 0;
    for (int s = 0; s < SLOTS; s++) begin
      id = slot_cell[s];
      if (id < 0)
        return 0;
      if (cell_late[id] && bound_cycle[id] < w - 8) begin
        sure++;
      end else if (!cell_late[id]) begin
        // the slice marks a cell late at its decision point, the bench only at the TX boundary
        turning = 1'b0;
        for (int t = 0; t < 64; t++)
          if (entry_valid[t] && entry_cell[t] == id && cell_state[id] == 1 &&
              entry_start[t] - DECISION_LEAD <= w + 2 + LATE_SLACK &&
              !(cell_beats[id] == 4 && cell_last_beat[id] <= entry_start[t] - DECISION_LEAD))
            turning = 1'b1;
        if (!turning && bound_cycle[id] < w - 8)
          return 0;
      end
    end
    return sure == SLOTS ? 2 : 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Router, bank and traffic manager stand-ins
  // ---------------------------------------------------------------------------
  int  credits      = 4;
  int  router_voq   [$];
  int  router_depth [$];
  int  router_cycle [$];
  int  router_sent  = 0;
  int  released     = 0;
  int  tm_cell  [$];
  int  tm_slot  [$];
  int  tm_epoch [$];
  int  tm_ready [$];
  int  tm_beat  = 0;
  int  void_slots [$];
  int  void_cycle [$];
  int  void_cells [$];
  int  late_voids = 0;
  int  acc_cycle [$];
  int  acc_voq_q [$];
  int  acc_tag_q [$];

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  int accepts          = 0;
  int accepts_bound    = 0;
  int refusals         = 0;
  int refused_taken    = 0;
  int refused_disabled = 0;
  int refused_full     = 0;
  int bound_full       = 0;
  int bound_owing      = 0;
  int deferrals        = 0;
  int deferred_idle    = 0;
  int last_sent_cycle  = 0;
  int choices          = 0;
  int same_dest_words  = 0;
  int latency_max      = 0;
  int cells_sent       = 0;
  int cells_void       = 0;
  int late_seen        = 0;
  int discard_expected = 0;
  int sent_events      = 0;
  int late_events      = 0;
  int discard_events   = 0;
  int rerequests       = 0;
  int sops [$];
  int last_tx_ctrl     = -100;
  int capture_cell     = -1;
  int capture_beat     = 0;
  int discard_beats    = 0;
  int discard_due [$];
  bit cell_was_late [MAX_CELLS];

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------
  int reset_cycles  = 0;
  int first_word    = -1000;
  int release_cycle = -1000;
  int last_low      = -1000;
  bit ever_reset    = 1'b0;

  // after the release the table clear takes 64 cycles, and words are refused until the 49th after the
  // word that teaches the timeslot
  function automatic int clear_status(input int w);
    if (last_low >= w)
      return 0;
    if (w < release_cycle + TABLE_CLEAR - 1 || first_word < release_cycle || w < first_word + 4 * HOLD_OFF_WORDS)
      return 0;
    return 2;
  endfunction

  function automatic int enable_status(input int w);
    int ones;
    ones = 0;
    for (int c = w - ENABLE_BEFORE; c <= w + ENABLE_AFTER; c++)
      if (enable_history[c & 127])
        ones++;
    if (ones == ENABLE_BEFORE + ENABLE_AFTER + 1)
      return 2;
    return ones > 0 ? 1 : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Accept check of one grant word, at its documented accept latency
  // ---------------------------------------------------------------------------
  function automatic void check_word(input int w, input int timeslot, input logic [43:0] grants,
                                     input bit probe, input bit accepted, input int voq, input int acc_ts);
    int  sure [4];
    int  maybe [4];
    int  key [4];
    int  enable;
    int  clear;
    int  free;
    int  late;
    int  all_late;
    int  chosen;
    int  id;
    int  slot;
    int  index;
    bit  taken;
    bit  any_sure;
    bit  new_slot;
    int  gvoq;
    string text;

    enable = enable_status(w);
    clear  = clear_status(w);
    free   = free_status(w);
    all_late = all_late_status(w);
    taken  = entry_valid[timeslot] && entry_start[timeslot] > w;
    any_sure = 1'b0;
    chosen = -1;
    for (int g = 0; g < 4; g++) begin
      sure[g]  = 0;
      maybe[g] = 0;
      key[g]   = 0;
      if (grants[11*g+10]) begin
        gvoq = grants[11*g +: 10];
        late = late_status(gvoq, w);
        // with every slot held by a late cell, any other grant is taken as a deferral
        sure[g]  = !taken && enable == 2 && clear == 2 &&
                   (late == 2 || free == 2 || all_late == 2 && owed.size() < OWED_SURE);
        maybe[g] = !taken && enable >= 1 && clear >= 1 &&
                   (late >= 1 || free >= 1 || all_late >= 1);
        key[g]   = pointer < 0 ? 0 : (dest_of(gvoq) - pointer + 128) % 128;
        if (sure[g])
          any_sure = 1'b1;
        if (accepted && gvoq == voq)
          chosen = g;
      end
    end

    if (!accepted) begin
      if (grants != 0) begin
        refusals++;
        if (taken)
          refused_taken++;
        else if (enable == 0)
          refused_disabled++;
        else if (free == 0 && clear == 2)
          refused_full++;
      end
      if (any_sure) begin
        text = "";
        for (int g = 0; g < 4; g++)
          if (sure[g])
            text = {text, $sformatf(" voq %0d", grants[11*g +: 10])};
        fail($sformatf("word of cycle %0d (timeslot %0d) refused, eligible:%s", w, timeslot, text));
      end
      return;
    end

    if (acc_ts != timeslot || chosen < 0) begin
      fail($sformatf("accept of voq %0d timeslot %0d matches no grant of the word of cycle %0d (timeslot %0d)",
                     voq, acc_ts, w, timeslot));
      return;
    end
    if (probe || taken) begin
      fail($sformatf("accept of voq %0d for timeslot %0d, which this slice had already taken", voq, acc_ts));
      return;
    end
    if (!maybe[chosen]) begin
      fail($sformatf("accept of voq %0d in the word of cycle %0d although no grant was eligible (enable %0d clear %0d free %0d all late %0d)",
                     voq, w, enable, clear, free, all_late));
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (sure[g] && key[g] < key[chosen])
          fail($sformatf("accept of voq %0d, but voq %0d comes first in round-robin order from destination %0d",
                         voq, grants[11*g +: 10], pointer));
        if (sure[g] && key[g] == key[chosen] && g < chosen)
          fail($sformatf("accept of voq %0d in grant %0d, but grant %0d has the same destination", voq, chosen, g));
      end
      if (key[0] == key[1] && grants[10] && grants[21] || key[2] == key[3] && grants[32] && grants[43] ||
          key[0] == key[2] && grants[10] && grants[32] || key[1] == key[3] && grants[21] && grants[43] ||
          key[0] == key[3] && grants[10] && grants[43] || key[1] == key[2] && grants[21] && grants[32])
        same_dest_words++;
    end

    // new slot or a staged late cell
    accepts++;
    if ((sure[0] + sure[1] + sure[2] + sure[3]) > 1)
      choices++;
    new_slot = acc_cycle.size() > 0 && acc_cycle[0] == w + ACC_LATENCY;
    late = late_status(voq, w);
    if (new_slot) begin
      if (acc_voq_q[0] != voq)
        fail($sformatf("acc_valid for voq %0d, accept for voq %0d", acc_voq_q[0], voq));
      if (acc_tag_q[0][5] != epoch)
        fail($sformatf("acc_tag epoch %0d, epoch input %0d", acc_tag_q[0][5], epoch));
      if (late == 2)
        fail($sformatf("voq %0d has a staged late cell, yet its accept took a new slot", voq));
      slot = acc_tag_q[0][4:0];

      // lowest free slot first: a lower slot must be busy, or freed too recently to tell
      for (int lower = 0; lower < slot; lower++)
        if (slot_cell[lower] < 0 && slot_freed[lower] + FREE_SLACK < w + 2)
          fail($sformatf("slot %0d given out while slot %0d was free", slot, lower));
      void'(acc_cycle.pop_front());
      void'(acc_voq_q.pop_front());
      void'(acc_tag_q.pop_front());
      if (slot_cell[slot] >= 0) begin
        int predicted;
        predicted = 1 << 30;
        for (int t = 0; t < 64; t++)
          if (entry_valid[t] && entry_cell[t] == slot_cell[slot])
            predicted = cell_state[slot_cell[slot]] == 3 ? entry_start[t] - DECISION_LEAD : entry_start[t] + TX_OFFSET;
        if (predicted - FREE_SLACK > cycle)
          fail($sformatf("slot %0d given to voq %0d while it holds the cell of voq %0d", slot, voq,
                         cell_voq[slot_cell[slot]]));
      end
      id = new_cell();
      cell_voq[id]       = voq;
      cell_slot[id]      = slot;
      cell_beats[id]     = 0;
      cell_last_beat[id] = 1 << 30;
      cell_state[id]     = 1;
      cell_late[id]      = 1'b0;
      cell_rerequest[id] = 0;
      slot_cell[slot]    = id;
      if (random_below(100) < void_rate) begin
        void_slots.push_back(slot);
        void_cycle.push_back(cycle + random_range(2, 10));
        void_cells.push_back(-1);
        cell_state[id] = 3;
      end else if (random_below(100) < late_void_rate) begin
        // the bank's answer comes after the timeslot has passed: the cell is late, then its slot is freed
        void_slots.push_back(slot);
        void_cycle.push_back(start_of(timeslot, w + 1) + TX_OFFSET + random_range(4, 24));
        void_cells.push_back(id);
      end else begin
        tm_cell.push_back(id);
        tm_slot.push_back(slot);
        tm_epoch.push_back(epoch);
        tm_ready.push_back(cycle + random_range(tm_delay_low, tm_delay_high));
      end
    end else begin
      id    = -1;
      index = -1;
      for (int k = 0; k < late_cells.size(); k++) begin
        if (cell_voq[late_cells[k]] == voq && cell_beats[late_cells[k]] == 4 &&
            (all_late == 0 || cell_last_beat[late_cells[k]] <= w - BIND_BEAT_LEAD &&
                              cell_late_cycle[late_cells[k]] < w) &&
            (id < 0 || cell_slot[late_cells[k]] < cell_slot[id])) begin
          id    = late_cells[k];
          index = k;
        end
      end
      if (id >= 0)
        late_cells.delete(index);
      if (id < 0 && all_late == 0) begin
        fail($sformatf("accept of voq %0d without acc_valid, and no staged late cell of that voq", voq));
        return;
      end
      if (id >= 0) begin
        accepts_bound++;
        if (free == 0)
          bound_full++;
        // the cell still owes its own request again if that has not left yet
        if (cell_rerequest[id] == 1 || cell_rerequest[id] == 2 && rerequest_cycle[id] == cycle)
          bound_owing++;
        cell_late[id]    = 1'b0;
        bound_cycle[id]  = w;
      end else begin
        // deferral: the timeslot stays idle and the voq is owed one request again
        id = new_cell();
        deferrals++;
        cell_voq[id]       = voq;
        cell_slot[id]      = -1;
        cell_state[id]     = 7;
        cell_late[id]      = 1'b0;
        cell_rerequest[id] = 1;
        cell_due_cycle[id] = cycle + REREQUEST_LIMIT + 4 * owed.size();
        owed.push_back(id);
      end
    end
    entry_valid[timeslot] = 1'b1;
    entry_cell[timeslot]  = id;
    entry_start[timeslot] = start_of(timeslot, w + 1);
    pointer = (dest_of(voq) + 1) % 128;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle by cycle: observe the outputs of the cycle that ends, then drive
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin : step
    int          voq;
    int          depth;
    int          timeslot;
    int          id;
    int          slot;
    int          w;
    int          lead;
    int          current;
    int          latency;
    int          decision;
    bit          accepted;
    bit          sure_on_time;
    bit          sure_late;
    bit          found;
    bit          handshake;
    bit          duplicate;
    bit          probe;
    bit          late_now;
    bit          on_way;
    bit          on_next;
    bit          sent_now;
    int          from_router;
    int          from_late;
    int          due;
    logic [43:0] grants;
    logic [511:0] expect_data;

    // Reset
    enable_history[cycle & 127] = accept_enable;
    if (!rst_n) begin
      reset_cycles++;
      ever_reset = 1'b1;
      last_low   = cycle;
      if (reset_cycles >= 2) begin
        if (tx_valid !== 1'b0 || tx_ctrl_valid !== 1'b0 || acc_valid !== 1'b0 || cell_ready !== 1'b0 ||
            ev_sent !== 1'b0 || ev_late !== 1'b0 || ev_discard !== 1'b0 || req_release !== 2'b00)
          fail("an output is active in reset");
      end
      if (reset_cycles == 1) begin
        slice_reset();
        // pulses still due are lost to the reset, and the discard count starts again
        discard_expected -= discard_due.size();
        discard_due.delete();
        discard_beats = 0;
        credits = 4;
        router_voq.delete();
        router_depth.delete();
        router_cycle.delete();
        acc_cycle.delete();
        acc_voq_q.delete();
        acc_tag_q.delete();
        void_slots.delete();
        void_cycle.delete();
        void_cells.delete();
        sent_cycle.delete();
        sent_ts.delete();
        sent_grants.delete();
        sent_probe.delete();
        capture_cell = -1;
      end
    end else begin
      if (reset_cycles > 0) begin
        release_cycle = cycle;
        reset_cycles  = 0;
      end
      if (ever_reset && $isunknown({tx_valid, tx_sop, tx_ctrl_valid, acc_valid, cell_ready, req_release,
                                    ev_sent, ev_late, ev_discard}))
        fail("control output unknown after reset");
      if (rx_ctrl_valid && first_word < release_cycle)
        first_word = cycle;
      if (cell_ready !== (cycle >= release_cycle + READY_AFTER && first_word >= release_cycle &&
                          cycle >= first_word + 3))
        fail($sformatf("cell_ready %b, %0d cycles after the release and %0d after the first grant word",
                       cell_ready, cycle - release_cycle, cycle - first_word));
      if (tx_valid !== 1'b1 && tx_data !== '0)
        fail("tx_data not zero without tx_valid");
      if (acc_valid !== 1'b1 && (acc_voq !== '0 || acc_tag !== '0))
        fail("acc_voq or acc_tag not zero without acc_valid");
    end

    if (rst_n) begin
      // new accepts towards the grant router
      if (acc_valid === 1'b1) begin
        new_accepts[acc_voq]++;
        acc_cycle.push_back(cycle);
        acc_voq_q.push_back(acc_voq);
        acc_tag_q.push_back(acc_tag);
      end

      // TX cells: one timeslot boundary every four cycles
      sent_now = 1'b0;
      late_now = 1'b0;
      if (capture_cell >= 0) begin
        expect_data = sent_beat(capture_cell, capture_beat);
        if (tx_valid !== 1'b1 || tx_sop !== 1'b0)
          fail($sformatf("beat %0d of the cell of voq %0d missing", capture_beat, cell_voq[capture_cell]));
        else if (tx_data !== expect_data)
          fail($sformatf("beat %0d of the cell of voq %0d differs (word 15 %h, expected %h)", capture_beat,
                         cell_voq[capture_cell], tx_data[511:480], expect_data[511:480]));
        capture_beat++;
        if (capture_beat == 4) begin
          capture_cell = -1;
          sent_now     = 1'b1;
          cells_sent++;
        end
      end else if (cycle >= fabric_base + TX_OFFSET && (cycle - TX_OFFSET - fabric_base) % 4 == 0) begin
        timeslot = ts_at(cycle - TX_OFFSET);
        if (entry_valid[timeslot]) begin
          id = entry_cell[timeslot];
          decision = entry_start[timeslot] - DECISION_LEAD;
          entry_valid[timeslot] = 1'b0;
          if (cell_state[id] == 7) begin
            if (tx_valid !== 1'b0 || tx_sop !== 1'b0)
              fail($sformatf("deferred timeslot %0d not idle", timeslot));
            deferred_idle++;
          end else if (cell_state[id] == 3) begin
            if (tx_valid !== 1'b0)
              fail($sformatf("voided timeslot %0d not idle", timeslot));
            cells_void++;
            if (slot_cell[cell_slot[id]] == id) begin
              slot_cell[cell_slot[id]]  = -1;
              slot_freed[cell_slot[id]] = cycle;
            end
          end else begin
            sure_on_time = cell_beats[id] == 4 && cell_last_beat[id] <= decision;
            sure_late    = !sure_on_time;
            if (tx_sop === 1'b1) begin
              if (sure_late)
                fail($sformatf("cell of voq %0d sent in timeslot %0d although it was late", cell_voq[id],
                               timeslot));
              expect_data = sent_beat(id, 0);
              if (tx_valid !== 1'b1)
                fail("tx_sop without tx_valid");
              else if (tx_data !== expect_data)
                fail($sformatf("beat 0 of the cell of voq %0d differs (word 0 %h, expected %h)", cell_voq[id],
                               tx_data[31:0], expect_data[31:0]));
              if (cell_rerequest[id] == 2 && !cell_was_late[id])
                fail($sformatf("voq %0d requested again for a cell that was sent in time", cell_voq[id]));
              capture_cell = id;
              capture_beat = 1;
              cell_state[id] = 2;
              if (measure)
                sops.push_back(cycle);
              if (slot_cell[cell_slot[id]] == id) begin
                slot_cell[cell_slot[id]]  = -1;
                slot_freed[cell_slot[id]] = cycle + 3;
              end
            end else begin
              if (sure_on_time)
                fail($sformatf("cell of voq %0d staged in time but timeslot %0d left idle", cell_voq[id],
                               timeslot));
              if (tx_valid !== 1'b0)
                fail("tx_valid without tx_sop at a timeslot boundary");
              late_seen++;
              late_now            = 1'b1;
              cell_late[id]       = 1'b1;
              cell_was_late[id]   = 1'b1;
              cell_late_cycle[id] = decision;
              late_cells.push_back(id);
            end
          end
        end else if (tx_valid !== 1'b0 || tx_sop !== 1'b0) begin
          fail($sformatf("cell sent in timeslot %0d, which this slice did not accept", timeslot));
        end
      end else if (tx_valid !== 1'b0 || tx_sop !== 1'b0) begin
        fail("tx_valid between timeslot boundaries");
      end

      // late cells: one request again once staged, kept through a bind
      foreach (late_cells[k]) begin
        id = late_cells[k];
        if (cell_late[id] && cell_beats[id] == 4 && cell_rerequest[id] == 0) begin
          cell_rerequest[id] = 1;
          cell_due_cycle[id] = cell_late_cycle[id] > cell_last_beat[id] ? cell_late_cycle[id] :
                               cell_last_beat[id];
          cell_due_cycle[id] += REREQUEST_LIMIT + DECISION_LEAD + TX_OFFSET + 4 * owed.size();
          owed.push_back(id);
        end
      end

      // TX control word
      accepted = 1'b0;
      voq      = 0;
      timeslot = 0;
      from_router = 0;
      from_late   = 0;
      due = 0;
      while (due < router_cycle.size() && router_cycle[due] <= cycle - REQUEST_DELAY)
        due++;
      if (tx_ctrl_valid !== 1'b1 && tx_ctrl !== 64'd0)
        fail("tx_ctrl not zero without tx_ctrl_valid");
      if (tx_ctrl_valid === 1'b1) begin
        if (cycle - last_tx_ctrl < 4)
          fail($sformatf("two TX control words %0d cycles apart", cycle - last_tx_ctrl));
        if (!is_word_cycle(cycle))
          fail("TX control word outside the first cycle of a cell time");
        last_tx_ctrl = cycle;
        if (tx_ctrl[14] || tx_ctrl[30] || tx_ctrl[63:49] != 0)
          fail($sformatf("reserved TX control bits set: %h", tx_ctrl));
        for (int r = 0; r < 2; r++) begin
          if (tx_ctrl[16*r + 15]) begin
            voq   = tx_ctrl[16*r +: 10];
            depth = tx_ctrl[16*r + 10 +: 4];
            link_requests[voq]++;
            if (voq == hold_voq)
              held_requests.push_back(voq);
            else
              request_pool.push_back(voq);
            if (router_voq.size() > 0 && router_voq[0] == voq && router_depth[0] == depth) begin
              void'(router_voq.pop_front());
              void'(router_depth.pop_front());
              void'(router_cycle.pop_front());
              from_router++;
              if (r == 0 && from_late > 0)
                fail("router request ahead of a late cell's request");
            end else begin
              from_late++;
              if (r == 1)
                fail("late cell's request in request field 1");
              found = 1'b0;
              if (depth == 1) begin
                for (int k = 0; k < owed.size() && !found; k++) begin
                  id = owed[k];
                  if (cell_voq[id] == voq) begin
                    cell_rerequest[id]  = 2;
                    rerequest_cycle[id] = cycle;
                    owed.delete(k);
                    found = 1'b1;
                  end
                end
                // a cell whose late timeslot the bench has not reached yet
                for (int t = 0; t < 64 && !found; t++) begin
                  id = entry_cell[t];
                  if (entry_valid[t] && cell_voq[id] == voq &&
                      cell_rerequest[id] == 0 && cell_state[id] == 1 && !cell_late[id]) begin
                    cell_rerequest[id]  = 2;
                    rerequest_cycle[id] = cycle;
                    found = 1'b1;
                  end
                end
              end
              if (found)
                rerequests++;
              else
                fail($sformatf("request for voq %0d depth %0d, expected the router's voq %0d depth %0d or a late cell",
                               voq, depth, router_voq.size() > 0 ? router_voq[0] : -1,
                               router_depth.size() > 0 ? router_depth[0] : -1));
            end
          end
        end
        if (tx_ctrl[48]) begin
          accepted = 1'b1;
          voq      = tx_ctrl[41:32];
          timeslot = tx_ctrl[47:42];
          link_accepts[voq]++;
          if (accept_log) begin
            logged_cycle.push_back(cycle);
            logged_voq.push_back(voq);
            logged_ts.push_back(timeslot);
          end
          if (prereset_start[timeslot] > cycle)
            fail($sformatf("second accept for timeslot %0d, which was accepted before the reset and starts in cycle %0d",
                           timeslot, prereset_start[timeslot]));
          seen_cycle.push_back(cycle + (visibility_low < 0 ? visibility : random_range(visibility_low, visibility)));
          seen_voq.push_back(voq);
          seen_ts.push_back(timeslot);

          // measured latency: the one grant word between 4 and 9 cycles back
          latency = -1;
          for (int k = sent_cycle.size() - 1; k >= 0; k--) begin
            if (sent_cycle[k] <= cycle - 4 && sent_cycle[k] >= cycle - ACCEPT_LIMIT && latency < 0 &&
                sent_ts[k] == timeslot) begin
              for (int g = 0; g < 4; g++)
                if (sent_grants[k][11*g+10] && sent_grants[k][11*g +: 10] == voq)
                  latency = cycle - sent_cycle[k];
            end
          end
          assert (latency >= 0 && latency <= ACCEPT_LIMIT)
            else $error("accept of voq %0d timeslot %0d has no grant within %0d cycles", voq, timeslot,
                        ACCEPT_LIMIT);
          if (latency > latency_max)
            latency_max = latency;
        end
      end

      // the grant word whose accept is due now
      while (sent_cycle.size() > 0 && sent_cycle[0] < cycle - ACCEPT_LATENCY) begin
        void'(sent_cycle.pop_front());
        void'(sent_ts.pop_front());
        void'(sent_grants.pop_front());
        void'(sent_probe.pop_front());
      end
      if (sent_cycle.size() > 0 && sent_cycle[0] == cycle - ACCEPT_LATENCY) begin
        check_word(sent_cycle[0], sent_ts[0], sent_grants[0], sent_probe[0], accepted, voq, timeslot);
      end else if (accepted) begin
        fail($sformatf("accept of voq %0d with no grant word %0d cycles before", voq, ACCEPT_LATENCY));
      end
      while (acc_cycle.size() > 0 && acc_cycle[0] < cycle - ACCEPT_LATENCY + ACC_LATENCY) begin
        fail($sformatf("acc_valid for voq %0d with no accept in the TX control word", acc_voq_q[0]));
        void'(acc_cycle.pop_front());
        void'(acc_voq_q.pop_front());
        void'(acc_tag_q.pop_front());
      end

      // router requests leave in the first word three cycles or more after they were given
      if (is_word_cycle(cycle) && cycle >= first_word + 4 && from_router != (due < 2 - from_late ? due : 2 - from_late))
        fail($sformatf("TX control word carries %0d router requests, %0d were due", from_router,
                       due < 2 - from_late ? due : 2 - from_late));
      if (req_release !== 2'(from_router))
        fail($sformatf("req_release %0d with %0d router requests in the TX control word", req_release, from_router));

      // credits back from the slice
      if (req_release !== 2'b00) begin
        credits  += req_release;
        released += req_release;
        if (credits > 4)
          fail($sformatf("%0d router credits returned, more than the queue holds", credits));
        if (released > router_sent)
          fail("more requests released than the router gave");
      end

      // events
      if (ev_sent === 1'b1)    sent_events++;
      if (ev_sent === 1'b1)    last_sent_cycle = cycle;
      if (ev_late === 1'b1)    late_events++;
      if (ev_discard === 1'b1) discard_events++;
      if (ev_sent !== sent_now)
        fail($sformatf("ev_sent %b, last beat of a cell %b", ev_sent, sent_now));
      if (ev_late !== late_now)
        fail($sformatf("ev_late %b, late timeslot %b", ev_late, late_now));
      if (ev_discard === 1'b1) begin
        if (discard_due.size() == 0 || discard_due[0] != cycle)
          fail("ev_discard without a first of four discarded beats two cycles before");
        if (discard_due.size() > 0 && discard_due[0] <= cycle)
          void'(discard_due.pop_front());
      end
      if (discard_due.size() > 0 && discard_due[0] < cycle) begin
        fail("no ev_discard two cycles after the first of four discarded beats");
        void'(discard_due.pop_front());
      end

      // owed requests again leave one per TX control word
      for (int k = 0; k < owed.size(); k++) begin
        id = owed[k];
        if (cycle > cell_due_cycle[id]) begin
          fail($sformatf("voq %0d owed a request again (%s) that has not left", cell_voq[id],
                         cell_state[id] == 7 ? "deferred grant" : "late cell"));
          cell_rerequest[id] = 2;
          owed.delete(k);
          k--;
        end
      end
    end

    // TM beats taken this cycle (the slice may be in reset)
    handshake = cell_valid && cell_ready === 1'b1 && rst_n;
    if (handshake) begin
      id = tm_cell[0];
      duplicate = 1'b0;
      // every fourth discarded beat since rst_n pulses ev_discard, whatever cells the beats belong to
      if (cell_state[id] >= 5 || tm_epoch[0] != epoch) begin
        if (discard_beats % 4 == 0) begin
          discard_due.push_back(cycle + DISCARD_DELAY);
          discard_expected++;
        end
        discard_beats++;
      end else begin
        cell_beats[id]++;
        cell_last_beat[id] = cycle;
        duplicate = tm_beat == 3 && random_below(100) < duplicate_rate;
      end
      tm_beat++;
      if (tm_beat == 4 || cell_state[id] == 8 && tm_beat == 2) begin
        tm_beat = 0;
        slot = tm_slot[0];
        void'(tm_cell.pop_front());
        void'(tm_slot.pop_front());
        void'(tm_epoch.pop_front());
        void'(tm_ready.pop_front());

        // a second copy of a staged cell, with other data
        if (duplicate) begin
          id = new_cell();
          cell_state[id] = 6;
          cell_voq[id]   = 0;
          tm_cell.push_front(id);
          tm_slot.push_front(slot);
          tm_epoch.push_front(epoch);
          tm_ready.push_front(cycle);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Inputs for the next cycle
    // -------------------------------------------------------------------------
    w = cycle + 1;

    // A longer accept delay holds for every word still at the fabric, so that an accept of a word
    // sent before the delay grew still arrives before the word can be moved.
    foreach (pending_settle[k])
      if (pending_settle[k] < pending_last[k] + ACCEPT_LIMIT + visibility)
        pending_settle[k] = pending_last[k] + ACCEPT_LIMIT + visibility;

    // fabric: one grant word per cell time
    rx_ctrl_valid <= 1'b0;
    if (is_word_cycle(w)) begin
      for (int k = 0; k < seen_cycle.size(); k++) begin
        if (seen_cycle[k] <= w) begin
          fabric_sees(seen_voq[k], seen_ts[k]);
          seen_cycle.delete(k);
          seen_voq.delete(k);
          seen_ts.delete(k);
          k--;
        end
      end
      current = ts_at(w);
      ts_held[current] = 1'b0;
      grants   = '0;
      timeslot = (current + LEAD_MIN) % 64;
      found    = 1'b0;
      probe    = 1'b0;

      if (script_grants.size() > 0) begin
        timeslot = (current + script_lead.pop_front()) % 64;
        grants   = script_grants.pop_front();
        found    = 1'b1;
        script_sent.push_back(w);
        add_pending(timeslot, grants, w);
      end

      // after rst_n, a word on a timeslot that the slice accepted before the reset
      if (!found && prereset_rate > 0 && random_below(100) < prereset_rate && request_pool.size() > 0) begin
        for (int t = 0; t < 48 && !found; t++) begin
          if (prereset_start[(current + LEAD_MIN + t) % 64] >= w + 4 * LEAD_MIN) begin
            timeslot = (current + LEAD_MIN + t) % 64;
            found    = 1'b1;
          end
        end
        if (found) begin
          for (int g = 0; g < 4 && g < request_pool.size(); g++)
            grants[11*g +: 11] = {1'b1, 10'(request_pool[g])};
          probe = 1'b1;
          words_prereset++;
        end
      end

      // FIRM: reissue a refused word while it is at least LEAD_MIN ahead, and move it once its lead
      // has run out and the last word that carried it has had its round trip
      for (int k = 0; k < pending_ts.size() && !found; k++) begin
        lead = lead_of(pending_ts[k], w);
        if (pending_done[k]) begin
          if (w > pending_settle[k]) begin
            return_grants(pending_grants[k], 1'b0);
            drop_pending(k);
            k--;
          end
        end else if (lead >= LEAD_MIN && lead <= LEAD_MAX &&
                     (blind_reissue || w > pending_last[k] + ACCEPT_LIMIT + visibility ||
                      reissue_rate > 0 && random_below(100) < reissue_rate)) begin
          if (resets > 1 && prereset_start[pending_ts[k]] > w)
            reissues_prereset++;
          if (add_on_reissue)
            pending_grants[k] = fill_grants(pending_grants[k], 4);
          grants   = pending_grants[k];
          timeslot = pending_ts[k];
          pending_last[k] = w;
          if (pending_settle[k] < w + ACCEPT_LIMIT + visibility)
            pending_settle[k] = w + ACCEPT_LIMIT + visibility;
          found = 1'b1;
          words_reissued++;
        end else if ((lead < LEAD_MIN || lead > LEAD_MAX) && w > pending_settle[k]) begin
          ts_held[pending_ts[k]] = 1'b0;
          // a refused grant goes to the back, so the other requests are offered too, unless the
          // output holds it
          for (int g = 0; g < 4; g++)
            if (pending_grants[k][11*g+10])
              grants_moved++;
          return_grants(pending_grants[k], !firm_outputs);
          drop_pending(k);
          words_moved++;
          k--;
        end
      end
      if (blind_reissue)
        foreach (pending_done[k])
          if (!pending_done[k])
            found = 1'b1;

      // a grant for a timeslot that this slice has taken
      if (!found && probe_rate > 0 && random_below(100) < probe_rate) begin
        for (int t = 0; t < 48 && !found; t++) begin
          if (entry_valid[(current + LEAD_MIN + t) % 64] &&
              entry_start[(current + LEAD_MIN + t) % 64] >= w + 4 * LEAD_MIN) begin
            timeslot = (current + LEAD_MIN + t) % 64;
            found    = 1'b1;
          end
        end
        if (found) begin
          for (int g = 0; g < 4 && g < request_pool.size(); g++)
            grants[11*g +: 11] = {1'b1, 10'(request_pool[g])};
          probe = grants != 0;
          words_probe++;
        end
      end

      // a new word on a free timeslot
      if (!found && random_below(100) < grant_load) begin
        lead = lead_random ? random_below(lead_high - lead_low + 1) : 0;
        for (int l = 0; l <= lead_high - lead_low && !found; l++) begin
          if (!ts_held[(current + lead_low + (lead + l) % (lead_high - lead_low + 1)) % 64] &&
              !ts_unsettled((current + lead_low + (lead + l) % (lead_high - lead_low + 1)) % 64)) begin
            timeslot = (current + lead_low + (lead + l) % (lead_high - lead_low + 1)) % 64;
            found    = 1'b1;
          end
        end
        if (found) begin
          if (regrant_accepted)
            regrant_first();
          grants = fill_grants('0, random_range(1, grants_max));
          if (grants != 0) begin
            add_pending(timeslot, grants, w);
            words_new++;
            on_way  = 1'b0;
            on_next = 1'b0;
            for (int g = 0; g < 4; g++) begin
              if (grants[11*g+10] && accept_on_way(grants[11*g +: 10]))
                on_way = 1'b1;
              for (int h = 0; h < 4; h++)
                if (grants[11*g+10] && last_grants[11*h+10] && grants[11*g +: 10] == last_grants[11*h +: 10])
                  on_next = 1'b1;
            end
            if (on_way)
              words_regranted++;
            if (on_next)
              words_next++;
          end
        end
      end
      rx_ctrl       <= word_bits(timeslot, current, grants);
      rx_ctrl_valid <= 1'b1;
      last_grants    = grants;
      sent_cycle.push_back(w);
      sent_ts.push_back(timeslot);
      sent_grants.push_back(grants);
      sent_probe.push_back(probe);
    end

    // request router: credits of the four-entry queue
    req_valid <= 1'b0;
    if (rst_n && credits > 0 && (router_script.size() > 0 || router_on && random_below(100) < router_rate)) begin
      if (router_script.size() > 0) begin
        voq = router_script.pop_front();
      end else if (distinct_dests) begin
        voq = 8 * random_below(128);
        voq = voq | (dest_of(voq) & 7);
      end else begin
        voq = 8 * (router_dest_step * random_below(128 / router_dest_step)) + random_below(8);
      end
      depth = random_range(2, 15);
      req_valid <= 1'b1;
      req_voq   <= 10'(voq);
      req_depth <= 4'(depth);
      credits--;
      router_sent++;
      router_given[voq]++;
      router_voq.push_back(voq);
      router_depth.push_back(depth);
      router_cycle.push_back(w);
    end

    // bank results with requested = 0
    void_valid <= 1'b0;
    for (int k = 0; k < void_cycle.size(); k++) begin
      if (rst_n && void_cycle[k] <= w) begin
        void_valid <= 1'b1;
        void_slot  <= 5'(void_slots[k]);
        id = void_cells[k];
        if (id >= 0) begin
          if (!cell_late[id])
            fail($sformatf("cell of voq %0d not late before its late void", cell_voq[id]));
          cell_state[id] = 3;
          cell_late[id]  = 1'b0;
          foreach (late_cells[j])
            if (late_cells[j] == id)
              late_cells.delete(j);
          if (slot_cell[cell_slot[id]] == id) begin
            slot_cell[cell_slot[id]]  = -1;
            slot_freed[cell_slot[id]] = w + 1;
          end
          late_voids++;
        end
        void_slots.delete(k);
        void_cycle.delete(k);
        void_cells.delete(k);
        break;
      end
    end

    // traffic manager: beats in order, one cell at a time
    if (!(cell_valid && !handshake)) begin
      cell_valid <= 1'b0;
      if (wrong_epoch_rate > 0 && tm_beat == 0 && random_below(1000) < wrong_epoch_rate) begin
        slot = random_below(SLOTS);
        for (int s = 0; s < SLOTS; s++)
          if (slot_cell[s] >= 0 && cell_state[slot_cell[s]] == 1 && random_below(4) == 0)
            slot = s;
        id = new_cell();
        cell_state[id] = 5;
        cell_voq[id]   = 0;
        tm_cell.push_front(id);
        tm_slot.push_front(slot);
        tm_epoch.push_front(!epoch);
        tm_ready.push_front(w);
      end
      if (!tm_hold && tm_cell.size() > 0 && tm_ready[0] <= w && random_below(100) >= tm_gap) begin
        cell_valid <= 1'b1;
        cell_data  <= cell_beat(tm_cell[0], tm_beat);
        cell_tag   <= {tm_epoch[0][0], 5'(tm_slot[0])};
      end
    end

    // no cell sent for too long while cells wait
    if (stall_limit > 0 && rst_n && cycle - last_sent_cycle > stall_limit && (cells_waiting() > 0 || late_cells.size() > 0)) begin
      $display("ERROR cycle %0d: no cell sent for %0d cycles: %0d cells waiting, %0d late, %0d requests and %0d words at the fabric",
               cycle, stall_limit, cells_waiting(), late_cells.size(), request_pool.size(), pending_ts.size());
      $display("BENCH FAIL: no progress in run %s", test);
      $finish;
    end

    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("ERROR cycle %0d: watchdog: %0d router requests not seen, %0d requests and %0d words at the fabric, %0d cells waiting, %0d at the traffic manager, %0d late",
               cycle, router_voq.size(), request_pool.size(), pending_ts.size(), cells_waiting(), tm_cell.size(),
               late_cells.size());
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

  // rst_n alone; the top toggles the epoch at the release
  task automatic reset_slice(input int length);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
    epoch = ~epoch;
    cycles(READY_AFTER + 8);
  endtask

  function automatic int slots_held();
    int n;
    n = 0;
    for (int s = 0; s < SLOTS; s++)
      if (slot_cell[s] >= 0)
        n++;
    return n;
  endfunction

  function automatic int cells_waiting();
    int n;
    n = 0;
    for (int id = 1; id < cells; id++)
      if (cell_state[id] == 1)
        n++;
    return n;
  endfunction

  task automatic wait_idle();
    while (router_script.size() > 0 || router_voq.size() > 0 || request_pool.size() > 0 || pending_ts.size() > 0 ||
           cells_waiting() > 0 || tm_cell.size() > 0 || owed.size() > 0 || held_requests.size() > 0)
      cycles(4);
  endtask

  // stop new requests and wait until every accepted cell has gone out
  task automatic drain_and_check();
    int spare;
    int unbalanced;
    router_on = 1'b0;
    tm_hold   = 1'b0;
    accept_enable = 1'b1;
    hold_voq  = -1;
    foreach (held_requests[k])
      request_pool.push_back(held_requests[k]);
    held_requests.delete();
    wait_idle();
    cycles(200);
    if (credits != 4)
      fail($sformatf("%0d router credits after the drain, expected 4", credits));
    if (sent_events != cells_sent)
      fail($sformatf("%0d ev_sent pulses for %0d cells sent", sent_events, cells_sent));
    if (late_events != late_seen)
      fail($sformatf("%0d ev_late pulses for %0d late timeslots", late_events, late_seen));
    if (discard_events != discard_expected)
      fail($sformatf("%0d ev_discard pulses, %0d expected for %0d discarded beats since the last reset",
                     discard_events, discard_expected, discard_beats));
    spare = 0;
    foreach (late_cells[k])
      if (cell_late[late_cells[k]])
        spare++;
    if (spare > 0)
      fail($sformatf("%0d late cells never sent", spare));
    if (owed.size() > 0)
      fail($sformatf("%0d requests again still owed", owed.size()));

    // every request on the link was answered by one accept, and every router request by one new accept;
    // a reset in the run loses requests, so there the counts are not compared
    unbalanced = 0;
    if (resets == 1) begin
      for (int v = 0; v < VOQS; v++) begin
        if (link_requests[v] != link_accepts[v] || router_given[v] != new_accepts[v]) begin
          unbalanced++;
          if (unbalanced <= 4)
            fail($sformatf("voq %0d: %0d requests and %0d accepts on the link, %0d router requests and %0d new accepts",
                           v, link_requests[v], link_accepts[v], router_given[v], new_accepts[v]));
        end
      end
    end else begin
      $display("INFO request balance not compared: rst_n in mid-run");
    end
  endtask

  task automatic measure_window(input int length, output real per_cell);
    sops.delete();
    measure = 1'b1;
    cycles(length);
    measure = 1'b0;
    if (sops.size() < 2)
      per_cell = 1.0e6;
    else
      per_cell = real'(sops[sops.size()-1] - sops[0]) / real'(sops.size() - 1);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    real per_cell;
    router_on = 1'b1;
    cycles(400);
    measure_window(2000, per_cell);
    $display("FIGURE cycles_per_cell %0.3f", per_cell);
    $display("INFO window: %0d cells", sops.size());
    if (per_cell > 4.0)
      fail($sformatf("cycles_per_cell %0.3f above 4.0", per_cell));
  endtask

  task automatic run_arbiter();
    same_dest_rate   = 30;
    router_dest_step = 16;
    lead_random      = 1'b1;
    lead_low         = 20;
    lead_high        = 24;
    router_rate      = 90;
    grants_max       = 4;
    probe_rate       = 30;
    router_on        = 1'b1;
    cycles(2500);
    if (choices < 100 || refused_taken == 0 || same_dest_words < 20)
      fail($sformatf("%0d accepts chose among several eligible grants, %0d words held one destination twice, %0d words refused on a taken timeslot",
                     choices, same_dest_words, refused_taken));
  endtask

  task automatic run_refuse();
    lead_low   = 40;
    lead_high  = 48;
    probe_rate = 20;
    router_on  = 1'b1;
    cycles(1200);
    for (int k = 0; k < 6; k++) begin
      accept_enable = 1'b0;
      cycles(4 * random_range(2, 12) + random_below(4));
      accept_enable = 1'b1;
      cycles(4 * random_range(4, 20));
    end
    if (refused_taken == 0 || refused_disabled == 0 || refused_full == 0 || words_reissued == 0)
      fail($sformatf("refusals not all seen: %0d taken, %0d accept_enable low, %0d no free slot, %0d reissued words",
                     refused_taken, refused_disabled, refused_full, words_reissued));
  endtask

  // Word A grants voq for the timeslot LEAD_MIN ahead. Word B, the next word, leaves the fabric before
  // A's accept reaches it and grants the second request of voq LEAD_MIN ahead, with a grant of other
  // (if not -1) behind it. B is a new grant, so both words are accepted for voq.
  task automatic next_word_grant(input int voq, input int other);
    int saved_load;
    int found;
    int word_a;
    int word_b;
    int first_ts;
    int second_ts;
    int voq_accepts;
    int other_accepts;
    int accepts_a;
    int accepts_b;
    logic [43:0] grants;

    router_on = 1'b0;
    wait_idle();
    saved_load = grant_load;
    grant_load = 0;
    voq_accepts   = link_accepts[voq];
    other_accepts = other >= 0 ? link_accepts[other] : 0;
    router_script.push_back(voq);
    router_script.push_back(voq);
    if (other >= 0)
      router_script.push_back(other);
    found = 0;
    while (found < (other >= 0 ? 3 : 2)) begin
      cycles(1);
      found = 0;
      foreach (request_pool[k])
        if (request_pool[k] == voq || request_pool[k] == other)
          found++;
    end
    request_pool.delete();

    // scripted words
    logged_cycle.delete();
    logged_voq.delete();
    logged_ts.delete();
    script_sent.delete();
    accept_log = 1'b1;
    grants = '0;
    grants[10:0] = {1'b1, 10'(voq)};
    script_lead.push_back(LEAD_MIN);
    script_grants.push_back(grants);
    if (other >= 0)
      grants[21:11] = {1'b1, 10'(other)};
    script_lead.push_back(LEAD_MIN);
    script_grants.push_back(grants);
    while (script_sent.size() < 2 || cycle <= script_sent[1] + ACCEPT_LIMIT + visibility)
      cycles(1);
    accept_log = 1'b0;
    word_a    = script_sent[0];
    word_b    = script_sent[1];
    first_ts  = (ts_at(word_a) + LEAD_MIN) % 64;
    second_ts = (ts_at(word_b) + LEAD_MIN) % 64;

    // one accept per word
    accepts_a = 0;
    accepts_b = 0;
    foreach (logged_cycle[k]) begin
      if (logged_cycle[k] == word_a + ACCEPT_LATENCY && logged_voq[k] == voq && logged_ts[k] == first_ts)
        accepts_a++;
      else if (logged_cycle[k] == word_b + ACCEPT_LATENCY && logged_voq[k] == voq && logged_ts[k] == second_ts)
        accepts_b++;
      else
        fail($sformatf("accept of voq %0d for timeslot %0d in cycle %0d, where only voq %0d for timeslot %0d or %0d was due",
                       logged_voq[k], logged_ts[k], logged_cycle[k], voq, first_ts, second_ts));
    end
    if (accepts_a != 1)
      fail($sformatf("grant of voq %0d for timeslot %0d, %0d ahead, accepted %0d times", voq, first_ts, LEAD_MIN,
                     accepts_a));
    if (accepts_b != 1)
      fail($sformatf("new grant of voq %0d for timeslot %0d%s, in the word after its accept for timeslot %0d, accepted %0d times",
                     voq, second_ts, other >= 0 ? $sformatf(" beside voq %0d", other) : "", first_ts, accepts_b));

    // one accept per request, the refused grant of other taken up later
    grant_load = saved_load;
    wait_idle();
    if (link_accepts[voq] != voq_accepts + 2)
      fail($sformatf("voq %0d accepted %0d times for its two requests", voq, link_accepts[voq] - voq_accepts));
    if (other >= 0 && link_accepts[other] != other_accepts + 1)
      fail($sformatf("voq %0d accepted %0d times for its one request", other, link_accepts[other] - other_accepts));
  endtask

  task automatic enable_gaps(input int count);
    for (int k = 0; k < count; k++) begin
      cycles(4 * random_range(20, 40));
      accept_enable = 1'b0;
      cycles(4 * random_range(1, 3) + random_below(4));
      accept_enable = 1'b1;
    end
  endtask

  // Grants 16 ahead, and accepts that reach the fabric up to 30 cycles after they leave. A voq just
  // granted is granted again in the next word and while its accept is on the way. Words refused with
  // accept_enable low are moved a round trip after their last word.
  task automatic long_accepts();
    int regranted;
    int next;
    int moved;
    int refused;

    regranted = words_regranted;
    next      = words_next;
    moved     = grants_moved;
    refused   = refused_taken;
    blind_reissue    = 1'b0;
    grants_max       = 4;
    router_rate      = 30;
    router_dest_step = 32;
    same_dest_rate   = 20;
    regrant_accepted = 1'b1;
    lead_random      = 1'b0;
    lead_low         = LEAD_MIN;
    lead_high        = LEAD_MIN;
    visibility       = 30;
    enable_gaps(8);

    // random accept delays, leads up to 20, and reissues before the round trip
    lead_random    = 1'b1;
    lead_high      = LEAD_MIN + 4;
    visibility_low = 4;
    visibility     = 27;
    reissue_rate   = 30;
    enable_gaps(8);

    router_on = 1'b0;
    wait_idle();
    regrant_accepted = 1'b0;
    reissue_rate     = 0;
    visibility_low   = -1;
    router_dest_step = 1;
    same_dest_rate   = 0;
    $display("INFO long accepts: %0d new words granted a voq whose accept was on the way, %0d a voq of the word before, %0d grants moved, %0d words refused on a taken timeslot",
             words_regranted - regranted, words_next - next, grants_moved - moved, refused_taken - refused);
    if (words_regranted == regranted || words_next == next || grants_moved == moved)
      fail($sformatf("long accepts: %0d words granted a voq whose accept was on the way, %0d a voq of the word before, %0d grants moved",
                     words_regranted - regranted, words_next - next, grants_moved - moved));
  endtask

  task automatic run_reissue();
    blind_reissue = 1'b1;
    visibility  = 24;
    lead_low    = 32;
    lead_high   = 40;
    grants_max  = 2;
    router_rate = 4;
    router_on   = 1'b1;
    cycles(2500);
    if (refused_taken == 0)
      fail("no reissue reached the slice before the fabric saw its accept");

    long_accepts();

    // the voq just accepted granted again in the next word, alone and beside another voq of its destination
    visibility = 2;
    next_word_grant(498, -1);
    next_word_grant(498, 501);
  endtask

  // two cells of one voq made late, the higher slot staged first; the lower slot is staged offset cycles
  // after the fabric has seen the first request again, and the fabric grants 16 cycles after that
  task automatic late_pair(input int voq, input int offset);
    int earlier;
    int first;
    int second;
    int index;
    tm_hold = 1'b1;
    earlier = new_accepts[voq];
    router_script.push_back(voq);
    router_script.push_back(voq);
    while (new_accepts[voq] < earlier + 2)
      cycles(1);
    cycles(1);
    first  = -1;
    second = -1;
    for (int id = cells - 1; id > 0 && second < 0; id--) begin
      if (cell_voq[id] == voq && cell_state[id] == 1) begin
        if (first < 0)
          first = id;
        else
          second = id;
      end
    end
    if (second < 0) begin
      fail($sformatf("two accepted cells of voq %0d not found", voq));
      return;
    end
    if (cell_slot[first] > cell_slot[second]) begin
      index  = first;
      first  = second;
      second = index;
    end
    while (!cell_late[first] || !cell_late[second])
      cycles(1);

    hold_voq = voq;
    for (int k = 0; k < tm_cell.size(); k++) begin
      if (tm_cell[k] == first)
        tm_ready[k] = 1 << 30;
      if (tm_cell[k] == second)
        tm_ready[k] = cycle;
    end
    if (tm_cell.size() == 2 && tm_cell[0] == first) begin
      tm_cell.reverse();
      tm_slot.reverse();
      tm_epoch.reverse();
      tm_ready.reverse();
    end
    tm_hold = 1'b0;
    while (held_requests.size() == 0)
      cycles(1);
    foreach (tm_cell[k])
      if (tm_cell[k] == first)
        tm_ready[k] = cycle + offset;
    cycles(16);
    hold_voq = -1;
    foreach (held_requests[k])
      request_pool.push_back(held_requests[k]);
    held_requests.delete();
    while (cell_state[first] != 2 || cell_state[second] != 2)
      cycles(1);
    wait_idle();
  endtask

  task automatic run_late();
    tm_delay_low  = 20;
    tm_delay_high = 160;
    tm_gap        = 20;
    router_rate   = 20;
    router_on     = 1'b1;
    cycles(2000);

    router_on     = 1'b0;
    tm_delay_low  = 8;
    tm_delay_high = 8;
    tm_gap        = 0;
    wait_idle();
    for (int k = 0; k < 16; k++)
      late_pair(8 * (40 + k) + 3, k);
    if (bound_owing == 0)
      fail("no grant bound a late cell before that cell's request again had left");
  endtask

  task automatic run_all_late();
    int first_late;
    distinct_dests = 1'b1;
    lead_low  = 16;
    lead_high = 18;
    tm_hold   = 1'b1;
    router_on = 1'b1;
    while (late_seen < SLOTS)
      cycles(4);
    cycles(200);
    $display("INFO %0d late timeslots with the traffic manager held", late_seen);
    tm_hold = 1'b0;
    cycles(1500);
    if (bound_full == 0)
      fail("no grant bound to a late cell while every slot was held");

    // Every slot held by a late cell of class 1 while each of those destinations' outputs keeps
    // offering class 5, so only a deferral lets the late cells' own grants through.
    router_on = 1'b0;
    wait_idle();
    first_late   = late_seen;
    firm_outputs = 1'b1;
    tm_hold      = 1'b1;
    stall_limit  = 4000;
    for (int k = 0; k < SLOTS; k++)
      router_script.push_back(8 * (4 * k) + 1);
    while (slots_held() < SLOTS)
      cycles(4);
    for (int k = 0; k < SLOTS; k++)
      router_script.push_back(8 * (4 * k) + 5);
    while (late_seen < first_late + SLOTS)
      cycles(4);
    cycles(200);
    tm_hold = 1'b0;
    cycles(2000);
    if (deferrals == 0)
      fail("no grant deferred while every slot held a late cell");
  endtask

  // early voids, then long leads so that every slot is voided some time, with voids after the timeslot
  task automatic run_void();
    void_rate = 30;
    router_on = 1'b1;
    cycles(2500);
    lead_random    = 1'b1;
    lead_low       = 40;
    lead_high      = 48;
    late_void_rate = 15;
    cycles(2500);
    if (late_voids == 0)
      fail("no void after its timeslot had passed");
  endtask

  // Two current-epoch beats of a slot that waits for no cell, as a cell cut by a reset that left the
  // epoch unchanged resumes, then the whole cell of an accepted voq
  task automatic cut_cell(input int voq);
    int id;
    int cut;
    int slot;
    int limit;

    router_on = 1'b0;
    wait_idle();
    tm_hold       = 1'b1;
    tm_delay_low  = 8;
    tm_delay_high = 8;
    router_script.push_back(voq);
    while (tm_cell.size() == 0)
      cycles(1);
    id   = tm_cell[0];
    slot = (tm_slot[0] + 1) % SLOTS;
    if (slot_cell[slot] >= 0)
      fail($sformatf("slot %0d for the cut cell is not free", slot));
    cut = new_cell();
    cell_state[cut] = 8;
    cell_voq[cut]   = 0;
    tm_cell.push_front(cut);
    tm_slot.push_front(slot);
    tm_epoch.push_front(epoch);
    tm_ready.push_front(cycle);
    tm_hold = 1'b0;

    limit = cycle + 4 * 64;
    while (cell_state[id] == 1 && !cell_was_late[id] && cycle < limit)
      cycles(1);
    if (cell_state[id] != 2 || cell_was_late[id])
      fail($sformatf("cell of voq %0d after two beats of a cut cell not sent whole in its timeslot", voq));
    wait_idle();
  endtask

  task automatic run_epoch();
    wrong_epoch_rate = 60;
    duplicate_rate   = 5;
    router_on = 1'b1;
    cycles(2500);
    wrong_epoch_rate = 0;
    duplicate_rate   = 0;
    cut_cell(395);
  endtask

  task automatic run_half_load();
    grant_load    = 50;
    lead_random   = 1'b1;
    lead_low      = 16;
    lead_high     = 28;
    tm_delay_high = 20;
    router_on     = 1'b1;
    cycles(3000);
    if (late_seen != 0 || late_events != 0)
      fail($sformatf("%0d late timeslots (%0d ev_late) at half grant load", late_seen, late_events));
  endtask

  // Leads up to 48, and the fabric sees the accepts of the last 40 cycles before each reset only 160
  // cycles later, so it reissues those grants after the reset. It also offers other voqs on the
  // timeslots accepted before the reset. The traffic manager is mid-cell when rst_n is asserted.
  task automatic run_reset();
    router_on     = 1'b1;
    lead_random   = 1'b1;
    lead_low      = 16;
    lead_high     = 48;
    prereset_rate = 50;
    cycles(900);
    visibility = 160;
    cycles(40);
    while (tm_beat != 2)
      cycles(1);
    visibility = 2;
    reset_slice(3);
    cycles(900);
    visibility = 160;
    cycles(40);
    while (tm_beat != 1)
      cycles(1);
    visibility = 2;
    reset_slice(6);
    cycles(900);
    if (words_prereset == 0 || reissues_prereset == 0)
      fail($sformatf("%0d words and %0d reissues after rst_n on timeslots accepted before it", words_prereset,
                     reissues_prereset));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  initial begin : sequencer
    void'($value$plusargs("test=%s", test));
    if (!crc_self_test())
      fail("CRC-32 of 123456789 is not cbf43926");
    for (int s = 0; s < SLOTS; s++) begin
      slot_cell[s]  = -1;
      slot_freed[s] = -1000;
    end
    for (int d = 0; d < 128; d++)
      output_voq[d] = -1;
    for (int t = 0; t < 64; t++)
      prereset_start[t] = -1;
    fabric_base = 5 + random_below(4);
    ts_base     = random_below(64);
    rst_n = 1'b0;
    cycles(4);
    rst_n = 1'b1;
    epoch = ~epoch;
    cycles(READY_AFTER + 8);
    case (test)
      "workload":  run_workload();
      "arbiter":   run_arbiter();
      "refuse":    run_refuse();
      "reissue":   run_reissue();
      "late":      run_late();
      "all_late":  run_all_late();
      "void":      run_void();
      "epoch":     run_epoch();
      "half_load": run_half_load();
      "reset":     run_reset();
      default:     fail($sformatf("unknown run %s", test));
    endcase
    drain_and_check();
    $display("FIGURE accept_latency_cycles %0d", latency_max);
    $display("INFO run %s: %0d cycles, %0d accepts (%0d to late cells), %0d refused words, %0d cells sent, %0d void, %0d late, %0d discarded, %0d requests again",
             test, cycle, accepts, accepts_bound, refusals, cells_sent, cells_void, late_seen, discard_events,
             rerequests);
    $display("INFO fabric: %0d new words (%0d granting a voq whose accept was on the way), %0d reissued, %0d moved to a new timeslot (%0d grants), %0d probes of taken timeslots",
             words_new, words_regranted, words_reissued, words_moved, grants_moved, words_probe);
    $display("INFO refused: %0d taken timeslot, %0d accept_enable low, %0d no free slot; %0d binds with every slot held; %0d round-robin choices, %0d words with one destination twice",
             refused_taken, refused_disabled, refused_full, bound_full, choices, same_dest_words);
    $display("INFO %0d voids after the timeslot", late_voids);
    $display("INFO %0d binds before the cell's request again left, %0d deferrals (%0d idle timeslots), %0d words and %0d reissues on timeslots accepted before rst_n",
             bound_owing, deferrals, deferred_idle, words_prereset, reissues_prereset);
    if (errors == 0 && cells_sent == 0)
      fail("no cell sent in the whole run");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
