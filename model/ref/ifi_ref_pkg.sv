// ============================================================================
// ifi_ref_pkg.sv    Reference model of the subsystem's rules
// ============================================================================

package ifi_ref_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int PLANES         = 4;
  localparam int VOQS           = 1024;
  localparam int DESTINATIONS   = 128;
  localparam int CLASSES        = 8;
  localparam int STAGING_SLOTS  = 32;
  localparam int TIMESLOTS      = 64;
  localparam int CELL_BEATS     = 4;
  localparam int CRC_BYTES      = 252;
  localparam int DEPTH_MAX      = 15;
  localparam int LEAD_MIN       = 16;
  localparam int LEAD_MAX       = 48;
  localparam int LIMIT_RESET    = 64;

  typedef logic [2047:0] cell_t;
  typedef logic [511:0]  beat_t;

  // ---------------------------------------------------------------------------
  // CRC-32 (IEEE 802.3, reflected)
  // ---------------------------------------------------------------------------
  logic [31:0] crc_table [256];
  bit          crc_table_ready = 0;

  function automatic void crc_table_build();
    logic [31:0] value;
    for (int i = 0; i < 256; i++) begin
      value = i;
      for (int b = 0; b < 8; b++)
        value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
      crc_table[i] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc32_bytes(logic [2047:0] data, int length);
    logic [31:0] crc;
    if (!crc_table_ready)
      crc_table_build();
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < length; k++)
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ data[8*k +: 8]];
    return ~crc;
  endfunction

  // Bytes 0..251 of a cell; the result goes to bytes 252..255, low byte first
  function automatic logic [31:0] crc32_cell(cell_t bits);
    return crc32_bytes(bits, CRC_BYTES);
  endfunction

  // ---------------------------------------------------------------------------
  // Cell payload
  // ---------------------------------------------------------------------------
  // Word 0 carries the VOQ and the low sequence bits, word 1 the sequence,
  // word 63 stays zero for the CRC.
  function automatic logic [31:0] payload_word(int unsigned voq, int unsigned seq, int unsigned index);
    logic [31:0] x;
    if (index == 0)
      return {seq[15:0], 6'd0, voq[9:0]};
    if (index == 1)
      return seq;
    if (index == 63)
      return 32'd0;
    x = voq * 32'h9E37_79B1 + seq * 32'h85EB_CA77 + index * 32'hC2B2_AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic cell_t cell_payload(int unsigned voq, int unsigned seq);
    cell_t bits;
    for (int w = 0; w < 64; w++)
      bits[32*w +: 32] = payload_word(voq, seq, w);
    return bits;
  endfunction

  function automatic cell_t cell_on_wire(int unsigned voq, int unsigned seq);
    cell_t bits;
    bits = cell_payload(voq, seq);
    bits[2016 +: 32] = crc32_cell(bits);
    return bits;
  endfunction

  function automatic int unsigned cell_voq(cell_t bits);
    return bits[9:0];
  endfunction

  function automatic int unsigned cell_seq(cell_t bits);
    return bits[63:32];
  endfunction

  // ---------------------------------------------------------------------------
  // Control words at the PCS ports
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        reserved_clear;
    logic        accept_valid;
    logic [5:0]  accept_timeslot;
    logic [9:0]  accept_voq;
    logic        request1_valid;
    logic [3:0]  request1_depth;
    logic [9:0]  request1_voq;
    logic        request0_valid;
    logic [3:0]  request0_depth;
    logic [9:0]  request0_voq;
  } tx_control_t;

  function automatic tx_control_t tx_control_decode(logic [63:0] word);
    tx_control_t fields;
    fields.request0_voq    = word[9:0];
    fields.request0_depth  = word[13:10];
    fields.request0_valid  = word[15];
    fields.request1_voq    = word[25:16];
    fields.request1_depth  = word[29:26];
    fields.request1_valid  = word[31];
    fields.accept_voq      = word[41:32];
    fields.accept_timeslot = word[47:42];
    fields.accept_valid    = word[48];
    fields.reserved_clear  = (word[14] == 1'b0) && (word[30] == 1'b0) && (word[63:49] == '0);
    return fields;
  endfunction

  function automatic logic [63:0] grant_word(logic [3:0] valid, logic [39:0] voqs,
                                             logic [5:0] granted, logic [5:0] current);
    logic [63:0] word;
    word = '0;
    for (int g = 0; g < 4; g++)
      word[11*g +: 11] = {valid[g], voqs[10*g +: 10]};
    word[49:44] = granted;
    word[55:50] = current;
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Counter bank rules
  // ---------------------------------------------------------------------------
  function automatic int unsigned request_depth(int unsigned queued, int unsigned requested);
    int unsigned behind;
    behind = (queued > requested) ? queued - requested : 0;
    return (behind > DEPTH_MAX) ? DEPTH_MAX : behind;
  endfunction

  class voq_counters;
    int unsigned queued    [VOQS];
    int unsigned requested [VOQS];
    int unsigned limit;
    int unsigned grant_errors;

    function new();
      limit = LIMIT_RESET;
      clear();
    endfunction

    function void clear();
      for (int v = 0; v < VOQS; v++) begin
        queued[v]    = 0;
        requested[v] = 0;
      end
      grant_errors = 0;
    endfunction

    function bit eligible(int v);
      return (queued[v] > requested[v]) && (requested[v] < limit);
    endfunction

    function void enqueue(int v);
      queued[v]++;
    endfunction

    // Returns the depth that the request carries
    function int unsigned pick(int v);
      requested[v]++;
      return request_depth(queued[v], requested[v]);
    endfunction

    // A grant on requested = 0 changes neither count and is an error
    function bit grant(int v);
      if (requested[v] == 0) begin
        grant_errors++;
        return 0;
      end
      requested[v]--;
      if (queued[v] > 0)
        queued[v]--;
      return 1;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Accept arbiter
  // ---------------------------------------------------------------------------
  // Takes the first eligible grant at or after the pointer in destination
  // order; the pointer moves one past the accepted destination only.
  class accept_arbiter;
    bit known;
    int unsigned pointer;

    function new();
      known   = 0;
      pointer = 0;
    endfunction

    function int choose(logic [3:0] valid, logic [39:0] voqs, logic [3:0] eligible);
      int best;
      int unsigned best_distance;
      int unsigned distance;
      best = -1;
      best_distance = DESTINATIONS;
      for (int g = 0; g < 4; g++) begin
        if (valid[g] && eligible[g]) begin
          distance = (voqs[10*g+3 +: 7] + DESTINATIONS - pointer) % DESTINATIONS;
          if (distance < best_distance) begin
            best = g;
            best_distance = distance;
          end
        end
      end
      return best;
    endfunction

    function void accept(logic [9:0] voq);
      pointer = (voq[9:3] + 1) % DESTINATIONS;
      known   = 1;
    endfunction

    function void forget();
      known = 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Timeslot table and staging slots of one slice
  // ---------------------------------------------------------------------------
  typedef enum int { TS_IDLE, TS_SENT, TS_LATE } timeslot_outcome_t;

  class slice_timeslots;
    bit          taken       [TIMESLOTS];
    int unsigned entry_voq   [TIMESLOTS];
    bit          entry_bound [TIMESLOTS];
    int unsigned slots_in_use;
    int unsigned late_waiting [VOQS];
    int unsigned late_staged  [VOQS];
    int unsigned late_total;

    function new();
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < TIMESLOTS; t++) begin
        taken[t]       = 0;
        entry_voq[t]   = 0;
        entry_bound[t] = 0;
      end
      for (int v = 0; v < VOQS; v++) begin
        late_waiting[v] = 0;
        late_staged[v]  = 0;
      end
      slots_in_use = 0;
      late_total   = 0;
    endfunction

    // A grant for a taken timeslot is refused; a staged late cell of the
    // VOQ needs no free slot
    function bit grant_eligible(int unsigned timeslot, int unsigned voq, bit accept_enable);
      if (!accept_enable || taken[timeslot % TIMESLOTS])
        return 0;
      return (slots_in_use < STAGING_SLOTS) || (late_staged[voq] > 0);
    endfunction

    // Returns 1 when the accept binds to a staged late cell (no dequeue follows)
    function bit accept(int unsigned timeslot, int unsigned voq);
      int unsigned t;
      t = timeslot % TIMESLOTS;
      taken[t]     = 1;
      entry_voq[t] = voq;
      entry_bound[t] = late_staged[voq] > 0;
      if (entry_bound[t])
        late_staged[voq]--;
      else
        slots_in_use++;
      return entry_bound[t];
    endfunction

    // The reader clears the entry; a late cell keeps its slot and waits for
    // its beats, then for a new grant of its VOQ on this plane
    function timeslot_outcome_t read(int unsigned timeslot, bit staged);
      int unsigned t;
      t = timeslot % TIMESLOTS;
      if (!taken[t])
        return TS_IDLE;
      taken[t] = 0;
      if (staged) begin
        if (slots_in_use > 0)
          slots_in_use--;
        if (entry_bound[t] && late_total > 0)
          late_total--;
        return TS_SENT;
      end
      if (!entry_bound[t]) begin
        late_waiting[entry_voq[t]]++;
        late_total++;
      end else
        late_staged[entry_voq[t]]++;
      return TS_LATE;
    endfunction

    function void late_arrived(int unsigned voq);
      if (late_waiting[voq] > 0) begin
        late_waiting[voq]--;
        late_staged[voq]++;
      end
    endfunction

    // The bank found requested = 0: the slot gets no cell and is freed
    function void void_slot();
      if (slots_in_use > 0)
        slots_in_use--;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Staging slots of one slice, cell by cell
  // ---------------------------------------------------------------------------
  // A grant's outcome follows from the slots when its word is decoded. The
  // exact cycle in which a slot turns late, staged or free is not given at the
  // ports, so an outcome that a change within SETTLE cycles could alter is
  // reported as unsure and the fabric model holds such a grant back.
  typedef enum int { GRANT_REFUSED, GRANT_NEW_SLOT, GRANT_BIND, GRANT_DEFER, GRANT_UNSURE } grant_class_t;
  typedef enum int { SLOT_WAITING, SLOT_LATE, SLOT_BOUND } slot_phase_t;

  localparam int SETTLE       = 12;
  localparam int STAGE_SETTLE = 6;
  localparam int RECORDS      = 48;
  localparam int OWED_MARGIN  = 24;

  class staging_slots;
    bit          used       [RECORDS];
    slot_phase_t phase      [RECORDS];
    int          voq        [RECORDS];
    int          timeslot   [RECORDS];
    int          cell_id       [RECORDS];
    int          slot       [RECORDS];
    int          staged_at  [RECORDS];
    int          changed_at [RECORDS];
    int          decide_at  [RECORDS];
    int          free_at    [RECORDS];
    bit          undecided  [RECORDS];
    bit          sure_sent  [RECORDS];

    int          waiting_dequeue [VOQS][$];
    int          owed_voq   [$];
    int          owed_since [$];
    int          owed_pushed [VOQS];
    int          early      [VOQS];
    bit          deferred   [TIMESLOTS];
    int          deferred_abs [TIMESLOTS];
    int          last_free;
    int          free_times [$];
    int          late_count;
    int          late_peak;
    int          defer_count;
    int          defer_idle;
    int          bind_count;
    int          bind_ahead;
    int          bind_slots [STAGING_SLOTS];
    int          refusals;

    function new();
      for (int r = 0; r < RECORDS; r++)
        used[r] = 0;
      for (int s = 0; s < STAGING_SLOTS; s++)
        bind_slots[s] = 0;
      for (int t = 0; t < TIMESLOTS; t++) begin
        deferred[t] = 0;
        deferred_abs[t] = -1000;
      end
      for (int v = 0; v < VOQS; v++) begin
        owed_pushed[v] = 0;
        early[v] = 0;
      end
      last_free = -1000;
    endfunction

    function int recent_frees(int w);
      int n;
      n = 0;
      foreach (free_times[i])
        if (free_times[i] > w - SETTLE)
          n++;
      return n;
    endfunction

    function int count();
      int n;
      n = 0;
      for (int r = 0; r < RECORDS; r++)
        n += used[r];
      return n;
    endfunction

    function int late_open(int v);
      int n;
      n = 0;
      for (int r = 0; r < RECORDS; r++)
        if (used[r] && voq[r] == v && (phase[r] == SLOT_LATE || undecided[r]))
          n++;
      return n;
    endfunction

    function int late_held();
      int n;
      n = 0;
      for (int r = 0; r < RECORDS; r++)
        if (used[r] && phase[r] == SLOT_LATE)
          n++;
      return n;
    endfunction

    function void owe(int v, int now);
      owed_voq.push_back(v);
      owed_since.push_back(now);
      owed_pushed[v]++;
    endfunction

    function int owed_of(int v);
      int n;
      n = 0;
      foreach (owed_voq[i])
        if (owed_voq[i] == v)
          n++;
      return n;
    endfunction

    // Outcome of a grant of VOQ v in the word of cycle w. arriving is a cell
    // whose last beat may still land near w.
    function grant_class_t classify(int v, int w, int arriving_first, int arriving_second);
      int  staged_sure;
      bit  unsure;
      bit  all_late;
      staged_sure = 0;
      for (int r = 0; r < RECORDS; r++) begin
        if (!used[r] || voq[r] != v)
          continue;
        if (undecided[r])
          return GRANT_UNSURE;
        if (phase[r] != SLOT_LATE)
          continue;
        if (staged_at[r] < 0 && (cell_id[r] == arriving_first || cell_id[r] == arriving_second))
          return GRANT_UNSURE;
        if (staged_at[r] >= 0 && (staged_at[r] > w - STAGE_SETTLE || changed_at[r] > w - STAGE_SETTLE))
          return GRANT_UNSURE;
        if (staged_at[r] >= 0)
          staged_sure++;
      end
      if (staged_sure > 0)
        return GRANT_BIND;

      // A free slot that no early or late free can take away
      if (count() + recent_frees(w) < STAGING_SLOTS)
        return GRANT_NEW_SLOT;
      if (count() < STAGING_SLOTS)
        return GRANT_UNSURE;

      unsure = 0;
      all_late = 1;
      for (int r = 0; r < RECORDS; r++) begin
        if (!used[r])
          continue;
        if (undecided[r] || changed_at[r] > w - SETTLE)
          unsure = 1;
        if (decide_at[r] >= w - SETTLE && decide_at[r] <= w + 4)
          unsure = 1;
        if (free_at[r] >= w - SETTLE && free_at[r] <= w + 4)
          unsure = 1;
        if (phase[r] != SLOT_LATE)
          all_late = 0;
      end
      if (unsure)
        return GRANT_UNSURE;
      if (!all_late)
        return GRANT_REFUSED;
      return (owed_voq.size() >= OWED_MARGIN) ? GRANT_UNSURE : GRANT_DEFER;
    endfunction

    // Effects of an accept, applied in its accept cycle
    function void take(int v, int a, int now, int decide_cycle, int free_cycle);
      for (int r = 0; r < RECORDS; r++) begin
        if (!used[r]) begin
          used[r]       = 1;
          phase[r]      = SLOT_WAITING;
          voq[r]        = v;
          timeslot[r]   = a;
          cell_id[r]       = -1;
          slot[r]       = -1;
          staged_at[r]  = -1;
          changed_at[r] = now;
          decide_at[r]  = decide_cycle;
          free_at[r]    = free_cycle;
          undecided[r]  = 0;
          sure_sent[r]  = 0;
          waiting_dequeue[v].push_back(r);
          return;
        end
      end
    endfunction

    // The lowest-numbered staged late slot of the VOQ binds
    function bit bind_late(int v, int a, int now, int free_cycle);
      int best;
      best = -1;
      for (int r = 0; r < RECORDS; r++)
        if (used[r] && voq[r] == v && phase[r] == SLOT_LATE && staged_at[r] >= 0 &&
            (best < 0 || slot[r] < slot[best]))
          best = r;
      if (best < 0)
        return 0;
      phase[best]      = SLOT_BOUND;
      timeslot[best]   = a;
      changed_at[best] = now;
      decide_at[best]  = -1000;
      free_at[best]    = free_cycle;
      sure_sent[best]  = 1;
      bind_count++;
      bind_slots[slot[best]]++;
      return 1;
    endfunction

    function void defer(int v, int a, int now);
      deferred[a % TIMESLOTS]     = 1;
      deferred_abs[a % TIMESLOTS] = a;
      defer_count++;
      owe(v, now);
    endfunction

    function bit dequeued(int v, int id, int tag_slot);
      int r;
      if (waiting_dequeue[v].size() == 0)
        return 0;
      r = waiting_dequeue[v].pop_front();
      cell_id[r] = id;
      slot[r] = tag_slot;
      return 1;
    endfunction

    function void beat_done(int id, int now);
      for (int r = 0; r < RECORDS; r++) begin
        if (used[r] && cell_id[r] == id && staged_at[r] < 0) begin
          staged_at[r] = now;
          if (phase[r] == SLOT_LATE && !undecided[r]) begin
            changed_at[r] = now;
            owe(voq[r], now);
          end
        end
      end
    endfunction

    // Decision for timeslot a, run once every beat up to in_time + 3 is known
    function void decide(int a, int in_time, int now);
      for (int r = 0; r < RECORDS; r++) begin
        if (!used[r] || phase[r] != SLOT_WAITING || timeslot[r] != a)
          continue;
        if (staged_at[r] >= 0 && staged_at[r] <= in_time - 2) begin
          sure_sent[r] = 1;
        end else if (staged_at[r] >= 0 && staged_at[r] <= in_time + 2) begin
          undecided[r] = 1;
        end else begin
          phase[r]      = SLOT_LATE;
          changed_at[r] = now;
          late_count++;
        end
      end
      if (late_held() > late_peak)
        late_peak = late_held();
    endfunction

    // Cell expected in timeslot a: a cell_id id, -1 for idle, -2 for either
    function int expected(int a);
      for (int r = 0; r < RECORDS; r++) begin
        if (!used[r] || timeslot[r] != a || phase[r] == SLOT_LATE)
          continue;
        if (undecided[r])
          return -2;
        if (sure_sent[r])
          return cell_id[r];
      end
      return -1;
    endfunction

    // The TX port showed timeslot a: the sent cell_id's slot is freed, an
    // undecided slot is settled
    function void observed(int a, int id, int now);
      for (int r = 0; r < RECORDS; r++) begin
        if (!used[r] || timeslot[r] != a || phase[r] == SLOT_LATE)
          continue;
        if (id >= 0 && cell_id[r] == id) begin
          used[r] = 0;
          last_free = now;
          free_times.push_back(now);
          if (free_times.size() > 8)
            void'(free_times.pop_front());
          if (early[voq[r]] > 0)
            early[voq[r]] = 0;
        end else if (undecided[r] && id < 0) begin
          undecided[r]  = 0;
          phase[r]      = SLOT_LATE;
          changed_at[r] = now;
          late_count++;
          if (early[voq[r]] > 0)
            early[voq[r]]--;
          else
            owe(voq[r], now);
        end
      end
      if (late_held() > late_peak)
        late_peak = late_held();
    endfunction

    // A request in field 0 with depth 1 may be an owed re-request
    function void request_seen(int v, int now);
      foreach (owed_voq[i]) begin
        if (owed_voq[i] == v) begin
          owed_voq.delete(i);
          owed_since.delete(i);
          return;
        end
      end
      for (int r = 0; r < RECORDS; r++)
        if (used[r] && voq[r] == v && undecided[r]) begin
          early[v]++;
          return;
        end
    endfunction

    // Oldest owed re-request that should have left by now, or -1
    function int overdue(int now);
      if (owed_since.size() > 0 && now - owed_since[0] > 4 * owed_since.size() + 16)
        return owed_voq[0];
      return -1;
    endfunction

    function int unsure_slack(int v);
      int n;
      n = 0;
      for (int r = 0; r < RECORDS; r++)
        if (used[r] && voq[r] == v && undecided[r])
          n++;
      return n;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Epoch
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] dequeue_tag(logic epoch, logic [4:0] slot);
    return {epoch, slot};
  endfunction

  // A cell whose tag carries another epoch is discarded and counted
  function automatic bit cell_tag_current(logic [5:0] tag, logic epoch);
    return tag[5] == epoch;
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // Own generator so that every simulator draws the same traffic
  class rng32;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned bound);
      return (bound == 0) ? 0 : next() % bound;
    endfunction
  endclass

endpackage
