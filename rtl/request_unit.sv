// ============================================================================
// request_unit.sv
// DBRu intake, Alloc-ID tables and round-robin pick
// ============================================================================

module request_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [1:0]  phase,
  input  logic        init_busy,
  input  logic [7:0]  init_index,

  // Request stream
  input  logic        req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        req_ready,

  // Pick control
  input  logic        sched_enable,
  input  logic        loop_hold,
  input  logic        gq_room,

  // Credits and feedback
  input  logic        fail_valid,
  input  logic [8:0]  fail_alloc_id,
  input  logic [5:0]  fail_size_m1,
  input  logic        drop_valid,
  input  logic [8:0]  drop_alloc_id,
  input  logic [5:0]  drop_size_m1,
  output logic        drop_ready,
  input  logic        fb_valid,
  input  logic [8:0]  fb_alloc_id,
  input  logic [5:0]  fb_size_m1,
  input  logic        fb_missed,
  input  logic        fb_older,
  output logic        fb_ready,
  output logic        dbru_take,
  output logic [8:0]  dbru_alloc_id,
  input  logic        dbru_wait,

  // Table access
  input  logic        acfg_req,
  input  logic        acfg_write,
  input  logic [8:0]  acfg_alloc_id,
  input  logic        acfg_sel,
  input  logic [15:0] acfg_wdata,
  output logic        acfg_done,
  output logic [31:0] acfg_rdata,

  // Job to the tuning table
  output logic        job_valid,
  output logic [8:0]  job_alloc_id,
  output logic [8:0]  job_onu_id,
  output logic [5:0]  job_size_m1,

  output logic        dbru_count_inc
);

  localparam int FAIL_DEPTH = 8;
  localparam int FAIL_LIMIT = 4;

  typedef enum logic [2:0] {
    OP_DBRU,
    OP_CREDIT,
    OP_RECEIVED,
    OP_MISSED,
    OP_CFG_WRITE,
    OP_CFG_READ
  } update_op_t;

  // --------------------------------------------------------------------------
  // Slot timing
  // --------------------------------------------------------------------------

  logic edge_pick_read;
  logic edge_pick_write;
  logic edge_update;
  logic odd_slot;
  logic edge_arbitrate;
  logic edge_update_capture;
  logic edge_update_snoop;
  logic edge_update_write;

  assign edge_pick_read = (phase == 2'd2) & ~init_busy;
  assign edge_pick_write = (phase == 2'd0) & ~init_busy;
  assign edge_update = (phase == 2'd1) & ~init_busy;

  // Parity of the slot whose phase-1 edge comes next
  always_ff @(posedge clk) begin
    if (reset) begin
      odd_slot <= 1'b0;
    end else if (phase == 2'd1) begin
      odd_slot <= ~odd_slot;
    end
  end

  assign edge_arbitrate = edge_pick_write & ~odd_slot;
  assign edge_update_capture = edge_pick_read & odd_slot;
  assign edge_update_snoop = edge_pick_write & odd_slot;
  assign edge_update_write = edge_update & odd_slot;

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------

  logic        request_full;
  logic        request_late;
  logic [8:0]  request_alloc_id;
  logic [15:0] request_occupancy;
  logic        request_take;
  logic        request_to_update;
  logic        request_to_pick;

  assign req_ready = ~request_full & ~reset & ~init_busy;
  assign request_take = req_valid & req_ready;
  assign dbru_take = request_take;
  assign dbru_alloc_id = request_alloc_id;

  // A DBRu first waits one phase-2 edge for the pick port, which folds it
  // into a debit when nothing else is pending; only then may an update take it.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_full <= 1'b0;
      request_late <= 1'b0;
    end else if (request_take) begin
      request_full <= 1'b1;
      request_late <= 1'b0;
    end else if (request_to_update || request_to_pick) begin
      request_full <= 1'b0;
      request_late <= 1'b0;
    end else if (request_full && edge_pick_read) begin
      request_late <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      request_alloc_id <= req_data[8:0];
      request_occupancy <= req_data[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dbru_count_inc <= 1'b0;
    end else begin
      dbru_count_inc <= request_take;
    end
  end

  // --------------------------------------------------------------------------
  // Credit and feedback inputs
  // --------------------------------------------------------------------------

  logic                             drop_held;
  logic [8:0]                       drop_held_alloc_id;
  logic [5:0]                       drop_held_size_m1;
  logic                             drop_to_update;
  logic                             fb_held;
  logic [8:0]                       fb_held_alloc_id;
  logic [5:0]                       fb_held_size_m1;
  logic                             fb_held_missed;
  logic                             fb_held_older;
  logic                             fb_to_update;
  logic                             cfg_waiting;
  logic                             cfg_to_update;

  assign drop_ready = ~drop_held;
  assign fb_ready = ~fb_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_held <= 1'b0;
      fb_held <= 1'b0;
      cfg_waiting <= 1'b0;
    end else begin
      if (drop_valid && drop_ready) begin
        drop_held <= 1'b1;
      end else if (drop_to_update) begin
        drop_held <= 1'b0;
      end
      if (fb_valid && fb_ready) begin
        fb_held <= 1'b1;
      end else if (fb_to_update) begin
        fb_held <= 1'b0;
      end
      if (acfg_req) begin
        cfg_waiting <= 1'b1;
      end else if (cfg_to_update) begin
        cfg_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_valid && drop_ready) begin
      drop_held_alloc_id <= drop_alloc_id;
      drop_held_size_m1 <= drop_size_m1;
    end
    if (fb_valid && fb_ready) begin
      fb_held_alloc_id <= fb_alloc_id;
      fb_held_size_m1 <= fb_size_m1;
      fb_held_missed <= fb_missed;
    end
  end

  // Held word against the waiting DBRu, in port order
  logic held_wait;
  logic request_blocked;
  logic fb_after_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      fb_held_older <= 1'b0;
    end else if (fb_valid && fb_ready) begin
      fb_held_older <= fb_older | request_take;
    end else if (request_take) begin
      fb_held_older <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_wait <= 1'b0;
    end else if (request_take) begin
      held_wait <= fb_held & (fb_held_alloc_id == req_data[8:0]);
    end else begin
      held_wait <= fb_held & fb_held_older & (fb_held_alloc_id == request_alloc_id);
    end
  end

  assign request_blocked = dbru_wait | held_wait;
  assign fb_after_request = fb_held & ~fb_held_older & request_full & (fb_held_alloc_id == request_alloc_id);

  // Search failure credits arrive as pulses and wait in a queue
  logic [FAIL_DEPTH-1:0][14:0] fail_entry;
  logic [2:0]                  fail_write_pointer;
  logic [2:0]                  fail_read_pointer;
  logic [3:0]                  fail_count;
  logic                        fail_to_update;
  logic                        fail_waiting;
  logic [14:0]                 fail_head;
  logic                        fail_room;

  assign fail_waiting = fail_count != 4'd0;
  assign fail_head = fail_entry[fail_read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_write_pointer <= '0;
      fail_read_pointer <= '0;
      fail_count <= '0;
      fail_room <= 1'b0;
    end else begin
      if (fail_valid) begin
        fail_write_pointer <= fail_write_pointer + 3'd1;
      end
      if (fail_to_update) begin
        fail_read_pointer <= fail_read_pointer + 3'd1;
      end
      fail_count <= fail_count + {3'd0, fail_valid} - {3'd0, fail_to_update};
      fail_room <= (fail_count + {3'd0, fail_valid} - {3'd0, fail_to_update}) <= 4'(FAIL_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (fail_valid) begin
      fail_entry[fail_write_pointer] <= {fail_size_m1, fail_alloc_id};
    end
  end

  // --------------------------------------------------------------------------
  // Alloc-ID banks
  // --------------------------------------------------------------------------

  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][63:0]  bank_wdata;
  logic [1:0][63:0]  bank_rdata;

  sram_256x64 u_alloc_even (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_alloc_odd (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Update arbitration
  // --------------------------------------------------------------------------

  logic [1:0]            update_valid;
  update_op_t [1:0]      update_op;
  logic [1:0][7:0]       update_addr;
  logic [1:0][15:0]      update_operand;
  logic [1:0]            update_sel;
  logic [1:0]            update_writes;
  logic [1:0][63:0]      update_word;
  logic [1:0][63:0]      update_wdata;
  logic [1:0]            update_pending;

  logic [1:0]            choose_cfg;
  logic [1:0]            choose_fail;
  logic [1:0]            choose_drop;
  logic [1:0]            choose_fb;
  logic [1:0]            choose_request;
  logic [1:0]            choose_any;

  logic [1:0]            fb_here;
  logic [1:0]            request_here;
  logic [1:0]            credit_here;
  logic [1:0]            head_taken;
  logic [1:0]            other_waiting;
  logic [1:0]            fail_yield;
  logic [1:0]            request_yield;

  // Feedback, configuration, failure credits, drop credits, then DBRus.
  // Feedback has no ready, so it goes first. A held word that waits for the
  // DBRu of its own Alloc-ID gives its turn to that DBRu, and the next such
  // turn goes to configuration or a credit if one waits, so that DBRus cannot
  // take every turn that feedback leaves. After a failure credit the bank's
  // next update goes to a waiting drop credit or DBRu, because an Alloc-ID
  // that fits nowhere would otherwise take every update left over. Only a
  // drop credit or a DBRu ends that yield: feedback takes every turn between
  // two left over, so clearing it there would give each left-over turn to the
  // next failure credit.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fb_here[b] = fb_held & (fb_held_alloc_id[0] == b[0]);
      request_here[b] = request_full & request_late & ~request_blocked & (request_alloc_id[0] == b[0]);
      credit_here[b] = (cfg_waiting & (acfg_alloc_id[0] == b[0])) |
                       (fail_waiting & (fail_head[0] == b[0])) |
                       (drop_held & (drop_held_alloc_id[0] == b[0]));
      other_waiting[b] = (drop_held & (drop_held_alloc_id[0] == b[0])) | request_here[b];
      choose_fb[b] = fb_here[b] & ~fb_after_request;
      head_taken[b] = fb_here[b] & (~fb_after_request | (request_here[b] & ~(request_yield[b] & credit_here[b])));
      choose_cfg[b] = ~head_taken[b] & cfg_waiting & (acfg_alloc_id[0] == b[0]);
      choose_fail[b] = ~head_taken[b] & ~choose_cfg[b] & fail_waiting & (fail_head[0] == b[0]) & ~(fail_yield[b] & other_waiting[b]);
      choose_drop[b] = ~head_taken[b] & ~choose_cfg[b] & ~choose_fail[b] & drop_held & (drop_held_alloc_id[0] == b[0]);
      choose_request[b] = ~choose_fb[b] & ~choose_cfg[b] & ~choose_fail[b] & ~choose_drop[b] & request_here[b];
      choose_any[b] = choose_cfg[b] | choose_fail[b] | choose_drop[b] | choose_fb[b] | choose_request[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_yield <= '0;
      request_yield <= '0;
    end else if (edge_arbitrate) begin
      for (int b = 0; b < 2; b++) begin
        if (choose_fail[b]) begin
          fail_yield[b] <= 1'b1;
        end else if (choose_drop[b] || choose_request[b]) begin
          fail_yield[b] <= 1'b0;
        end
        if (choose_request[b] && fb_here[b]) begin
          request_yield[b] <= 1'b1;
        end else if (choose_cfg[b] || choose_fail[b] || choose_drop[b]) begin
          request_yield[b] <= 1'b0;
        end
      end
    end
  end

  assign cfg_to_update = edge_arbitrate & |choose_cfg;
  assign fail_to_update = edge_arbitrate & |choose_fail;
  assign drop_to_update = edge_arbitrate & |choose_drop;
  assign fb_to_update = edge_arbitrate & |choose_fb;
  assign request_to_update = edge_arbitrate & |choose_request;

  // --------------------------------------------------------------------------
  // Pending vector and pick
  // --------------------------------------------------------------------------

  logic [511:0]      pending;
  logic [3:0]        pointer;

  // The pointer is also kept decoded, so the first stage starts from flops
  logic [15:0]       pointer_group;
  logic [15:0]       pointer_higher;
  logic [15:0]       pointer_lower;
  logic [31:0]       pointer_above;
  logic [31:0]       pointer_below;

  // First stage: per group of 32, the first pending Alloc-ID, and for the
  // pointer's own group the first one above the pointer
  logic [15:0]       group_any;
  logic [15:0][4:0]  group_first;
  logic [15:0]       higher_groups;
  logic              above_any;
  logic [4:0]        above_first;
  logic              pointer_alone;
  logic [15:0]       group_any_next;
  logic [15:0][4:0]  group_first_next;
  logic              above_any_next;
  logic [4:0]        above_first_next;
  logic              pointer_alone_next;
  logic [31:0]       pointer_group_bits;
  logic [31:0]       above_bits;
  logic              pointer_cleared;
  logic              stage_clock;

  always_comb begin
    pointer_group_bits = '0;
    for (int g = 0; g < 16; g++) begin
      group_any_next[g] = |pending[g * 32 +: 32];
      group_first_next[g] = '0;
      for (int i = 31; i >= 0; i--) begin
        if (pending[g * 32 + i]) begin
          group_first_next[g] = 5'(i);
        end
      end
      pointer_group_bits = pointer_group_bits | (pending[g * 32 +: 32] & {32{pointer_group[g]}});
    end
    above_bits = pointer_group_bits & pointer_above;
    above_any_next = |above_bits;
    above_first_next = '0;
    for (int i = 31; i >= 0; i--) begin
      if (above_bits[i]) begin
        above_first_next = 5'(i);
      end
    end
    // The pointer itself would come first after the wrap
    pointer_alone_next = ~|(group_any_next & pointer_lower) & ~|(pointer_group_bits & pointer_below) & |(pointer_group_bits & ~pointer_above & ~pointer_below);
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      ((phase == 2'd0) | reset),
    .test_enable (test_mode),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (reset) begin
      group_any <= '0;
      group_first <= '0;
      higher_groups <= '0;
      above_any <= 1'b0;
      above_first <= '0;
      pointer_alone <= 1'b0;
    end else begin
      group_any <= group_any_next;
      group_first <= group_first_next;
      higher_groups <= group_any_next & pointer_higher;
      above_any <= above_any_next;
      above_first <= above_first_next;
      pointer_alone <= pointer_alone_next;
    end
  end

  // Second stage: the pointer's group above the pointer, then higher groups,
  // then from group 0 round to the pointer
  logic [3:0]  higher_first;
  logic        higher_any;
  logic [3:0]  wrap_first;
  logic        pick_found;
  logic [8:0]  pick_candidate;
  logic        pick_valid;
  logic [8:0]  pick_alloc_id;

  always_comb begin
    higher_any = |higher_groups;
    higher_first = '0;
    wrap_first = '0;
    for (int g = 15; g >= 0; g--) begin
      if (higher_groups[g]) begin
        higher_first = 4'(g);
      end
      if (group_any[g]) begin
        wrap_first = 4'(g);
      end
    end
    if (above_any) begin
      pick_candidate = {pointer, above_first};
    end else if (higher_any) begin
      pick_candidate = {higher_first, group_first[higher_first]};
    end else begin
      pick_candidate = {wrap_first, group_first[wrap_first]};
    end
    // The first stage saw the pending bit of the last pick before its debit
    pick_found = (|group_any) & ~(pointer_cleared & ~above_any & ~higher_any & pointer_alone);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick_alloc_id <= '0;
    end else if (phase == 2'd1) begin
      pick_valid <= pick_found;
      pick_alloc_id <= pick_candidate;
    end
  end

  // --------------------------------------------------------------------------
  // Pick read
  // --------------------------------------------------------------------------

  logic       pick_allowed;
  logic       pick_go;
  logic       fold_safe;
  logic       fold_go;
  logic [8:0] read_alloc_id;

  logic       picked_valid;
  logic       picked_fold;
  logic [8:0] picked_alloc_id;
  logic [15:0] picked_occupancy;

  assign pick_allowed = sched_enable & ~loop_hold & gq_room & fail_room & ~init_busy & ~reset;
  assign pick_go = edge_pick_read & pick_allowed & pick_valid;

  // A DBRu folds only when no update of its own word is in flight and no
  // older feedback word of its Alloc-ID is on the way, because a DBRu applied
  // ahead of earlier feedback under-grants its slots
  assign fold_safe = ~(update_valid[request_alloc_id[0]] & (update_addr[request_alloc_id[0]] == request_alloc_id[8:1])) & ~request_blocked;
  assign fold_go = edge_pick_read & pick_allowed & ~pick_valid & request_full & fold_safe;
  assign request_to_pick = fold_go;
  assign read_alloc_id = pick_valid ? pick_alloc_id : request_alloc_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      picked_valid <= 1'b0;
      picked_fold <= 1'b0;
      pointer <= 4'd15;
      pointer_group <= 16'h8000;
      pointer_higher <= '0;
      pointer_lower <= 16'h7FFF;
      pointer_above <= '0;
      pointer_below <= 32'h7FFF_FFFF;
    end else if (edge_pick_read) begin
      picked_valid <= pick_go | fold_go;
      picked_fold <= fold_go;
      if (pick_go || fold_go) begin
        pointer <= read_alloc_id[8:5];
        for (int g = 0; g < 16; g++) begin
          pointer_group[g] <= read_alloc_id[8:5] == 4'(g);
          pointer_higher[g] <= 4'(g) > read_alloc_id[8:5];
          pointer_lower[g] <= 4'(g) < read_alloc_id[8:5];
        end
        for (int i = 0; i < 32; i++) begin
          pointer_above[i] <= 5'(i) > read_alloc_id[4:0];
          pointer_below[i] <= 5'(i) < read_alloc_id[4:0];
        end
      end
    end else begin
      picked_valid <= 1'b0;
      picked_fold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_pick_read) begin
      picked_alloc_id <= read_alloc_id;
      picked_occupancy <= request_occupancy;
    end
  end

  // --------------------------------------------------------------------------
  // Debit
  // --------------------------------------------------------------------------

  logic [47:0] picked_word;
  logic [5:0]  word_max_m1;
  logic        word_enable;
  logic [15:0] word_backlog;
  logic [15:0] word_outstanding;

  logic        normal_large;
  logic [15:0] normal_backlog;
  logic [16:0] outstanding_full;
  logic [16:0] outstanding_partial;

  logic [17:0] fold_excess;
  logic [16:0] fold_difference;
  logic        fold_positive;
  logic        fold_large;

  logic        debit_job;
  logic [5:0]  debit_size_m1;
  logic [15:0] debit_backlog;
  logic [15:0] debit_outstanding;
  logic [63:0] debit_word;
  logic        debit_pending;

  assign picked_word = bank_rdata[picked_alloc_id[0]][47:0];
  assign word_max_m1 = picked_word[14:9];
  assign word_enable = picked_word[15];
  assign word_backlog = picked_word[31:16];
  assign word_outstanding = picked_word[47:32];

  // Normal pick, size is the smaller of backlog and maximum
  assign normal_large = (word_backlog[15:6] != 10'd0) | (word_backlog[5:0] > word_max_m1);
  assign normal_backlog = word_backlog - {10'd0, word_max_m1} - 16'd1;
  assign outstanding_full = {1'b0, word_outstanding} + {11'd0, word_max_m1} + 17'd1;
  assign outstanding_partial = {1'b0, word_outstanding} + {1'b0, word_backlog};

  // Folded DBRu, backlog is the occupancy less outstanding
  assign fold_difference = {1'b0, picked_occupancy} - {1'b0, word_outstanding};
  assign fold_excess = {2'b0, picked_occupancy} - {2'b0, word_outstanding} - {12'd0, word_max_m1} - 18'd1;
  assign fold_positive = ~fold_difference[16] & (fold_difference[15:0] != 16'd0);
  assign fold_large = fold_excess[17:16] == 2'b00;

  always_comb begin
    debit_outstanding = word_outstanding;
    if (picked_fold) begin
      debit_job = word_enable & fold_positive;
      debit_size_m1 = fold_large ? word_max_m1 : 6'(fold_difference[5:0] - 6'd1);
      if (!fold_positive) begin
        debit_backlog = 16'd0;
      end else if (!word_enable) begin
        debit_backlog = fold_difference[15:0];
      end else if (fold_large) begin
        debit_backlog = fold_excess[15:0];
        debit_outstanding = outstanding_full[15:0];
      end else begin
        debit_backlog = 16'd0;
        debit_outstanding = picked_occupancy;
      end
    end else begin
      debit_job = word_enable & (word_backlog != 16'd0);
      debit_size_m1 = normal_large ? word_max_m1 : 6'(word_backlog[5:0] - 6'd1);
      if (!debit_job) begin
        debit_backlog = word_backlog;
      end else if (normal_large) begin
        debit_backlog = normal_backlog;
        debit_outstanding = outstanding_full[16] ? 16'hFFFF : outstanding_full[15:0];
      end else begin
        debit_backlog = 16'd0;
        debit_outstanding = outstanding_partial[16] ? 16'hFFFF : outstanding_partial[15:0];
      end
    end
  end

  assign debit_word = {16'd0, debit_outstanding, debit_backlog, picked_word[15:0]};
  assign debit_pending = word_enable & (debit_backlog != 16'd0);

  assign job_valid = picked_valid & debit_job;
  assign job_alloc_id = picked_alloc_id;
  assign job_onu_id = picked_word[8:0];
  assign job_size_m1 = debit_size_m1;

  // The pending bit of a pick is written one edge after its debit, which
  // keeps the 512-way fanout off the SRAM read path
  logic       pick_mark_valid;
  logic [8:0] pick_mark_alloc_id;
  logic       pick_mark_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_mark_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      pick_mark_valid <= picked_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      pick_mark_alloc_id <= picked_alloc_id;
      pick_mark_value <= debit_pending;
    end
  end

  assign pointer_cleared = pick_mark_valid & ~pick_mark_value;

  // --------------------------------------------------------------------------
  // Update pipeline, one for each bank
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_update

    logic        word_clock;
    logic [63:0] held;
    logic        snoop_hit;
    logic [15:0] backlog;
    logic [15:0] outstanding;
    logic [6:0]  size;
    logic [16:0] backlog_credit;
    logic [15:0] backlog_next;
    logic [15:0] outstanding_next;
    logic [15:0] fields_next;

    always_ff @(posedge clk) begin
      if (reset) begin
        update_valid[b] <= 1'b0;
      end else if (edge_arbitrate && choose_any[b]) begin
        update_valid[b] <= 1'b1;
      end else if (edge_update_write) begin
        update_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (edge_arbitrate && choose_any[b]) begin
        if (choose_fb[b]) begin
          update_op[b] <= fb_held_missed ? OP_MISSED : OP_RECEIVED;
          update_addr[b] <= fb_held_alloc_id[8:1];
          update_operand[b] <= {10'd0, fb_held_size_m1};
          update_sel[b] <= 1'b0;
        end else if (choose_cfg[b]) begin
          update_op[b] <= acfg_write ? OP_CFG_WRITE : OP_CFG_READ;
          update_addr[b] <= acfg_alloc_id[8:1];
          update_operand[b] <= acfg_wdata;
          update_sel[b] <= acfg_sel;
        end else if (choose_fail[b]) begin
          update_op[b] <= OP_CREDIT;
          update_addr[b] <= fail_head[8:1];
          update_operand[b] <= {10'd0, fail_head[14:9]};
          update_sel[b] <= 1'b0;
        end else if (choose_drop[b]) begin
          update_op[b] <= OP_CREDIT;
          update_addr[b] <= drop_held_alloc_id[8:1];
          update_operand[b] <= {10'd0, drop_held_size_m1};
          update_sel[b] <= 1'b0;
        end else begin
          update_op[b] <= OP_DBRU;
          update_addr[b] <= request_alloc_id[8:1];
          update_operand[b] <= request_occupancy;
          update_sel[b] <= 1'b0;
        end
      end
    end

    // The held word follows every pick write to its address until the
    // update writes it back, so each change lands on the newest word
    assign snoop_hit = edge_update_snoop & picked_valid & (picked_alloc_id == {update_addr[b], b[0]});

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      ((update_valid[b] & (edge_update_capture | snoop_hit)) | reset),
      .test_enable (test_mode),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      if (reset) begin
        held <= '0;
      end else if (snoop_hit) begin
        held <= debit_word;
      end else begin
        held <= bank_rdata[b];
      end
    end

    assign update_word[b] = held;

    assign backlog = update_word[b][31:16];
    assign outstanding = update_word[b][47:32];
    assign size = {1'b0, update_operand[b][5:0]} + 7'd1;
    assign backlog_credit = {1'b0, backlog} + {10'd0, size};

    always_comb begin
      backlog_next = backlog;
      outstanding_next = outstanding;
      fields_next = update_word[b][15:0];
      case (update_op[b])
        OP_DBRU: begin
          backlog_next = (update_operand[b] > outstanding) ? update_operand[b] - outstanding : 16'd0;
        end
        OP_CREDIT, OP_MISSED: begin
          backlog_next = backlog_credit[16] ? 16'hFFFF : backlog_credit[15:0];
          outstanding_next = (outstanding > {9'd0, size}) ? outstanding - {9'd0, size} : 16'd0;
        end
        OP_RECEIVED: begin
          outstanding_next = (outstanding > {9'd0, size}) ? outstanding - {9'd0, size} : 16'd0;
        end
        OP_CFG_WRITE: begin
          if (!update_sel[b]) begin
            fields_next = update_operand[b];
          end
        end
        default: begin
        end
      endcase
    end

    assign update_wdata[b] = {16'd0, outstanding_next, backlog_next, fields_next};
    assign update_pending[b] = fields_next[15] & (backlog_next != 16'd0);
    assign update_writes[b] = (update_op[b] != OP_CFG_READ);

  end

  // Configuration answer
  logic       cfg_answer;
  logic [1:0] cfg_bank_hit;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      cfg_bank_hit[b] = update_valid[b] & ((update_op[b] == OP_CFG_WRITE) | (update_op[b] == OP_CFG_READ));
    end
  end

  assign cfg_answer = edge_update_write & |cfg_bank_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      acfg_done <= 1'b0;
      acfg_rdata <= '0;
    end else begin
      acfg_done <= cfg_answer;
      if (cfg_answer) begin
        for (int b = 0; b < 2; b++) begin
          if (cfg_bank_hit[b]) begin
            if (update_sel[b]) begin
              acfg_rdata <= {16'd0, update_wdata[b][47:32]};
            end else begin
              acfg_rdata <= update_wdata[b][31:0];
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank ports by phase
  // --------------------------------------------------------------------------

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = update_addr[b];
      bank_wdata[b] = update_wdata[b];
      if (init_busy) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = init_index;
        bank_wdata[b] = '0;
      end else begin
        case (phase)
          2'd2: begin
            bank_ce[b] = (pick_go | fold_go) & (read_alloc_id[0] == b[0]);
            bank_addr[b] = read_alloc_id[8:1];
          end
          2'd0: begin
            bank_ce[b] = picked_valid & (picked_alloc_id[0] == b[0]);
            bank_we[b] = 1'b1;
            bank_addr[b] = picked_alloc_id[8:1];
            bank_wdata[b] = debit_word;
          end
          2'd1: begin
            bank_ce[b] = update_valid[b] & (~odd_slot | update_writes[b]);
            bank_we[b] = odd_slot;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending vector writes
  // --------------------------------------------------------------------------

  // Update results are marked at the phase-2 edge after their write and pick
  // results at the phase-1 edge, so no flop takes two writes at one edge
  logic [1:0]      update_mark_valid;
  logic [1:0][7:0] update_mark_addr;
  logic [1:0]      update_mark_value;
  logic            pick_mark;
  logic [1:0]      update_mark;

  always_ff @(posedge clk) begin
    if (reset) begin
      update_mark_valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        update_mark_valid[b] <= edge_update_write & update_valid[b] & update_writes[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (edge_update_write) begin
      update_mark_addr <= update_addr;
      update_mark_value <= update_pending;
    end
  end

  assign pick_mark = pick_mark_valid & (phase == 2'd1);
  assign update_mark = update_mark_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      for (int i = 0; i < 512; i++) begin
        if (pick_mark && pick_mark_alloc_id == 9'(i)) begin
          pending[i] <= pick_mark_value;
        end else if (update_mark[i % 2] && update_mark_addr[i % 2] == 8'(i / 2)) begin
          pending[i] <= update_mark_value[i % 2];
        end
      end
    end
  end

endmodule
