// ============================================================================
// grant_scheduler_tb.sv -- self-checking testbench of the grant scheduler
// ============================================================================

`timescale 1ns/1ps

module grant_scheduler_tb;
  import grant_model_pkg::*;

  // ==========================================================================
  // Reference values
  // ==========================================================================
  localparam int     WINDOW_SLOTS    = 128;
  localparam int     PULSE_SPACING   = 2048;
  localparam int     PULSE_PERIOD    = 2080;
  localparam int     INIT_MIN_CYCLES = 256;
  localparam int     LATENCY_LIMIT   = 10;
  localparam int     LATENCY_MIN     = 8;
  localparam int     SLOT_CYCLES     = 28;
  localparam int     CONFIG_SETTLE   = 40;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam logic [31:0] ID_VALUE      = 32'h4753_0104;
  localparam logic [31:0] CONTROL_RESET = 32'h000F_8001;
  localparam logic [31:0] ENABLES_RESET = 32'h000F_0000;
  localparam real    REG_PERIOD_NS   = 10.0;

  localparam int ADDR_ID      = 'h0000;
  localparam int ADDR_CONTROL = 'h0004;
  localparam int ADDR_STATUS  = 'h0008;
  localparam int ADDR_CHANNEL_EN = 'h000C;
  localparam int ADDR_GRANTS  = 'h0010;
  localparam int ADDR_FAILS   = 'h0014;
  localparam int ADDR_DROPS   = 'h0018;
  localparam int ADDR_LOST    = 'h001C;
  localparam int ADDR_DBRUS   = 'h0020;

  function automatic int alloc_cfg_addr(int alloc_id);
    return 'h1000 + 8 * alloc_id;
  endfunction

  function automatic int tune_cfg_addr(int onu_id);
    return 'h2000 + 8 * onu_id;
  endfunction

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  real period_ns;
  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n  = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // The two clocks keep nearly one phase for a whole run. A stretch of one
  // clk_reg low phase moves it, so that the crossing is seen at other phases.
  real reg_stretch_ns = 0.0;

  initial forever begin
    #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
    if (!clk_reg && reg_stretch_ns > 0.0) begin
      #(reg_stretch_ns);
      reg_stretch_ns = 0.0;
    end
  end

  logic        req_valid = 1'b0;
  logic [63:0] req_data  = '0;
  wire         req_ready;
  wire  [3:0]  gnt_valid;
  wire  [47:0] gnt_data[4];
  logic [3:0]  gnt_ready = '0;
  logic        gnt_frame_start = 1'b0;
  logic [2:0]  gnt_frame_index = '0;
  logic [3:0]  burst_valid = '0;
  logic [15:0] burst_data[4];
  logic        cfg_req   = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr  = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [8:0]  scan_out;

  initial for (int c = 0; c < 4; c++) burst_data[c] = '0;

  grant_scheduler dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_ready       (req_ready),
    .gnt0_valid      (gnt_valid[0]),
    .gnt0_data       (gnt_data[0]),
    .gnt0_ready      (gnt_ready[0]),
    .gnt1_valid      (gnt_valid[1]),
    .gnt1_data       (gnt_data[1]),
    .gnt1_ready      (gnt_ready[1]),
    .gnt2_valid      (gnt_valid[2]),
    .gnt2_data       (gnt_data[2]),
    .gnt2_ready      (gnt_ready[2]),
    .gnt3_valid      (gnt_valid[3]),
    .gnt3_data       (gnt_data[3]),
    .gnt3_ready      (gnt_ready[3]),
    .gnt_frame_start (gnt_frame_start),
    .gnt_frame_index (gnt_frame_index),
    .burst0_valid    (burst_valid[0]),
    .burst0_data     (burst_data[0]),
    .burst1_valid    (burst_valid[1]),
    .burst1_data     (burst_data[1]),
    .burst2_valid    (burst_valid[2]),
    .burst2_data     (burst_data[2]),
    .burst3_valid    (burst_valid[3]),
    .burst3_data     (burst_data[3]),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'b0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string  test_name;
  bit     run_selected = 1'b0;
  int     seed;
  int     errors = 0;
  longint cycle  = 0;
  grant_model model;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("[cycle %0d] MISMATCH %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endfunction

  always @(posedge clk_core) cycle <= cycle + 1;

  // Reset and initialization
  bit     init_done         = 1'b0;
  longint core_release_cycle = 0;
  longint init_done_cycle   = 0;

  // Requests, feedback and grants seen at the ports
  int     dbru_transfers   = 0;
  int     req_stall_cycles = 0;
  longint req_accept_total = 0;
  bit     req_fired        = 1'b0;
  longint offer_cycle_of[ALLOC_COUNT];
  longint last_dbru_cycle[ALLOC_COUNT];
  int     backlog_before_dbru[ALLOC_COUNT];
  longint feedback_cycle[ALLOC_COUNT];
  longint dbru_transfer_cycle = -1000;
  longint dbru_previous_cycle = -1000;
  longint reset_first_dbru    = 0;
  bit     feedback_apply   = 1'b1;
  int     feedback_unapplied[ALLOC_COUNT];
  int     occupancy[ALLOC_COUNT];
  bit     alloc_used[ALLOC_COUNT];
  bit     onu_used[ONU_COUNT];

  // Configuration changes that jobs in flight may not have seen
  longint alloc_cfg_start[ALLOC_COUNT];
  longint alloc_cfg_ack[ALLOC_COUNT];
  alloc_entry_t alloc_old[ALLOC_COUNT];
  longint tune_cfg_start[ONU_COUNT];
  longint tune_cfg_ack[ONU_COUNT];
  onu_entry_t onu_old[ONU_COUNT];
  bit     onu_unsure[ONU_COUNT];
  bit     onu_force_retune[ONU_COUNT];
  bit     onu_after_drop[ONU_COUNT];
  int     void_channel[ONU_COUNT];

  // Frames and the framer
  int     framer_next_index = 0;
  longint framer_abs        = 0;
  longint last_pulse_cycle  = -100000;
  int     last_pulse_frame  = 0;
  bit     pulse_disorder    = 1'b0;
  int     pulse_count       = 0;
  int     stall_pulses[4];
  int     idle_cycles[4];
  bit     verbose = 1'b0;
  int     limit_old = 128;
  longint limit_start = -1000;
  longint limit_ack = -1000;
  bit     offered_void[4];

  // Channel enables that jobs in flight may not have seen
  bit [3:0] enables_old   = 4'b1111;
  longint   enables_start = 0;
  longint   enables_ack   = -1000;
  real      enables_ack_time = 0.0;
  int       enables_fails    = 0;

  // Grant streams
  typedef struct {
    logic [47:0] data;
    int          channel;
    longint      offered;
    longint      transferred;
    longint      abs_frame;
    bit          void_word;
    bit          stale;
    int          stall_back;
    real         issued;
    bit          fresh;
  } observed_t;

  longint model_pulse_log[$];
  longint pulse_history[$];

  function automatic longint pulse_before(longint at);
    longint found;
    found = -1;
    foreach (pulse_history[i]) if (pulse_history[i] <= at) found = pulse_history[i];
    return found;
  endfunction

  observed_t pool[int];
  int     expected_sequence = 0;
  int     grants_checked    = 0;
  int     void_grants       = 0;
  int     unseen_drops      = 0;
  int     extra_windows     = 0;
  int     prior_onu[2]      = '{-1, -1};
  bit     was_valid[4];
  bit     was_transfer[4];
  logic [47:0] was_data[4];
  longint offered_cycle[4];
  real    offered_time[4];
  bit     offered_fresh[4];
  longint last_grant_cycle  = 0;
  int     transfers_on[4];

  // Framer record of bursts in absolute slot time
  typedef struct {
    longint first;
    longint last;
    int     channel;
    int     onu;
  } burst_t;

  burst_t bursts[$];

  // Grant log for figures
  longint grant_offered_log[$];
  int     grant_alloc_log[$];
  logic [47:0] grant_data_log[$];
  int     grant_channel_log[$];
  int     grant_windows_log[$];
  // Issue edge of each grant, or a lower bound on it for a word that left
  // a queue, because words are issued in sequence order at most one a slot
  real    grant_issue_log[$];
  real    issue_estimate;
  real    fresh_issue_time = 0.0;
  int     fresh_issue_key  = -1;

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  always @(posedge clk_core) begin
    logic [47:0] data;

    // Resets
    if (!rst_core_n) begin
      if (req_ready !== 1'b0) fail("req_ready is not 0 in reset");
      if (gnt_valid !== 4'b0) fail($sformatf("gnt_valid %b in reset", gnt_valid));
    end else if (!init_done) begin
      if (req_ready === 1'b1) begin
        init_done = 1'b1;
        init_done_cycle = cycle;
        if (cycle - core_release_cycle < INIT_MIN_CYCLES)
          fail($sformatf("req_ready rose %0d cycles after reset, before the sweep could clear 256 words",
                         cycle - core_release_cycle));
      end
      if (gnt_valid !== 4'b0) fail($sformatf("gnt_valid %b during initialization", gnt_valid));
    end

    // Feedback buses. A DBRu and feedback of one Alloc-ID are applied in
    // their order at the ports, and feedback taken at the same edge as a
    // DBRu counts first (Interface Specification, sections 4 and 7.4).
    for (int c = 0; c < 4; c++) begin
      if (burst_valid[c] && rst_core_n && init_done) begin
        int alloc_id;
        int size;
        alloc_id = int'(burst_data[c][8:0]);
        size = int'(burst_data[c][14:9]) + 1;
        feedback_cycle[alloc_id] = cycle;
        if (feedback_apply) model.feedback(alloc_id, size, burst_data[c][15]);
        else feedback_unapplied[alloc_id] += size;
      end
    end

    // Request stream
    if (req_valid && req_ready === 1'b1 && rst_core_n) begin
      int alloc_id;
      int occupancy_value;
      alloc_id = int'(req_data[8:0]);
      occupancy_value = int'(req_data[31:16]);
      backlog_before_dbru[alloc_id] = model.alloc[alloc_id].backlog;
      if (alloc_id == watched_alloc_id) watched_transfers.push_back(cycle);
      last_dbru_cycle[alloc_id] = cycle;
      dbru_previous_cycle = dbru_transfer_cycle;
      dbru_transfer_cycle = cycle;
      if (reset_first_dbru < 0) reset_first_dbru = cycle;
      model.dbru(alloc_id, occupancy_value);
      dbru_transfers++;
      req_accept_total++;
      req_fired = 1'b1;
    end else if (req_valid && rst_core_n) begin
      req_stall_cycles++;
    end

    // Grant streams
    for (int c = 0; c < 4; c++) begin
      if (!rst_core_n) begin
        was_valid[c] = 1'b0;
        continue;
      end
      if (gnt_valid[c] === 1'b1) begin
        if (!was_valid[c] || was_transfer[c]) begin
          offered_cycle[c] = cycle;
          // A word offered on an idle stream left L3 on the edge that raised
          // valid, one cycle back; one that follows a transfer may have waited
          offered_time[c]  = $realtime - period_ns;
          offered_fresh[c] = !was_valid[c];
          offer_cycle_of[int'(gnt_data[c][8:0])] = cycle;
          // A queued word that moved up on the pulse's own edge is offered
          // after its frame closed, so it is void as well
          if (cycle == last_pulse_cycle + 1 && int'(gnt_data[c][23:21]) == last_pulse_frame && rst_core_n && init_done)
            offered_void[c] = 1'b1;
        end
        else if (gnt_data[c] !== was_data[c])
          fail($sformatf("grant word on channel %0d changed while offered: %h to %h", c, was_data[c], gnt_data[c]));
      end else if (gnt_valid[c] !== 1'b0) begin
        fail($sformatf("gnt%0d_valid is %b", c, gnt_valid[c]));
      end else if (was_valid[c] && !was_transfer[c]) begin
        fail($sformatf("grant word on channel %0d withdrawn before it transferred", c));
      end
      was_valid[c] = gnt_valid[c] === 1'b1;
      was_transfer[c] = was_valid[c] && gnt_ready[c];
      was_data[c] = gnt_data[c];
      if (!was_valid[c]) begin
        stall_pulses[c] = 0;
        idle_cycles[c]++;
      end else begin
        idle_cycles[c] = 0;
      end

      if (was_transfer[c]) begin
        observed_t entry;
        int sequence_value;
        int key;
        data = gnt_data[c];
        entry.data        = data;
        entry.channel     = c;
        entry.offered     = offered_cycle[c];
        entry.transferred = cycle;
        entry.abs_frame   = framer_abs + ((int'(data[23:21]) - framer_next_index + 8) % 8);
        entry.void_word   = offered_void[c];
        entry.stale       = 1'b0;
        entry.stall_back  = stall_pulses[c];
        entry.issued      = offered_time[c];
        entry.fresh       = offered_fresh[c];
        offered_void[c]   = 1'b0;
        sequence_value    = int'(data[47:40]);
        key = expected_sequence + ((sequence_value - expected_sequence) & 255);
        if (pool.exists(key)) fail($sformatf("sequence %0d seen twice", sequence_value));
        pool[key] = entry;
        transfers_on[c]++;
        last_grant_cycle = cycle;
      end
    end
    process_pool();
    while (pool.num() > 0 && !pool.exists(expected_sequence) && gap_closed()) resolve_gap();

    // Frame pulse, after the transfers of the same edge, which are in time
    if (gnt_frame_start && rst_core_n) begin
      for (int c = 0; c < 4; c++) begin
        if (was_valid[c]) stall_pulses[c]++;
        if (was_valid[c] && !was_transfer[c] && int'(gnt_data[c][23:21]) == int'(gnt_frame_index))
          offered_void[c] = 1'b1;
      end
    end
    if (gnt_frame_start) begin
      if (cycle - last_pulse_cycle < PULSE_SPACING) fail("bench sent pulses closer than 2,048 cycles");
      last_pulse_cycle = cycle;
      pulse_history.push_back(cycle);
      last_pulse_frame = int'(gnt_frame_index);
      pulse_count++;
      // A pulse out of order skips the frames before it, which the framer
      // then maps a lap later
      if (int'(gnt_frame_index) != framer_next_index) pulse_disorder = 1'b1;
      framer_abs += ((int'(gnt_frame_index) - framer_next_index + 8) % 8) + 1;
      framer_next_index = (int'(gnt_frame_index) + 1) % 8;
      if (rst_core_n && init_done) begin
        model.frame_pulse(int'(gnt_frame_index));
        model_pulse_log.push_front(cycle);
        if (model_pulse_log.size() > 8) void'(model_pulse_log.pop_back());
      end
    end
  end

  // ==========================================================================
  // Grant checks, in sequence order
  // ==========================================================================
  function automatic void process_pool();
    while (pool.exists(expected_sequence)) begin
      if (pool[expected_sequence].fresh) begin
        fresh_issue_key  = expected_sequence;
        fresh_issue_time = pool[expected_sequence].issued;
        issue_estimate   = fresh_issue_time;
      end else if (fresh_issue_key >= 0) begin
        issue_estimate = fresh_issue_time + 3.0 * period_ns * real'(expected_sequence - fresh_issue_key);
      end else begin
        issue_estimate = -1.0e9;
      end
      check_grant(pool[expected_sequence]);
      pool.delete(expected_sequence);
      expected_sequence++;
    end
  endfunction

  // Queues are in issue order, so a missing sequence number can no longer
  // arrive once every stream has been empty for a few cycles or offers a
  // later word that it has not yet handed over. A stream also pauses while
  // its voided words wait to leave, with later words queued behind them, so
  // a run holds the gaps while it knows that drops are slow.
  bit gaps_held = 1'b0;

  function automatic bit gap_closed();
    int key;
    if (gaps_held) return 1'b0;
    for (int c = 0; c < 4; c++) begin
      if (idle_cycles[c] >= 4) continue;
      if (!was_valid[c] || was_transfer[c]) return 1'b0;
      key = expected_sequence + ((int'(was_data[c][47:40]) - expected_sequence) & 255);
      if (key <= expected_sequence) return 1'b0;
    end
    return 1'b1;
  endfunction

  // A sequence number that never arrives belongs to a dropped grant. Its ONU
  // is not known here, so the last channel of every ONU that may own it is
  // taken as unsure up to that ONU's next grant. The drop changes no later
  // grant (Interface Specification, section 6). With pulses in order, an ONU
  // whose end is still valid cannot own it, because the dropped grant lies
  // behind that end and in a closed frame.
  function automatic void resolve_gap();
    note($sformatf("sequence %0d never arrived, taken as dropped", expected_sequence & 255));
    unseen_drops++;
    for (int u = 0; u < ONU_COUNT; u++)
      if (pulse_disorder || !model.onu[u].end_valid) onu_unsure[u] = 1'b1;
    expected_sequence++;
    process_pool();
  endfunction

  // Round robin: Alloc-IDs between two picks that the model holds pending,
  // with no report in flight, were passed over
  int last_picked = -1;
  int rr_skips    = 0;

  function automatic void count_skips(int alloc_id);
    if (last_picked >= 0)
      for (int x = (last_picked + 1) % ALLOC_COUNT; x != alloc_id; x = (x + 1) % ALLOC_COUNT)
        if (model.pending(x) && cycle - last_dbru_cycle[x] > CONFIG_SETTLE) begin
          if (rr_skips < 3)
            note($sformatf("pick of Alloc-ID %0d after %0d passed over Alloc-ID %0d with backlog %0d",
                           alloc_id, last_picked, x, model.alloc[x].backlog));
          rr_skips++;
        end
    last_picked = alloc_id;
  endfunction

  function automatic string describe(int u);
    return $sformatf("next frame to close %0d, open %b, ONU end %h valid %0d, last channel %0d valid %0d, tuning %0d, allowed %b",
                     model.next_close, model.open, model.onu[u].last_end, model.onu[u].end_valid,
                     model.onu[u].last_ch, model.onu[u].ch_valid, model.onu[u].tune, model.onu[u].allowed);
  endfunction

  // A word offered before a write's acknowledge settled may carry old values
  function automatic bit recent(longint start_cycle, longint ack_cycle, longint seen);
    return start_cycle > 0 && seen <= ack_cycle + CONFIG_SETTLE;
  endfunction

  function automatic void check_grant(observed_t entry);
    grant_word_t word;
    pick_t       pick;
    pick_t       base_pick;
    view_t       view;
    int          alloc_id;
    int          u;
    int          exact_size;
    bit          relaxed;
    bit          matched;
    int          pulses_after;
    int          back_first;
    int          back_last;
    int          matched_back;
    bit          may_closed;
    bit          may_unsure;
    bit          may_old;
    bit          may_old_enables;
    longint      issued_cycle;
    int          allowance;
    int          matched_tune;

    word     = decode_grant(entry.data);
    alloc_id = word.alloc_id;
    u        = model.alloc[alloc_id].onu;
    grants_checked++;
    if (verbose)
      note($sformatf("grant seq %0d Alloc-ID %0d ONU %0d channel %0d start %h size %0d retune %0d offered %0d%s%s",
                     word.sequence_number, alloc_id, word.onu, entry.channel, word.start, word.size, word.retune,
                     entry.offered, entry.void_word ? " void" : "", entry.stale ? " stale" : ""));

    // Pulses since the word was offered; it was issued before it was offered,
    // and before every pulse that its stream stayed busy through
    pulses_after = 0;
    foreach (model_pulse_log[i]) if (model_pulse_log[i] >= entry.offered) pulses_after++;
    back_first = pulses_after;
    back_last  = pulses_after + 1 + entry.stall_back;
    if (back_last > 3) back_last = 3;
    if (back_first > 3) entry.stale = 1'b1;

    // Owner and configuration
    may_old = recent(alloc_cfg_start[alloc_id], alloc_cfg_ack[alloc_id], entry.offered);
    if (!model.alloc[alloc_id].enable && !(may_old && alloc_old[alloc_id].enable) &&
        back_first == 0 && entry.stall_back == 0)
      fail($sformatf("grant for Alloc-ID %0d, which is not enabled", alloc_id));
    if (word.onu != u && !(may_old && word.onu == alloc_old[alloc_id].onu))
      fail($sformatf("grant for Alloc-ID %0d names ONU %0d, configured %0d", alloc_id, word.onu, u));

    // Size. Retries can issue one Alloc-ID's grants out of pick order, which
    // moves the remainder of its backlog to an earlier grant.
    exact_size = model.grant_size(alloc_id);
    if (model.alloc[alloc_id].backlog > exact_size && word.size == model.alloc[alloc_id].backlog % exact_size)
      exact_size = word.size;
    // A pick and a DBRu that meet on one Alloc-ID word are applied in either
    // order, so a grant soon after a DBRu may take the backlog from before
    // it, and one soon after a configuration write the old maximum. Feedback
    // has no such freedom, so no other size passes.
    relaxed = entry.offered - last_dbru_cycle[alloc_id] < CONFIG_SETTLE || may_old;
    if (word.size != exact_size && relaxed) begin
      int backlog_choice[2];
      int maximum_choice[2];
      backlog_choice[0] = model.alloc[alloc_id].backlog;
      backlog_choice[1] = (entry.offered - last_dbru_cycle[alloc_id] < CONFIG_SETTLE) ? backlog_before_dbru[alloc_id] :
                                                                                      backlog_choice[0];
      maximum_choice[0] = model.alloc[alloc_id].max_m1 + 1;
      maximum_choice[1] = may_old ? alloc_old[alloc_id].max_m1 + 1 : maximum_choice[0];
      foreach (backlog_choice[i])
        foreach (maximum_choice[j])
          if (word.size == ((backlog_choice[i] < maximum_choice[j]) ? backlog_choice[i] : maximum_choice[j]) ||
              (backlog_choice[i] > maximum_choice[j] && word.size == backlog_choice[i] % maximum_choice[j]))
            exact_size = word.size;
    end
    if (word.size != exact_size)
      fail($sformatf("grant seq %0d Alloc-ID %0d size %0d, expected %0d (backlog %0d, maximum %0d)",
                     word.sequence_number, alloc_id, word.size, exact_size,
                     model.alloc[alloc_id].backlog, model.alloc[alloc_id].max_m1 + 1));

    // Frame bound
    if (frame_of(word.start) != frame_of(word.start + word.size - 1))
      fail($sformatf("grant seq %0d crosses a frame end: start %h size %0d", word.sequence_number, word.start, word.size));

    // Start, channel and retune flag, against every view that the block's
    // timing allows
    may_closed = entry.offered - last_pulse_cycle < PULSE_SPACING;
    may_unsure = onu_unsure[u];
    may_old    = recent(tune_cfg_start[u], tune_cfg_ack[u], entry.offered);
    // A word that waited in its queue was issued before it was offered
    issued_cycle = entry.offered;
    if (issue_estimate > 0.0 && $rtoi(issue_estimate / period_ns + 1.0) < issued_cycle)
      issued_cycle = $rtoi(issue_estimate / period_ns + 1.0);
    may_old_enables = recent(enables_start, enables_ack, issued_cycle);

    base_pick = model.search(word.size, model.prior_view(alloc_id, back_first));
    matched = 1'b0;
    matched_back = back_first;
    if (entry.void_word || entry.stale) begin
      matched = 1'b1;
      base_pick.windows = 1;
    end
    matched_tune = model.onu[u].tune;
    // Enables: a search that started before the change has the old ones for
    // its window and its search, and a window chosen before it has the old
    // ones for the window alone. A first window searched with the old ones
    // that found nothing goes on in the next window with the new ones.
    for (int back = back_first; back <= back_last && !matched; back++)
      for (int variant = 0; variant < 32 && !matched; variant++) begin
        if (variant[0] && !(may_closed && back == 0)) continue;
        if (variant[1] && !may_unsure) continue;
        if (variant[2] && !may_old) continue;
        if (variant[4:3] != 2'b00 && !may_old_enables) continue;
        view = model.prior_view(alloc_id, back);
        if (variant[0]) view.open[last_pulse_frame] = 1'b0;
        if (variant[1]) view.onu.ch_valid = 1'b0;
        if (variant[2]) begin
          view.onu.allowed = onu_old[u].allowed;
          view.onu.tune    = onu_old[u].tune;
        end
        if (variant[4:3] == 2'b01) begin
          view.channel_enable = enables_old;
          view.window_enable  = enables_old;
        end
        if (variant[4]) view.window_enable = enables_old;
        if (variant[4:3] == 2'b11) begin
          view_t old_view;
          pick_t old_pick;
          old_view = view;
          old_view.channel_enable = enables_old;
          old_pick = model.search(word.size, old_view);
          if (old_pick.found && old_pick.windows == 1) continue;
          view.first_window_failed = 1'b1;
        end
        pick = (variant == 0 && back == back_first) ? base_pick : model.search(word.size, view);
        if (pick.found && pick.channel == entry.channel && pick.start == word.start &&
            (pick.retune == word.retune || (word.retune && (onu_force_retune[u] || may_unsure)))) begin
          matched = 1'b1;
          base_pick = pick;
          matched_tune = view.onu.tune;
          matched_back = back;
        end
      end
    if (!matched) begin
      if (base_pick.found)
        fail($sformatf("grant seq %0d Alloc-ID %0d ONU %0d size %0d: seen channel %0d start %h retune %0d, expected channel %0d start %h retune %0d (%s)",
                       word.sequence_number, alloc_id, u, word.size, entry.channel, word.start, word.retune,
                       base_pick.channel, base_pick.start, base_pick.retune, describe(u)));
      else
        fail($sformatf("grant seq %0d Alloc-ID %0d ONU %0d size %0d: seen channel %0d start %h, expected no grant, the search fails (%s)",
                       word.sequence_number, alloc_id, u, word.size, entry.channel, word.start, describe(u)));
    end else begin
      allowance = (prior_onu[0] == u || prior_onu[1] == u) ? 1 : 0;
      if (base_pick.windows > model.effective_limit() + allowance && !may_old && !may_old_enables &&
          !(recent(limit_start, limit_ack, entry.offered) && base_pick.windows <= limit_old + allowance))
        fail($sformatf("grant seq %0d needed %0d windows, over the search limit %0d",
                       word.sequence_number, base_pick.windows, model.effective_limit()));
      if (base_pick.windows > 1) extra_windows++;
    end

    // Apply, then the framer's view. A void word was issued before the pulse
    // that cleared its rows and its ONU's end. It is the ONU's last grant so
    // far, and it lies in the closed frame, so its drop leaves the last
    // channel invalid.
    if (entry.void_word) begin
      model.onu[u].last_end  = word.start + word.size - 1;
      model.onu[u].last_ch   = entry.channel;
      model.onu[u].end_valid = 1'b0;
      model.onu[u].ch_valid  = 1'b1;
      model.drop_last_channel(u, frame_of(word.start));
      onu_force_retune[u] = 1'b1;
      onu_after_drop[u]   = 1'b1;
      void_channel[u]     = entry.channel;
      void_grants++;
    end else begin
      // S3: the ONU's first grant after a dropped one carries the retune
      // flag, whether it was queued behind the dropped word or issued later
      if (onu_after_drop[u] && !word.retune)
        fail($sformatf("grant seq %0d ONU %0d is its first grant after a dropped one, without the retune flag",
                       word.sequence_number, u));
      model.issue(alloc_id, entry.channel, word.start, word.size);
      place_burst(entry, word, u, matched_tune);
      // Issued before a pulse that closed its frame: the sweep came after
      // this write. When that pulse also dropped an earlier grant of the
      // ONU, this grant is its last one in the closed frame and loses its
      // channel as well. Any other grant becomes the last grant with its
      // channel valid, so the ONU's later grants carry no flag that the
      // model does not give.
      if (model.closed_since(word.start, matched_back)) begin
        model.onu[u].end_valid = 1'b0;
        if (onu_force_retune[u]) model.onu[u].ch_valid = 1'b0;
      end else begin
        onu_force_retune[u] = 1'b0;
      end
      onu_after_drop[u] = 1'b0;
      onu_unsure[u]     = 1'b0;
    end
    prior_onu[1] = prior_onu[0];
    prior_onu[0] = u;
    count_skips(alloc_id);

    grant_offered_log.push_back(entry.offered);
    grant_alloc_log.push_back(alloc_id);
    grant_data_log.push_back(entry.data);
    grant_channel_log.push_back(entry.channel);
    grant_windows_log.push_back(matched ? base_pick.windows : 0);
    grant_issue_log.push_back(issue_estimate);
    on_grant(entry, word);
  endfunction

  // Bursts in absolute time: none overlap on a channel, and an ONU's bursts on
  // two channels keep its tuning time apart
  function automatic void place_burst(observed_t entry, grant_word_t word, int u, int tune);
    burst_t item;
    int     before_index;
    int     after_index;
    item.first   = entry.abs_frame * FRAME_SLOTS + (word.start & (FRAME_SLOTS - 1));
    item.last    = item.first + word.size - 1;
    item.channel = entry.channel;
    item.onu     = u;
    while (bursts.size() > 0 && bursts[0].last < (framer_abs - 2) * FRAME_SLOTS) void'(bursts.pop_front());
    before_index = -1;
    after_index = -1;
    foreach (bursts[i]) begin
      if (bursts[i].channel == item.channel && bursts[i].first <= item.last && item.first <= bursts[i].last)
        fail($sformatf("grant seq %0d overlaps an earlier burst on channel %0d (slots %0d to %0d against %0d to %0d)",
                       word.sequence_number, item.channel, item.first, item.last, bursts[i].first, bursts[i].last));
      if (bursts[i].onu != u) continue;
      if (bursts[i].first <= item.last && item.first <= bursts[i].last)
        fail($sformatf("grant seq %0d ONU %0d on channel %0d overlaps its own burst on channel %0d",
                       word.sequence_number, u, item.channel, bursts[i].channel));
      else if (bursts[i].last < item.first && (before_index < 0 || bursts[i].last > bursts[before_index].last))
        before_index = i;
      else if (bursts[i].first > item.last && (after_index < 0 || bursts[i].first < bursts[after_index].first))
        after_index = i;
    end
    // The ONU retunes only between bursts next to each other in time
    if (before_index >= 0 && bursts[before_index].channel != item.channel &&
        item.first - bursts[before_index].last - 1 < tune)
      fail($sformatf("grant seq %0d ONU %0d on channel %0d starts %0d slots after its burst on channel %0d, tuning time %0d",
                     word.sequence_number, u, item.channel, item.first - bursts[before_index].last - 1,
                     bursts[before_index].channel, tune));
    if (after_index >= 0 && bursts[after_index].channel != item.channel &&
        bursts[after_index].first - item.last - 1 < tune)
      fail($sformatf("grant seq %0d ONU %0d on channel %0d ends %0d slots before its burst on channel %0d, tuning time %0d",
                     word.sequence_number, u, item.channel, bursts[after_index].first - item.last - 1,
                     bursts[after_index].channel, tune));
    bursts.push_back(item);
  endfunction

  // ==========================================================================
  // Responses to grants
  // ==========================================================================
  typedef struct {
    longint due;
    int     channel;
    int     alloc_id;
    int     size;
    bit     missed;
  } delivery_t;

  delivery_t deliveries[$];
  bit        deliver_grants = 1'b0;
  int        deliver_delay  = 200;
  int        miss_percent   = 0;

  function automatic void on_grant(observed_t entry, grant_word_t word);
    delivery_t item;
    if (!deliver_grants || entry.void_word) return;
    item.due      = cycle + deliver_delay;
    item.channel  = entry.channel;
    item.alloc_id = word.alloc_id;
    item.size     = word.size;
    item.missed   = ($urandom % 100) < miss_percent;
    deliveries.push_back(item);
  endfunction

  // One feedback word a slot on each channel, the fastest that bursts of one
  // slot can end. Occupancy drops a few cycles after the word, so the next
  // report never overtakes it.
  initial begin
    longint channel_free[4];
    for (int c = 0; c < 4; c++) channel_free[c] = 0;
    forever begin
      @(posedge clk_core);
      for (int i = 0; i < deliveries.size(); i++) begin
        delivery_t item;
        item = deliveries[i];
        if (item.due > cycle) break;
        if (feedback_queue[item.channel].size() > 0 || channel_free[item.channel] > cycle) continue;
        drive_feedback(item.channel, item.alloc_id, item.size, item.missed);
        channel_free[item.channel] = cycle + SLOT_CYCLES;
        if (!item.missed) settle_occupancy(item.alloc_id, item.size);
        deliveries.delete(i);
        break;
      end
    end
  end

  task automatic settle_occupancy(int alloc_id, int size);
    fork
      begin
        repeat (4) @(posedge clk_core);
        occupancy[alloc_id] -= size;
      end
    join_none
  endtask

  task automatic drive_feedback(int c, int alloc_id, int size, bit missed);
    feedback_queue[c].push_back(feedback_word(alloc_id, size, missed));
  endtask

  // ==========================================================================
  // Input drivers
  // ==========================================================================
  // Every input changes on the falling edge, half a cycle clear of the edge
  // that samples it.
  logic [63:0] req_queue[$];
  int          req_spacing[$];
  longint      req_pushed = 0;
  logic [15:0] feedback_queue[4][$];
  int          ready_percent[4] = '{100, 100, 100, 100};
  bit          ready_manual     = 1'b0;

  always @(negedge clk_core) begin
    if (req_valid && req_fired) req_valid = 1'b0;
    req_fired = 1'b0;
    if (!req_valid && req_queue.size() > 0 && cycle - dbru_transfer_cycle >= req_spacing[0]) begin
      req_data  = req_queue.pop_front();
      void'(req_spacing.pop_front());
      req_valid = 1'b1;
    end

    for (int c = 0; c < 4; c++) begin
      burst_valid[c] = 1'b0;
      if (feedback_queue[c].size() > 0) begin
        burst_data[c]  = feedback_queue[c].pop_front();
        burst_valid[c] = 1'b1;
      end
      if (!ready_manual) gnt_ready[c] = ($urandom % 100) < ready_percent[c];
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_cycle_mod(int modulus, int residue);
    while (cycle % modulus != residue) @(posedge clk_core);
  endtask

  // Offer one DBRu and wait until the monitor sees it transfer
  task automatic dbru(int alloc_id, int occupancy_value);
    dbru_spaced(alloc_id, occupancy_value, 0);
  endtask

  // Offer a DBRu no sooner than the given number of cycles after the previous
  // transfer, and wait until it transfers
  task automatic dbru_spaced(int alloc_id, int occupancy_value, int spacing);
    longint ticket;
    longint start;
    alloc_used[alloc_id] = 1'b1;
    ticket = req_pushed;
    req_pushed++;
    start = cycle;
    req_queue.push_back(dbru_word(alloc_id, occupancy_value));
    req_spacing.push_back(spacing);
    while (req_accept_total <= ticket) begin
      @(posedge clk_core);
      if (cycle - start > 20000 && rst_core_n) begin
        logic [31:0] fails;
        logic [31:0] dbrus;
        fail($sformatf("DBRu for Alloc-ID %0d offered from cycle %0d is not accepted after 20,000 cycles",
                       alloc_id, start));
        reg_read(ADDR_FAILS, fails);
        reg_read(ADDR_DBRUS, dbrus);
        note($sformatf("FAIL_COUNT %0d, DBRU_COUNT %0d", fails, dbrus));
        finish_run();
      end
    end
  endtask

  // Report new data for an Alloc-ID
  task automatic report(int alloc_id, int added);
    occupancy[alloc_id] += added;
    dbru(alloc_id, occupancy[alloc_id]);
  endtask

  // Two reports queued together, the second offered the given number of
  // cycles after the first transfers; returns the spacing seen at the port
  task automatic report_pair(int first_id, int second_id, int added, int spacing, output int seen);
    longint ticket;
    longint start;
    ticket = req_pushed;
    req_pushed += 2;
    alloc_used[first_id] = 1'b1;
    alloc_used[second_id] = 1'b1;
    occupancy[first_id] += added;
    req_queue.push_back(dbru_word(first_id, occupancy[first_id]));
    req_spacing.push_back(0);
    occupancy[second_id] += added;
    req_queue.push_back(dbru_word(second_id, occupancy[second_id]));
    req_spacing.push_back(spacing);
    start = cycle;
    while (req_accept_total <= ticket + 1 && cycle - start < 1000) @(posedge clk_core);
    if (req_accept_total <= ticket + 1) begin
      fail($sformatf("DBRu pair %0d, %0d not accepted within 1,000 cycles", first_id, second_id));
      finish_run();
    end
    seen = int'(dbru_transfer_cycle - dbru_previous_cycle);
  endtask

  // Inputs for one edge. The drivers take queued words at the falling edge
  // before the edge that samples them, so words are queued a quarter period
  // after the falling edge ahead of that one.
  task automatic before_edge(longint target, string label);
    if (cycle >= target - 1) fail($sformatf("%s: edge %0d already passed at cycle %0d", label, target, cycle));
    while (cycle < target - 1) @(negedge clk_core);
    #(period_ns / 4.0);
  endtask

  // Queue a DBRu behind any waiting ones; returns its ticket
  function automatic longint queue_dbru(int alloc_id, int occupancy_value);
    alloc_used[alloc_id] = 1'b1;
    req_queue.push_back(dbru_word(alloc_id, occupancy_value));
    req_spacing.push_back(0);
    req_pushed++;
    return req_pushed - 1;
  endfunction

  task automatic wait_accepted(longint ticket, string label);
    longint start;
    start = cycle;
    while (req_accept_total <= ticket && cycle - start < 5000) @(posedge clk_core);
    if (req_accept_total <= ticket) begin
      fail($sformatf("%s: DBRu not accepted within 5,000 cycles", label));
      finish_run();
    end
  endtask

  // Pulse for the given frame on the given edge
  task automatic pulse_at(longint target, int frame);
    while (cycle < target) @(negedge clk_core);
    gnt_frame_index = frame[2:0];
    gnt_frame_start = 1'b1;
    @(negedge clk_core);
    gnt_frame_start = 1'b0;
    if (last_pulse_cycle != target)
      fail($sformatf("pulse for frame %0d taken at cycle %0d, not %0d", frame, last_pulse_cycle, target));
  endtask

  // Grant sizes of one Alloc-ID from a log index on
  function automatic string grant_sizes(int alloc_id, int log_start, output int count, output int total);
    string text;
    text = "";
    count = 0;
    total = 0;
    for (int i = log_start; i < grant_alloc_log.size(); i++)
      if (grant_alloc_log[i] == alloc_id) begin
        text = {text, (count > 0) ? ", " : "", $sformatf("%0d", int'(grant_data_log[i][29:24]) + 1)};
        count++;
        total += int'(grant_data_log[i][29:24]) + 1;
      end
    if (count == 0) text = "none";
    return text;
  endfunction

  task automatic pulse_now();
    while (cycle - last_pulse_cycle < PULSE_SPACING + 2) @(posedge clk_core);
    @(negedge clk_core);
    gnt_frame_index = framer_next_index[2:0];
    gnt_frame_start = 1'b1;
    @(negedge clk_core);
    gnt_frame_start = 1'b0;
  endtask

  bit pulses_running   = 1'b0;
  int pulse_generation = 0;

  task automatic start_pulses();
    int generation;
    pulse_generation++;
    generation = pulse_generation;
    pulses_running = 1'b1;
    fork
      forever begin
        while (pulses_running && generation == pulse_generation && cycle - last_pulse_cycle < PULSE_PERIOD)
          @(posedge clk_core);
        if (!pulses_running || generation != pulse_generation) break;
        pulse_now();
      end
    join_none
  endtask

  task automatic stop_pulses();
    pulses_running = 1'b0;
    pulse_generation++;
  endtask

  task automatic open_frames(int count);
    repeat (count) pulse_now();
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  bit     reg_busy = 1'b0;
  longint reg_ack_cycle;
  int     reg_ack_edges;
  real    reg_ack_time;
  real    ack_rise_time  = 0.0;
  longint ack_rise_cycle = 0;

  always @(posedge cfg_ack) begin
    ack_rise_time  = $realtime;
    ack_rise_cycle = cycle;
  end

  task automatic reg_access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    while (reg_busy) @(posedge clk_reg);
    reg_busy = 1'b1;
    @(negedge clk_reg);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr[15:0];
    cfg_wdata = wdata;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 2000);
    if (waited >= 2000) fail($sformatf("register access to %h not acknowledged", addr));
    reg_ack_edges = waited;
    rdata = cfg_rdata;
    reg_ack_cycle = cycle;
    reg_ack_time = ack_rise_time;
    @(negedge clk_reg);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 2000);
    if (waited >= 2000) fail($sformatf("cfg_ack for %h never fell", addr));
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(int addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(int addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic config_alloc(int alloc_id, int onu_id, int max_size, bit enable);
    logic [31:0] data;
    logic [31:0] returned;
    data = '0;
    data[8:0]  = onu_id[8:0];
    data[14:9] = 6'(max_size - 1);
    data[15]   = enable;
    alloc_used[alloc_id] = 1'b1;
    alloc_old[alloc_id] = model.alloc[alloc_id];
    alloc_cfg_start[alloc_id] = cycle;
    alloc_cfg_ack[alloc_id] = 64'h7fff_ffff_ffff;
    model.write_alloc_cfg(alloc_id, data);
    reg_access(1'b1, alloc_cfg_addr(alloc_id), data, returned);
    alloc_cfg_ack[alloc_id] = reg_ack_cycle;
    if (returned[15:0] !== data[15:0])
      fail($sformatf("ALLOC_CFG %0d write of %h acknowledged with %h", alloc_id, data[15:0], returned));
  endtask

  task automatic config_onu(int onu_id, bit [3:0] allowed, int tune);
    logic [31:0] data;
    logic [31:0] returned;
    data = '0;
    data[3:0]  = allowed;
    data[13:4] = 10'(tune);
    onu_used[onu_id] = 1'b1;
    onu_old[onu_id] = model.onu[onu_id];
    tune_cfg_start[onu_id] = cycle;
    tune_cfg_ack[onu_id] = 64'h7fff_ffff_ffff;
    model.write_tune_cfg(onu_id, data);
    reg_access(1'b1, tune_cfg_addr(onu_id), data, returned);
    tune_cfg_ack[onu_id] = reg_ack_cycle;
    if (returned !== {18'd0, 10'(onu_old[onu_id].tune), onu_old[onu_id].allowed})
      fail($sformatf("TUNE_CFG %0d write acknowledged with %h, the old fields were %h", onu_id, returned,
                     {10'(onu_old[onu_id].tune), onu_old[onu_id].allowed}));
  endtask

  // CONTROL write. Its [19:16] is written as the caller asks and must leave
  // the enables as they are.
  task automatic write_control(bit enable, int limit, bit [3:0] ignored);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] returned;
    data = '0;
    data[0]     = enable;
    data[15:8]  = 8'(limit);
    data[19:16] = ignored;
    limit_old = model.effective_limit();
    limit_start = cycle;
    limit_ack = 64'h7fff_ffff_ffff;
    previous = model.read_control();
    model.write_control(data);
    reg_access(1'b1, ADDR_CONTROL, data, returned);
    limit_ack = reg_ack_cycle;
    if (returned !== previous) fail($sformatf("CONTROL write acknowledged with %h, the old value was %h", returned, previous));
  endtask

  // Every bit of the enables flips in the CONTROL write, so that a write
  // that reaches them shows in allocation
  task automatic config_control(bit enable, int limit);
    write_control(enable, limit, ~model.channel_enable);
  endtask

  // CHANNEL_EN write. The bits outside [19:16] carry the inverse of CONTROL's
  // low half and ones above, so a write that leaks into CONTROL or into a
  // read shows.
  task automatic config_enables(bit [3:0] enables);
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] returned;
    logic [31:0] inverse;
    bit          changed;
    inverse = ~model.read_control();
    data = {12'hFFF, enables, inverse[15:0]};
    changed = enables != model.channel_enable;
    if (changed) begin
      enables_old   = model.channel_enable;
      enables_start = cycle;
      enables_ack   = 64'h7fff_ffff_ffff;
    end
    previous = model.read_channel_en();
    model.write_channel_en(data);
    reg_access(1'b1, ADDR_CHANNEL_EN, data, returned);
    if (changed) begin
      enables_ack      = reg_ack_cycle;
      enables_ack_time = reg_ack_time;
    end
    if (returned !== previous)
      fail($sformatf("CHANNEL_EN write acknowledged with %h, the old value was %h", returned, previous));
  endtask

  // The core takes a CHANNEL_EN write at an edge X, and cfg_ack rises on the
  // third clk_reg edge after X + 1, at least two clk_reg periods after it. A
  // search with the old enables issues its grant by X + 3, so a grant on a
  // channel that the write disabled leaves L3 more than two clk_reg periods
  // less two cycles before cfg_ack rises (16 cycles at 900 and 100 MHz).
  function automatic real disabled_lead_bound();
    return 2.0 * REG_PERIOD_NS - 2.0 * period_ns;
  endfunction

  // Grants from the log index on, on channels that the last enable change
  // disabled; returns the shortest lead to its acknowledge in cycles
  function automatic real check_disabled_grants(string label, int log_start, bit [3:0] disabled);
    real lead;
    real lead_min;
    lead_min = 1.0e9;
    for (int i = log_start; i < grant_channel_log.size(); i++) begin
      if (!disabled[grant_channel_log[i]]) continue;
      lead = enables_ack_time - grant_issue_log[i];
      if (lead < lead_min) lead_min = lead;
      if (lead < disabled_lead_bound() - 0.001)
        fail($sformatf("%s: grant seq %0d for Alloc-ID %0d on disabled channel %0d left L3 %0.3f ns before cfg_ack, under %0.3f ns",
                       label, grant_data_log[i][47:40], grant_alloc_log[i], grant_channel_log[i], lead,
                       disabled_lead_bound()));
    end
    return lead_min / period_ns;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    core_release_cycle = cycle;
  endtask

  task automatic enter_core_reset();
    rst_core_n = 1'b0;
    init_done = 1'b0;
    model.core_reset();
    for (int a = 0; a < ALLOC_COUNT; a++) begin
      alloc_cfg_start[a] = 0;
      alloc_cfg_ack[a] = -1000;
    end
    for (int u = 0; u < ONU_COUNT; u++) begin
      tune_cfg_start[u] = 0;
      tune_cfg_ack[u] = -1000;
      onu_force_retune[u] = 1'b0;
      onu_after_drop[u] = 1'b0;
      onu_unsure[u] = 1'b0;
    end
    pulse_disorder = 1'b0;
    reset_first_dbru = -1;
    enables_start = 0;
    enables_ack = -1000;
    fresh_issue_key = -1;
    deliveries.delete();
    pool.delete();
    model_pulse_log.delete();
    expected_sequence = 0;
    dbru_transfers = 0;
    void_grants = 0;
    unseen_drops = 0;
    lost_expected = 0;
    prior_onu = '{-1, -1};
    for (int c = 0; c < 4; c++) offered_void[c] = 1'b0;
  endtask

  task automatic wait_init();
    longint start;
    start = cycle;
    while (!init_done) begin
      if (cycle - start > 5000) begin
        fail("initialization did not end within 5,000 cycles");
        finish_run();
      end
      @(posedge clk_core);
    end
  endtask

  // --------------------------------------------------------------------------
  // Waiting for the block
  // --------------------------------------------------------------------------
  function automatic int pending_count();
    int count;
    count = 0;
    for (int a = 0; a < ALLOC_COUNT; a++) if (model.pending(a)) count++;
    return count;
  endfunction

  // Wait until no grant has moved for a while and nothing is left to grant
  task automatic wait_quiet(int idle_cycles, int limit_cycles);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk_core);
      if (cycle - last_grant_cycle >= idle_cycles && gnt_valid == 4'b0 && pool.num() == 0) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("block not quiet after %0d cycles (%0d Alloc-IDs pending in the model)",
                       limit_cycles, pending_count()));
        break;
      end
    end
  endtask

  // A pending Alloc-ID that still has a run within the search limit, or -1
  function automatic int starving(output pick_t pick);
    for (int a = 0; a < ALLOC_COUNT; a++) begin
      if (!model.pending(a)) continue;
      pick = model.search(model.grant_size(a), model.current_view(a));
      if (pick.found && pick.windows <= model.effective_limit()) return a;
    end
    return -1;
  endfunction

  // Wait until every pending Alloc-ID has run out of room
  task automatic wait_filled(string label, int limit_cycles);
    longint start;
    pick_t  pick;
    int     alloc_id;
    start = cycle;
    do begin
      wait_quiet(300, limit_cycles);
      alloc_id = starving(pick);
    end while (alloc_id >= 0 && cycle - start < limit_cycles);
    if (alloc_id >= 0)
      fail($sformatf("%s: Alloc-ID %0d (backlog %0d) has a run at %h on channel %0d, yet no grant came",
                     label, alloc_id, model.alloc[alloc_id].backlog, pick.start, pick.channel));
  endtask

  // Wait until the block is idle: nothing pending, no grant offered
  task automatic wait_idle();
    longint start;
    start = cycle;
    do begin
      wait_quiet(30, 5000);
    end while (pending_count() != 0 && cycle - start < 5000);
    if (pending_count() != 0) begin
      string names;
      names = "";
      for (int a = 0; a < ALLOC_COUNT; a++)
        if (model.pending(a)) names = {names, $sformatf(" %0d (backlog %0d)", a, model.alloc[a].backlog)};
      fail($sformatf("Alloc-IDs still pending in the model:%s", names));
    end
  endtask

  // Wait until one Alloc-ID has no backlog left in the model
  task automatic wait_drained(int alloc_id, int limit_cycles);
    longint start;
    start = cycle;
    while (model.pending(alloc_id) && cycle - start < limit_cycles) wait_quiet(100, limit_cycles);
    if (model.pending(alloc_id))
      fail($sformatf("Alloc-ID %0d still has backlog %0d after %0d cycles", alloc_id, model.alloc[alloc_id].backlog,
                     limit_cycles));
  endtask

  // Latency from the DBRu's transfer edge to the edge that raises valid
  int latency_max = 0;

  task automatic measure_latency(int alloc_id, int occupancy_value, string label, output int latency);
    longint sent;
    offer_cycle_of[alloc_id] = -1;
    dbru(alloc_id, occupancy_value);
    sent = dbru_transfer_cycle;
    latency = -1;
    for (int i = 0; i < 4000 && offer_cycle_of[alloc_id] < 0; i++) @(posedge clk_core);
    @(posedge clk_core);
    if (offer_cycle_of[alloc_id] < 0) fail($sformatf("%s: no grant within 4,000 cycles", label));
    else begin
      latency = int'(offer_cycle_of[alloc_id] - sent) - 1;
      note($sformatf("%s: latency %0d cycles (DBRu at cycle %0d, residue %0d)",
                     label, latency, sent, sent % 3));
      if (latency > LATENCY_LIMIT) fail($sformatf("%s: latency %0d over %0d", label, latency, LATENCY_LIMIT));
      if (latency < LATENCY_MIN) fail($sformatf("%s: latency %0d under %0d", label, latency, LATENCY_MIN));
    end
  endtask

  // ==========================================================================
  // End of a run: counters and tables against the model
  // ==========================================================================
  int lost_expected = 0;

  task automatic check_counters(int expect_fails_min, int expect_fails_max, int expect_drops_max);
    logic [31:0] value;
    logic [31:0] fails;
    logic [31:0] drops;
    logic [7:0]  open_seen;
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %h", value));
    reg_read(ADDR_DBRUS, value);
    if (value !== 32'(dbru_transfers)) fail($sformatf("DBRU_COUNT %0d, DBRus accepted %0d", value, dbru_transfers));
    reg_read(ADDR_GRANTS, value);
    if (int'(value) < expected_sequence || int'(value) > expected_sequence + 64)
      fail($sformatf("GRANT_COUNT %0d, sequence numbers used %0d", value, expected_sequence));
    reg_read(ADDR_DROPS, drops);
    if (int'(drops) < void_grants + unseen_drops || int'(drops) > expect_drops_max)
      fail($sformatf("DROP_COUNT %0d, expected %0d to %0d", drops, void_grants + unseen_drops, expect_drops_max));
    reg_read(ADDR_FAILS, fails);
    if (int'(fails) < expect_fails_min || int'(fails) > expect_fails_max)
      fail($sformatf("FAIL_COUNT %0d, expected %0d to %0d", fails, expect_fails_min, expect_fails_max));
    reg_read(ADDR_LOST, value);
    if (int'(value) != lost_expected) fail($sformatf("LOST_COUNT %0d, expected %0d", value, lost_expected));
    // The model reopens a frame at its pulse; the block reopens it after
    // clearing and the sweep, within one pulse period
    reg_read(ADDR_STATUS, value);
    open_seen = value[15:8];
    if (cycle - last_pulse_cycle < PULSE_PERIOD) open_seen[last_pulse_frame] = model.open[last_pulse_frame];
    if (value[0] !== 1'b0 || value[19] !== model.pulse_seen || open_seen !== model.open ||
        (model.pulse_seen && int'(value[18:16]) != model.next_close))
      fail($sformatf("STATUS reads %h: initialization %0d, pulse seen %0d, next frame %0d, open %b; model %0d, %0d, %b; last pulse %0d cycles ago",
                     value, value[0], value[19], value[18:16], value[15:8], model.pulse_seen, model.next_close, model.open,
                     cycle - last_pulse_cycle));
    note($sformatf("counters: DBRus %0d, grants %0d checked (%0d needed a second window), %0d void, %0d unseen drops, FAIL_COUNT %0d, DROP_COUNT %0d",
                   dbru_transfers, grants_checked, extra_windows, void_grants, unseen_drops, fails, drops));
  endtask

  task automatic check_tables();
    logic [31:0] value;
    logic [31:0] expected;
    for (int a = 0; a < ALLOC_COUNT; a++) begin
      if (!alloc_used[a]) continue;
      reg_read(alloc_cfg_addr(a), value);
      expected = model.read_alloc_cfg(a);
      if (value !== expected)
        fail($sformatf("ALLOC_CFG %0d reads %h (backlog %0d), model %h (backlog %0d)",
                       a, value, value[31:16], expected, expected[31:16]));
      reg_read(alloc_cfg_addr(a) + 4, value);
      if (value[15:0] !== 16'(model.alloc[a].outstanding))
        fail($sformatf("ALLOC_OUT %0d reads %0d, model %0d", a, value[15:0], model.alloc[a].outstanding));
    end
    for (int u = 0; u < ONU_COUNT; u++) begin
      if (!onu_used[u]) continue;
      reg_read(tune_cfg_addr(u), value);
      expected = model.read_tune_cfg(u);
      if (value[13:0] !== expected[13:0])
        fail($sformatf("TUNE_CFG %0d reads %h, model %h", u, value, expected));
      if (!onu_unsure[u]) begin
        if (value[17] !== expected[17] || (expected[17] && value[16:15] !== expected[16:15]))
          fail($sformatf("TUNE_CFG %0d last channel reads %h, model %h", u, value, expected));
        if (value[14] !== expected[14])
          fail($sformatf("TUNE_CFG %0d end valid reads %0d, model %0d (%s)", u, value[14], expected[14], describe(u)));
        if (expected[14]) begin
          reg_read(tune_cfg_addr(u) + 4, value);
          if (int'(value[14:0]) != model.onu[u].last_end)
            fail($sformatf("TUNE_END %0d reads %h, model %h", u, value[14:0], model.onu[u].last_end));
        end
      end
    end
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d mismatches)", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================
  // Both resets fall after time zero, so their asynchronous clears see an edge
  task automatic start_block();
    #0.2;
    enter_core_reset();
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    repeat (2) @(posedge clk_reg);
    release_core_reset();
    wait_init();
    check_reset_values("power-on reset", 0);
  endtask

  // Control and counters as a core reset leaves them. No frame has opened,
  // so nothing can have been granted, dropped or failed.
  task automatic check_reset_values(string label, int dbrus);
    logic [31:0] value;
    reg_read(ADDR_CONTROL, value);
    if (value !== CONTROL_RESET) fail($sformatf("%s: CONTROL reads %h, reset value %h", label, value, CONTROL_RESET));
    reg_read(ADDR_CHANNEL_EN, value);
    if (value !== ENABLES_RESET) fail($sformatf("%s: CHANNEL_EN reads %h, reset value %h", label, value, ENABLES_RESET));
    reg_read(ADDR_GRANTS, value);
    if (value !== 32'h0) fail($sformatf("%s: GRANT_COUNT reads %0d", label, value));
    reg_read(ADDR_FAILS, value);
    if (value !== 32'h0) fail($sformatf("%s: FAIL_COUNT reads %0d", label, value));
    reg_read(ADDR_DROPS, value);
    if (value !== 32'h0) fail($sformatf("%s: DROP_COUNT reads %0d", label, value));
    reg_read(ADDR_LOST, value);
    if (value !== 32'h0) fail($sformatf("%s: LOST_COUNT reads %0d", label, value));
    reg_read(ADDR_DBRUS, value);
    if (value !== 32'(dbrus)) fail($sformatf("%s: DBRU_COUNT reads %0d, DBRus accepted %0d", label, value, dbrus));
  endtask

  // Each ONU allowed on one channel, several Alloc-IDs each
  task automatic setup_alloc_range(int first, int count, int stride, int onus, int onu_base, int max_size);
    for (int i = 0; i < count; i++) config_alloc(first + i * stride, onu_base + i % onus, max_size, 1'b1);
  endtask

  // ==========================================================================
  // Background traffic
  // ==========================================================================
  bit  traffic_on       = 1'b0;
  int  traffic_first    = 0;
  int  traffic_count    = 1;
  int  traffic_stride   = 1;
  int  traffic_amount   = 32;
  int  traffic_gap      = 8;
  int  traffic_jitter   = 0;
  longint reg_cycle     = 0;

  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // Random reports over a range of Alloc-IDs
  task automatic start_traffic(int first, int count, int stride, int amount, int gap, int jitter);
    traffic_first  = first;
    traffic_count  = count;
    traffic_stride = stride;
    traffic_amount = amount;
    traffic_gap    = gap;
    traffic_jitter = jitter;
    traffic_on     = 1'b1;
    fork
      while (traffic_on) begin
        int alloc_id;
        alloc_id = traffic_first + traffic_stride * int'($urandom % traffic_count);
        report(alloc_id, traffic_amount);
        if (traffic_gap > 1) cycles(traffic_gap - 1 + (traffic_jitter > 0 ? int'($urandom % traffic_jitter) : 0));
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    cycles(30);
  endtask

  task automatic wait_pulses(int count);
    while (pulse_count < count) @(posedge clk_core);
  endtask

  // A pulsed frame opens once its rows are cleared and its ends swept, which
  // the interface leaves untimed; one pulse period is taken as enough
  task automatic wait_reopened();
    while (cycle - last_pulse_cycle < PULSE_PERIOD) @(posedge clk_core);
  endtask

  task automatic final_checks(int fails_min, int fails_max, int drops_max);
    stop_traffic();
    stop_pulses();
    deliver_grants = 1'b0;
    wait_quiet(200, 40000);
    for (int i = 0; i < 20000 && deliveries.size() + feedback_queue[0].size() + feedback_queue[1].size() +
                                 feedback_queue[2].size() + feedback_queue[3].size() > 0; i++)
      @(posedge clk_core);
    if (deliveries.size() > 0) fail($sformatf("%0d feedback words still waiting at the end", deliveries.size()));
    cycles(100);
    check_counters(fails_min, fails_max, drops_max);
    check_tables();
  endtask

  // ==========================================================================
  // workload: sustained allocation, every first window fits
  // ==========================================================================
  // R2: DBRus at one per six cycles over both Alloc-ID banks, then on the
  // even bank alone. Each ONU may use one channel only, so its next run
  // starts right behind its own last grant and the first window always holds
  // it. No job retries, so picks are issued in round-robin order.
  task automatic workload_phase(string label, int first, int stride, int count, int length, bit in_order,
                                output real interval);
    longint steady_start;
    longint steady_end;
    longint first_seen;
    longint last_seen;
    int     seen;
    int     beyond;
    int     slow;
    int     log_start;

    // Every Alloc-ID gets its first eight grants' worth before picks start,
    // so none runs dry and the round robin never brings one ONU back early
    config_control(1'b0, 128);
    for (int i = 0; i < count; i++) report(first + i * stride, 128);
    config_control(1'b1, 128);
    log_start = grant_offered_log.size();
    rr_skips = 0;
    steady_start = cycle + 200;
    for (longint t = cycle; cycle - t < length; ) begin
      for (int i = 0; i < count && cycle - t < length; i++) begin
        report(first + i * stride, 32);
        cycles(5);
      end
    end
    steady_end = cycle;
    wait_idle();

    seen = 0;
    beyond = 0;
    slow = 0;
    for (int i = log_start; i < grant_offered_log.size(); i++) begin
      if (grant_offered_log[i] < steady_start || grant_offered_log[i] > steady_end) continue;
      if (seen == 0) first_seen = grant_offered_log[i];
      else if (grant_offered_log[i] - last_seen > 3) begin
        if (slow < 8)
          note($sformatf("%s: %0d cycles from the grant at cycle %0d to the next (last pulse at cycle %0d)", label,
                         grant_offered_log[i] - last_seen, last_seen, pulse_before(last_seen)));
        slow++;
      end
      last_seen = grant_offered_log[i];
      seen++;
      if (grant_windows_log[i] > 1) beyond++;
    end
    if (seen < 100) begin
      fail($sformatf("%s: only %0d grants in the steady part", label, seen));
      interval = 99.0;
    end else begin
      interval = real'(last_seen - first_seen) / real'(seen - 1);
    end
    note($sformatf("%s: %0d grants from cycle %0d to %0d, %0.3f cycles apart, %0d needed a second window, %0d pending Alloc-IDs passed over",
                   label, seen, first_seen, last_seen, interval, beyond, rr_skips));
    if (rr_skips > 0 && in_order) fail($sformatf("%s: picks passed over %0d pending Alloc-IDs", label, rr_skips));
  endtask

  task automatic test_workload();
    real interval_a;
    real interval_b;
    real interval_c;
    start_block();
    start_pulses();
    for (int u = 0; u < 4; u++) config_onu(u, 4'b1 << u, 16);
    setup_alloc_range(0, 32, 1, 4, 0, 16);
    setup_alloc_range(256, 32, 2, 4, 0, 16);
    wait_pulses(3);

    // Pulses pause while the rate is measured, so the figure is the rate
    // between frame closes
    stop_pulses();
    workload_phase("both banks", 0, 1, 32, 2500, 1'b1, interval_a);
    start_pulses();
    wait_pulses(pulse_count + 1);
    stop_pulses();
    workload_phase("even bank", 256, 2, 32, 2500, 1'b1, interval_b);
    $display("FIGURE grant_interval_cycles %0.3f", interval_a > interval_b ? interval_a : interval_b);
    if (interval_a > 3.0 || interval_b > 3.0) fail("grant interval over 3 cycles");

    // Channel 3 disabled, and ONU 3 allowed on channel 0 as well, so that its
    // traffic joins ONU 0's. Two ONUs on one channel push some runs out of
    // their first window, so grants leave pick order.
    start_pulses();
    wait_pulses(pulse_count + 2);
    stop_pulses();
    config_onu(3, 4'b1001, 16);
    config_enables(4'b0111);
    workload_phase("channel 3 disabled", 0, 1, 32, 2500, 1'b0, interval_c);
    $display("FIGURE interval_one_disabled %0.3f", interval_c);
    for (int i = 0; i < grant_channel_log.size(); i++)
      if (grant_channel_log[i] == 3 && grant_offered_log[i] > enables_ack) begin
        fail($sformatf("grant on disabled channel 3 offered at cycle %0d, its write acknowledged at cycle %0d",
                       grant_offered_log[i], enables_ack));
        break;
      end
    config_enables(4'b1111);
    final_checks(0, 0, 0);
  endtask

  // ==========================================================================
  // latency: idle block at each slot phase, frame end, DBRu spacing, row ends
  // ==========================================================================
  task automatic latency_probe(int alloc_id, int size, string label);
    int latency;
    wait_idle();
    cycles(int'($urandom % 3));
    occupancy[alloc_id] += size;
    measure_latency(alloc_id, occupancy[alloc_id], label, latency);
    if (latency > latency_max) latency_max = latency;
  endtask

  // Put the ONU's next earliest start at the given row offset on its channel
  task automatic place_end(int filler, int offset);
    pick_t pick;
    int    total;
    pick = model.search(1, model.current_view(filler));
    total = (offset - (pick.start & 255) + 256) % 256;
    if (total > 0) begin
      report(filler, total);
      wait_idle();
    end
  endtask

  task automatic test_latency();
    int spacing_seen[6] = '{0, 0, 0, 0, 0, 0};
    start_block();
    start_pulses();
    config_onu(1, 4'b0001, 0);
    config_onu(3, 4'b0010, 0);
    config_onu(4, 4'b0100, 0);
    config_onu(5, 4'b1000, 0);
    config_onu(6, 4'b1111, 10);
    config_onu(7, 4'b1111, 10);
    config_onu(8, 4'b0001, 0);
    for (int k = 0; k < 3; k++) config_alloc(10 + k, 1, 16, 1'b1);
    for (int k = 0; k < 3; k++) begin
      config_alloc(20 + 3 * k, 3 + k, 64, 1'b1);
      config_alloc(21 + 3 * k, 3 + k, 28, 1'b1);
      config_alloc(22 + 3 * k, 3 + k, 64, 1'b1);
    end
    config_alloc(30, 6, 16, 1'b1);
    config_alloc(31, 7, 16, 1'b1);
    config_alloc(32, 6, 16, 1'b1);
    config_alloc(40, 8, 64, 1'b1);
    config_alloc(41, 8, 20, 1'b1);
    config_alloc(42, 8, 64, 1'b1);
    wait_pulses(2);
    wait_reopened();

    // R13: earliest start 36 slots before the frame end, so a grant of 64
    // belongs in the next frame's first window
    for (int k = 0; k < 3; k++) report(20 + 3 * k, 3008);
    wait_idle();
    for (int k = 0; k < 3; k++) report(21 + 3 * k, 28);
    wait_idle();
    for (int k = 0; k < 3; k++) begin
      wait_idle();
      wait_cycle_mod(3, k);
      latency_probe(22 + 3 * k, 64, $sformatf("frame end, channel %0d", k + 1));
    end

    // R3: uncontended, one per slot phase
    for (int k = 0; k < 3; k++) begin
      wait_idle();
      wait_cycle_mod(3, k);
      occupancy[10 + k] += 16;
      begin
        int latency;
        measure_latency(10 + k, occupancy[10 + k], $sformatf("phase %0d", k), latency);
        if (latency > latency_max) latency_max = latency;
      end
    end
    $display("FIGURE grant_latency_cycles %0d", latency_max);

    // R3: DBRus offered 1 to 5 cycles apart on an idle block, from each slot
    // phase, for two ONUs, for two Alloc-IDs of one ONU and for one Alloc-ID.
    // The request register holds one word until its pick reads it, so a word
    // offered right behind another always waits a cycle; spacings of 2 to 5
    // must each be seen at the port.
    for (int kind = 0; kind < 3; kind++)
      for (int spacing = 1; spacing <= 5; spacing++)
        for (int phase = 0; phase < 3; phase++) begin
          int seen;
          wait_idle();
          wait_cycle_mod(3, phase);
          report_pair(30, (kind == 0) ? 31 : (kind == 1) ? 32 : 30, 16, spacing, seen);
          if (seen < spacing) fail($sformatf("DBRus %0d cycles apart, asked for %0d", seen, spacing));
          if (seen <= 5) spacing_seen[seen]++;
        end
    wait_idle();
    for (int spacing = 1; spacing <= 5; spacing++) begin
      note($sformatf("DBRus %0d cycles apart at the port: %0d pairs", spacing, spacing_seen[spacing]));
      if (spacing > 1 && spacing_seen[spacing] == 0) fail($sformatf("no DBRu pair transferred %0d cycles apart", spacing));
    end

    // R5: at 128 slots a row holds two windows. Runs that start in the first
    // window and reach into the second, the first start of the second
    // window, runs across a row end from the last window of a row
    place_end(40, 120);
    latency_probe(41, 20, "start at row offset 120");
    place_end(40, 127);
    latency_probe(42, 64, "start at row offset 127");
    place_end(40, 128);
    latency_probe(41, 20, "start at row offset 128");
    place_end(40, 250);
    latency_probe(41, 20, "start at row offset 250");
    place_end(40, 255);
    latency_probe(42, 64, "start at row offset 255");

    // R5: ONU 1 takes slots 60 to 139 right behind ONU 8, so ONU 8's next
    // run lies in the second window of the row and its first window is empty
    place_end(40, 60);
    report(10, 80);
    wait_idle();
    begin
      pick_t pick;
      pick = model.search(20, model.current_view(41));
      note($sformatf("ONU 8's next run: start %h after %0d windows", pick.start, pick.windows));
      if (!pick.found || pick.windows != 2 || (pick.start & 255) < WINDOW_SLOTS)
        fail("the second-window case is not set up: ONU 1 did not land right behind ONU 8");
    end
    report(41, 20);
    wait_idle();

    // A DBRu folded into the pick of an idle block leaves backlog behind, so
    // the pick itself must mark its Alloc-ID pending again
    config_onu(9, 4'b0010, 0);
    config_alloc(131, 9, 16, 1'b1);
    begin
      int log_start;
      int count;
      wait_idle();
      log_start = grant_alloc_log.size();
      report(131, 40);
      wait_idle();
      count = 0;
      for (int i = log_start; i < grant_alloc_log.size(); i++) if (grant_alloc_log[i] == 131) count++;
      if (count != 3) fail($sformatf("Alloc-ID 131 got %0d grants for 40 slots at 16 each, expected 3", count));
    end
    final_checks(0, 0, 0);
  endtask

  // ==========================================================================
  // resets: each reset alone in mid-traffic
  // ==========================================================================
  task automatic setup_traffic_tables();
    for (int u = 0; u < 8; u++) config_onu(u, 4'b1111, 16 + 8 * u);
    for (int a = 0; a < 16; a++) config_alloc(a, a % 8, 32, 1'b1);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] expected;
    longint start;
    int ack_edges;
    int write_edges;
    bit found;
    int far_frame;
    int first_frame;
    int log_start;
    int free_slots;
    int probe_ids[4] = '{42, 41, 44, 45};

    start_block();
    setup_traffic_tables();
    config_onu(40, 4'b0001, 0);
    config_onu(41, 4'b0001, 0);
    config_alloc(40, 40, 64, 1'b1);
    config_alloc(41, 41, 32, 1'b1);
    open_frames(8);

    // S4: channel 0 filled up to the last 32 slots of the farthest frame,
    // which ONU 41 then takes; no pulse comes until after the core reset
    free_slots = 0;
    for (int r = 0; r < RING_ROWS; r++)
      if (model.allocatable(r / FRAME_ROWS, model.current_view(40))) free_slots += $countones(~model.bitmap[0][r]);
    far_frame = (framer_next_index + 7) % 8;
    report(40, free_slots - 32);
    wait_drained(40, 20000);
    report(41, 32);
    wait_idle();
    if (!model.onu[41].end_valid || model.onu[41].last_end != far_frame * FRAME_SLOTS + FRAME_SLOTS - 1)
      fail($sformatf("ONU 41 does not end at the last slot of frame %0d", far_frame));

    // The last register access before the core reset writes CHANNEL_EN,
    // whose request fields stay in the crossing through the reset. It
    // disables channel 2, which the reset must enable again.
    config_control(1'b1, 100);
    config_enables(4'b1011);

    // Traffic on the other channels, held by the framer
    start_traffic(0, 16, 1, 32, 8, 8);
    cycles(1200);

    // R9: core reset on an edge with a DBRu and a grant handshake
    traffic_gap = 1;
    found = 1'b0;
    start = cycle;
    while (!found && cycle - start < 4000) begin
      @(negedge clk_core);
      found = req_valid && req_ready === 1'b1 && (gnt_valid & gnt_ready) != 4'b0;
    end
    if (!found) fail("no edge with both handshakes found for the core reset");
    note("core reset asserted before an edge with a DBRu and a grant handshake");
    enter_core_reset();
    traffic_on = 1'b0;
    traffic_gap = 8;
    cycles(20);
    log_start = grant_alloc_log.size();

    // Feedback during reset and initialization is dropped
    drive_feedback(0, 100, 16, 1'b1);

    // R9: a DBRu offered in the first cycle after the reset ends, held until
    // the sweep is over
    wait (req_queue.size() == 0);
    occupancy[41] = 32;
    fork
      dbru(41, 32);
    join_none
    @(negedge clk_core);
    if (req_valid !== 1'b1) fail("no DBRu offered when the core reset ends");
    release_core_reset();
    fork
      begin
        reg_read(alloc_cfg_addr(100), value);
        if (reg_ack_cycle < init_done_cycle || !init_done)
          fail("register access acknowledged before initialization ended");
        if (value !== 32'h0) fail($sformatf("ALLOC_CFG 100 reads %h after the reset", value));
      end
    join_none
    cycles(40);
    drive_feedback(1, 100, 16, 1'b1);
    wait_init();
    alloc_used[100] = 1'b1;
    cycles(2);
    if (reset_first_dbru != init_done_cycle)
      fail($sformatf("DBRu held across the sweep transferred at cycle %0d, req_ready rose at cycle %0d",
                     reset_first_dbru, init_done_cycle));
    check_reset_values("core reset in traffic", dbru_transfers);

    // R6, S4: every frame stays closed until its own pulse. ONU 41 now
    // retunes to channel 1 with the largest tuning time, and one ONU waits
    // on each other channel; their picks fail until a frame opens.
    config_onu(41, 4'b0010, 1023);
    config_onu(42, 4'b0001, 0);
    config_onu(44, 4'b0100, 0);
    config_onu(45, 4'b1000, 0);
    report(42, 16);
    report(44, 16);
    report(45, 16);
    config_alloc(41, 41, 32, 1'b1);
    config_alloc(42, 42, 16, 1'b1);
    config_alloc(44, 44, 16, 1'b1);
    config_alloc(45, 45, 16, 1'b1);
    cycles(300);
    reg_read(ADDR_STATUS, value);
    if (value[15:8] !== 8'h0 || value[19] !== 1'b0)
      fail($sformatf("STATUS reads %h after the core reset: open frames %b, pulse seen %0d", value, value[15:8], value[19]));
    if (grant_alloc_log.size() != log_start) fail("grant issued after the core reset before any frame pulse");
    reg_read(ADDR_FAILS, value);
    if (value == 0) fail("no search failure while every frame is closed");

    // R6: the framer's next pulse names the frame it maps next, not frame 0
    first_frame = framer_next_index;
    note($sformatf("first pulse after the core reset: frame %0d, ONU 41 ends at %h in frame %0d",
                   first_frame, model.onu[41].last_end, far_frame));
    pulse_now();
    cycles(20);
    reg_read(ADDR_STATUS, value);
    if (value[19] !== 1'b1 || int'(value[18:16]) != (first_frame + 1) % 8)
      fail($sformatf("STATUS reads %h after the pulse for frame %0d", value, first_frame));
    wait_reopened();
    reg_read(ADDR_STATUS, value);
    if (value[15:8] !== model.open)
      fail($sformatf("open frames read %b after the first pulse, expected %b", value[15:8], model.open));
    wait_idle();

    // S4: rows 0 to 3 of the reopened frame are busy on every channel, so
    // each probe starts at row 4; ONU 41's gap to its burst before the reset
    // is checked with the framer's bursts
    for (int c = 0; c < 4; c++) begin
      found = 1'b0;
      for (int i = log_start; i < grant_alloc_log.size(); i++)
        if (grant_alloc_log[i] == probe_ids[c]) begin
          found = 1'b1;
          if (grant_channel_log[i] != c || int'(grant_data_log[i][23:9]) != first_frame * FRAME_SLOTS + 4 * ROW_SLOTS)
            fail($sformatf("first grant after the core reset on channel %0d: channel %0d start %h, expected %h",
                           c, grant_channel_log[i], grant_data_log[i][23:9], first_frame * FRAME_SLOTS + 4 * ROW_SLOTS));
          break;
        end
      if (!found) fail($sformatf("no grant on channel %0d after the first frame reopened", c));
    end

    start_pulses();
    setup_traffic_tables();
    start_traffic(0, 16, 1, 32, 8, 8);
    wait_pulses(pulse_count + 2);

    // Register port resets below keep channel 0 disabled
    config_enables(4'b1110);

    // Register port reset: measure the acknowledge edge, then reset on it
    start = reg_cycle;
    reg_read(ADDR_ID, value);
    ack_edges = int'(reg_cycle - start);
    note($sformatf("register read takes %0d clk_reg edges", ack_edges));
    for (int round = 0; round < 3; round++) begin
      int alloc_id;
      logic [31:0] data;
      alloc_id = 5 + round;
      data = '0;
      data[8:0]  = 9'(alloc_id % 8);
      data[14:9] = 6'(15 + round);
      data[15]   = 1'b1;
      wait (!reg_busy);
      reg_busy = 1'b1;
      @(negedge clk_reg);
      if (round < 2) begin
        cfg_req   = 1'b1;
        cfg_write = 1'b1;
        cfg_addr  = 16'(alloc_cfg_addr(alloc_id));
        cfg_wdata = data;
        alloc_old[alloc_id] = model.alloc[alloc_id];
        model.write_alloc_cfg(alloc_id, data);
        alloc_cfg_start[alloc_id] = cycle;
        alloc_cfg_ack[alloc_id] = 64'h7fff_ffff_ffff;
        repeat (ack_edges - 1 - round) @(posedge clk_reg);
        #9;
      end else begin
        // Request and reset before the same edge: the request is not taken
        @(posedge clk_reg);
        #9;
        cfg_req   = 1'b1;
        cfg_write = 1'b1;
        cfg_addr  = 16'(alloc_cfg_addr(alloc_id));
        cfg_wdata = data;
      end
      rst_reg_n = 1'b0;
      repeat (3) begin
        @(negedge clk_reg);
        if (cfg_ack !== 1'b0) fail("cfg_ack is not 0 in the register port reset");
      end
      cfg_req = 1'b0;
      @(negedge clk_reg);
      if (cfg_ack !== 1'b0) fail("cfg_ack is not 0 in the register port reset");
      rst_reg_n = 1'b1;
      reg_busy = 1'b0;
      reg_read(alloc_cfg_addr(alloc_id), value);
      if (round < 2) alloc_cfg_ack[alloc_id] = reg_ack_cycle;
      expected = model.read_alloc_cfg(alloc_id);
      if (value[15:0] !== expected[15:0])
        fail($sformatf("ALLOC_CFG %0d reads %h after the register port reset, expected %h",
                       alloc_id, value[15:0], expected[15:0]));
      reg_read(ADDR_CONTROL, value);
      if (value !== model.read_control())
        fail($sformatf("CONTROL reads %h after the register port reset, expected %h", value, model.read_control()));
      reg_read(ADDR_CHANNEL_EN, value);
      if (value !== model.read_channel_en())
        fail($sformatf("CHANNEL_EN reads %h after the register port reset, expected %h", value,
                       model.read_channel_en()));
      cycles(200);
    end
    cut_enables_write(4'b1101);

    // S5: a clk_reg reset inside a tuning write, which waits for the loop to
    // drain, then a write to another ONU raised in the first cycle after the
    // reset ends. The first write is finished unseen, the second is
    // acknowledged only when done.
    config_onu(2, 4'b1111, 20);
    write_edges = reg_ack_edges;
    note($sformatf("tuning write acknowledged after %0d clk_reg edges in traffic", write_edges));
    begin
      logic [31:0] first_data;
      logic [31:0] second_data;
      int waited;
      first_data  = '0;
      first_data[3:0]   = 4'b0110;
      first_data[13:4]  = 10'd300;
      second_data = '0;
      second_data[3:0]  = 4'b1001;
      second_data[13:4] = 10'd70;
      wait (!reg_busy);
      reg_busy = 1'b1;
      onu_old[2] = model.onu[2];
      tune_cfg_start[2] = cycle;
      tune_cfg_ack[2] = 64'h7fff_ffff_ffff;
      model.write_tune_cfg(2, first_data);
      @(negedge clk_reg);
      cfg_req   = 1'b1;
      cfg_write = 1'b1;
      cfg_addr  = 16'(tune_cfg_addr(2));
      cfg_wdata = first_data;
      repeat ((write_edges > 4) ? write_edges / 2 : 2) @(posedge clk_reg);
      #9;
      if (cfg_ack !== 1'b0) fail("tuning write acknowledged before the register port reset");
      rst_reg_n = 1'b0;
      repeat (3) begin
        @(negedge clk_reg);
        if (cfg_ack !== 1'b0) fail("cfg_ack is not 0 in the register port reset");
      end
      cfg_req = 1'b0;
      @(negedge clk_reg);
      rst_reg_n = 1'b1;
      onu_old[3] = model.onu[3];
      tune_cfg_start[3] = cycle;
      tune_cfg_ack[3] = 64'h7fff_ffff_ffff;
      model.write_tune_cfg(3, second_data);
      cfg_req   = 1'b1;
      cfg_write = 1'b1;
      cfg_addr  = 16'(tune_cfg_addr(3));
      cfg_wdata = second_data;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (cfg_ack !== 1'b1 && waited < 2000);
      if (waited >= 2000) fail("write after the register port reset not acknowledged");
      tune_cfg_ack[2] = cycle;
      tune_cfg_ack[3] = cycle;
      @(negedge clk_reg);
      cfg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (cfg_ack !== 1'b0 && waited < 2000);
      reg_busy = 1'b0;
      reg_read(tune_cfg_addr(3), value);
      if (value[13:0] !== second_data[13:0])
        fail($sformatf("TUNE_CFG 3 reads %h right after its acknowledge, written %h", value[13:0], second_data[13:0]));
      reg_read(tune_cfg_addr(2), value);
      if (value[13:0] !== first_data[13:0])
        fail($sformatf("TUNE_CFG 2 reads %h, the write cut by the register port reset was %h",
                       value[13:0], first_data[13:0]));
    end
    enables_after_cut_tuning(write_edges);

    if (transfers_on[0] + transfers_on[1] + transfers_on[2] + transfers_on[3] == 0)
      fail("no grants moved at all");
    cycles(1000);
    enables_across_core_reset();
    control_across_core_reset();

    // Writes acknowledged just before a short core reset, each followed at
    // once by a write to another register
    onu_used[47] = 1'b1;
    onu_used[48] = 1'b1;
    onu_used[49] = 1'b1;
    onu_used[50] = 1'b1;
    access_after_rerun(ADDR_CHANNEL_EN, 32'h0005_5A01, tune_cfg_addr(47), {18'd0, 10'd37, 4'b0110}, 0, 0);
    access_after_rerun(tune_cfg_addr(48), {18'd0, 10'd211, 4'b1001}, ADDR_CONTROL, 32'h0003_3C01, 1, 0);
    access_after_rerun(ADDR_CONTROL, 32'h000C_1401, tune_cfg_addr(49), {18'd0, 10'd500, 4'b0011}, 2, 1);
    access_after_rerun(tune_cfg_addr(50), {18'd0, 10'd90, 4'b1100}, ADDR_CHANNEL_EN, 32'hF00A_0FF0, 0, 1);
    final_checks(0, 32'h7fff_ffff, 64);
  endtask

  // A CHANNEL_EN write cut by a register port reset one edge before its
  // acknowledge is finished by the core unseen, so the enables change
  // without cfg_ack and a read shows them
  task automatic cut_enables_write(bit [3:0] enables);
    logic [31:0] data;
    logic [31:0] value;
    int          ack_edges;
    config_enables(model.channel_enable);
    ack_edges = reg_ack_edges;
    data = '0;
    data[19:16] = enables;
    wait (!reg_busy);
    reg_busy = 1'b1;
    enables_old   = model.channel_enable;
    enables_start = cycle;
    enables_ack   = 64'h7fff_ffff_ffff;
    model.write_channel_en(data);
    @(negedge clk_reg);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 16'(ADDR_CHANNEL_EN);
    cfg_wdata = data;
    repeat (ack_edges - 2) @(posedge clk_reg);
    #9;
    if (cfg_ack !== 1'b0) fail("CHANNEL_EN write acknowledged before the register port reset");
    rst_reg_n = 1'b0;
    repeat (3) begin
      @(negedge clk_reg);
      if (cfg_ack !== 1'b0) fail("cfg_ack is not 0 in the register port reset");
    end
    cfg_req = 1'b0;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    reg_busy = 1'b0;
    reg_read(ADDR_CHANNEL_EN, value);
    enables_ack = reg_ack_cycle;
    if (value !== data)
      fail($sformatf("CHANNEL_EN reads %h after a register port reset cut its write of %h", value, data));
    reg_read(ADDR_CONTROL, value);
    if (value !== model.read_control())
      fail($sformatf("CONTROL reads %h after a register port reset cut a CHANNEL_EN write, expected %h", value,
                     model.read_control()));
    cycles(200);
  endtask

  // A tuning write for ONU 4 holds new picks until the loop drains, and a
  // register port reset cuts it. A CHANNEL_EN write that disables channel 3 is
  // raised in the first cycle after the reset, and waits until the tuning
  // write is done. ONU 4 then may use channels 2 and 3, and channel 3 is
  // disabled, so it is granted on channel 2 alone.
  task automatic enables_after_cut_tuning(int write_edges);
    logic [31:0] tune_data;
    logic [31:0] enables_data;
    logic [31:0] previous;
    logic [31:0] value;
    longint      ack_cycle;
    int          waited;
    int          seen;
    tune_data = '0;
    tune_data[3:0]  = 4'b1100;
    tune_data[13:4] = 10'd40;
    enables_data = '0;
    enables_data[19:16] = 4'b0111;
    wait (!reg_busy);
    reg_busy = 1'b1;
    onu_old[4] = model.onu[4];
    tune_cfg_start[4] = cycle;
    tune_cfg_ack[4] = 64'h7fff_ffff_ffff;
    model.write_tune_cfg(4, tune_data);
    @(negedge clk_reg);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 16'(tune_cfg_addr(4));
    cfg_wdata = tune_data;
    repeat ((write_edges > 4) ? write_edges / 2 : 2) @(posedge clk_reg);
    #9;
    if (cfg_ack !== 1'b0) fail("tuning write for ONU 4 acknowledged before the register port reset");
    rst_reg_n = 1'b0;
    repeat (3) @(negedge clk_reg);
    cfg_req = 1'b0;
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    previous = model.read_channel_en();
    enables_old   = model.channel_enable;
    enables_start = cycle;
    enables_ack   = 64'h7fff_ffff_ffff;
    model.write_channel_en(enables_data);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 16'(ADDR_CHANNEL_EN);
    cfg_wdata = enables_data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 2000);
    if (waited >= 2000) fail("CHANNEL_EN write after the register port reset not acknowledged");
    ack_cycle = cycle;
    tune_cfg_ack[4] = cycle;
    enables_ack = cycle;
    enables_ack_time = ack_rise_time;
    if (cfg_rdata !== previous)
      fail($sformatf("CHANNEL_EN write after the cut tuning write acknowledged with %h, the old value was %h", cfg_rdata,
                     previous));
    @(negedge clk_reg);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 2000);
    reg_busy = 1'b0;
    reg_read(tune_cfg_addr(4), value);
    if (value[13:0] !== tune_data[13:0])
      fail($sformatf("TUNE_CFG 4 reads %h, the write cut by the register port reset was %h", value[13:0], tune_data[13:0]));
    reg_read(ADDR_CHANNEL_EN, value);
    if (value !== enables_data) fail($sformatf("CHANNEL_EN reads %h, written %h after the reset", value, enables_data));

    cycles(1500);
    seen = 0;
    for (int i = 0; i < grant_alloc_log.size(); i++) begin
      if (model.alloc[grant_alloc_log[i]].onu != 4 || grant_offered_log[i] <= ack_cycle) continue;
      seen++;
      if (grant_channel_log[i] != 2)
        fail($sformatf("ONU 4 granted on channel %0d after both writes, expected channel 2 alone", grant_channel_log[i]));
    end
    if (seen == 0) fail("ONU 4 not granted after the tuning and CHANNEL_EN writes");
    config_enables(4'b1111);
  endtask

  // A CHANNEL_EN write whose request is up across a core reset is run after
  // the initialization sweep. Its acknowledge carries the reset value, and
  // the enables then take the written value.
  task automatic enables_across_core_reset();
    logic [31:0] data;
    logic [31:0] value;
    int          waited;
    int          log_start;
    stop_traffic();
    stop_pulses();
    wait_quiet(100, 5000);
    data = 32'hFFFA_FFFF;
    wait (!reg_busy);
    reg_busy = 1'b1;
    @(negedge clk_reg);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 16'(ADDR_CHANNEL_EN);
    cfg_wdata = data;
    @(negedge clk_reg);
    enter_core_reset();
    cycles(20);
    release_core_reset();
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 2000);
    if (waited >= 2000) fail("CHANNEL_EN write held across the core reset not acknowledged");
    if (!init_done || ack_rise_cycle < init_done_cycle)
      fail("CHANNEL_EN write held across the core reset acknowledged before initialization ended");
    if (cfg_rdata !== ENABLES_RESET)
      fail($sformatf("CHANNEL_EN write held across the core reset acknowledged with %h, the reset value is %h",
                     cfg_rdata, ENABLES_RESET));
    model.write_channel_en(data);
    @(negedge clk_reg);
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < 2000);
    reg_busy = 1'b0;
    wait_init();
    reg_read(ADDR_CHANNEL_EN, value);
    if (value !== model.read_channel_en())
      fail($sformatf("CHANNEL_EN reads %h after the core reset, the held write was %h", value, data));
    reg_read(ADDR_CONTROL, value);
    if (value !== ((CONTROL_RESET & 32'hFFF0_FFFF) | model.read_channel_en()))
      fail($sformatf("CONTROL reads %h after the core reset ran a held CHANNEL_EN write of %h", value, data));

    // Channels 1 and 3 are enabled, so a new ONU allowed everywhere starts
    // on channel 1
    config_onu(46, 4'b1111, 0);
    config_alloc(46, 46, 16, 1'b1);
    open_frames(2);
    wait_reopened();
    log_start = grant_alloc_log.size();
    report(46, 16);
    wait_idle();
    if (grant_alloc_log.size() != log_start + 1 || grant_channel_log[log_start] != 1)
      fail("ONU 46 expected one grant on channel 1 after the core reset");
    config_enables(4'b1111);
  endtask

  // A release 1.3 driver sets the enables in CHANNEL_EN, then writes CONTROL
  // read-modify-write. That CONTROL write is the last access before a core
  // reset and ends well before it, so the core must not run it again after
  // the reset, although the crossing still holds its request fields.
  task automatic control_across_core_reset();
    logic [31:0] expected;
    logic [31:0] returned;
    logic [31:0] value;
    wait_quiet(100, 5000);

    // Enables and CONTROL before the reset
    if (!model.write_register(ADDR_CHANNEL_EN, 32'h000D_0000, expected))
      fail("no model of a CHANNEL_EN write");
    reg_access(1'b1, ADDR_CHANNEL_EN, 32'h000D_0000, returned);
    if (returned !== expected)
      fail($sformatf("CHANNEL_EN write acknowledged with %h, the old value was %h", returned, expected));
    reg_read(ADDR_CONTROL, value);
    if (value !== model.read_control())
      fail($sformatf("CONTROL reads %h before the core reset, expected %h", value, model.read_control()));
    write_control(1'b1, 64, value[19:16]);
    reg_read(ADDR_CONTROL, value);
    if (value !== 32'h000D_4001) fail($sformatf("CONTROL reads %h after a write of 000d4001", value));

    // The read-back is written again, so that a CONTROL write is the last access
    write_control(1'b1, 64, value[19:16]);
    repeat (4) @(posedge clk_reg);

    // Core reset
    enter_core_reset();
    cycles(20);
    release_core_reset();
    wait_init();
    reg_read(ADDR_CONTROL, value);
    if (value !== CONTROL_RESET)
      fail($sformatf("CONTROL reads %h after a core reset that followed a CONTROL write of 000d4001, reset value %h",
                     value, CONTROL_RESET));
    reg_read(ADDR_CHANNEL_EN, value);
    if (value !== ENABLES_RESET)
      fail($sformatf("CHANNEL_EN reads %h after a core reset that followed a CONTROL write, reset value %h", value,
                     ENABLES_RESET));
  endtask

  // The core reset starts reset_edges clk_reg edges after the edge that
  // raises cfg_ack and lasts about five clk_core cycles. The master holds
  // cfg_req for hold_edges edges more than it must, which widens the window
  // in which the core still sees the request when the reset ends. The core
  // then runs the first write again after the sweep, and the next write,
  // raised as soon as cfg_ack falls, must wait for that run.
  real core_rise_time = 0.0;

  always @(posedge rst_core_n) core_rise_time = $realtime;

  task automatic access_after_rerun(int first_addr, logic [31:0] first_data, int next_addr, logic [31:0] next_data,
                                    int reset_edges, int hold_edges);
    logic [31:0] expected;
    logic [31:0] returned;
    logic [31:0] value;
    real         sample_time;
    int          waited;

    // First write
    wait (!reg_busy);
    reg_busy = 1'b1;
    if (!model.write_register(first_addr, first_data, expected))
      fail($sformatf("no model of a write to %h", first_addr));
    @(negedge clk_reg);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = 16'(first_addr);
    cfg_wdata = first_data;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < 2000) begin
      @(posedge clk_reg or posedge cfg_ack);
      waited++;
    end
    if (cfg_ack !== 1'b1) fail($sformatf("write to %h before the core reset not acknowledged", first_addr));

    // Core reset against the release of the request
    fork
      begin
        repeat (reset_edges) @(posedge clk_reg);
        enter_core_reset();
        repeat (4) @(posedge clk_core);
        release_core_reset();
      end
      begin
        repeat (1 + hold_edges) @(posedge clk_reg);
        @(negedge clk_reg);
        if (cfg_ack !== 1'b1) fail($sformatf("cfg_ack for %h fell in the core reset", first_addr));
        returned = cfg_rdata;
        cfg_req = 1'b0;
        @(posedge clk_reg);
        sample_time = $realtime;
      end
    join
    if (returned !== expected)
      fail($sformatf("write to %h before the core reset acknowledged with %h, expected %h", first_addr, returned,
                     expected));
    if (sample_time - core_rise_time <= period_ns)
      fail($sformatf("core reset ends %0.3f ns before cfg_req is sampled at 0, so the write is not run again",
                     sample_time - core_rise_time));
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < 2000) begin
      @(posedge clk_reg);
      waited++;
    end
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack for %h never fell after the core reset", first_addr));
    reg_busy = 1'b0;

    // The second run leaves the first write in place
    void'(model.write_register(first_addr, first_data, value));

    // Next write, acknowledged after the second run with its own read data
    if (!model.write_register(next_addr, next_data, expected))
      fail($sformatf("no model of a write to %h", next_addr));
    reg_access(1'b1, next_addr, next_data, returned);
    if (!init_done || ack_rise_cycle < init_done_cycle)
      fail($sformatf("write to %h after the core reset acknowledged before initialization ended", next_addr));
    if (returned !== expected)
      fail($sformatf("write to %h after the core reset acknowledged with %h, expected %h", next_addr, returned,
                     expected));
    note($sformatf("write to %h acknowledged %0d cycles after the sweep, %0d after the reset", next_addr,
                   ack_rise_cycle - init_done_cycle, ack_rise_cycle - core_release_cycle));

    // Read back both
    reg_read(next_addr, value);
    void'(model.read_register(next_addr, expected));
    if (value !== expected)
      fail($sformatf("%h reads %h after the core reset, written %h", next_addr, value, next_data));
    reg_read(first_addr, value);
    void'(model.read_register(first_addr, expected));
    if (value !== expected)
      fail($sformatf("%h reads %h after the core reset ran its write of %h again", first_addr, value, first_data));
  endtask

  // ==========================================================================
  // Pick order
  // ==========================================================================
  // Reports made while scheduling is off fill the pending vector. Picks then
  // run round robin over Alloc-ID numbers from the one after the last
  // Alloc-ID picked. Every member is on its own ONU, at least three stay
  // pending in each lap and every first window fits, so no job retries and
  // grants are issued in pick order.
  task automatic check_pick_order();
    int members[9] = '{33, 64, 129, 255, 330, 401, 402, 477, 511};
    int laps[9]    = '{2, 2, 1, 2, 2, 2, 1, 2, 2};
    int last;
    for (int i = 0; i < 9; i++) begin
      config_onu(16 + i, 4'b1111, 0);
      config_alloc(members[i], 16 + i, 8, 1'b1);
    end
    config_onu(30, 4'b1111, 0);
    config_alloc(400, 30, 8, 1'b1);
    report(400, 8);
    wait_idle();
    last = 400;
    for (int round = 0; round < 2; round++) begin
      int remaining[ALLOC_COUNT];
      int expected[$];
      int pointer;
      int total;
      int log_start;
      int count;
      config_control(1'b0, 128);
      total = 0;
      for (int a = 0; a < ALLOC_COUNT; a++) remaining[a] = 0;
      for (int i = 0; i < 9; i++) begin
        remaining[members[i]] = laps[(i + round) % 9];
        total += remaining[members[i]];
        report(members[i], 8 * remaining[members[i]]);
      end
      cycles(60);
      log_start = grant_alloc_log.size();
      config_control(1'b1, 128);
      wait_idle();

      pointer = last;
      for (int k = 0; k < total; k++) begin
        do pointer = (pointer + 1) % ALLOC_COUNT; while (remaining[pointer] == 0);
        remaining[pointer]--;
        expected.push_back(pointer);
      end
      count = grant_alloc_log.size() - log_start;
      if (count != total) fail($sformatf("pick order round %0d: %0d grants, expected %0d", round, count, total));
      for (int k = 0; k < total && k < count; k++) begin
        if (grant_windows_log[log_start + k] != 1)
          fail($sformatf("pick order round %0d: grant %0d needed %0d windows", round, k, grant_windows_log[log_start + k]));
        if (grant_alloc_log[log_start + k] != expected[k]) begin
          fail($sformatf("pick order round %0d: grant %0d is for Alloc-ID %0d, round robin from %0d gives %0d",
                         round, k, grant_alloc_log[log_start + k], last, expected[k]));
          break;
        end
      end
      last = expected[total - 1];
    end
    note("pick order: two rounds in round-robin order");
  endtask

  // ==========================================================================
  // backpressure: random ready, a stalled stream stops allocation everywhere
  // ==========================================================================
  task automatic test_backpressure();
    int stalled_cycles;
    int earlier[4];
    start_block();
    start_pulses();
    for (int u = 0; u < 8; u++) config_onu(u, 4'b1111, 8 * (u % 4));
    for (int a = 0; a < 24; a++) config_alloc(a, a % 8, 24, 1'b1);
    wait_pulses(2);
    check_pick_order();

    // Random ready on every stream, DBRus back to back
    for (int c = 0; c < 4; c++) ready_percent[c] = 40 + 15 * c;
    start_traffic(0, 24, 1, 24, 1, 0);
    stalled_cycles = req_stall_cycles;
    cycles(1500);
    stop_traffic();
    stalled_cycles = req_stall_cycles - stalled_cycles;
    note($sformatf("req_ready held a DBRu back for %0d cycles", stalled_cycles));
    if (stalled_cycles == 0) fail("the request stream never saw backpressure");
    for (int c = 0; c < 4; c++) ready_percent[c] = 100;
    wait_idle();

    // One stream held low between pulses
    start_traffic(0, 24, 1, 24, 6, 0);
    for (int c = 0; c < 4; c++) begin
      while (cycle - last_pulse_cycle > 100) @(posedge clk_core);
      ready_percent[c] = 0;
      cycles(300);
      for (int k = 0; k < 4; k++) earlier[k] = transfers_on[k];
      cycles(400);
      for (int k = 0; k < 4; k++)
        if (transfers_on[k] != earlier[k])
          fail($sformatf("channel %0d stalled, yet %0d grants moved on channel %0d after 300 cycles",
                         c, transfers_on[k] - earlier[k], k));
      if (gnt_valid[c] !== 1'b1) fail($sformatf("channel %0d stalled with no word offered", c));
      ready_percent[c] = 100;
      cycles(300);
    end
    final_checks(0, 0, 0);
  endtask

  // ==========================================================================
  // feedback: one word a slot on every channel, then faster than the queues
  // ==========================================================================
  task automatic test_feedback();
    logic [31:0] value;
    int earlier;
    int lost;
    int excess;
    start_block();
    start_pulses();
    for (int u = 0; u < 4; u++) config_onu(u, 4'b1111, 0);
    for (int a = 0; a < 8; a++) config_alloc(a, a % 4, 32, 1'b1);
    wait_pulses(2);
    for (int a = 0; a < 8; a++) report(a, 32 * 24);
    wait_idle();

    // One slot apart on all four channels at once, some missed
    for (int round = 0; round < 40; round++) begin
      for (int c = 0; c < 4; c++) drive_feedback(c, (round % 2) ? c + 4 : c, 8, (round % 5) == 4);
      cycles(SLOT_CYCLES);
    end
    wait_idle();
    reg_read(ADDR_LOST, value);
    if (value !== 32'h0) fail($sformatf("LOST_COUNT %0d at one word a slot", value));

    // Every cycle on all channels: words are lost and counted
    for (int a = 0; a < 4; a++) begin
      reg_read(alloc_cfg_addr(a) + 4, value);
      if (value[15:0] !== 16'(model.alloc[a].outstanding))
        fail($sformatf("Alloc-ID %0d outstanding %0d before the burst of feedback, model %0d",
                       a, value[15:0], model.alloc[a].outstanding));
    end
    feedback_apply = 1'b0;
    for (int k = 0; k < 12; k++) begin
      for (int c = 0; c < 4; c++) drive_feedback(c, c, 16, 1'b0);
      cycles(1);
    end
    cycles(200);
    feedback_apply = 1'b1;
    reg_read(ADDR_LOST, value);
    lost = int'(value);
    note($sformatf("LOST_COUNT %0d after 48 words in 12 cycles", lost));
    if (lost == 0 || lost > 48) fail($sformatf("LOST_COUNT %0d after 48 words in 12 cycles", lost));
    excess = 0;
    for (int a = 0; a < 4; a++) begin
      int applied;
      reg_read(alloc_cfg_addr(a) + 4, value);
      applied = model.alloc[a].outstanding - int'(value[15:0]);
      if (applied < 0 || applied > feedback_unapplied[a] || applied % 16 != 0)
        fail($sformatf("Alloc-ID %0d: %0d slots of feedback applied, %0d sent", a, applied, feedback_unapplied[a]));
      excess += (feedback_unapplied[a] - applied) / 16;
      model.alloc[a].outstanding = int'(value[15:0]);
      feedback_unapplied[a] = 0;
    end
    if (excess != lost) fail($sformatf("%0d words unapplied, LOST_COUNT %0d", excess, lost));
    lost_expected = lost;

    // S6: a DBRu reports total occupancy, so reports made while grants are
    // outstanding count them; a missed burst is granted again, and feedback
    // beyond the outstanding count stops at 0
    config_onu(9, 4'b1111, 0);
    config_alloc(9, 9, 32, 1'b1);
    occupancy[9] = 64;
    dbru(9, 64);
    wait_idle();
    check_account(9, 0, 64, "two grants of 32");
    earlier = grants_checked;
    dbru(9, 64);
    cycles(100);
    check_account(9, 0, 64, "report equal to the outstanding slots");
    dbru(9, 80);
    wait_idle();
    check_account(9, 0, 80, "report 16 above the outstanding slots");
    dbru(9, 40);
    cycles(100);
    check_account(9, 0, 80, "report below the outstanding slots");
    if (grants_checked != earlier + 1) fail($sformatf("%0d grants for three reports, expected 1", grants_checked - earlier));
    drive_feedback(0, 9, 32, 1'b0);
    cycles(50);
    check_account(9, 0, 48, "received burst of 32");
    dbru(9, 48);
    cycles(100);
    check_account(9, 0, 48, "report after the received burst");
    drive_feedback(1, 9, 32, 1'b1);
    wait_idle();
    check_account(9, 0, 48, "missed burst of 32 granted again");
    if (grants_checked != earlier + 2) fail("missed burst not granted again");
    drive_feedback(2, 9, 64, 1'b0);
    cycles(50);
    check_account(9, 0, 0, "feedback of 64 against 48 outstanding");
    dbru(9, 10);
    wait_idle();
    check_account(9, 0, 10, "report after the outstanding count saturated");
    occupancy[9] = 10;

    // Reserved addresses, and the data and effect of writes everywhere
    check_register_map(9, 9);
    check_account(9, 0, 10, "writes over the register map");
    check_tuning(9);

    // Alloc-IDs 4 and 132 differ only in the top bit of their even-bank word
    // address
    config_alloc(132, 9, 16, 1'b1);
    report(132, 48);
    wait_idle();
    check_account(132, 0, 48, "Alloc-ID 132 beside Alloc-ID 4");
    check_account(4, model.alloc[4].backlog, model.alloc[4].outstanding, "Alloc-ID 4 beside Alloc-ID 132");

    flood_lost_count();
    final_checks(0, 0, 0);
  endtask

  // One feedback word a slot on every channel while the even bank also takes
  // the credits of an Alloc-ID that fails at every pick. ONUs 10 to 13 are
  // each allowed one channel, and Alloc-IDs 100 to 162 (even, eight on each
  // ONU) hold 1,280 one-slot grants. The feedback buses have no ready, so no
  // word may be lost.
  task automatic test_feedback_rate();
    localparam int RATE_GRANTS = 1280;
    logic [31:0] value;
    int log_start;
    int channel_grants[4][$];
    int sent;
    start_block();
    for (int c = 0; c < 4; c++) config_onu(10 + c, 4'b0001 << c, 0);
    for (int i = 0; i < 32; i++) config_alloc(100 + 2 * i, 10 + i % 4, 1, 1'b1);
    config_onu(60, 4'b0000, 0);
    config_alloc(2, 60, 64, 1'b1);
    open_frames(8);
    wait_reopened();

    log_start = grant_alloc_log.size();
    for (int i = 0; i < 32; i++) dbru(100 + 2 * i, 40);
    dbru(2, 640);
    for (int i = 0; i < 20000 && grant_alloc_log.size() - log_start < RATE_GRANTS; i++) @(posedge clk_core);
    wait_quiet(50, 5000);
    if (grant_alloc_log.size() - log_start != RATE_GRANTS)
      fail($sformatf("feedback rate: %0d grants, expected %0d", grant_alloc_log.size() - log_start, RATE_GRANTS));
    for (int i = log_start; i < grant_alloc_log.size(); i++) channel_grants[grant_channel_log[i]].push_back(i);

    // Each channel's grants closed in order, one word every 28 cycles on all
    // four channels at once, every fifth one missed
    sent = 0;
    for (int k = 0; k < RATE_GRANTS / 4; k++) begin
      for (int c = 0; c < 4; c++)
        if (k < channel_grants[c].size()) begin
          int i;
          i = channel_grants[c][k];
          drive_feedback(c, grant_alloc_log[i], int'(grant_data_log[i][29:24]) + 1, (k % 5) == 4);
          sent++;
        end
      cycles(SLOT_CYCLES);
    end
    cycles(200);
    reg_read(ADDR_LOST, value);
    if (value !== 32'h0)
      fail($sformatf("feedback rate: LOST_COUNT %0d of %0d words at one a slot on each channel, with failing picks",
                     value, sent));
    else note($sformatf("feedback rate: no word lost of %0d at one a slot on each channel, with failing picks", sent));

    // Lost words are taken out of the model, so that the tables still compare
    lost_expected = int'(value);
    if (lost_expected != 0) begin
      wait_quiet(100, 5000);
      for (int i = 0; i < 32; i++) begin
        int a;
        a = 100 + 2 * i;
        reg_read(alloc_cfg_addr(a), value);
        model.alloc[a].backlog = int'(value[31:16]);
        reg_read(alloc_cfg_addr(a) + 4, value);
        model.alloc[a].outstanding = int'(value[15:0]);
      end
    end
    config_alloc(2, 60, 64, 1'b0);
    wait_idle();
    final_checks(1, 32'h7fff_ffff, 0);
  endtask

  // Grants closed in issue order, one feedback word a slot on each channel,
  // each channel at its own phase, every burst received
  int close_order[4][$];
  int close_phase[4] = '{0, 9, 17, 24};
  int close_left     = 0;

  function automatic void order_grants(int log_start);
    for (int c = 0; c < 4; c++) close_order[c].delete();
    for (int i = log_start; i < grant_alloc_log.size(); i++) close_order[grant_channel_log[i]].push_back(i);
    close_left = 0;
    for (int c = 0; c < 4; c++) close_left += close_order[c].size();
  endfunction

  task automatic close_in_order(longint start);
    int next[4] = '{0, 0, 0, 0};
    while (cycle < start) @(posedge clk_core);
    while (close_left > 0) begin
      for (int c = 0; c < 4; c++)
        if (cycle >= start + close_phase[c] && (cycle - start - close_phase[c]) % SLOT_CYCLES == 0 &&
            next[c] < close_order[c].size()) begin
          int i;
          i = close_order[c][next[c]];
          drive_feedback(c, grant_alloc_log[i], int'(grant_data_log[i][29:24]) + 1, 1'b0);
          next[c]++;
          close_left--;
        end
      @(posedge clk_core);
    end
  endtask

  // Transfer edges of one Alloc-ID's DBRus
  int     watched_alloc_id = -1;
  longint watched_transfers[$];

  // DBRus of Alloc-ID 300 under the same load, three back to back every 701
  // cycles, so that they meet the feedback at a new phase each time. A DBRu
  // waits at the port while the one ahead of it waits for its update, so the
  // second and third waits show the updates of the first two. Feedback leaves
  // the even bank about one update in seven, and a failure credit of
  // Alloc-ID 2 waits at every one of them. Failure credits take at most
  // every second of those updates while a DBRu waits (Interface
  // Specification, section 7.4), so each DBRu goes at the first or second of
  // them. Two of them lie at most 56 cycles apart (in two slots of 28 cycles
  // the even bank has at least nine updates for eight words), and the
  // request register adds a few cycles, so no DBRu may wait more than
  // REPORT_WAIT_LIMIT cycles.
  localparam int REPORT_WAIT_LIMIT = 120;
  localparam int REPORT_GROUPS     = 13;
  localparam int REPORT_SPACING    = 701;

  task automatic test_report_under_feedback();
    localparam int RATE_GRANTS = 1280;
    logic [31:0] value;
    longint t0;
    longint target;
    int log_start;
    int waits[$];
    int wait_max;
    int groups;
    string text;
    config_onu(20, 4'b0001, 0);
    config_alloc(300, 20, 64, 1'b0);

    log_start = grant_alloc_log.size();
    for (int i = 0; i < 32; i++) dbru(100 + 2 * i, model.alloc[100 + 2 * i].outstanding + 40);
    config_alloc(2, 60, 64, 1'b1);
    for (int i = 0; i < 20000 && grant_alloc_log.size() - log_start < RATE_GRANTS; i++) @(posedge clk_core);
    wait_quiet(50, 5000);
    if (grant_alloc_log.size() - log_start != RATE_GRANTS)
      fail($sformatf("report under feedback: %0d grants, expected %0d", grant_alloc_log.size() - log_start, RATE_GRANTS));
    order_grants(log_start);

    // Feedback from t0, DBRus from t0 + 300
    watched_alloc_id = 300;
    watched_transfers.delete();
    t0 = cycle + 20;
    close_phase = '{0, 9, 17, 24};
    fork
      close_in_order(t0);
    join_none
    groups = 0;
    wait_max = 0;
    for (int k = 0; k < REPORT_GROUPS; k++) begin
      longint last_ticket;
      longint start;
      target = t0 + 300 + REPORT_SPACING * k;
      if (cycle >= target - 1) begin
        fail($sformatf("report under feedback: DBRus due at cycle %0d not sent, those before them were taken later",
                       target));
        break;
      end
      before_edge(target, "report under feedback");
      for (int j = 0; j < 3; j++) last_ticket = queue_dbru(300, 3 * k + j + 100);
      start = cycle;
      while (req_accept_total <= last_ticket && cycle - start < 15000) @(posedge clk_core);
      if (req_accept_total <= last_ticket) begin
        fail($sformatf("report under feedback: DBRus of Alloc-ID 300 offered at cycle %0d not taken within 15,000 cycles",
                       target));
        finish_run();
      end
      for (int j = 3 * k; j < 3 * k + 3; j++) begin
        waits.push_back(int'(watched_transfers[j] - ((j == 3 * k) ? target : watched_transfers[j - 1] + 1)));
        if (waits[j] > wait_max) wait_max = waits[j];
        if (waits[j] > REPORT_WAIT_LIMIT)
          fail($sformatf("report under feedback: DBRu %0d of Alloc-ID 300 (even bank) waited %0d cycles for req_ready, over %0d, while Alloc-ID 2 of the same bank fails at every pick under line-rate feedback",
                         j, waits[j], REPORT_WAIT_LIMIT));
      end
      groups++;
    end
    while (close_left > 0) @(posedge clk_core);
    cycles(200);
    watched_alloc_id = -1;
    text = "";
    foreach (waits[j]) text = {text, $sformatf(" %0d", waits[j])};
    note($sformatf("report under feedback: %0d DBRus, waits in cycles:%s; longest %0d, limit %0d", 3 * groups, text,
                   wait_max, REPORT_WAIT_LIMIT));
    reg_read(ADDR_LOST, value);
    if (value !== 32'h0)
      fail($sformatf("report under feedback: LOST_COUNT %0d at one word a slot on each channel", value));

    config_alloc(2, 60, 64, 1'b0);
    wait_idle();
    final_checks(1, 32'h7fff_ffff, 0);
  endtask

  // Register map on a quiet block: every read against the model, and every
  // write's acknowledge data and its effect. Pulses stop meanwhile, so that
  // STATUS holds still between its read and its write.
  bit [3:0] enable_patterns[10] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b1110, 4'b1101, 4'b1011, 4'b0111,
                                    4'b0000, 4'b0101};

  task automatic check_register_map(int alloc_id, int onu_id);
    int reads[$];
    int writes[$];
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] held;
    logic [31:0] original;
    logic [31:0] changed;
    stop_pulses();
    wait_reopened();
    wait_quiet(100, 5000);

    // Reads, two of them at byte offsets that the block ignores
    reads = '{ADDR_ID + 3, ADDR_CONTROL, ADDR_CHANNEL_EN, ADDR_CHANNEL_EN + 2, 'h0024, 'h0800, 'h0FFC, 'h3000, 'h8004, 'hFFFC,
              alloc_cfg_addr(alloc_id), alloc_cfg_addr(alloc_id) + 6, tune_cfg_addr(onu_id),
              tune_cfg_addr(onu_id) + 4};
    foreach (reads[i]) begin
      reg_read(reads[i], value);
      if (model.read_register(reads[i], expected) && value !== expected)
        fail($sformatf("read of %h returns %h, model %h", reads[i], value, expected));
    end

    // Read-only and unmapped words: a write leaves the word as it read, and
    // its acknowledge carries the data that the model gives
    writes = '{ADDR_ID, ADDR_STATUS, ADDR_GRANTS, ADDR_FAILS, ADDR_DROPS, ADDR_LOST, ADDR_DBRUS,
               'h0024, 'h0FFC, 'h3000, 'hFFFC, alloc_cfg_addr(alloc_id) + 4, tune_cfg_addr(onu_id) + 4};
    foreach (writes[i]) begin
      reg_read(writes[i], held);
      reg_access(1'b1, writes[i], 32'hFFFF_FFFF, value);
      if (!model.write_register(writes[i], 32'hFFFF_FFFF, expected)) expected = held;
      if (value !== expected)
        fail($sformatf("write to %h acknowledged with %h, expected %h", writes[i], value, expected));
      reg_read(writes[i], value);
      if (value !== held) fail($sformatf("write to %h changed its read from %h to %h", writes[i], held, value));
    end

    // Writable words: CONTROL and TUNE_CFG return their old value, ALLOC_CFG
    // its new one with the backlog
    original = model.read_control();
    changed = {16'd0, 8'd40, 7'd0, 1'b1};
    reg_access(1'b1, ADDR_CONTROL, changed, value);
    void'(model.write_register(ADDR_CONTROL, changed, expected));
    if (value !== expected) fail($sformatf("CONTROL write acknowledged with %h, expected %h", value, expected));
    reg_access(1'b1, ADDR_CONTROL, original, value);
    void'(model.write_register(ADDR_CONTROL, original, expected));
    if (value !== expected) fail($sformatf("CONTROL write acknowledged with %h, expected %h", value, expected));

    // Channel enables: a walking one and a walking zero written to
    // CHANNEL_EN with every other bit set, each acknowledged with the enables
    // from before it and read back at both addresses. A CONTROL write of the
    // inverse pattern in [19:16] follows and must leave them. The tuning entry
    // reads as written under every pattern, and the TUNE_CFG writes below run
    // with channels 1 and 3 disabled.
    original = model.read_control();
    foreach (enable_patterns[i]) begin
      changed = 32'hFFF0_FFFF;
      changed[19:16] = enable_patterns[i];
      reg_access(1'b1, ADDR_CHANNEL_EN, changed, value);
      void'(model.write_register(ADDR_CHANNEL_EN, changed, expected));
      if (value !== expected)
        fail($sformatf("CHANNEL_EN write of enables %b acknowledged with %h, expected %h", enable_patterns[i], value,
                       expected));
      reg_read(ADDR_CHANNEL_EN, value);
      if (value !== {12'd0, enable_patterns[i], 16'd0})
        fail($sformatf("CHANNEL_EN reads %h after a write of %h", value, changed));
      reg_read(ADDR_CONTROL, value);
      if (value !== {12'd0, enable_patterns[i], original[15:0]})
        fail($sformatf("CONTROL reads %h after a CHANNEL_EN write of %h", value, changed));
      changed = original;
      changed[19:16] = ~enable_patterns[i];
      reg_access(1'b1, ADDR_CONTROL, changed, value);
      void'(model.write_register(ADDR_CONTROL, changed, expected));
      if (value !== expected)
        fail($sformatf("CONTROL write of %h acknowledged with %h, expected %h", changed, value, expected));
      reg_read(ADDR_CONTROL, value);
      if (value !== {12'd0, enable_patterns[i], original[15:0]})
        fail($sformatf("CONTROL reads %h after a write of %h with enables %b", value, changed, enable_patterns[i]));
      reg_read(ADDR_CHANNEL_EN, value);
      if (value !== {12'd0, enable_patterns[i], 16'd0})
        fail($sformatf("CHANNEL_EN reads %h after a CONTROL write of %h", value, changed));
      reg_read(tune_cfg_addr(onu_id), value);
      expected = model.read_tune_cfg(onu_id);
      if (value[13:0] !== expected[13:0])
        fail($sformatf("TUNE_CFG %0d reads %h with enables %b, written %h", onu_id, value[13:0], enable_patterns[i],
                       expected[13:0]));
    end

    original = model.read_tune_cfg(onu_id) & 32'h3FFF;
    changed = original ^ 32'h0015;
    reg_access(1'b1, tune_cfg_addr(onu_id), changed, value);
    void'(model.write_register(tune_cfg_addr(onu_id), changed, expected));
    if (value !== expected) fail($sformatf("TUNE_CFG %0d write acknowledged with %h, expected %h", onu_id, value, expected));
    reg_access(1'b1, tune_cfg_addr(onu_id), original, value);
    void'(model.write_register(tune_cfg_addr(onu_id), original, expected));
    if (value !== expected) fail($sformatf("TUNE_CFG %0d write acknowledged with %h, expected %h", onu_id, value, expected));

    original = model.read_alloc_cfg(alloc_id) & 32'hFFFF;
    changed = original ^ 32'h0200;
    reg_access(1'b1, alloc_cfg_addr(alloc_id), changed, value);
    void'(model.write_register(alloc_cfg_addr(alloc_id), changed, expected));
    if (value !== expected) fail($sformatf("ALLOC_CFG %0d write acknowledged with %h, expected %h", alloc_id, value, expected));
    reg_access(1'b1, alloc_cfg_addr(alloc_id), original, value);
    void'(model.write_register(alloc_cfg_addr(alloc_id), original, expected));
    if (value !== expected) fail($sformatf("ALLOC_CFG %0d write acknowledged with %h, expected %h", alloc_id, value, expected));

    original = ENABLES_RESET;
    reg_access(1'b1, ADDR_CHANNEL_EN, original, value);
    void'(model.write_register(ADDR_CHANNEL_EN, original, expected));
    if (value !== expected) fail($sformatf("CHANNEL_EN write acknowledged with %h, expected %h", value, expected));
    start_pulses();
  endtask

  // LOST_COUNT past 4,096: missed one-slot words for four disabled Alloc-IDs
  // on every channel in every cycle. Each word that is not lost adds one
  // slot of backlog, so the backlogs count the words applied. The flood is
  // kept short enough that the waiting losses stay under their 4,095 cap.
  task automatic flood_lost_count();
    localparam int FLOOD_CYCLES = 1300;
    int flood_ids[4] = '{200, 201, 202, 203};
    logic [31:0] value;
    int lost_before;
    int applied;
    int lost;
    reg_read(ADDR_LOST, value);
    lost_before = int'(value);
    feedback_apply = 1'b0;
    for (int k = 0; k < FLOOD_CYCLES; k++)
      for (int c = 0; c < 4; c++) drive_feedback(c, flood_ids[c], 1, 1'b1);
    while (feedback_queue[0].size() + feedback_queue[1].size() + feedback_queue[2].size() +
           feedback_queue[3].size() > 0)
      @(posedge clk_core);
    cycles(4500);
    feedback_apply = 1'b1;
    applied = 0;
    for (int c = 0; c < 4; c++) begin
      int a;
      a = flood_ids[c];
      reg_read(alloc_cfg_addr(a), value);
      applied += int'(value[31:16]);
      alloc_used[a] = 1'b1;
      model.alloc[a].backlog = int'(value[31:16]);
      model.alloc[a].outstanding = 0;
      feedback_unapplied[a] = 0;
    end
    reg_read(ADDR_LOST, value);
    lost = int'(value) - lost_before;
    note($sformatf("flood of %0d feedback words: %0d applied, LOST_COUNT %0d to %0d", 4 * FLOOD_CYCLES, applied,
                   lost_before, value));
    if (lost != 4 * FLOOD_CYCLES - applied)
      fail($sformatf("LOST_COUNT rose by %0d after %0d words of which %0d were applied", lost, 4 * FLOOD_CYCLES, applied));
    if (value <= 32'd4096) fail($sformatf("flood left LOST_COUNT at %0d, not past 4,096", value));
    lost_expected = int'(value);
  endtask

  // Backlog and outstanding count of one Alloc-ID, against fixed values and
  // the model
  task automatic check_account(int alloc_id, int backlog, int outstanding, string label);
    logic [31:0] value;
    reg_read(alloc_cfg_addr(alloc_id), value);
    if (int'(value[31:16]) != backlog || model.alloc[alloc_id].backlog != backlog)
      fail($sformatf("%s: Alloc-ID %0d backlog reads %0d, model %0d, expected %0d", label, alloc_id, value[31:16],
                     model.alloc[alloc_id].backlog, backlog));
    reg_read(alloc_cfg_addr(alloc_id) + 4, value);
    if (int'(value[15:0]) != outstanding || model.alloc[alloc_id].outstanding != outstanding)
      fail($sformatf("%s: Alloc-ID %0d outstanding reads %0d, model %0d, expected %0d", label, alloc_id, value[15:0],
                     model.alloc[alloc_id].outstanding, outstanding));
  endtask

  // ==========================================================================
  // frame_close: queued and offered grants of a closing frame
  // ==========================================================================
  task automatic test_frame_close();
    logic [31:0] value;
    logic [31:0] drops_before;
    int log_start;
    int moved;
    bit found;
    start_block();
    config_onu(0, 4'b0100, 0);
    config_onu(5, 4'b0010, 0);
    config_onu(6, 4'b0010, 0);
    config_onu(7, 4'b1000, 0);
    config_alloc(0, 0, 16, 1'b1);
    config_alloc(5, 5, 16, 1'b1);
    config_alloc(6, 6, 64, 1'b1);
    config_alloc(7, 7, 16, 1'b1);
    open_frames(8);

    // R10: five grants for frame 1 held on channel 2 until frame 1 closes
    @(negedge clk_core);
    ready_manual = 1'b1;
    gnt_ready = 4'b1011;
    report(0, 80);
    cycles(100);
    pulse_now();
    cycles(100);
    pulse_now();
    cycles(50);
    @(negedge clk_core);
    gnt_ready[2] = 1'b1;
    wait_quiet(100, 5000);

    // Channel 1 of frame 3 filled up to its last 16 slots
    report(6, 4080);
    wait_idle();

    // S2: ONU 5 gets one grant at the end of frame 3 and one at the start of
    // frame 4, both held; ONU 7 gets one grant in frame 3 that transfers on
    // the pulse's own edge and is in time
    @(negedge clk_core);
    gnt_ready = 4'b0101;
    report(5, 32);
    report(7, 16);
    cycles(60);
    config_alloc(5, 5, 16, 1'b0);
    pulse_now();
    reg_read(ADDR_DROPS, drops_before);
    while (cycle - last_pulse_cycle < PULSE_SPACING + 2) @(posedge clk_core);
    @(negedge clk_core);
    gnt_frame_index = framer_next_index[2:0];
    gnt_frame_start = 1'b1;
    gnt_ready[3]    = 1'b1;
    if (gnt_valid[3] !== 1'b1 || gnt_data[3][23:21] !== gnt_frame_index)
      fail("no word of the closing frame offered on channel 3 for the pulse's edge");
    if (gnt_valid[1] !== 1'b1 || gnt_data[1][23:21] !== gnt_frame_index)
      fail("no word of the closing frame held on channel 1 across the pulse");
    moved = transfers_on[3];
    @(negedge clk_core);
    gnt_frame_start = 1'b0;
    if (transfers_on[3] != moved + 1) fail("channel 3 did not transfer on the pulse's edge");
    cycles(40);
    reg_read(ADDR_DROPS, value);
    if (value - drops_before != 1)
      fail($sformatf("DROP_COUNT rose by %0d at the pulse, expected 1 for the held word", value - drops_before));
    reg_read(alloc_cfg_addr(5), value);
    if (value[31:16] !== 16'd16) fail($sformatf("Alloc-ID 5 backlog %0d after the pulse, expected the void word's 16", value[31:16]));
    reg_read(alloc_cfg_addr(5) + 4, value);
    if (value[15:0] !== 16'd16) fail($sformatf("Alloc-ID 5 outstanding %0d after the pulse, expected 16", value[15:0]));
    @(negedge clk_core);
    gnt_ready[1] = 1'b1;
    wait_quiet(100, 5000);
    ready_manual = 1'b0;
    if (void_grants != 2) fail($sformatf("%0d void words seen, expected 2", void_grants));

    // S3: ONU 5's frame 4 word queued behind the void one carries the retune
    // flag. That word, issued before the pulse, stays ONU 5's last grant, so
    // the next grant on the same channel carries none.
    found = 1'b0;
    foreach (grant_alloc_log[i])
      if (grant_alloc_log[i] == 5 && int'(grant_data_log[i][23:21]) == (int'(gnt_frame_index) + 1) % 8) begin
        found = 1'b1;
        if (!grant_data_log[i][30]) fail("ONU 5's word queued behind its dropped word has no retune flag");
      end
    if (!found) fail("ONU 5's word of the frame after the closed one never arrived");
    log_start = grant_alloc_log.size();
    config_alloc(5, 5, 16, 1'b1);
    wait_idle();
    if (grant_alloc_log.size() != log_start + 1 || grant_alloc_log[log_start] != 5)
      fail("ONU 5 was not granted once after the drop");
    else if (grant_data_log[log_start][30])
      fail("ONU 5's grant after its frame 4 word carries the retune flag, though that word is its last grant and was not dropped");
    check_moved_void();
    check_drop_retune(1'b0);
    final_checks(0, 0, 6 + 1 + 10);
  endtask

  // Channel 1 offers a word of Alloc-ID 90 with one of Alloc-ID 91 queued
  // behind it, both in the frame that the second pulse closes, and no other
  // stream holds a word. The first word transfers on the pulse's edge and the
  // second moves up on that edge, so it is void and the only drop, and its
  // credit must reach Alloc-ID 91.
  task automatic check_moved_void();
    int frame;
    logic [31:0] drops_before;
    logic [31:0] value;
    config_onu(60, 4'b0010, 0);
    config_onu(61, 4'b0010, 0);
    config_alloc(90, 60, 16, 1'b1);
    config_alloc(91, 61, 16, 1'b1);
    wait_quiet(100, 5000);

    @(negedge clk_core);
    ready_manual = 1'b1;
    gnt_ready = 4'b1101;
    frame = (model.next_close + 1) % 8;
    report(90, 16);
    report(91, 16);
    cycles(60);
    if (gnt_valid[1] !== 1'b1 || int'(gnt_data[1][8:0]) != 90 || int'(gnt_data[1][23:21]) != frame)
      fail($sformatf("moved void case not set up: channel 1 offers %h, expected a word of Alloc-ID 90 in frame %0d",
                     gnt_data[1], frame));

    // Neither word is granted again after its credit
    config_alloc(90, 60, 16, 1'b0);
    config_alloc(91, 61, 16, 1'b0);
    pulse_now();
    reg_read(ADDR_DROPS, drops_before);
    while (cycle - last_pulse_cycle < PULSE_SPACING + 2) @(posedge clk_core);
    @(negedge clk_core);
    gnt_ready[1]    = 1'b1;
    gnt_frame_index = framer_next_index[2:0];
    gnt_frame_start = 1'b1;
    @(negedge clk_core);
    gnt_ready[1]    = 1'b0;
    gnt_frame_start = 1'b0;
    if (gnt_valid[1] !== 1'b1 || int'(gnt_data[1][8:0]) != 91)
      fail($sformatf("channel 1 offers %h after the pulse, expected the word of Alloc-ID 91", gnt_data[1]));
    cycles(40);
    reg_read(ADDR_DROPS, value);
    if (value - drops_before != 1)
      fail($sformatf("DROP_COUNT rose by %0d at the pulse, expected 1 for the word that moved up", value - drops_before));
    check_account(90, 0, 16, "word that transferred on the pulse's edge");
    check_account(91, 16, 0, "word that moved up on the pulse's edge");
    @(negedge clk_core);
    ready_manual = 1'b0;
    wait_quiet(100, 5000);
  endtask

  // S3: a pulse drops a queued word of ONU u[c] on each channel c, and the
  // tuning write that clears the ONU's last channel follows one maintenance
  // slot after the drop. A second Alloc-ID of u[c] reports after the pulse,
  // timed so that its grant on the same channel leaves L3 either between
  // the drop and that tuning write, or after the write while the next ONU's
  // drop holds its word in the same bank (all these ONUs are odd). Either
  // way it is the ONU's first grant after the dropped one and must carry the
  // retune flag.
  //
  // On channel 1 the offered word transfers on the pulse's edge, and the
  // next word moves up on that edge, so it is offered and void. Three void
  // words stay queued behind it, the last of them u[1]'s.
  //
  // Drops go to the tuning table offered words first and then by channel and
  // queue order, one every two slots, so the drops of u[c] come 21, 39, 45
  // and 51 cycles after the pulse, each with its tuning write 9 cycles
  // later. The reports are timed from two edges before the pulse to put each
  // grant 4 or 13 cycles after its drop.
  int drop_report_between[4] = '{18, 36, 42, 48};
  int drop_report_after[4]   = '{27, 45, 51, 57};

  task automatic check_drop_retune(bit between);
    int u[4];
    int v[4];
    int frame;
    int log_start;
    longint pulse_cycle;
    logic [31:0] drops_before;
    logic [31:0] value;
    for (int c = 0; c < 4; c++) begin
      u[c] = 41 + 2 * c;
      v[c] = 49 + 2 * c;
      config_onu(u[c], 4'b0001 << c, 100 + c);
      config_onu(v[c], 4'b0001 << c, 200 + c);
      config_alloc(70 + c, u[c], 16, 1'b1);
      config_alloc(74 + c, u[c], 16, 1'b1);
      config_alloc(80 + c, v[c], 16, 1'b1);
    end
    config_alloc(85, v[1], 16, 1'b1);
    wait_quiet(100, 5000);

    // Every stream held with one word of v[c] offered and one of u[c]
    // queued, all in the first allocatable frame, and three more words of
    // v[1] queued ahead of u[1]'s on channel 1
    @(negedge clk_core);
    ready_manual = 1'b1;
    gnt_ready = 4'b0000;
    frame = (model.next_close + 1) % 8;
    report(81, 16);
    report(80, 16);
    report(82, 16);
    report(83, 16);
    report(85, 48);
    cycles(60);
    for (int c = 0; c < 4; c++) report(70 + c, 16);
    cycles(60);
    for (int c = 0; c < 4; c++)
      if (gnt_valid[c] !== 1'b1 || int'(gnt_data[c][23:21]) != frame || int'(gnt_data[c][8:0]) != 80 + c)
        fail($sformatf("drop case not set up: channel %0d offers %h, expected a word of Alloc-ID %0d in frame %0d",
                       c, gnt_data[c], 80 + c, frame));

    // The words of v[c] are credited at the pulse, but not granted again, so
    // that the drop leaves their last channel invalid
    for (int c = 0; c < 4; c++) config_alloc(80 + c, v[c], 16, 1'b0);
    config_alloc(85, v[1], 16, 1'b0);
    pulse_now();
    reg_read(ADDR_DROPS, drops_before);
    log_start = grant_alloc_log.size();

    // The pulse falls on the slot phase at which the first word was offered,
    // and comes two edges after the reports start
    while (cycle - last_pulse_cycle < PULSE_SPACING + 2 || (cycle + 1 - offer_cycle_of[81]) % 3 != 0)
      @(posedge clk_core);
    for (int c = 0; c < 4; c++) begin
      automatic int channel = c;
      fork
        begin
          cycles(between ? drop_report_between[channel] : drop_report_after[channel]);
          report(74 + channel, 16);
        end
      join_none
    end
    @(negedge clk_core);
    gnt_ready[1]    = 1'b1;
    gnt_frame_index = framer_next_index[2:0];
    gnt_frame_start = 1'b1;
    @(negedge clk_core);
    gnt_ready[1]    = 1'b0;
    gnt_frame_start = 1'b0;
    pulse_cycle = cycle - 1;
    if (gnt_valid[1] !== 1'b1 || int'(gnt_data[1][8:0]) != 85 || int'(gnt_data[1][23:21]) != frame)
      fail($sformatf("channel 1 offers %h after the pulse, expected the next word of Alloc-ID 85", gnt_data[1]));
    cycles(200);
    reg_read(ADDR_DROPS, value);
    if (value - drops_before != 10)
      fail($sformatf("DROP_COUNT rose by %0d at the pulse, expected 10", value - drops_before));
    @(negedge clk_core);
    ready_manual = 1'b0;
    wait_idle();

    for (int c = 0; c < 4; c++) begin
      int first;
      first = -1;
      for (int i = log_start; i < grant_alloc_log.size() && first < 0; i++)
        if ((grant_alloc_log[i] == 70 + c || grant_alloc_log[i] == 74 + c) && grant_offered_log[i] > pulse_cycle)
          first = i;
      if (first < 0) fail($sformatf("no grant of ONU %0d after the pulse", u[c]));
      else begin
        note($sformatf("ONU %0d: first grant after the pulse at cycle %0d is for Alloc-ID %0d, offered at cycle %0d, retune %0d",
                       u[c], pulse_cycle, grant_alloc_log[first], grant_offered_log[first], grant_data_log[first][30]));
        if (!grant_data_log[first][30])
          fail($sformatf("ONU %0d's first grant after its dropped word on channel %0d has no retune flag", u[c], c));
      end
    end

    // Long after the drops each ONU is back on its last channel, so its next
    // grant needs no retune
    log_start = grant_alloc_log.size();
    for (int c = 0; c < 4; c++) report(74 + c, 16);
    wait_idle();
    for (int c = 0; c < 4; c++) begin
      bit found;
      found = 1'b0;
      for (int i = log_start; i < grant_alloc_log.size(); i++)
        if (grant_alloc_log[i] == 74 + c) begin
          found = 1'b1;
          if (grant_data_log[i][30])
            fail($sformatf("ONU %0d's grant on its last channel %0d long after its drop carries the retune flag", u[c], c));
        end
      if (!found) fail($sformatf("no later grant of ONU %0d after its drop", u[c]));
    end
  endtask

  // ==========================================================================
  // search_limit: a run three windows out, and a request that fits nowhere
  // ==========================================================================
  task automatic test_search_limit();
    logic [31:0] value;
    pick_t pick;
    int needed;
    longint start;
    start_block();
    start_pulses();
    config_onu(10, 4'b0011, 600);
    config_onu(11, 4'b0001, 0);
    config_onu(12, 4'b0010, 0);
    config_onu(13, 4'b1000, 0);
    config_onu(14, 4'b1000, 0);
    config_alloc(50, 10, 64, 1'b1);
    config_alloc(51, 11, 64, 1'b1);
    config_alloc(52, 12, 64, 1'b1);
    config_alloc(54, 14, 64, 1'b1);
    config_alloc(55, 13, 64, 1'b1);
    wait_pulses(2);
    stop_pulses();
    wait_reopened();

    // ONU 10 ends on channel 1, which is then busy for three rows, and its
    // tuning time keeps channel 0 out of reach until the third row
    report(51, 64);
    wait_idle();
    report(50, 64);
    wait_idle();
    report(52, 768);
    wait_idle();
    config_alloc(50, 10, 16, 1'b1);
    pick = model.search(16, model.current_view(50));
    needed = pick.windows;
    note($sformatf("ONU 10's next run: channel %0d start %h after %0d windows", pick.channel, pick.start, needed));
    if (needed < 3) fail("search limit case needs at least three windows");

    // Limit 0 acts as 1: every pick fails and is credited back
    config_control(1'b1, 0);
    reg_read(ADDR_CONTROL, value);
    if (value[15:0] !== 16'h0001) fail($sformatf("CONTROL reads %h", value));
    report(50, 16);
    cycles(400);
    reg_read(ADDR_FAILS, value);
    note($sformatf("FAIL_COUNT %0d with the limit at 0", value));
    if (value == 0) fail("no search failure with the limit at 0");
    // Back-to-back picks of one Alloc-ID may each spend one more window
    config_control(1'b1, needed + 1);
    wait_idle();

    config_control(1'b1, 128);
    check_row_gap();
    check_even_row_end();
    for (int c = 0; c < 4; c++) check_disabled_channel(c);
    check_all_disabled();

    // Channel 3 filled everywhere: a request for it fails each time and keeps
    // its backlog
    report(54, 40000);
    wait_filled("channel 3 fill", 40000);
    config_alloc(54, 14, 64, 1'b0);
    wait_quiet(100, 5000);
    reg_read(ADDR_FAILS, value);
    start = value;
    report(55, 64);
    cycles(600);
    reg_read(ADDR_FAILS, value);
    if (value - start < 5) fail($sformatf("only %0d failures for a request that fits nowhere", value - start));
    config_alloc(55, 13, 64, 1'b0);
    final_checks(2, 32'h7fff_ffff, 0);
  endtask

  // Channel c disabled on a quiet block, for three ONUs
  //   - ONU 100 + c had its last grant on c and may also use channel
  //     d = c + 1 (mod 4). Its next grant is the run on d after its end plus
  //     the tuning time, with the retune flag. A search limit of 1 shows that
  //     its first window already adds the tuning time.
  //   - ONU 104 + c is allowed on c alone, so its searches fail at once,
  //     each costing one window whatever the search limit, and are credited.
  //   - ONU 108 + c had its last grant on c, may also use d and waits. When
  //     c is enabled again its next grant is on c right after its end, with
  //     no retune flag.
  task automatic check_disabled_channel(int c);
    logic [31:0] value;
    logic [31:0] fails_before;
    int          d;
    int          retuned;
    int          waiting;
    int          alone;
    int          tune;
    int          log_start;
    int          expected_start;
    pick_t       pick;
    view_t       view;
    d = (c + 1) % 4;
    retuned = 100 + c;
    alone   = 104 + c;
    waiting = 108 + c;
    config_onu(retuned, 4'b0001 << c, 0);
    config_onu(alone, 4'b0001 << c, 0);
    config_onu(waiting, 4'b0001 << c, 0);
    config_alloc(retuned, retuned, 16, 1'b1);
    config_alloc(alone, alone, 16, 1'b1);
    config_alloc(waiting, waiting, 16, 1'b1);
    report(retuned, 16);
    wait_idle();
    report(waiting, 16);
    wait_idle();

    // The shortest tuning time of at least 200 slots whose run on d lies
    // right at the end of the gap and fits in its frame
    tune = -1;
    for (int t = 200; t <= 1000 && tune < 0; t += 8) begin
      view = model.current_view(retuned);
      view.onu.allowed = (4'b0001 << c) | (4'b0001 << d);
      view.onu.tune    = t;
      view.channel_enable = ~(4'b0001 << c);
      view.window_enable  = view.channel_enable;
      pick = model.search(16, view);
      expected_start = model.slot_at(model.position(model.onu[retuned].last_end, model.next_close) + 1 + t,
                                     model.next_close);
      if (pick.found && pick.channel == d && pick.start == expected_start && pick.windows == 1) tune = t;
    end
    if (tune < 0) begin
      fail($sformatf("channel %0d disabled: no tuning time puts ONU %0d's run on channel %0d at its gap", c, retuned, d));
      return;
    end
    config_onu(retuned, (4'b0001 << c) | (4'b0001 << d), tune);
    config_onu(waiting, (4'b0001 << c) | (4'b0001 << d), tune);

    // Last channel disabled, search limit 1
    config_enables(~(4'b0001 << c));
    config_control(1'b1, 1);
    reg_read(ADDR_FAILS, fails_before);
    log_start = grant_alloc_log.size();
    report(retuned, 16);
    wait_idle();
    reg_read(ADDR_FAILS, value);
    if (grant_alloc_log.size() != log_start + 1 || grant_channel_log[log_start] != d ||
        int'(grant_data_log[log_start][23:9]) != expected_start || !grant_data_log[log_start][30])
      fail($sformatf("channel %0d disabled: ONU %0d expected one grant on channel %0d at %h with the retune flag",
                     c, retuned, d, expected_start));
    if (value != fails_before)
      fail($sformatf("channel %0d disabled: %0d search failures for ONU %0d at a search limit of 1, its first window holds the run",
                     c, value - fails_before, retuned));

    // Only allowed channel disabled, search limit 128
    config_control(1'b1, 128);
    reg_read(ADDR_FAILS, fails_before);
    log_start = grant_alloc_log.size();
    report(alone, 16);
    cycles(600);
    reg_read(ADDR_FAILS, value);
    note($sformatf("channel %0d disabled: %0d failures of ONU %0d in 600 cycles", c, value - fails_before, alone));
    if (value - fails_before < 15)
      fail($sformatf("channel %0d disabled: ONU %0d failed %0d times in 600 cycles, each failure must cost one window",
                     c, alone, value - fails_before));
    config_alloc(alone, alone, 16, 1'b0);
    cycles(100);
    check_account(alone, 16, 0, $sformatf("ONU %0d credited after its failures", alone));
    if (grant_alloc_log.size() != log_start) fail($sformatf("ONU %0d granted while its only channel is disabled", alone));

    // Enabled again
    config_enables(4'b1111);
    log_start = grant_alloc_log.size();
    expected_start = model.slot_at(model.position(model.onu[waiting].last_end, model.next_close) + 1, model.next_close);
    report(waiting, 16);
    wait_idle();
    if (grant_alloc_log.size() != log_start + 1 || grant_channel_log[log_start] != c ||
        int'(grant_data_log[log_start][23:9]) != expected_start || grant_data_log[log_start][30])
      fail($sformatf("channel %0d enabled again: ONU %0d expected one grant on channel %0d at %h without the retune flag",
                     c, waiting, c, expected_start));
    config_alloc(alone, alone, 16, 1'b1);
    wait_idle();
  endtask

  // Every channel disabled: every pick fails in its first window and counts,
  // picks go on, and clearing the scheduling enable instead counts nothing
  task automatic check_all_disabled();
    logic [31:0] value;
    logic [31:0] fails_before;
    int          log_start;
    config_enables(4'b0000);
    reg_read(ADDR_FAILS, fails_before);
    log_start = grant_alloc_log.size();
    for (int c = 0; c < 4; c++) report(100 + c, 16);
    cycles(600);
    reg_read(ADDR_FAILS, value);
    note($sformatf("every channel disabled: %0d failures in 600 cycles", value - fails_before));
    if (value - fails_before < 15)
      fail($sformatf("every channel disabled: %0d failures in 600 cycles for four pending Alloc-IDs", value - fails_before));
    if (grant_alloc_log.size() != log_start) fail("grant issued with every channel disabled");

    config_control(1'b0, 128);
    cycles(60);
    reg_read(ADDR_FAILS, fails_before);
    cycles(300);
    reg_read(ADDR_FAILS, value);
    if (value != fails_before) fail($sformatf("%0d failures counted with scheduling disabled", value - fails_before));

    config_enables(4'b1111);
    config_control(1'b1, 128);
    wait_idle();
    if (grant_alloc_log.size() != log_start + 4) fail("the four Alloc-IDs not granted once each after every channel was enabled");
  endtask

  // A one-slot grant late in an odd row of channel 2, placed there by a
  // retune gap, leaves the slots before it free. The ONU's next grants on
  // that channel start right after it, the second one running into the
  // next row. Another ONU's runs then fill the row from its start up to the
  // one-slot grant.
  task automatic check_row_gap();
    int first_end;
    int row_start;
    int target;
    bit found_start;
    bit found_last;
    config_onu(16, 4'b1000, 0);
    config_onu(17, 4'b0100, 0);
    config_alloc(56, 16, 64, 1'b1);
    config_alloc(57, 17, 64, 1'b1);
    report(56, 16);
    wait_idle();
    first_end = model.onu[16].last_end;
    row_start = (first_end & ~(ROW_SLOTS - 1)) + ((((first_end >> 8) & 1) != 0) ? 2 : 1) * ROW_SLOTS;
    target = row_start + 230;
    if (frame_of(target) != frame_of(first_end) || (row_start & (FRAME_SLOTS - 1)) == FRAME_SLOTS - ROW_SLOTS ||
        target - first_end - 1 > 1023) begin
      fail($sformatf("row gap case not set up: ONU 16 ends at %h", first_end));
      return;
    end

    config_onu(16, 4'b0100, target - first_end - 1);
    report(56, 1);
    wait_idle();
    if (model.onu[16].last_end != target)
      fail($sformatf("row gap case not set up: ONU 16's one-slot grant ends at %h, not %h", model.onu[16].last_end, target));
    report(56, 2);
    wait_idle();
    if (model.onu[16].last_end != target + 2)
      fail($sformatf("ONU 16's grant after its one-slot grant ends at %h, expected %h", model.onu[16].last_end, target + 2));
    report(56, 32);
    wait_idle();
    if (model.onu[16].last_end != target + 34)
      fail($sformatf("ONU 16's grant across the row end ends at %h, expected %h", model.onu[16].last_end, target + 34));

    report(57, 7 * 64);
    wait_idle();
    report(57, 38);
    wait_idle();
    found_start = 1'b0;
    found_last = 1'b0;
    foreach (grant_alloc_log[i])
      if (grant_alloc_log[i] == 57) begin
        if (int'(grant_data_log[i][23:9]) == row_start) found_start = 1'b1;
        if (int'(grant_data_log[i][23:9]) == row_start + 192) found_last = 1'b1;
      end
    if (!found_start || !found_last)
      fail($sformatf("ONU 17 did not fill the free slots of row %h before ONU 16's grants", row_start >> 8));
  endtask

  // ONU 18 takes channel 3 up to slot 199 of an even row, in grants of 64
  // and a last one that ends there. A one-slot request of ONU 19, whose
  // search starts at the first allocatable slot, must land on slot 200.
  task automatic check_even_row_end();
    pick_t pick;
    int row_start;
    config_onu(18, 4'b1000, 0);
    config_onu(19, 4'b1000, 0);
    config_alloc(58, 18, 64, 1'b1);
    config_alloc(59, 19, 64, 1'b1);
    pick = model.search(1, model.current_view(58));
    row_start = pick.start & ~(ROW_SLOTS - 1);
    if (!pick.found || ((pick.start >> 8) & 1) != 0 || (pick.start & (ROW_SLOTS - 1)) >= 199) begin
      fail($sformatf("even row case not set up: ONU 18 would start at %h", pick.start));
      return;
    end
    report(58, 200 - (pick.start & (ROW_SLOTS - 1)));
    wait_idle();
    if (model.onu[18].last_end != row_start + 199)
      fail($sformatf("even row case not set up: ONU 18 ends at %h, not %h", model.onu[18].last_end, row_start + 199));
    report(59, 1);
    wait_idle();
    if (model.onu[19].last_end != row_start + 200)
      fail($sformatf("ONU 19's one-slot grant is at %h, the first free slot is %h", model.onu[19].last_end, row_start + 200));
  endtask

  // ==========================================================================
  // overload: every open frame full, then a new ONU after a frame reopens
  // ==========================================================================
  // R8: the new ONU must be granted within a search limit of 16 windows
  task automatic test_overload();
    longint start;
    bit granted;
    start_block();
    for (int u = 0; u < 16; u++) config_onu(u, 4'b1111, 0);
    config_onu(20, 4'b1111, 0);
    for (int a = 0; a < 16; a++) config_alloc(a, a, 64, 1'b1);
    config_alloc(60, 20, 16, 1'b1);
    config_control(1'b1, 16);
    open_frames(8);

    for (int a = 0; a < 16; a++) report(a, 8000);
    wait_filled("overload fill", 60000);
    note($sformatf("open frames full after %0d grants", grants_checked));

    pulse_now();
    cycles(20);
    report(60, 16);
    start = cycle;
    granted = 1'b0;
    while (!granted && cycle - start < 3000) begin
      @(posedge clk_core);
      foreach (grant_alloc_log[i]) if (grant_alloc_log[i] == 60) granted = 1'b1;
    end
    if (!granted) fail("new ONU not granted within 3,000 cycles of its DBRu after a frame reopened");
    else note($sformatf("new ONU granted %0d cycles after its DBRu", cycle - start));
    for (int a = 0; a < 16; a++) config_alloc(a, a, 64, 1'b0);
    final_checks(1, 32'h7fff_ffff, 64);
  endtask

  // ==========================================================================
  // config: tuning and Alloc-ID writes while jobs of that ONU run
  // ==========================================================================
  task automatic test_config();
    int log_start;
    int during;
    int after;
    start_block();
    start_pulses();
    for (int u = 0; u < 4; u++) config_onu(u, 4'b1111, 100);
    for (int a = 0; a < 8; a++) config_alloc(a, a % 4, 32, 1'b1);
    deliver_grants = 1'b1;
    wait_pulses(2);
    start_traffic(0, 8, 1, 32, 9, 4);
    cycles(600);
    config_onu(1, 4'b0100, 300);
    cycles(400);
    config_onu(2, 4'b0011, 0);
    cycles(300);
    config_alloc(3, 3, 8, 1'b1);
    cycles(300);
    config_alloc(5, 1, 32, 1'b0);
    cycles(300);
    config_alloc(5, 1, 32, 1'b1);
    config_onu(1, 4'b1111, 50);
    config_onu(3, 4'b1001, 1023);
    cycles(600);
    check_constant_control();

    // R7: a tuning write lands while jobs of its ONU run back to back; later
    // grants follow the new values and the last-grant fields the model
    stop_traffic();
    wait_quiet(100, 5000);
    log_start = grant_alloc_log.size();
    report(1, 2048);
    cycles(15);
    config_onu(1, 4'b0110, 200);
    wait_idle();
    during = 0;
    after = 0;
    for (int i = log_start; i < grant_alloc_log.size(); i++) begin
      if (grant_alloc_log[i] != 1) continue;
      if (grant_offered_log[i] >= tune_cfg_start[1] && grant_offered_log[i] <= tune_cfg_ack[1]) during++;
      if (grant_offered_log[i] > tune_cfg_ack[1] + CONFIG_SETTLE) after++;
    end
    note($sformatf("ONU 1: %0d grants during its tuning write, %0d after", during, after));
    if (during == 0 || after == 0) fail("the tuning write of ONU 1 did not meet its jobs in flight");
    check_tuning(1);
    check_disable_in_traffic();
    final_checks(enables_fails, enables_fails, 64);
  endtask

  // Release 1.1 software writes constants to CONTROL, 0 in [19:16] among
  // them, while traffic runs. ONUs 24 to 27 are allowed on one channel each,
  // and each of them is granted on its channel after every write.
  task automatic check_constant_control();
    logic [31:0] value;
    int          limits[3] = '{128, 64, 128};
    int          seen[4];
    int          log_start;
    for (int c = 0; c < 4; c++) begin
      config_onu(24 + c, 4'b0001 << c, 0);
      config_alloc(24 + c, 24 + c, 16, 1'b1);
    end
    foreach (limits[k]) begin
      log_start = grant_alloc_log.size();
      write_control(1'b1, limits[k], 4'b0000);
      for (int c = 0; c < 4; c++) report(24 + c, 16);
      cycles(250);
      seen = '{0, 0, 0, 0};
      for (int i = log_start; i < grant_alloc_log.size(); i++)
        if (grant_alloc_log[i] >= 24 && grant_alloc_log[i] < 28 && grant_offered_log[i] > limit_ack)
          seen[grant_channel_log[i]]++;
      for (int c = 0; c < 4; c++)
        if (seen[c] == 0)
          fail($sformatf("no grant on channel %0d after a CONTROL write of %h", c, {16'd0, 8'(limits[k]), 8'd1}));
      reg_read(ADDR_CHANNEL_EN, value);
      if (value !== ENABLES_RESET)
        fail($sformatf("CHANNEL_EN reads %h after a CONTROL write of %h", value, {16'd0, 8'(limits[k]), 8'd1}));
      reg_read(ADDR_CONTROL, value);
      if (value !== {12'd0, 4'b1111, 8'(limits[k]), 8'd1})
        fail($sformatf("CONTROL reads %h after a write of %h", value, {16'd0, 8'(limits[k]), 8'd1}));
    end
    config_control(1'b1, 128);
  endtask

  // Channels 0 and 1 taken out of allocation in turn while picks run every
  // slot. ONUs 0 to 3 may use both, with a tuning time of 200 slots, so all
  // of them stay on the channel that they last used, and a grant is in
  // flight on the channel that a write disables. Each round moves them off
  // channel 1, back onto it and enables both again. Feedback deliveries
  // pause, so that the updates keep up with the reports.
  task automatic check_disable_in_traffic();
    logic [31:0] value;
    logic [31:0] fails_before;
    logic [31:0] drops_before;
    real lead;
    real lead_min;
    int  log_start;
    int  moved;
    int  found;
    int  unseen_before;
    int  feedback_id[2];
    int  feedback_size[2];
    bit [3:0] steps[3] = '{4'b1101, 4'b1110, 4'b1111};

    deliver_grants = 1'b0;
    while (deliveries.size() > 0) @(posedge clk_core);
    for (int u = 0; u < 4; u++) config_onu(u, 4'b0010, 200);
    for (int a = 0; a < 8; a++) config_alloc(a, a % 4, 8, 1'b1);
    for (int a = 0; a < 8; a++) report(a, 1200);
    cycles(100);
    for (int u = 0; u < 4; u++) config_onu(u, 4'b0011, 200);
    start_traffic(0, 8, 1, 8, 16, 0);
    cycles(200);

    lead_min = 1.0e9;
    for (int round = 0; round < 6; round++)
      foreach (steps[k]) begin
        cycles(90 + 5 * round);
        reg_stretch_ns = 1.7;
        cycles(20);
        log_start = grant_channel_log.size();
        config_enables(steps[k]);
        cycles(60);
        if (steps[k] != 4'b1111) begin
          lead = check_disabled_grants($sformatf("round %0d, enables %b", round, steps[k]), log_start, ~steps[k]);
          if (lead < lead_min) lead_min = lead;
        end
      end
    note($sformatf("channels 0 and 1 disabled 6 times each: the last grant on a disabled channel left L3 %0.2f cycles before cfg_ack at the least",
                   lead_min));
    if (lead_min > 40.0) fail("no grant was in flight on a channel while a write disabled it");

    // Every channel disabled and enabled again. Each pick after the write
    // fails and is credited, so FAIL_COUNT grows by what these rounds add.
    lead_min = 1.0e9;
    reg_read(ADDR_FAILS, fails_before);
    for (int round = 0; round < 3; round++) begin
      cycles(90 + 7 * round);
      reg_stretch_ns = 2.3;
      cycles(20);
      log_start = grant_channel_log.size();
      config_enables(4'b0000);
      cycles(60);
      lead = check_disabled_grants($sformatf("round %0d, every channel disabled", round), log_start, 4'b1111);
      if (lead < lead_min) lead_min = lead;
      reg_read(ADDR_FAILS, value);
      if (value == fails_before) fail($sformatf("round %0d: no search failure with every channel disabled", round));
      config_enables(4'b1111);
      cycles(40);
      reg_read(ADDR_FAILS, fails_before);
    end
    enables_fails = int'(fails_before);
    note($sformatf("every channel disabled 3 times: the last grant left L3 %0.2f cycles before cfg_ack at the least, FAIL_COUNT %0d",
                   lead_min, enables_fails));
    if (lead_min > 40.0) fail("no grant was in flight while a write disabled every channel");

    // Channel 1 stalled until its queue stops allocation, then disabled.
    // Its waiting words still go out. Pulses pause, so that no word is
    // dropped meanwhile.
    stop_pulses();
    reg_read(ADDR_DROPS, drops_before);
    unseen_before = unseen_drops;
    @(negedge clk_core);
    ready_manual = 1'b1;
    gnt_ready = 4'b1101;
    cycles(45);
    log_start = grant_channel_log.size();
    moved = transfers_on[1];
    config_enables(4'b1101);
    cycles(20);
    if (gnt_valid[1] !== 1'b1) fail("queued case not set up: no word waits on channel 1");
    @(negedge clk_core);
    ready_manual = 1'b0;
    cycles(60);
    moved = transfers_on[1] - moved;
    note($sformatf("channel 1 disabled with %0d words waiting, all delivered after cfg_ack", moved));
    if (moved < 2) fail($sformatf("queued case not set up: %0d words waited on channel 1, expected at least 2", moved));
    lead = check_disabled_grants("channel 1 disabled with words queued", log_start, 4'b0010);
    reg_read(ADDR_DROPS, value);
    if (value != drops_before || unseen_drops != unseen_before)
      fail($sformatf("DROP_COUNT %0d to %0d, %0d sequence numbers missing, while channel 1 was disabled",
                     drops_before, value, unseen_drops - unseen_before));
    start_pulses();

    // Feedback on the disabled channel for two of its grants, one received
    // and one missed, which is granted again on channel 0
    stop_traffic();
    wait_idle();
    found = 0;
    for (int i = grant_channel_log.size() - 1; i >= log_start && found < 2; i--)
      if (grant_channel_log[i] == 1 && (found == 0 || grant_alloc_log[i] != feedback_id[0])) begin
        feedback_id[found]   = grant_alloc_log[i];
        feedback_size[found] = int'(grant_data_log[i][29:24]) + 1;
        found++;
      end
    if (found < 2) fail("feedback case not set up: fewer than two Alloc-IDs were granted on channel 1");
    else begin
      log_start = grant_channel_log.size();
      drive_feedback(1, feedback_id[0], feedback_size[0], 1'b0);
      occupancy[feedback_id[0]] -= feedback_size[0];
      drive_feedback(1, feedback_id[1], feedback_size[1], 1'b1);
      cycles(60);
      for (int k = 0; k < 2; k++) begin
        reg_read(alloc_cfg_addr(feedback_id[k]) + 4, value);
        if (int'(value[15:0]) != model.alloc[feedback_id[k]].outstanding)
          fail($sformatf("Alloc-ID %0d outstanding %0d after feedback on disabled channel 1, model %0d",
                         feedback_id[k], value[15:0], model.alloc[feedback_id[k]].outstanding));
      end
      wait_idle();
      moved = 0;
      for (int i = log_start; i < grant_alloc_log.size(); i++)
        if (grant_alloc_log[i] == feedback_id[1]) begin
          moved++;
          if (grant_channel_log[i] != 0) fail($sformatf("missed burst of Alloc-ID %0d granted again on channel %0d",
                                                        feedback_id[1], grant_channel_log[i]));
        end
      if (moved == 0) fail($sformatf("missed burst of Alloc-ID %0d on disabled channel 1 not granted again", feedback_id[1]));
    end
    config_enables(4'b1111);
  endtask

  // Tuning entry and last grant against the model
  task automatic check_tuning(int u);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read(tune_cfg_addr(u), value);
    expected = model.read_tune_cfg(u);
    if (value[17:0] !== expected[17:0]) fail($sformatf("TUNE_CFG %0d reads %h, model %h", u, value[17:0], expected[17:0]));
    reg_read(tune_cfg_addr(u) + 4, value);
    if (expected[14] && int'(value[14:0]) != model.onu[u].last_end)
      fail($sformatf("TUNE_END %0d reads %h, model %h", u, value[14:0], model.onu[u].last_end));
  endtask

  // ==========================================================================
  // same_onu: adjacent picks for one ONU
  // ==========================================================================
  // R1: Alloc-IDs of one ONU, and one Alloc-ID with a large backlog; the
  // framer's bursts show every overlap and retune gap
  task automatic test_same_onu();
    start_block();
    start_pulses();
    config_onu(5, 4'b1111, 20);
    config_onu(6, 4'b1111, 40);
    config_onu(7, 4'b0001, 0);
    config_onu(8, 4'b1111, 5);
    config_onu(9, 4'b0110, 60);
    config_alloc(8, 5, 64, 1'b1);
    config_alloc(9, 5, 16, 1'b1);
    config_alloc(10, 5, 32, 1'b1);
    config_alloc(11, 5, 8, 1'b1);
    config_alloc(12, 7, 64, 1'b1);
    config_alloc(20, 6, 64, 1'b1);
    config_alloc(21, 8, 24, 1'b1);
    config_alloc(22, 9, 24, 1'b1);
    wait_pulses(2);

    // Last grant on channel 0 ends, channel 0 busy behind it: the pair goes
    // to channel 1 after the tuning time, back to back
    report(8, 64);
    wait_idle();
    report(12, 384);
    wait_idle();
    report(8, 64);
    report(9, 16);
    wait_idle();

    // Four Alloc-IDs of one ONU pending together
    report(8, 256);
    report(9, 64);
    report(10, 128);
    report(11, 32);
    wait_idle();

    // One Alloc-ID with a large backlog
    report(20, 1000);
    wait_idle();

    // Mixed
    report(20, 500);
    report(21, 300);
    report(8, 200);
    report(22, 300);
    report(11, 40);
    wait_idle();
    final_checks(0, 0, 0);
  endtask

  // ==========================================================================
  // idle_onu: an ONU idle for 40 frame pulses
  // ==========================================================================
  task automatic test_idle_onu();
    logic [31:0] value;
    int latency;
    int first_pulse;
    int closing;
    int old_channel;
    int log_start;
    start_block();
    start_pulses();
    config_onu(3, 4'b1111, 200);
    config_onu(4, 4'b1111, 0);
    config_onu(5, 4'b1111, 100);
    config_onu(2, 4'b1111, 200);
    config_onu(500, 4'b1111, 200);
    config_alloc(30, 3, 32, 1'b1);
    config_alloc(31, 4, 16, 1'b1);
    config_alloc(33, 5, 16, 1'b1);
    config_alloc(34, 2, 16, 1'b1);
    config_alloc(35, 500, 16, 1'b1);
    wait_pulses(2);

    // R4: ONUs 3 and 5 idle for 40 pulses, ONU 4 is granted in every frame
    report(30, 32);
    report(33, 16);
    wait_idle();
    first_pulse = pulse_count;
    while (pulse_count < first_pulse + 40) begin
      report(31, 16);
      wait_pulses(pulse_count + 1);
    end
    cycles(1500);
    reg_read(tune_cfg_addr(3), value);
    if (value[14] !== 1'b0) fail("ONU 3's end still valid after 40 pulses");
    if (value[17] !== 1'b1) fail("ONU 3's last channel lost while idle");
    wait_idle();
    occupancy[30] += 32;
    measure_latency(30, occupancy[30], "ONU idle for 40 pulses", latency);

    // S3: ONU 5's end has expired and its last channel is kept; with that
    // channel no longer allowed, its next grant carries the retune flag
    wait_idle();
    old_channel = model.onu[5].last_ch;
    if (model.onu[5].end_valid || !model.onu[5].ch_valid) fail("ONU 5's end has not expired with its channel kept");
    config_onu(5, 4'b1111 & ~(4'b0001 << old_channel), 100);
    log_start = grant_alloc_log.size();
    report(33, 16);
    wait_idle();
    if (grant_alloc_log.size() != log_start + 1 || !grant_data_log[log_start][30] || grant_channel_log[log_start] == old_channel)
      fail($sformatf("ONU 5 after expiry: expected one grant off channel %0d with the retune flag", old_channel));

    // S1: ONUs 2 and 500 end in the frame that the second pulse from here
    // closes. During that frame's sweep ONU 500 gets a job before the sweep
    // reaches its word and ONU 2 after; both ends count as invalid from the
    // pulse, and the new ends must survive the sweep.
    stop_pulses();
    wait_reopened();
    report(34, 16);
    report(35, 16);
    wait_idle();
    closing = (framer_next_index + 1) % 8;
    if (!model.onu[2].end_valid || frame_of(model.onu[2].last_end) != closing ||
        !model.onu[500].end_valid || frame_of(model.onu[500].last_end) != closing)
      fail($sformatf("S1 case not set up: ONU 2 ends at %h, ONU 500 at %h, frame %0d closes second",
                     model.onu[2].last_end, model.onu[500].last_end, closing));
    pulse_now();
    wait_reopened();
    pulse_now();
    cycles(30);
    report(35, 16);
    cycles(70);
    report(34, 16);
    wait_idle();
    wait_reopened();
    check_tuning(2);
    check_tuning(500);
    if (!model.onu[500].end_valid) fail("ONU 500's end written during the sweep is not valid in the model");
    report(35, 16);
    report(34, 16);
    wait_idle();
    check_drop_retune(1'b1);
    final_checks(0, 0, 10);
  endtask

  // ==========================================================================
  // hazard: reports, picks, credits, feedback and writes on one Alloc-ID
  // ==========================================================================
  task automatic test_hazard();
    logic [31:0] value;
    int earlier;
    start_block();
    start_pulses();
    config_onu(1, 4'b1111, 0);
    config_onu(2, 4'b1000, 0);
    config_onu(3, 4'b1000, 0);
    config_alloc(1, 1, 64, 1'b1);
    config_alloc(2, 2, 64, 1'b1);
    config_alloc(3, 3, 64, 1'b1);
    wait_pulses(2);

    // A report that counts granted data makes no new grant
    report(1, 64);
    wait_idle();
    earlier = grants_checked;
    dbru(1, 64);
    cycles(100);
    if (grants_checked != earlier) fail("report equal to the outstanding slots made a grant");
    occupancy[1] = 100;
    dbru(1, 100);
    wait_idle();
    if (grants_checked != earlier + 1) fail("report 36 slots above the outstanding ones did not make one grant");

    // Alloc-ID 2 granted once, then its only channel filled everywhere
    report(2, 64);
    wait_idle();
    stop_pulses();
    wait_reopened();
    report(3, 40000);
    wait_filled("channel 3 fill", 40000);
    config_alloc(3, 3, 64, 1'b0);
    wait_quiet(100, 5000);

    // Failing picks of Alloc-ID 2 run back to back; a write, a missed
    // feedback word and a report land on it at shifting offsets
    report(2, 128);
    for (int round = 0; round < 12; round++) begin
      fork
        config_alloc(2, 2, (round % 2) ? 32 : 64, 1'b1);
        begin
          cycles(10 + round);
          drive_feedback(3, 2, 4, 1'b1);
          cycles(round % 3);
          report(2, 4);
        end
      join
      cycles(50 + round);
    end
    config_alloc(2, 2, 64, 1'b0);
    cycles(1000);

    // Every missed word must reach the Alloc-ID word; a lost one is reported
    // once here and then taken out of the model, so the tables still compare
    reg_read(ADDR_LOST, value);
    if (value != 0) begin
      fail($sformatf("%0d of 12 feedback words for Alloc-ID 2 lost while its picks failed back to back", value));
      model.alloc[2].outstanding += 4 * int'(value);
      model.alloc[2].backlog     -= 4 * int'(value);
      lost_expected = int'(value);
    end
    final_checks(12, 32'h7fff_ffff, 0);
  endtask

  // ==========================================================================
  // report_order: a DBRu and feedback of one Alloc-ID in port order
  // ==========================================================================
  // Alloc-ID 50 (ONU 50) is granted on channel 0 alone. Alloc-IDs 52, 54 and
  // 56 share its bank and hold one-slot grants on channels 1, 2 and 3, so
  // that a burst of each can end in the same slot as Alloc-ID 50's.
  localparam int ORDER_ALLOC = 50;

  task automatic test_report_order();
    start_block();
    config_onu(ORDER_ALLOC, 4'b0001, 0);
    config_alloc(ORDER_ALLOC, ORDER_ALLOC, 64, 1'b1);
    for (int c = 1; c < 4; c++) begin
      config_onu(ORDER_ALLOC + 2 * c, 4'b0001 << c, 0);
      config_alloc(ORDER_ALLOC + 2 * c, ORDER_ALLOC + 2 * c, 1, 1'b1);
      occupancy[ORDER_ALLOC + 2 * c] = 0;
    end
    open_frames(8);
    wait_reopened();
    for (int c = 1; c < 4; c++) report(ORDER_ALLOC + 2 * c, 120);
    wait_idle();

    check_report_after_feedback();
    check_feedback_after_report();
    check_report_before_queued_word();
    final_checks(1, 32'h7fff_ffff, 0);
  endtask

  // Brings Alloc-ID 50 to the given outstanding count with no backlog:
  // bursts beyond it are received, or a DBRu of that count is granted. A
  // count that the block holds apart from the model after a wrong trial is
  // taken over first, so that it does not spoil the next trial.
  task automatic order_restore(int outstanding, bit take_over, string label);
    logic [31:0] value;
    if (take_over) begin
      wait_quiet(30, 5000);
      reg_read(alloc_cfg_addr(ORDER_ALLOC), value);
      model.alloc[ORDER_ALLOC].backlog = int'(value[31:16]);
      reg_read(alloc_cfg_addr(ORDER_ALLOC) + 4, value);
      model.alloc[ORDER_ALLOC].outstanding = int'(value[15:0]);
    end

    while (model.alloc[ORDER_ALLOC].outstanding > outstanding) begin
      int size;
      size = model.alloc[ORDER_ALLOC].outstanding - outstanding;
      if (size > 64) size = 64;
      drive_feedback(0, ORDER_ALLOC, size, 1'b0);
      cycles(SLOT_CYCLES);
    end
    if (model.alloc[ORDER_ALLOC].outstanding < outstanding || model.alloc[ORDER_ALLOC].backlog > 0) begin
      dbru(ORDER_ALLOC, outstanding);
      for (int i = 0; i < 2000 && (model.alloc[ORDER_ALLOC].outstanding != outstanding || pool.num() > 0); i++)
        @(posedge clk_core);
    end
    cycles(20);
    if (model.alloc[ORDER_ALLOC].outstanding != outstanding || model.alloc[ORDER_ALLOC].backlog != 0)
      fail($sformatf("%s: Alloc-ID %0d not brought to %0d outstanding, model holds %0d and backlog %0d", label,
                     ORDER_ALLOC, outstanding, model.alloc[ORDER_ALLOC].outstanding, model.alloc[ORDER_ALLOC].backlog));
  endtask

  // Case A. Alloc-ID 50 holds one grant of 64. Its burst's feedback word is
  // taken at edge t and a DBRu of 100 at t + delay (0 to 8), at every slot
  // phase, alone and with a word for each of Alloc-IDs 52 to 56 in edge t.
  // The 64 slots close first and the report sets a backlog of 100, which is
  // granted as 64 and 36. At delays 0 and 1 the word comes on each of the
  // four feedback buses in turn, because each bus has its own compare.
  task automatic check_report_after_feedback();
    string misses;
    int    trials;
    int    wrong;
    bit    take_over;
    misses = "";
    trials = 0;
    wrong = 0;
    take_over = 1'b0;
    for (int others = 0; others < 2; others++)
      for (int delay = 0; delay <= 8; delay++)
        for (int phase = 0; phase < 6; phase++)
          for (int bus = 0; bus < (delay <= 1 ? 4 : 1); bus++) begin
            string  label;
            string  sizes;
            longint t;
            longint ticket;
            int     log_start;
            int     count;
            int     total;
            label = $sformatf("report %0d cycles after feedback, t mod 6 = %0d, bus %0d", delay, phase, bus);
            if (others) label = {label, ", three more words"};
            order_restore(64, take_over, label);
            t = cycle + 8;
            t += (phase - t % 6 + 6) % 6;
            log_start = grant_alloc_log.size();
            before_edge(t, label);
            drive_feedback(bus, ORDER_ALLOC, 64, 1'b0);
            if (others) for (int c = 1; c < 4; c++) drive_feedback((bus + c) % 4, ORDER_ALLOC + 2 * c, 1, 1'b0);
            if (delay > 0) before_edge(t + delay, label);
            ticket = queue_dbru(ORDER_ALLOC, 100);
            wait_accepted(ticket, label);
            if (feedback_cycle[ORDER_ALLOC] != t || dbru_transfer_cycle != t + delay)
              fail($sformatf("%s: case not set up, feedback at cycle %0d and DBRu at %0d, expected %0d and %0d", label,
                             feedback_cycle[ORDER_ALLOC], dbru_transfer_cycle, t, t + delay));
            for (int i = 0; i < 300 && grant_sizes(ORDER_ALLOC, log_start, count, total) != "64, 36"; i++)
              @(posedge clk_core);
            wait_quiet(30, 5000);
            sizes = grant_sizes(ORDER_ALLOC, log_start, count, total);
            trials++;
            take_over = sizes != "64, 36";
            if (take_over) begin
              fail($sformatf("%s: Alloc-ID %0d granted %s, expected 64, 36 (outstanding 0 at the feedback, then backlog 100)",
                             label, ORDER_ALLOC, sizes));
              misses = {misses, $sformatf(" %0d/%0d/%0d%s", delay, phase, bus, others ? "+" : "")};
              wrong++;
            end
          end
    note($sformatf("report after feedback: %0d of %0d trials granted other than 64 and 36 (delay/t mod 6/bus, + with three more words):%s",
                   wrong, trials, misses));
  endtask

  // Case B. Alloc-ID 2 of ONU 70, which may use no channel, fails at every
  // pick, and its credits keep the even bank busy. Alloc-ID 50 holds two
  // grants of 64. The first burst's word comes at t, a word for each of
  // Alloc-IDs 52 to 56 at t + 198, a DBRu of 64 at t + 200 while the second
  // burst is still at the ONU, and the second burst's word some slots later.
  // The report comes first, so it leaves no backlog and nothing is granted.
  task automatic check_feedback_after_report();
    string misses;
    int    trials;
    int    wrong;
    bit    take_over;
    misses = "";
    trials = 0;
    wrong = 0;
    take_over = 1'b0;
    config_onu(70, 4'b0000, 0);
    config_alloc(2, 70, 64, 1'b1);
    dbru(2, 640);
    for (int spacing = 28; spacing <= 80; spacing += 4)
      for (int phase = 0; phase < 3; phase++) begin
        string  label;
        string  sizes;
        longint t;
        longint ticket;
        int     residue;
        int     log_start;
        int     count;
        int     total;
        residue = (2 * phase + spacing / 4) % 6;
        label = $sformatf("feedback %0d cycles after a report, t mod 6 = %0d", spacing, residue);
        order_restore(128, take_over, label);
        t = cycle + 8;
        t += (residue - t % 6 + 6) % 6;
        before_edge(t, label);
        drive_feedback(0, ORDER_ALLOC, 64, 1'b0);
        before_edge(t + 198, label);
        for (int c = 1; c < 4; c++) drive_feedback(c, ORDER_ALLOC + 2 * c, 1, 1'b0);
        before_edge(t + 200, label);
        log_start = grant_alloc_log.size();
        ticket = queue_dbru(ORDER_ALLOC, 64);
        before_edge(t + 200 + spacing, label);
        drive_feedback(0, ORDER_ALLOC, 64, 1'b0);
        wait_accepted(ticket, label);
        cycles(100);
        if (dbru_transfer_cycle != t + 200 || feedback_cycle[ORDER_ALLOC] != t + 200 + spacing)
          fail($sformatf("%s: case not set up, DBRu at cycle %0d and feedback at %0d, expected %0d and %0d", label,
                         dbru_transfer_cycle, feedback_cycle[ORDER_ALLOC], t + 200, t + 200 + spacing));
        sizes = grant_sizes(ORDER_ALLOC, log_start, count, total);
        trials++;
        take_over = count != 0;
        if (take_over) begin
          fail($sformatf("%s: Alloc-ID %0d granted %s, expected no grant (backlog 0 at the report, then outstanding 0)",
                         label, ORDER_ALLOC, sizes));
          misses = {misses, $sformatf(" %0d/%0d", spacing, residue)};
          wrong++;
        end
      end
    note($sformatf("feedback after a report: %0d of %0d trials made a grant (spacing/t mod 6):%s", wrong, trials, misses));

    config_alloc(2, 70, 64, 1'b0);
    cycles(200);
    check_account(2, 640, 0, "Alloc-ID 2 after its failing picks");
    order_restore(0, take_over, "end of the report order cases");
  endtask

  // Case C. Alloc-ID 50 holds two grants of 64. The first burst's word comes
  // on bus b + 1 at t, the edge of a DBRu of 64, and the second burst's word
  // on bus b at t + 2, behind one word for an odd Alloc-ID (51 to 57). Each
  // other bus carries three such words from t + 1. The odd bank takes them
  // one an update (6 cycles), and the round robin serves the newer word of
  // Alloc-ID 50 after seven of them, about 40 cycles after the DBRu. Each
  // trial moves the queue of bus b by three words, so that over four trials
  // that word lies in every entry.
  //
  // The DBRu waits for the older word only (Interface Specification, section
  // 7.4), and the even bank has no other word, write or credit. The older
  // word takes the even bank's next update and the DBRu the one after,
  // because the newer word gives its turn to it. With up to 3 cycles into
  // the feedback register, two updates of 6 cycles and 3 for the write and
  // the register's flag (Design Specification, section 5.3), req_ready must
  // be back within 18 cycles of the DBRu, and the report leaves no backlog.
  localparam int ORDER_READY_BOUND = 18;

  task automatic check_report_before_queued_word();
    string misses;
    int    trials;
    int    wrong;
    int    longest;
    bit    take_over;
    misses = "";
    trials = 0;
    wrong = 0;
    longest = 0;
    take_over = 1'b0;
    for (int bus = 0; bus < 4; bus++)
      for (int trial = 0; trial < 4; trial++) begin
        string  label;
        string  sizes;
        longint t;
        longint ticket;
        int     residue;
        int     log_start;
        int     count;
        int     total;
        int     held;
        residue = (4 * bus + trial) % 6;
        label = $sformatf("report before its word on bus %0d, trial %0d, t mod 6 = %0d", bus, trial, residue);
        drive_feedback(bus, 51 + 2 * trial, 1, 1'b0);
        order_restore(128, take_over, label);
        t = cycle + 8;
        t += (residue - t % 6 + 6) % 6;
        log_start = grant_alloc_log.size();
        before_edge(t, label);
        ticket = queue_dbru(ORDER_ALLOC, 64);
        drive_feedback((bus + 1) % 4, ORDER_ALLOC, 64, 1'b0);
        before_edge(t + 1, label);
        for (int c = 0; c < 4; c++)
          for (int i = 0; i < (c == bus ? 1 : 3); i++) drive_feedback(c, 51 + 2 * ((c + i) % 4), 1, 1'b0);
        drive_feedback(bus, ORDER_ALLOC, 64, 1'b0);
        wait_accepted(ticket, label);
        while (req_ready !== 1'b1 && cycle < t + 400) @(negedge clk_core);
        held = int'(cycle - dbru_transfer_cycle);
        if (held > longest) longest = held;
        cycles(10);
        if (dbru_transfer_cycle != t || feedback_cycle[ORDER_ALLOC] != t + 2)
          fail($sformatf("%s: case not set up, DBRu at cycle %0d and newer word at %0d, expected %0d and %0d", label,
                         dbru_transfer_cycle, feedback_cycle[ORDER_ALLOC], t, t + 2));
        wait_quiet(30, 5000);
        sizes = grant_sizes(ORDER_ALLOC, log_start, count, total);
        trials++;
        take_over = count != 0;
        if (held > ORDER_READY_BOUND || take_over) begin
          fail($sformatf("%s: req_ready back %0d cycles after the DBRu (bound %0d), Alloc-ID %0d granted %s, expected none",
                         label, held, ORDER_READY_BOUND, ORDER_ALLOC, count ? sizes : "nothing"));
          misses = {misses, $sformatf(" %0d/%0d", bus, trial)};
          wrong++;
        end
      end
    note($sformatf("report before its word: %0d of %0d trials held req_ready over %0d cycles or made a grant, longest %0d (bus/trial):%s",
                   wrong, trials, ORDER_READY_BOUND, longest, misses));
    order_restore(0, take_over, "end of the report before its word");
  endtask

  // ==========================================================================
  // frame_order: a pulse out of order on the W edge of a job that fills a row
  // ==========================================================================
  // Frame N+1 is full on channel 0 and ONU 61 holds row 0 of frame N+2 up to
  // slot 191. Its job for the last 64 slots of that row meets a pulse for
  // frame N+3 on its W edge. Every full bit clears at that pulse, and the row
  // filled by this job gets none, because its position was taken before the
  // pulse. ONU 62 then has no last grant, so it starts at slot 0 of the first
  // allocatable frame, N+5.
  task automatic test_frame_order();
    longint sent;
    int     delta;
    int     pulse_edge;
    int     first_next;
    int     skipped;
    int     expected_start;
    int     log_start;
    start_block();
    for (int k = 0; k < 3; k++) begin
      config_onu(60 + k, 4'b0001, 0);
      config_alloc(60 + k, 60 + k, 64, 1'b1);
    end
    open_frames(8);
    wait_reopened();
    first_next = framer_next_index;

    // Frame N+1 full on channel 0
    report(60, 4096);
    wait_idle();

    // Latency of one job on the idle block, from the same slot phase as the
    // timed one; the W edge is five edges before valid rises
    wait_cycle_mod(3, 0);
    offer_cycle_of[61] = -1;
    report(61, 64);
    sent = dbru_transfer_cycle;
    wait_idle();
    delta = int'(offer_cycle_of[61] - sent);
    report(61, 128);
    wait_idle();
    if (!model.onu[61].end_valid || model.onu[61].last_end != ((first_next + 2) % 8) * FRAME_SLOTS + 191)
      fail($sformatf("frame_order setup: ONU 61 ends at %h, expected slot 191 of frame %0d",
                     model.onu[61].last_end, (first_next + 2) % 8));

    // Last 64 slots of the row, pulse for frame N+3 on the job's W edge
    while (cycle - last_pulse_cycle < PULSE_SPACING + 2) @(posedge clk_core);
    skipped = (first_next + 3) % 8;
    wait_cycle_mod(3, 0);
    offer_cycle_of[61] = -1;
    report(61, 64);
    pulse_edge = int'(dbru_transfer_cycle) + delta - 6;
    while (cycle < pulse_edge - 1) @(posedge clk_core);
    @(negedge clk_core);
    gnt_frame_index = skipped[2:0];
    gnt_frame_start = 1'b1;
    @(negedge clk_core);
    gnt_frame_start = 1'b0;
    wait_idle();
    if (offer_cycle_of[61] - last_pulse_cycle != 6)
      fail($sformatf("frame_order: pulse at cycle %0d, grant offered at %0d, not on the job's W edge",
                     last_pulse_cycle, offer_cycle_of[61]));
    if (model.onu[61].last_end != ((first_next + 2) % 8) * FRAME_SLOTS + 255)
      fail($sformatf("frame_order: ONU 61 ends at %h, not at the end of row 0", model.onu[61].last_end));

    // First grant of ONU 62
    log_start = grant_alloc_log.size();
    report(62, 64);
    wait_idle();
    expected_start = ((first_next + 5) % 8) * FRAME_SLOTS;
    if (grant_alloc_log.size() != log_start + 1 || grant_channel_log[log_start] != 0 ||
        int'(grant_data_log[log_start][23:9]) != expected_start)
      fail($sformatf("frame_order: ONU 62 expected one grant at %h on channel 0", expected_start));
    final_checks(0, 0, 0);
  endtask

  // ==========================================================================
  // frame_retry: a window chosen in the frame that a pulse out of order closes
  // ==========================================================================
  // ONU 80 is alone on channel 1, and Alloc-ID 80 asks for 26 slots. Its
  // earliest run lies in frame F, right after its grant of the trial before,
  // which is in the first allocatable frame. Twice its grants for Alloc-ID 81
  // fill the channel first, so that F lies two and then three frames after
  // the next frame to close. The pulse for frame F comes 3 to 6 edges after
  // the DBRu, at each slot phase, so that the window is chosen in F before
  // the pulse and searched after it. The job must search on and be granted
  // in the earliest run of the frames that are still allocatable, without a
  // search failure.
  //
  // Frames that a pulse skips keep their grants, so only two trials fill
  // the channel, and every F occurs over the twelve trials.
  task automatic test_frame_retry();
    string misses;
    string dropped;
    int    wrong;
    if (model.open != 8'hFF) begin
      start_block();
      open_frames(8);
    end
    config_onu(80, 4'b0010, 0);
    config_alloc(80, 80, 64, 1'b1);
    config_alloc(81, 80, 64, 1'b1);
    occupancy[81] = 0;
    wait_reopened();

    wrong = 0;
    misses = "";
    dropped = "";
    for (int trial = 0; trial < 12; trial++) begin
      string       label;
      logic [31:0] fails_before;
      logic [31:0] drops_before;
      logic [31:0] value;
      pick_t       pick;
      pick_t       expected;
      longint      pulse_edge;
      longint      ticket;
      int          lead;
      int          phase;
      int          frame;
      int          log_start;
      int          granted;
      bit          placed;

      lead   = 3 + trial % 4;
      phase  = trial / 4;
      frame  = (model.next_close + ((trial == 6) ? 2 : (trial == 11) ? 3 : 1)) % 8;
      label  = $sformatf("frame retry: pulse for frame %0d (next to close %0d) %0d edges after the DBRu, pulse mod 3 = %0d",
                         frame, model.next_close, lead, phase);

      // ONU 80's grants up to slot 511 of frame F
      placed = 1'b0;
      for (int step = 0; step < 4 && !placed; step++) begin
        int target;
        pick = model.search(26, model.current_view(80));
        if (!pick.found) break;
        if (frame_of(pick.start) == frame) placed = 1'b1;
        else begin
          target = model.position(frame * FRAME_SLOTS + 512, model.next_close);
          if (target <= model.position(pick.start, model.next_close)) break;
          report(81, target - model.position(pick.start, model.next_close));
          wait_idle();
        end
      end
      if (!placed) begin
        fail($sformatf("%s: case not set up, ONU 80's earliest run of 26 lies at %h", label, pick.start));
        continue;
      end

      reg_read(ADDR_FAILS, fails_before);
      reg_read(ADDR_DROPS, drops_before);
      log_start = grant_alloc_log.size();
      pulse_edge = cycle + 30;
      if (pulse_edge < last_pulse_cycle + PULSE_SPACING + 2) pulse_edge = last_pulse_cycle + PULSE_SPACING + 2;
      pulse_edge += (phase - pulse_edge % 3 + 3) % 3;
      before_edge(pulse_edge - lead, label);
      ticket = queue_dbru(80, model.alloc[80].outstanding + 26);
      pulse_at(pulse_edge, frame);
      if (dbru_transfer_cycle != pulse_edge - lead)
        fail($sformatf("%s: case not set up, DBRu at cycle %0d, pulse at %0d", label, dbru_transfer_cycle, pulse_edge));
      expected = model.search(26, model.current_view(80));
      wait_accepted(ticket, label);
      wait_idle();
      wait_reopened();

      // A job whose run lies in the closed frame may be credited as a drop
      // and picked again
      reg_read(ADDR_DROPS, value);
      if (value != drops_before) dropped = {dropped, $sformatf(" %0d/%0d/%0d", frame, lead, phase)};
      reg_read(ADDR_FAILS, value);
      granted = 0;
      for (int i = log_start; i < grant_alloc_log.size(); i++)
        if (grant_alloc_log[i] == 80) begin
          granted++;
          if (grant_channel_log[i] != expected.channel || int'(grant_data_log[i][23:9]) != expected.start)
            fail($sformatf("%s: granted on channel %0d at %h, the earliest run is on channel %0d at %h", label,
                           grant_channel_log[i], grant_data_log[i][23:9], expected.channel, expected.start));
        end
      if (granted != 1) fail($sformatf("%s: %0d grants for Alloc-ID 80, expected 1", label, granted));
      if (value != fails_before) begin
        fail($sformatf("%s: FAIL_COUNT rose by %0d, though the allocatable frames hold a run", label,
                       value - fails_before));
        misses = {misses, $sformatf(" %0d/%0d/%0d", frame, lead, phase)};
        wrong++;
      end
    end
    note($sformatf("frame retry: %0d of 12 trials counted a search failure (frame/lead/pulse mod 3):%s", wrong, misses));
    note($sformatf("frame retry: trials whose job was dropped and picked again:%s", dropped));
    final_checks(0, 0, 12);
  endtask

  // ==========================================================================
  // close_retune: grants of an ONU issued while its voided words wait
  // ==========================================================================
  // ONU 31 is alone on one channel with a tuning time of 40 slots. Its eight
  // grants of 64 slots for frame N + 1 are held on that channel (one offered,
  // seven queued) when the pulse for N + 1 closes it. Its credits return its
  // backlog, so it is granted again in the frame after N + 2 while its voided
  // words still wait to leave the queue. Alloc-IDs 2 and 4, whose ONU may use
  // no channel, fail at every pick, and the 640 one-slot grants of ONUs 40 to
  // 43 are closed at one feedback word a slot on every channel, all in the
  // even bank with Alloc-ID 6, so the drop credits get few updates.
  //
  // The first grant of ONU 31 after the close carries the retune flag. It is
  // then ONU 31's last grant, and the later drops leave it (Interface
  // Specification, section 6), so each later grant on the channel carries no
  // flag and starts right after the end of the one before it (section 5.4).
  // Every channel keeps its own queue and drop logic, so the case is run on
  // each of them.
  localparam int CLOSE_SIZE    = 64;
  localparam int CLOSE_GRANTS  = 12;
  localparam int CLOSE_TUNE    = 40;

  task automatic test_close_retune(int channel);
    logic [31:0] value;
    logic [31:0] drops_before;
    logic [31:0] grants_before;
    logic [31:0] drops_seen;
    longint pulse_cycle;
    int closing;
    int log_start;
    int after_close[$];
    int previous_end;
    string steps;
    start_block();
    for (int c = 0; c < 4; c++) config_onu(40 + c, 4'b0001 << c, 0);
    for (int k = 0; k < 32; k++) begin
      config_alloc(100 + 2 * k, 40 + k % 4, 1, 1'b1);
      occupancy[100 + 2 * k] = 0;
    end
    occupancy[2] = 0;
    occupancy[4] = 0;
    occupancy[6] = 0;
    config_onu(31, 4'b0001 << channel, CLOSE_TUNE);
    config_alloc(6, 31, CLOSE_SIZE, 1'b1);
    config_onu(30, 4'b0000, 0);
    config_alloc(2, 30, 64, 1'b1);
    config_alloc(4, 30, 64, 1'b1);
    open_frames(8);
    wait_reopened();
    closing = (model.next_close + 1) % 8;

    // Grants to be closed by feedback
    log_start = grant_alloc_log.size();
    for (int k = 0; k < 32; k++) report(100 + 2 * k, 20);
    wait_idle();
    if (grant_alloc_log.size() - log_start != 640)
      fail($sformatf("close retune on channel %0d: %0d one-slot grants, expected 640", channel, grant_alloc_log.size() - log_start));
    order_grants(log_start);

    // Eight grants of ONU 31 held on its channel
    reg_read(ADDR_GRANTS, grants_before);
    @(negedge clk_core);
    ready_manual = 1'b1;
    gnt_ready = 4'b1111 & ~(4'b0001 << channel);
    log_start = grant_alloc_log.size();
    report(6, CLOSE_GRANTS * CLOSE_SIZE);
    cycles(300);
    reg_read(ADDR_GRANTS, value);
    if (value - grants_before != 8 || gnt_valid[channel] !== 1'b1 ||
        int'(gnt_data[channel][8:0]) != 6 || int'(gnt_data[channel][23:21]) != closing)
      fail($sformatf("close retune on channel %0d: case not set up, %0d grants held, channel %0d offers %h, expected 8 of Alloc-ID 6 in frame %0d", channel,
                     value - grants_before, channel, gnt_data[channel], closing));
    pulse_now();
    pulse_cycle = last_pulse_cycle + 2100;

    // Feedback from P - 100, failing picks from P - 400
    close_phase = '{0, 0, 0, 0};
    fork
      close_in_order(pulse_cycle - 100);
    join_none
    reg_read(ADDR_DROPS, drops_before);
    while (cycle < pulse_cycle - 400) @(posedge clk_core);
    report(2, 640);
    report(4, 640);
    pulse_at(pulse_cycle, closing);
    fork
      begin
        while (cycle < pulse_cycle + 400) @(posedge clk_core);
        @(negedge clk_core);
        gnt_ready = 4'b1111;
      end
    join_none

    // DROP_COUNT as the register port sees it, one read every ten clk_reg
    // cycles. Each voided word waits for its credit, which failure credits
    // pass at most once, so it leaves within REPORT_WAIT_LIMIT cycles of the
    // one before it, as a DBRu does.
    steps = "";
    drops_seen = 0;
    while (drops_seen < 8 && cycle < pulse_cycle + 4000) begin
      reg_read(ADDR_DROPS, value);
      if (value - drops_before != drops_seen) begin
        drops_seen = value - drops_before;
        steps = {steps, $sformatf(" %0d by P + %0d,", drops_seen, reg_ack_cycle - pulse_cycle)};
      end
    end
    note($sformatf("close retune on channel %0d: DROP_COUNT after the pulse at cycle %0d:%s", channel, pulse_cycle, steps));
    if (drops_seen != 8)
      fail($sformatf("close retune on channel %0d: DROP_COUNT rose by %0d by P + 4,000, expected 8", channel, drops_seen));
    else if (reg_ack_cycle - pulse_cycle > 8 * REPORT_WAIT_LIMIT + 100)
      fail($sformatf("close retune on channel %0d: the eighth voided word was counted only by P + %0d, over %0d cycles a word while failure credits of the same bank wait", channel,
                     reg_ack_cycle - pulse_cycle, REPORT_WAIT_LIMIT));

    while (close_left > 0) @(posedge clk_core);
    cycles(200);
    reg_read(ADDR_LOST, value);
    if (value !== 32'h0) fail($sformatf("close retune on channel %0d: LOST_COUNT %0d at one word a slot on each channel", channel, value));
    config_alloc(2, 30, 64, 1'b0);
    config_alloc(4, 30, 64, 1'b0);
    wait_idle();
    @(negedge clk_core);
    ready_manual = 1'b0;

    // ONU 31 after the close
    for (int i = log_start; i < grant_alloc_log.size(); i++)
      if (grant_alloc_log[i] == 6 && int'(grant_data_log[i][23:21]) != closing) after_close.push_back(i);
    if (after_close.size() != CLOSE_GRANTS)
      fail($sformatf("close retune on channel %0d: %0d grants of ONU 31 after the close, expected %0d", channel, after_close.size(), CLOSE_GRANTS));
    foreach (after_close[j]) begin
      int i;
      int start;
      i = after_close[j];
      start = int'(grant_data_log[i][23:9]);
      note($sformatf("close retune on channel %0d: ONU 31 grant seq %0d at slot %0d, size %0d, retune %0d, offered at P + %0d", channel,
                     grant_data_log[i][47:40], start, int'(grant_data_log[i][29:24]) + 1, grant_data_log[i][30],
                     grant_offered_log[i] - pulse_cycle));
      if (j == 0) begin
        if (!grant_data_log[i][30])
          fail($sformatf("close retune on channel %0d: ONU 31's first grant after the close (seq %0d at slot %0d) has no retune flag", channel,
                         grant_data_log[i][47:40], start));
      end else begin
        if (grant_data_log[i][30])
          fail($sformatf("close retune on channel %0d: ONU 31's grant seq %0d at slot %0d carries the retune flag, though its last grant, issued after the close, is on the same channel", channel,
                         grant_data_log[i][47:40], start));
        if (grant_channel_log[i] != channel || start != previous_end + 1)
          fail($sformatf("close retune on channel %0d: ONU 31's grant seq %0d starts at slot %0d on channel %0d, %0d slots after the end of its grant before it, expected right after it on channel %0d", channel,
                         grant_data_log[i][47:40], start, grant_channel_log[i], start - previous_end - 1, channel));
      end
      previous_end = start + int'(grant_data_log[i][29:24]);
    end
    final_checks(1, 32'h7fff_ffff, 8);
  endtask

  // ==========================================================================
  // Drops that outlast a close: a voided word that leaves late
  // ==========================================================================
  // The load of close_retune slows the drops: one-slot grants of ONUs 40 to 43
  // closed by feedback on every channel, and Alloc-IDs 2 and 4, which fit
  // nowhere, all in the even bank. Here the feedback words come at the slot
  // rate itself (27 and 28 cycles apart in turn, as one-slot bursts end), and
  // ALLOC_CFG writes of Alloc-ID 4 take the bank turns that feedback leaves
  // ahead of the drop credits (Interface Specification, section 7.4).
  //
  // Every stream is held when the grants of frame F are issued. Channels 0
  // to 2 offer a word of ONUs 44 to 46 with four more queued, and channel 3
  // offers a word of ONU 47 with one more and D, the word of ONU 31 on
  // Alloc-ID 6, queued behind it. Every queue keeps four free entries, so
  // allocation goes on. Drops leave offered words first and then by channel,
  // so D is the last of the 18 to leave. After the pulse for F, ONU 31 is
  // granted N1 and N2 on Alloc-ID 7, which queue behind D, and D's credit
  // gives N3 once D has left. Channel 3 pauses until D has left, so N1 is
  // offered right after it.
  localparam int SLOW_ONU      = 31;
  localparam int SLOW_CHANNEL  = 3;
  localparam int SLOW_PROBE    = 48;
  localparam int SLOW_PROBE_ID = 9;

  int slow_ahead_ids[4] = '{10, 12, 14, 16};

  // Grants closed in issue order, one feedback word a slot on each channel
  task automatic close_at_slot_rate(longint start);
    int next[4] = '{0, 0, 0, 0};
    while (cycle < start) @(posedge clk_core);
    while (close_left > 0) begin
      for (int c = 0; c < 4; c++)
        if (next[c] < close_order[c].size() && cycle >= start + (55 * next[c] + 1) / 2) begin
          int i;
          i = close_order[c][next[c]];
          drive_feedback(c, grant_alloc_log[i], int'(grant_data_log[i][29:24]) + 1, 1'b0);
          next[c]++;
          close_left--;
        end
      @(posedge clk_core);
    end
  endtask

  task automatic slow_drop_case(bit second_close);
    string       label;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] drops_before;
    logic [31:0] drops_seen;
    logic [31:0] grants_before;
    longint      pulse_cycle;
    longint      second_pulse;
    longint      waiting_read;
    longint      checkpoint;
    longint      left_by;
    int          closing;
    int          voided;
    int          log_start;
    int          onu_grants[$];
    int          previous_end;
    int          reopened_index;

    label = second_close ? "close before drop" : "reopen after drop";
    start_block();

    // Reports count from zero, whatever earlier cases of the run left
    foreach (slow_ahead_ids[c]) occupancy[slow_ahead_ids[c]] = 0;
    occupancy[2] = 0;
    occupancy[4] = 0;
    occupancy[6] = 0;
    occupancy[7] = 0;
    occupancy[SLOW_PROBE_ID] = 0;

    for (int c = 0; c < 4; c++) config_onu(40 + c, 4'b0001 << c, 0);
    for (int k = 0; k < 32; k++) begin
      config_alloc(100 + 2 * k, 40 + k % 4, 1, 1'b1);
      occupancy[100 + 2 * k] = 0;
    end
    config_onu(30, 4'b0000, 0);
    config_alloc(2, 30, 64, 1'b1);
    config_alloc(4, 30, 64, 1'b1);
    for (int c = 0; c < 4; c++) begin
      config_onu(44 + c, 4'b0001 << c, 0);
      config_alloc(slow_ahead_ids[c], 44 + c, 16, 1'b1);
    end
    config_onu(SLOW_ONU, 4'b0001 << SLOW_CHANNEL, 40);
    config_alloc(6, SLOW_ONU, 64, 1'b1);
    config_alloc(7, SLOW_ONU, 64, 1'b1);
    open_frames(8);
    wait_reopened();
    closing = (model.next_close + 1) % 8;

    // Grants to be closed by feedback
    log_start = grant_alloc_log.size();
    for (int k = 0; k < 32; k++) report(100 + 2 * k, 20);
    wait_idle();
    if (grant_alloc_log.size() - log_start != 640)
      fail($sformatf("%s: %0d one-slot grants, expected 640", label, grant_alloc_log.size() - log_start));
    order_grants(log_start);

    // Words of frame F held in the queues, four queued at most on a channel
    reg_read(ADDR_GRANTS, grants_before);
    @(negedge clk_core);
    ready_manual = 1'b1;
    gnt_ready = 4'b0000;
    report(slow_ahead_ids[3], 32);
    cycles(20);
    report(6, 64);
    cycles(20);
    for (int c = 0; c < 3; c++) report(slow_ahead_ids[c], 80);
    cycles(200);
    reg_read(ADDR_GRANTS, value);
    voided = int'(value - grants_before);
    note($sformatf("%s: %0d words of frame %0d held, D the last of them", label, voided, closing));
    if (voided != 18) fail($sformatf("%s: case not set up, %0d words held, expected 18", label, voided));
    for (int c = 0; c < 4; c++)
      if (gnt_valid[c] !== 1'b1 || int'(gnt_data[c][23:21]) != closing || int'(gnt_data[c][8:0]) != slow_ahead_ids[c])
        fail($sformatf("%s: case not set up, channel %0d offers %h, expected a word of Alloc-ID %0d in frame %0d",
                       label, c, gnt_data[c], slow_ahead_ids[c], closing));
    for (int c = 0; c < 4; c++) config_alloc(slow_ahead_ids[c], 44 + c, 16, 1'b0);
    pulse_now();
    pulse_cycle = last_pulse_cycle + PULSE_SPACING + 50;

    // Feedback from P - 100, failing picks from P - 400
    fork
      close_at_slot_rate(pulse_cycle - 100);
    join_none
    reg_read(ADDR_DROPS, drops_before);
    while (cycle < pulse_cycle - 400) @(posedge clk_core);
    report(2, 640);
    report(4, 640);
    log_start = grant_alloc_log.size();
    second_pulse = -1;
    offer_cycle_of[7] = -1;
    gaps_held = 1'b1;
    pulse_at(pulse_cycle, closing);
    fork
      begin
        cycles(50);
        report(7, 2 * 64);
      end
      if (second_close) begin
        pulse_at(pulse_cycle + PULSE_SPACING + 2, (closing + 1) % 8);
        second_pulse = last_pulse_cycle;
      end
      begin
        while (cycle < pulse_cycle + 400) @(posedge clk_core);
        @(negedge clk_core);
        gnt_ready = 4'b1111;
      end
    join_none

    // ALLOC_CFG writes keep the bank busy until D has left. Without a second
    // pulse, one check past the time at which a frame without drops reopens
    // must find D still waiting and frame F still closed in STATUS. With
    // one, DROP_COUNT is read as the pulse passes.
    checkpoint = pulse_cycle + (second_close ? PULSE_SPACING + 4 : 1700);
    waiting_read = -1;
    while (offer_cycle_of[7] < 0 && cycle < pulse_cycle + 12000) begin
      if (waiting_read < 0 && cycle >= checkpoint) begin
        waiting_read = cycle;
        if (!second_close) reg_read(ADDR_STATUS, status);
        reg_read(ADDR_DROPS, value);
        drops_seen = value - drops_before;
        if (second_close)
          note($sformatf("%s: from P + %0d, DROP_COUNT shows %0d of %0d drops", label, waiting_read - pulse_cycle,
                         drops_seen, voided));
        else begin
          note($sformatf("%s: from P + %0d, STATUS open %b, DROP_COUNT shows %0d of %0d drops", label,
                         waiting_read - pulse_cycle, status[15:8], drops_seen, voided));
          if (drops_seen >= voided)
            fail($sformatf("%s: case not set up, every voided word had left by P + %0d", label, waiting_read - pulse_cycle));
          else if (status[8 + closing])
            fail($sformatf("%s: frame %0d open in STATUS at P + %0d, while %0d of its voided words wait", label, closing,
                           waiting_read - pulse_cycle, voided - drops_seen));
        end
      end else if (waiting_read >= 0 || cycle + 150 < checkpoint) begin
        config_alloc(4, 30, 64, 1'b1);
      end else begin
        @(posedge clk_core);
      end
    end
    left_by = offer_cycle_of[7];
    if (left_by < 0) fail($sformatf("%s: no grant of ONU %0d offered by P + 12,000", label, SLOW_ONU));
    note($sformatf("%s: D left at about P + %0d, where N1 is offered on channel %0d", label, left_by - pulse_cycle,
                   SLOW_CHANNEL));
    if (waiting_read < 0 || waiting_read >= left_by)
      fail($sformatf("%s: case not set up, D left at P + %0d, before P + %0d", label, left_by - pulse_cycle,
                     checkpoint - pulse_cycle));
    // N1 is offered at the edge at which D leaves, because nothing else is
    // queued ahead of it (Interface Specification, section 3.2)
    if (second_close) begin
      if (second_pulse < 0 || second_pulse >= left_by)
        fail($sformatf("%s: case not set up, the pulse for frame %0d did not come before D left", label, (closing + 1) % 8));
      else
        note($sformatf("%s: pulse for frame %0d at P + %0d", label, (closing + 1) % 8, second_pulse - pulse_cycle));
    end
    cycles(300);
    gaps_held = 1'b0;
    reg_read(ADDR_DROPS, value);
    if (value - drops_before != voided)
      fail($sformatf("%s: DROP_COUNT rose by %0d, expected %0d", label, value - drops_before, voided));
    if (!second_close) begin
      reg_read(ADDR_STATUS, status);
      if (!status[8 + closing])
        fail($sformatf("%s: frame %0d still closed in STATUS at P + %0d, after its voided words left", label, closing,
                       reg_ack_cycle - pulse_cycle));
    end

    while (close_left > 0) @(posedge clk_core);
    cycles(200);
    reg_read(ADDR_LOST, value);
    if (value !== 32'h0) fail($sformatf("%s: LOST_COUNT %0d at one feedback word a slot on each channel", label, value));
    config_alloc(2, 30, 64, 1'b0);
    config_alloc(4, 30, 64, 1'b0);
    wait_idle();

    // Frame F takes grants again, once the frames ahead of it are full for
    // ONU 48 on channel 2, and took none while D waited
    if (!second_close) begin
      config_onu(SLOW_PROBE, 4'b0100, 0);
      config_alloc(SLOW_PROBE_ID, SLOW_PROBE, 64, 1'b1);
      report(SLOW_PROBE_ID, 7 * FRAME_SLOTS);
      wait_idle();
      reopened_index = -1;
      for (int i = log_start; i < grant_alloc_log.size(); i++)
        if (int'(grant_data_log[i][23:21]) == closing && grant_offered_log[i] > pulse_cycle) begin
          if (grant_offered_log[i] <= left_by)
            fail($sformatf("%s: grant seq %0d of Alloc-ID %0d lies in frame %0d, offered at P + %0d while D still waited",
                           label, grant_data_log[i][47:40], grant_alloc_log[i], closing, grant_offered_log[i] - pulse_cycle));
          if (reopened_index < 0) reopened_index = i;
        end
      if (reopened_index < 0)
        fail($sformatf("%s: no grant in frame %0d after D left", label, closing));
      else begin
        note($sformatf("%s: first grant in frame %0d is for Alloc-ID %0d at slot %h, offered at P + %0d", label, closing,
                       grant_alloc_log[reopened_index], grant_data_log[reopened_index][23:9],
                       grant_offered_log[reopened_index] - pulse_cycle));
        if (grant_alloc_log[reopened_index] != SLOW_PROBE_ID || int'(grant_data_log[reopened_index][23:9]) != closing * FRAME_SLOTS)
          fail($sformatf("%s: first grant in frame %0d is for Alloc-ID %0d at %h, expected ONU %0d's at its first slot",
                         label, closing, grant_alloc_log[reopened_index], grant_data_log[reopened_index][23:9], SLOW_PROBE));
      end
    end
    @(negedge clk_core);
    ready_manual = 1'b0;

    // ONU 31 after the close: N1 carries the retune flag, and every later
    // grant follows its last grant on the same channel without one, also
    // after D has left (Interface Specification, section 6). After a second
    // pulse the frame of N2 is the next to close, so N3 opens the frame
    // after it.
    for (int i = log_start; i < grant_alloc_log.size(); i++)
      if (grant_alloc_log[i] == 6 || grant_alloc_log[i] == 7) onu_grants.push_back(i);
    if (onu_grants.size() != 3)
      fail($sformatf("%s: %0d grants of ONU %0d after the close, expected 3", label, onu_grants.size(), SLOW_ONU));
    foreach (onu_grants[j]) begin
      int i;
      int start;
      i = onu_grants[j];
      start = int'(grant_data_log[i][23:9]);
      note($sformatf("%s: ONU %0d grant seq %0d Alloc-ID %0d at slot %h, retune %0d, offered at P + %0d", label, SLOW_ONU,
                     grant_data_log[i][47:40], grant_alloc_log[i], start, grant_data_log[i][30],
                     grant_offered_log[i] - pulse_cycle));
      if (j == 0) begin
        if (!grant_data_log[i][30])
          fail($sformatf("%s: ONU %0d's first grant after the close has no retune flag", label, SLOW_ONU));
      end else begin
        int expected;
        expected = previous_end + 1;
        if (second_close && grant_alloc_log[i] == 6 && frame_of(previous_end) == (closing + 2) % 8)
          expected = ((closing + 3) % 8) * FRAME_SLOTS;
        if (grant_data_log[i][30])
          fail($sformatf("%s: ONU %0d's grant seq %0d of Alloc-ID %0d carries the retune flag, though its last grant lies in a later frame on the same channel",
                         label, SLOW_ONU, grant_data_log[i][47:40], grant_alloc_log[i]));
        if (grant_channel_log[i] != SLOW_CHANNEL || start != expected)
          fail($sformatf("%s: ONU %0d's grant seq %0d starts at %h on channel %0d, expected %h on channel %0d", label,
                         SLOW_ONU, grant_data_log[i][47:40], start, grant_channel_log[i], expected, SLOW_CHANNEL));
      end
      previous_end = start + int'(grant_data_log[i][29:24]);
    end
    final_checks(1, 32'h7fff_ffff, voided);
  endtask

  task automatic test_close_before_drop();
    slow_drop_case(1'b1);
  endtask

  task automatic test_reopen_after_drop();
    slow_drop_case(1'b0);
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    model = new(WINDOW_SLOTS);
    for (int a = 0; a < ALLOC_COUNT; a++) begin
      last_dbru_cycle[a] = -1000;
      feedback_cycle[a] = -1000;
      offer_cycle_of[a] = -1;
      occupancy[a] = 0;
      feedback_unapplied[a] = 0;
    end
    for (int u = 0; u < ONU_COUNT; u++) onu_unsure[u] = 1'b0;
    $display("RUN test=%s seed=%0d period_ns=%0.3f window_slots=%0d", test_name, seed, period_ns, WINDOW_SLOTS);
    run_selected = 1'b1;
  end

  // Each run is a process of its own. One process that called every run
  // compiled into a single function of about 200,000 lines, whose build took
  // about 40 minutes.
  initial begin
    wait (run_selected);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_close_retune(2);
      test_close_before_drop();
      finish_run();
    end
  end

  // Sign-off allows twelve runs, so later cases follow a run's own cases,
  // most of them after a reset of the block
  initial begin
    wait (run_selected);
    if (test_name == "feedback") begin
      test_feedback();
      test_feedback_rate();
      test_report_under_feedback();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "frame_close") begin
      test_frame_close();
      test_frame_order();
      test_frame_retry();
      test_close_retune(1);
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "search_limit") begin
      test_search_limit();
      test_close_retune(3);
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "overload") begin
      test_overload();
      test_close_retune(0);
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "same_onu") begin
      test_same_onu();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "idle_onu") begin
      test_idle_onu();
      test_reopen_after_drop();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "hazard") begin
      test_hazard();
      test_report_order();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "frame_order") begin
      test_frame_order();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "frame_retry") begin
      test_frame_retry();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "report_order") begin
      test_report_order();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "feedback_rate") begin
      test_feedback_rate();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "report_under_feedback") begin
      test_feedback_rate();
      test_report_under_feedback();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "close_retune") begin
      for (int c = 0; c < 4; c++) test_close_retune(c);
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "close_before_drop") begin
      test_close_before_drop();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (test_name == "reopen_after_drop") begin
      test_reopen_after_drop();
      finish_run();
    end
  end

  initial begin
    wait (run_selected);
    if (!(test_name inside {"workload", "latency", "resets", "backpressure", "feedback", "frame_close", "search_limit", "overload", "config", "same_onu", "idle_onu", "hazard", "frame_order", "frame_retry", "report_order", "feedback_rate",
                          "report_under_feedback", "close_retune",
                          "close_before_drop", "reopen_after_drop"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
