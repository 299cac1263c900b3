// ============================================================================
// tuning_table.sv
// ONU tables, job entries, snooping and sweep
// ============================================================================

module tuning_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic [1:0]  phase,
  input  logic        init_busy,
  input  logic [7:0]  init_index,
  input  logic [7:0]  frame_open,

  input  logic        job_valid,
  input  logic [8:0]  job_alloc_id,
  input  logic [8:0]  job_onu_id,
  input  logic [5:0]  job_size_m1,
  output logic        loop_hold,

  output logic        w_valid,
  output logic        w_retry,
  output logic [14:0] w_retry_slot,
  output logic [5:0]  w_size_m1,
  output logic [32:0] w_entry,

  output logic        m_valid,
  output logic [8:0]  m_onu_id,
  output logic [5:0]  m_size_m1,
  output logic [32:0] m_entry,

  output logic        l2_valid,
  output logic [5:0]  l2_size_m1,
  output logic        l2_last_valid,
  output logic [1:0]  l2_last_channel,

  output logic        l3_valid,
  output logic [8:0]  l3_alloc_id,
  output logic [8:0]  l3_onu_id,
  output logic [5:0]  l3_size_m1,
  output logic [7:0]  l3_windows,
  output logic        l3_last_valid,
  output logic [1:0]  l3_last_channel,
  output logic [2:0]  l3_last_frame,

  input  logic        l3_grant,
  input  logic [1:0]  l3_channel,
  input  logic [14:0] l3_end,
  input  logic        l3_retry,
  input  logic [14:0] l3_retry_slot,

  input  logic [7:0]  sweep_frames,
  output logic        sweep_done,
  output logic [7:0]  sweep_done_frames,

  input  logic        drop_onu_valid,
  input  logic [8:0]  drop_onu_id,
  input  logic [2:0]  drop_onu_frame,
  output logic        drop_onu_ready,

  input  logic        tcfg_req,
  input  logic        tcfg_write,
  input  logic [8:0]  tcfg_onu_id,
  input  logic        tcfg_sel,
  input  logic [13:0] tcfg_wdata,
  output logic        tcfg_done,
  output logic [31:0] tcfg_rdata
);

  // Tuning word fields
  localparam int END_VALID     = 14;
  localparam int END_LSB       = 15;
  localparam int CHANNEL_LSB   = 30;
  localparam int CHANNEL_VALID = 32;

  // Pipeline stages of a job, named by the cycle they serve
  localparam int W      = 0;
  localparam int B      = W + 1;
  localparam int M      = B + 1;
  localparam int L1     = M + 1;
  localparam int L2     = L1 + 1;
  localparam int L3     = L2 + 1;
  localparam int R1     = L3 + 1;
  localparam int R2     = R1 + 1;
  localparam int R3     = R2 + 1;
  localparam int STAGES = R3 + 1;

  // ==========================================================================
  // SRAM banks
  // ==========================================================================

  logic [1:0]       sram_ce;
  logic [1:0]       sram_we;
  logic [1:0][7:0]  sram_addr;
  logic [1:0][33:0] sram_wdata;
  logic [1:0][33:0] sram_rdata;

  sram_256x34 u_tune_even (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  sram_256x34 u_tune_odd (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  // Job write, one edge after L3
  logic        write_valid;
  logic [8:0]  write_onu_id;
  logic [33:0] write_word;

  // Maintenance port
  logic [1:0]       maint_ce;
  logic             maint_we;
  logic [7:0]       maint_index;
  logic [1:0][33:0] maint_word;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (init_busy) begin
        sram_ce[bank]    = 1'b1;
        sram_we[bank]    = 1'b1;
        sram_addr[bank]  = init_index;
        sram_wdata[bank] = '0;
      end else begin
        case (phase)
          2'd0: begin
            sram_ce[bank]    = job_valid & (job_onu_id[0] == bank[0]);
            sram_we[bank]    = 1'b0;
            sram_addr[bank]  = job_onu_id[8:1];
            sram_wdata[bank] = '0;
          end
          2'd1: begin
            sram_ce[bank]    = write_valid & (write_onu_id[0] == bank[0]);
            sram_we[bank]    = 1'b1;
            sram_addr[bank]  = write_onu_id[8:1];
            sram_wdata[bank] = write_word;
          end
          default: begin
            sram_ce[bank]    = maint_ce[bank];
            sram_we[bank]    = maint_we;
            sram_addr[bank]  = maint_index;
            sram_wdata[bank] = maint_word[bank];
          end
        endcase
      end
    end
  end

  // Every copy of a word takes the write of its own word at the same edge
  logic [1:0] snoop_valid;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      snoop_valid[bank] = sram_ce[bank] & sram_we[bank] & ~init_busy;
    end
  end

  function automatic logic [33:0] snooped(input logic [33:0] word, input logic [8:0] onu_id,
                                          input logic [1:0] hit_valid, input logic [1:0][7:0] hit_index,
                                          input logic [1:0][33:0] hit_word);
    snooped = word;
    if (hit_valid[onu_id[0]] & (hit_index[onu_id[0]] == onu_id[8:1])) begin
      snooped = hit_word[onu_id[0]];
    end
  endfunction

  // ==========================================================================
  // Job pipeline
  // ==========================================================================

  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_retry;
  logic [STAGES-1:0][8:0]  stage_alloc_id;
  logic [STAGES-1:0][8:0]  stage_onu_id;
  logic [STAGES-1:0][5:0]  stage_size_m1;
  logic [STAGES-1:0][7:0]  stage_windows;
  logic [STAGES-1:0][14:0] stage_retry_slot;
  logic [STAGES-1:0][33:0] stage_entry;

  // A new job has its word in the read data; a retry carries its own copy
  logic [33:0] entry_at_w;

  assign entry_at_w = stage_retry[W] ? stage_entry[W] : sram_rdata[stage_onu_id[W][0]];

  logic [STAGES-1:0] stage_load;
  logic [STAGES-1:0] stage_clk;

  assign stage_load[W] = job_valid | stage_valid[R3];

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_load
    if (stage == R1) begin : g_retry
      assign stage_load[stage] = stage_valid[L3] & l3_retry;
    end else begin : g_shift
      assign stage_load[stage] = stage_valid[stage-1];
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[stage] | reset),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  // W stage from a new job or a retry; R1 from a job that L3 sends round
  // again; the other stages shift
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_record
    logic        retry;
    logic [8:0]  alloc_id;
    logic [8:0]  onu_id;
    logic [5:0]  size_m1;
    logic [7:0]  windows;
    logic [14:0] retry_slot;
    logic [33:0] entry;

    if (stage == W) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        if (reset) begin
          retry      <= 1'b0;
          alloc_id   <= '0;
          onu_id     <= '0;
          size_m1    <= '0;
          windows    <= '0;
          retry_slot <= '0;
          entry      <= '0;
        end else if (stage_valid[R3]) begin
          retry      <= 1'b1;
          alloc_id   <= stage_alloc_id[R3];
          onu_id     <= stage_onu_id[R3];
          size_m1    <= stage_size_m1[R3];
          windows    <= stage_windows[R3];
          retry_slot <= stage_retry_slot[R3];
          entry      <= snooped(stage_entry[R3], stage_onu_id[R3], snoop_valid, sram_addr, sram_wdata);
        end else begin
          retry      <= 1'b0;
          alloc_id   <= job_alloc_id;
          onu_id     <= job_onu_id;
          size_m1    <= job_size_m1;
          windows    <= 8'd1;
          retry_slot <= '0;
          entry      <= '0;
        end
      end
    end else begin : g_next
      logic [33:0] entry_in;

      if (stage == B) begin : g_from_w
        assign entry_in = entry_at_w;
      end else begin : g_from_stage
        assign entry_in = stage_entry[stage-1];
      end

      always_ff @(posedge stage_clk[stage]) begin
        if (reset) begin
          retry      <= 1'b0;
          alloc_id   <= '0;
          onu_id     <= '0;
          size_m1    <= '0;
          windows    <= '0;
          retry_slot <= '0;
          entry      <= '0;
        end else begin
          retry    <= (stage >= R1) | stage_retry[stage-1];
          alloc_id <= stage_alloc_id[stage-1];
          onu_id   <= stage_onu_id[stage-1];
          size_m1  <= stage_size_m1[stage-1];
          entry    <= snooped(entry_in, stage_onu_id[stage-1], snoop_valid, sram_addr, sram_wdata);
          if (stage == R1) begin
            windows    <= stage_windows[stage-1] + 8'd1;
            retry_slot <= l3_retry_slot;
          end else begin
            windows    <= stage_windows[stage-1];
            retry_slot <= stage_retry_slot[stage-1];
          end
        end
      end
    end

    assign stage_retry[stage]      = retry;
    assign stage_alloc_id[stage]   = alloc_id;
    assign stage_onu_id[stage]     = onu_id;
    assign stage_size_m1[stage]    = size_m1;
    assign stage_windows[stage]    = windows;
    assign stage_retry_slot[stage] = retry_slot;
    assign stage_entry[stage]      = entry;
  end

  // ==========================================================================
  // Stage views
  // ==========================================================================

  assign w_valid      = stage_valid[W];
  assign w_retry      = stage_retry[W];
  assign w_retry_slot = stage_retry_slot[W];
  assign w_size_m1    = stage_size_m1[W];

  assign w_entry      = entry_at_w[32:0];

  assign m_valid   = stage_valid[M];
  assign m_onu_id  = stage_onu_id[M];
  assign m_size_m1 = stage_size_m1[M];
  assign m_entry   = stage_entry[M][32:0];

  assign l2_valid        = stage_valid[L2];
  assign l2_size_m1      = stage_size_m1[L2];
  assign l2_last_valid   = stage_entry[L2][CHANNEL_VALID];
  assign l2_last_channel = stage_entry[L2][CHANNEL_LSB +: 2];

  assign l3_valid    = stage_valid[L3];
  assign l3_alloc_id = stage_alloc_id[L3];
  assign l3_onu_id   = stage_onu_id[L3];
  assign l3_size_m1  = stage_size_m1[L3];
  assign l3_windows  = stage_windows[L3];
  assign l3_last_valid   = stage_entry[L3][CHANNEL_VALID];
  assign l3_last_channel = stage_entry[L3][CHANNEL_LSB +: 2];
  assign l3_last_frame   = stage_entry[L3][END_LSB+12 +: 3];

  // ==========================================================================
  // Job write
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid  <= 1'b0;
      write_onu_id <= '0;
      write_word   <= '0;
    end else begin
      write_valid <= l3_valid & l3_grant;
      if (l3_valid & l3_grant) begin
        write_onu_id <= l3_onu_id;
        write_word   <= {1'b0, 1'b1, l3_channel, l3_end, 1'b1, stage_entry[L3][13:0]};
      end
    end
  end

  // ==========================================================================
  // Maintenance operations
  // ==========================================================================

  // One operation reads at a phase-2 edge and writes at the next one. Its
  // held words take the job write in between, so a change lands on the
  // newest word.
  localparam logic [1:0] OP_SWEEP = 2'd0;
  localparam logic [1:0] OP_DROP  = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  logic             maint_busy;
  logic             maint_held;
  logic [1:0]       maint_op;
  logic [1:0]       maint_banks;
  logic [1:0][33:0] held_word;
  logic [2:0]       drop_frame;

  // Configuration request
  logic        cfg_pending;
  logic        cfg_write;
  logic [8:0]  cfg_onu_id;
  logic        cfg_sel;
  logic [13:0] cfg_wdata;
  logic        cfg_hold;
  logic        cfg_hold_seen;
  logic        pipeline_empty;

  // A pick hands over its job only at a phase-0 edge, so no job is arriving
  // when a maintenance operation starts at phase 2. Leaving job_valid out
  // keeps the Alloc-ID read off the path to the drop handshake.
  assign pipeline_empty = ~(|stage_valid) & ~write_valid;

  // Sweep pass
  logic       sweep_active;
  logic [7:0] sweep_set;
  logic [7:0] sweep_index;

  logic       start_cfg;
  logic       start_drop;
  logic       start_sweep;
  logic       start_any;
  logic       write_edge;

  assign start_cfg   = (phase == 2'd2) & ~init_busy & ~maint_busy & cfg_pending
                     & (~cfg_write | (cfg_hold_seen & pipeline_empty));
  assign start_drop  = (phase == 2'd2) & ~init_busy & ~maint_busy & ~start_cfg & drop_onu_valid;
  assign start_sweep = (phase == 2'd2) & ~init_busy & ~maint_busy & ~start_cfg & ~drop_onu_valid & sweep_active;
  assign start_any   = start_cfg | start_drop | start_sweep;
  assign write_edge  = (phase == 2'd2) & maint_busy & maint_held;

  assign drop_onu_ready = start_drop;

  // Change that each operation makes to a held word
  logic [1:0][33:0] changed_word;
  logic [1:0]       changed;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      changed_word[bank] = held_word[bank];
      case (maint_op)
        OP_SWEEP: begin
          changed_word[bank][END_VALID] = held_word[bank][END_VALID]
                                        & ~sweep_set[held_word[bank][END_LSB+12 +: 3]];
        end
        // A drop makes the last channel invalid only while the ONU's last
        // grant lies in the dropped word's frame. A grant made after the
        // close lies in a later frame and stays the last grant.
        OP_DROP: begin
          if (held_word[bank][END_LSB+12 +: 3] == drop_frame) begin
            changed_word[bank][CHANNEL_VALID] = 1'b0;
          end
        end
        OP_WRITE: begin
          if (~cfg_sel) begin
            changed_word[bank][13:0] = cfg_wdata;
          end
        end
        default: begin
        end
      endcase
      changed[bank] = maint_banks[bank] & (changed_word[bank] != held_word[bank]);
    end
  end

  logic [7:0] op_index;
  logic [1:0] op_banks;
  logic [1:0] op_kind;

  always_comb begin
    if (start_cfg) begin
      op_index = cfg_onu_id[8:1];
      op_banks = cfg_onu_id[0] ? 2'b10 : 2'b01;
      op_kind  = cfg_write ? OP_WRITE : OP_READ;
    end else if (start_drop) begin
      op_index = drop_onu_id[8:1];
      op_banks = drop_onu_id[0] ? 2'b10 : 2'b01;
      op_kind  = OP_DROP;
    end else begin
      op_index = sweep_index;
      op_banks = 2'b11;
      op_kind  = OP_SWEEP;
    end
  end

  // Maintenance side of the SRAM port
  always_comb begin
    if (write_edge) begin
      maint_ce   = changed;
      maint_we   = 1'b1;
      maint_word = changed_word;
    end else begin
      maint_ce   = start_any ? op_banks : 2'b00;
      maint_we   = 1'b0;
      maint_word = '0;
    end
  end

  logic [7:0] maint_held_index;

  assign maint_index = write_edge ? maint_held_index : op_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      maint_busy       <= 1'b0;
      maint_held       <= 1'b0;
      maint_op         <= OP_SWEEP;
      maint_banks      <= '0;
      maint_held_index <= '0;
      held_word        <= '0;
      drop_frame       <= '0;
    end else begin
      if (start_drop) begin
        drop_frame <= drop_onu_frame;
      end
      if (start_any) begin
        maint_busy       <= 1'b1;
        maint_held       <= 1'b0;
        maint_op         <= op_kind;
        maint_banks      <= op_banks;
        maint_held_index <= op_index;
      end else if (write_edge) begin
        maint_busy <= 1'b0;
        maint_held <= 1'b0;
      end else if (maint_busy & ~maint_held) begin
        maint_held <= 1'b1;
        held_word  <= sram_rdata;
      end else if (maint_busy) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (snoop_valid[bank] & (sram_addr[bank] == maint_held_index)) begin
            held_word[bank] <= sram_wdata[bank];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sweep of ends in closed frames
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active      <= 1'b0;
      sweep_set         <= '0;
      sweep_index       <= '0;
      sweep_done        <= 1'b0;
      sweep_done_frames <= '0;
    end else begin
      sweep_done <= 1'b0;
      // The frames of a finished pass leave sweep_frames only at the next
      // edge, so wait for it or the pass runs again over a reopened frame
      if (~sweep_active & ~sweep_done & ~init_busy & (|sweep_frames)) begin
        sweep_active <= 1'b1;
        sweep_set    <= sweep_frames;
        sweep_index  <= '0;
      end else if (start_sweep) begin
        sweep_index <= sweep_index + 8'd1;
        if (sweep_index == 8'd255) begin
          sweep_active      <= 1'b0;
          sweep_done        <= 1'b1;
          sweep_done_frames <= sweep_set;
        end
      end
    end
  end

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  logic [13:0] cfg_word;

  assign cfg_word = held_word[cfg_onu_id[0]][13:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_pending   <= 1'b0;
      cfg_write     <= 1'b0;
      cfg_onu_id    <= '0;
      cfg_sel       <= 1'b0;
      cfg_wdata     <= '0;
      cfg_hold      <= 1'b0;
      cfg_hold_seen <= 1'b0;
      tcfg_done     <= 1'b0;
      tcfg_rdata    <= '0;
    end else begin
      tcfg_done <= 1'b0;
      if (tcfg_req & ~cfg_pending) begin
        cfg_pending   <= 1'b1;
        cfg_write     <= tcfg_write;
        cfg_onu_id    <= tcfg_onu_id;
        cfg_sel       <= tcfg_sel;
        cfg_wdata     <= tcfg_wdata;
        cfg_hold      <= tcfg_write;
        cfg_hold_seen <= 1'b0;
      end else if (start_cfg) begin
        cfg_pending <= 1'b0;
      end
      if (cfg_hold & loop_hold & (phase == 2'd2)) begin
        cfg_hold_seen <= 1'b1;
      end

      // Read data one edge after the read, acknowledge of a write after it
      if (maint_busy & ~maint_held & (maint_op == OP_READ)) begin
        tcfg_done <= 1'b1;
        if (cfg_sel) begin
          tcfg_rdata <= {17'd0, sram_rdata[cfg_onu_id[0]][END_LSB +: 15]};
        end else begin
          tcfg_rdata <= {14'd0,
                         sram_rdata[cfg_onu_id[0]][CHANNEL_VALID],
                         sram_rdata[cfg_onu_id[0]][CHANNEL_LSB +: 2],
                         sram_rdata[cfg_onu_id[0]][END_VALID] & frame_open[sram_rdata[cfg_onu_id[0]][END_LSB+12 +: 3]],
                         sram_rdata[cfg_onu_id[0]][13:0]};
        end
      end
      if (write_edge & (maint_op == OP_WRITE)) begin
        tcfg_done  <= 1'b1;
        tcfg_rdata <= {18'd0, cfg_word};
        cfg_hold   <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loop_hold <= 1'b0;
    end else begin
      loop_hold <= stage_load[R2] | cfg_hold;
    end
  end

endmodule
