// ============================================================================
// grant_scheduler.sv
// Upstream grant scheduler top
// ============================================================================

module grant_scheduler #(
  parameter int WINDOW_SLOTS = 128
) (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic        req_valid,
  input  logic [63:0] req_data,
  output logic        req_ready,

  output logic        gnt0_valid,
  output logic [47:0] gnt0_data,
  input  logic        gnt0_ready,
  output logic        gnt1_valid,
  output logic [47:0] gnt1_data,
  input  logic        gnt1_ready,
  output logic        gnt2_valid,
  output logic [47:0] gnt2_data,
  input  logic        gnt2_ready,
  output logic        gnt3_valid,
  output logic [47:0] gnt3_data,
  input  logic        gnt3_ready,
  input  logic        gnt_frame_start,
  input  logic [2:0]  gnt_frame_index,

  input  logic        burst0_valid,
  input  logic [15:0] burst0_data,
  input  logic        burst1_valid,
  input  logic [15:0] burst1_data,
  input  logic        burst2_valid,
  input  logic [15:0] burst2_data,
  input  logic        burst3_valid,
  input  logic [15:0] burst3_data,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [8:0]  scan_out
);

  localparam int GROUPS = (WINDOW_SLOTS + 7) / 8;

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic reset;
  logic reg_reset;

  reset_sync u_reset_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .reset (reset)
  );

  reset_sync u_reset_reg (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .reset (reg_reset)
  );

  // ==========================================================================
  // Register port and registers
  // ==========================================================================

  logic        creq_valid;
  logic        creq_write;
  logic [15:0] creq_addr;
  logic [31:0] creq_wdata;
  logic        creq_done;
  logic [31:0] creq_rdata;

  cfg_bridge u_cfg_bridge (
    .clk_reg    (clk_reg),
    .reg_reset  (reg_reset),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .clk_core   (clk_core),
    .reset      (reset),
    .creq_valid (creq_valid),
    .creq_write (creq_write),
    .creq_addr  (creq_addr),
    .creq_wdata (creq_wdata),
    .creq_done  (creq_done),
    .creq_rdata (creq_rdata)
  );

  logic        acfg_req;
  logic        acfg_write;
  logic [8:0]  acfg_alloc_id;
  logic        acfg_sel;
  logic [15:0] acfg_wdata;
  logic        acfg_done;
  logic [31:0] acfg_rdata;
  logic        tcfg_req;
  logic        tcfg_write;
  logic [8:0]  tcfg_onu_id;
  logic        tcfg_sel;
  logic [13:0] tcfg_wdata;
  logic        tcfg_done;
  logic [31:0] tcfg_rdata;
  logic        grant_count_inc;
  logic        fail_count_inc;
  logic        drop_count_inc;
  logic        queue_drop_inc;
  logic        lost_count_inc;
  logic        dbru_count_inc;
  logic        init_busy;
  logic [7:0]  init_index;
  logic [7:0]  frame_open;
  logic [7:0]  allocatable;
  logic [7:0]  allocatable_next;
  logic [2:0]  next_frame;
  logic        pulse_seen;
  logic        sched_enable;
  logic [7:0]  search_limit;
  logic [3:0]  channel_enable;

  core_regs u_core_regs (
    .clk             (clk_core),
    .reset           (reset),
    .creq_valid      (creq_valid),
    .creq_write      (creq_write),
    .creq_addr       (creq_addr),
    .creq_wdata      (creq_wdata),
    .creq_done       (creq_done),
    .creq_rdata      (creq_rdata),
    .acfg_req        (acfg_req),
    .acfg_write      (acfg_write),
    .acfg_alloc_id   (acfg_alloc_id),
    .acfg_sel        (acfg_sel),
    .acfg_wdata      (acfg_wdata),
    .acfg_done       (acfg_done),
    .acfg_rdata      (acfg_rdata),
    .tcfg_req        (tcfg_req),
    .tcfg_write      (tcfg_write),
    .tcfg_onu_id     (tcfg_onu_id),
    .tcfg_sel        (tcfg_sel),
    .tcfg_wdata      (tcfg_wdata),
    .tcfg_done       (tcfg_done),
    .tcfg_rdata      (tcfg_rdata),
    .grant_count_inc (grant_count_inc),
    .fail_count_inc  (fail_count_inc),
    .drop_count_inc  (drop_count_inc),
    .lost_count_inc  (lost_count_inc),
    .dbru_count_inc  (dbru_count_inc),
    .init_busy       (init_busy),
    .frame_open      (frame_open),
    .next_frame      (next_frame),
    .pulse_seen      (pulse_seen),
    .sched_enable    (sched_enable),
    .search_limit    (search_limit),
    .channel_enable  (channel_enable)
  );

  // ==========================================================================
  // Slot phase and frames
  // ==========================================================================

  logic [1:0] phase;
  logic       frame_close;
  logic [2:0] frame_close_index;
  logic       pulse_first;
  logic       clear_valid;
  logic [5:0] clear_word;
  logic       clear_ones;
  logic [7:0] sweep_frames;
  logic       sweep_done;
  logic [7:0] sweep_done_frames;
  logic       drops_waiting;

  frame_control u_frame (
    .clk               (clk_core),
    .reset             (reset),
    .gnt_frame_start   (gnt_frame_start),
    .gnt_frame_index   (gnt_frame_index),
    .phase             (phase),
    .init_busy         (init_busy),
    .init_index        (init_index),
    .frame_close       (frame_close),
    .frame_close_index (frame_close_index),
    .pulse_first       (pulse_first),
    .frame_open        (frame_open),
    .allocatable       (allocatable),
    .allocatable_next  (allocatable_next),
    .next_frame        (next_frame),
    .pulse_seen        (pulse_seen),
    .clear_valid       (clear_valid),
    .clear_word        (clear_word),
    .clear_ones        (clear_ones),
    .sweep_frames      (sweep_frames),
    .sweep_done        (sweep_done),
    .sweep_done_frames (sweep_done_frames),
    .drops_waiting     (drops_waiting)
  );

  // ==========================================================================
  // Requests, feedback and picks
  // ==========================================================================

  logic       loop_hold;
  logic       gq_room;
  logic       fail_valid;
  logic [8:0] fail_alloc_id;
  logic [5:0] fail_size_m1;
  logic       drop_valid;
  logic [8:0] drop_alloc_id;
  logic [5:0] drop_size_m1;
  logic       drop_ready;
  logic       fb_valid;
  logic [8:0] fb_alloc_id;
  logic [5:0] fb_size_m1;
  logic       fb_missed;
  logic       fb_older;
  logic       fb_ready;
  logic       dbru_take;
  logic [8:0] dbru_alloc_id;
  logic       dbru_wait;
  logic       job_valid;
  logic [8:0] job_alloc_id;
  logic [8:0] job_onu_id;
  logic [5:0] job_size_m1;

  request_unit u_request (
    .clk            (clk_core),
    .reset          (reset),
    .test_mode      (test_mode),
    .phase          (phase),
    .init_busy      (init_busy),
    .init_index     (init_index),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .sched_enable   (sched_enable),
    .loop_hold      (loop_hold),
    .gq_room        (gq_room),
    .fail_valid     (fail_valid),
    .fail_alloc_id  (fail_alloc_id),
    .fail_size_m1   (fail_size_m1),
    .drop_valid     (drop_valid),
    .drop_alloc_id  (drop_alloc_id),
    .drop_size_m1   (drop_size_m1),
    .drop_ready     (drop_ready),
    .fb_valid       (fb_valid),
    .fb_alloc_id    (fb_alloc_id),
    .fb_size_m1     (fb_size_m1),
    .fb_missed      (fb_missed),
    .fb_older       (fb_older),
    .fb_ready       (fb_ready),
    .dbru_take      (dbru_take),
    .dbru_alloc_id  (dbru_alloc_id),
    .dbru_wait      (dbru_wait),
    .acfg_req       (acfg_req),
    .acfg_write     (acfg_write),
    .acfg_alloc_id  (acfg_alloc_id),
    .acfg_sel       (acfg_sel),
    .acfg_wdata     (acfg_wdata),
    .acfg_done      (acfg_done),
    .acfg_rdata     (acfg_rdata),
    .job_valid      (job_valid),
    .job_alloc_id   (job_alloc_id),
    .job_onu_id     (job_onu_id),
    .job_size_m1    (job_size_m1),
    .dbru_count_inc (dbru_count_inc)
  );

  feedback_unit u_feedback (
    .clk                (clk_core),
    .reset              (reset),
    .init_busy          (init_busy),
    .burst_valid        ({burst3_valid, burst2_valid, burst1_valid, burst0_valid}),
    .burst_data         ({burst3_data, burst2_data, burst1_data, burst0_data}),
    .fb_valid           (fb_valid),
    .fb_alloc_id        (fb_alloc_id),
    .fb_size_m1         (fb_size_m1),
    .fb_missed          (fb_missed),
    .fb_older           (fb_older),
    .fb_ready           (fb_ready),
    .dbru_take          (dbru_take),
    .dbru_take_alloc_id (req_data[8:0]),
    .dbru_alloc_id      (dbru_alloc_id),
    .dbru_wait          (dbru_wait),
    .lost_count_inc     (lost_count_inc)
  );

  // ==========================================================================
  // Tuning table and window choice
  // ==========================================================================

  logic        drop_onu_valid;
  logic [8:0]  drop_onu_id;
  logic [2:0]  drop_onu_frame;
  logic        drop_onu_ready;
  logic        w_valid;
  logic        w_retry;
  logic [14:0] w_retry_slot;
  logic [5:0]  w_size_m1;
  logic [32:0] w_entry;
  logic        m_valid;
  logic [8:0]  m_onu_id;
  logic [5:0]  m_size_m1;
  logic [32:0] m_entry;
  logic [32:0] w_entry_enabled;
  logic [32:0] m_entry_enabled;
  logic        l2_valid;
  logic [5:0]  l2_size_m1;
  logic        l2_last_valid;
  logic [1:0]  l2_last_channel;
  logic        l3_valid;
  logic [8:0]  l3_alloc_id;
  logic [8:0]  l3_onu_id;
  logic [5:0]  l3_size_m1;
  logic [7:0]  l3_windows;
  logic        l3_last_valid;
  logic [1:0]  l3_last_channel;
  logic [2:0]  l3_last_frame;
  logic        l3_grant;
  logic [14:0] l3_end;
  logic        l3_retry;
  logic [14:0] l3_retry_slot;
  logic        select_fit;
  logic [1:0]  select_channel;
  logic [7:0]  select_first;
  logic [8:0]  select_last;

  tuning_table u_tuning (
    .clk               (clk_core),
    .reset             (reset),
    .test_mode         (test_mode),
    .phase             (phase),
    .init_busy         (init_busy),
    .init_index        (init_index),
    .frame_open        (frame_open),
    .job_valid         (job_valid),
    .job_alloc_id      (job_alloc_id),
    .job_onu_id        (job_onu_id),
    .job_size_m1       (job_size_m1),
    .loop_hold         (loop_hold),
    .w_valid           (w_valid),
    .w_retry           (w_retry),
    .w_retry_slot      (w_retry_slot),
    .w_size_m1         (w_size_m1),
    .w_entry           (w_entry),
    .m_valid           (m_valid),
    .m_onu_id          (m_onu_id),
    .m_size_m1         (m_size_m1),
    .m_entry           (m_entry),
    .l2_valid          (l2_valid),
    .l2_size_m1        (l2_size_m1),
    .l2_last_valid     (l2_last_valid),
    .l2_last_channel   (l2_last_channel),
    .l3_valid          (l3_valid),
    .l3_alloc_id       (l3_alloc_id),
    .l3_onu_id         (l3_onu_id),
    .l3_size_m1        (l3_size_m1),
    .l3_windows        (l3_windows),
    .l3_last_valid     (l3_last_valid),
    .l3_last_channel   (l3_last_channel),
    .l3_last_frame     (l3_last_frame),
    .l3_grant          (l3_grant),
    .l3_channel        (select_channel),
    .l3_end            (l3_end),
    .l3_retry          (l3_retry),
    .l3_retry_slot     (l3_retry_slot),
    .sweep_frames      (sweep_frames),
    .sweep_done        (sweep_done),
    .sweep_done_frames (sweep_done_frames),
    .drop_onu_valid    (drop_onu_valid),
    .drop_onu_id       (drop_onu_id),
    .drop_onu_frame    (drop_onu_frame),
    .drop_onu_ready    (drop_onu_ready),
    .tcfg_req          (tcfg_req),
    .tcfg_write        (tcfg_write),
    .tcfg_onu_id       (tcfg_onu_id),
    .tcfg_sel          (tcfg_sel),
    .tcfg_wdata        (tcfg_wdata),
    .tcfg_done         (tcfg_done),
    .tcfg_rdata        (tcfg_rdata)
  );

  logic            read_valid;
  logic [5:0]      read_even_word;
  logic [5:0]      read_odd_word;
  logic            m_found;
  logic            m_second;
  logic            m_last_row;
  logic            m_low_odd;
  logic [2:0]      m_frame;
  logic [14:0]     m_base;
  logic [2:0]      m_next;
  logic [2:0]      l2_frame;
  logic            l2_second;
  logic            l3_found;
  logic            l3_second;
  logic [6:0]      l3_row;
  logic [6:0]      l3_position_row;
  logic [6:0]      l3_bypass_row;
  logic            l3_cleared;
  logic [3:0][1:0] row_full;

  // A disabled channel counts as not allowed for every ONU in the search.
  // The table keeps the allowed bits as written, so that its reads and the
  // tuning write-back are unchanged.
  assign w_entry_enabled = {w_entry[32:4], w_entry[3:0] & channel_enable};
  assign m_entry_enabled = {m_entry[32:4], m_entry[3:0] & channel_enable};

  window_fetch #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_fetch (
    .clk             (clk_core),
    .reset           (reset),
    .phase           (phase),
    .frame_open      (frame_open),
    .allocatable     (allocatable),
    .next_frame      (next_frame),
    .pulse           (gnt_frame_start),
    .pulse_frame     (gnt_frame_index),
    .pulse_first     (pulse_first),
    .w_valid         (w_valid),
    .w_retry         (w_retry),
    .w_retry_slot    (w_retry_slot),
    .w_size_m1       (w_size_m1),
    .w_entry         (w_entry_enabled),
    .read_valid      (read_valid),
    .read_even_word  (read_even_word),
    .read_odd_word   (read_odd_word),
    .m_found         (m_found),
    .m_second        (m_second),
    .m_last_row      (m_last_row),
    .m_low_odd       (m_low_odd),
    .m_frame         (m_frame),
    .m_base          (m_base),
    .m_next          (m_next),
    .l2_frame        (l2_frame),
    .l2_second       (l2_second),
    .l3_found        (l3_found),
    .l3_second       (l3_second),
    .l3_row          (l3_row),
    .l3_position_row (l3_position_row),
    .l3_bypass_row   (l3_bypass_row),
    .l3_cleared      (l3_cleared),
    .row_full        (row_full)
  );

  // ==========================================================================
  // Bitmap banks
  // ==========================================================================

  logic [3:0]        write_valid;
  logic              write_low_odd;
  logic [3:0][7:0]   write_start;
  logic [3:0][8:0]   write_end;
  logic [3:0][255:0] row_even;
  logic [3:0][255:0] row_odd;

  bitmap_bank u_bitmap_c0_even (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .phase       (phase),
    .init_busy   (init_busy),
    .init_index  (init_index[5:0]),
    .read_valid  (read_valid),
    .read_word   (read_even_word),
    .write_valid (write_valid[0]),
    .write_low   (~write_low_odd),
    .write_start (write_start[0]),
    .write_end   (write_end[0]),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .clear_ones  (clear_ones),
    .row         (row_even[0]),
    .row_full    (row_full[0][0])
  );

  bitmap_bank u_bitmap_c0_odd (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .phase       (phase),
    .init_busy   (init_busy),
    .init_index  (init_index[5:0]),
    .read_valid  (read_valid),
    .read_word   (read_odd_word),
    .write_valid (write_valid[0]),
    .write_low   (write_low_odd),
    .write_start (write_start[0]),
    .write_end   (write_end[0]),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .clear_ones  (clear_ones),
    .row         (row_odd[0]),
    .row_full    (row_full[0][1])
  );

  bitmap_bank u_bitmap_c1_even (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .phase       (phase),
    .init_busy   (init_busy),
    .init_index  (init_index[5:0]),
    .read_valid  (read_valid),
    .read_word   (read_even_word),
    .write_valid (write_valid[1]),
    .write_low   (~write_low_odd),
    .write_start (write_start[1]),
    .write_end   (write_end[1]),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .clear_ones  (clear_ones),
    .row         (row_even[1]),
    .row_full    (row_full[1][0])
  );

  bitmap_bank u_bitmap_c1_odd (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .phase       (phase),
    .init_busy   (init_busy),
    .init_index  (init_index[5:0]),
    .read_valid  (read_valid),
    .read_word   (read_odd_word),
    .write_valid (write_valid[1]),
    .write_low   (write_low_odd),
    .write_start (write_start[1]),
    .write_end   (write_end[1]),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .clear_ones  (clear_ones),
    .row         (row_odd[1]),
    .row_full    (row_full[1][1])
  );

  bitmap_bank u_bitmap_c2_even (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .phase       (phase),
    .init_busy   (init_busy),
    .init_index  (init_index[5:0]),
    .read_valid  (read_valid),
    .read_word   (read_even_word),
    .write_valid (write_valid[2]),
    .write_low   (~write_low_odd),
    .write_start (write_start[2]),
    .write_end   (write_end[2]),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .clear_ones  (clear_ones),
    .row         (row_even[2]),
    .row_full    (row_full[2][0])
  );

  bitmap_bank u_bitmap_c2_odd (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .phase       (phase),
    .init_busy   (init_busy),
    .init_index  (init_index[5:0]),
    .read_valid  (read_valid),
    .read_word   (read_odd_word),
    .write_valid (write_valid[2]),
    .write_low   (write_low_odd),
    .write_start (write_start[2]),
    .write_end   (write_end[2]),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .clear_ones  (clear_ones),
    .row         (row_odd[2]),
    .row_full    (row_full[2][1])
  );

  bitmap_bank u_bitmap_c3_even (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .phase       (phase),
    .init_busy   (init_busy),
    .init_index  (init_index[5:0]),
    .read_valid  (read_valid),
    .read_word   (read_even_word),
    .write_valid (write_valid[3]),
    .write_low   (~write_low_odd),
    .write_start (write_start[3]),
    .write_end   (write_end[3]),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .clear_ones  (clear_ones),
    .row         (row_even[3]),
    .row_full    (row_full[3][0])
  );

  bitmap_bank u_bitmap_c3_odd (
    .clk         (clk_core),
    .reset       (reset),
    .test_mode   (test_mode),
    .phase       (phase),
    .init_busy   (init_busy),
    .init_index  (init_index[5:0]),
    .read_valid  (read_valid),
    .read_word   (read_odd_word),
    .write_valid (write_valid[3]),
    .write_low   (write_low_odd),
    .write_start (write_start[3]),
    .write_end   (write_end[3]),
    .clear_valid (clear_valid),
    .clear_word  (clear_word),
    .clear_ones  (clear_ones),
    .row         (row_odd[3]),
    .row_full    (row_full[3][1])
  );

  // ==========================================================================
  // Search, select and update
  // ==========================================================================

  logic [3:0][8:0]             mask_earliest;
  logic [3:0]                  mask_enable;
  logic [3:0][GROUPS-1:0]      group_found;
  logic [3:0][GROUPS-1:0][2:0] group_offset;

  search_engine #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_search_c0 (
    .clk           (clk_core),
    .reset         (reset),
    .test_mode     (test_mode),
    .load          (m_valid),
    .low_odd_next  (m_low_odd),
    .second_next   (m_second),
    .last_row_next (m_last_row),
    .size_m1_next  (m_size_m1),
    .earliest_next (mask_earliest[0]),
    .enable_next   (mask_enable[0]),
    .row_even      (row_even[0]),
    .row_odd       (row_odd[0]),
    .group_found   (group_found[0]),
    .group_offset  (group_offset[0])
  );

  search_engine #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_search_c1 (
    .clk           (clk_core),
    .reset         (reset),
    .test_mode     (test_mode),
    .load          (m_valid),
    .low_odd_next  (m_low_odd),
    .second_next   (m_second),
    .last_row_next (m_last_row),
    .size_m1_next  (m_size_m1),
    .earliest_next (mask_earliest[1]),
    .enable_next   (mask_enable[1]),
    .row_even      (row_even[1]),
    .row_odd       (row_odd[1]),
    .group_found   (group_found[1]),
    .group_offset  (group_offset[1])
  );

  search_engine #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_search_c2 (
    .clk           (clk_core),
    .reset         (reset),
    .test_mode     (test_mode),
    .load          (m_valid),
    .low_odd_next  (m_low_odd),
    .second_next   (m_second),
    .last_row_next (m_last_row),
    .size_m1_next  (m_size_m1),
    .earliest_next (mask_earliest[2]),
    .enable_next   (mask_enable[2]),
    .row_even      (row_even[2]),
    .row_odd       (row_odd[2]),
    .group_found   (group_found[2]),
    .group_offset  (group_offset[2])
  );

  search_engine #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_search_c3 (
    .clk           (clk_core),
    .reset         (reset),
    .test_mode     (test_mode),
    .load          (m_valid),
    .low_odd_next  (m_low_odd),
    .second_next   (m_second),
    .last_row_next (m_last_row),
    .size_m1_next  (m_size_m1),
    .earliest_next (mask_earliest[3]),
    .enable_next   (mask_enable[3]),
    .row_even      (row_even[3]),
    .row_odd       (row_odd[3]),
    .group_found   (group_found[3]),
    .group_offset  (group_offset[3])
  );

  channel_select #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_select (
    .clk          (clk_core),
    .reset        (reset),
    .load         (l2_valid),
    .group_found  (group_found),
    .group_offset (group_offset),
    .last_valid   (l2_last_valid),
    .last_channel (l2_last_channel),
    .second       (l2_second),
    .size_m1      (l2_size_m1),
    .fit          (select_fit),
    .channel      (select_channel),
    .first        (select_first),
    .last         (select_last),
    .write_first  (write_start),
    .write_last   (write_end)
  );

  logic        gu_valid;
  logic [1:0]  gu_channel;
  logic [47:0] gu_word;

  grant_update #(
    .WINDOW_SLOTS (WINDOW_SLOTS)
  ) u_update (
    .clk              (clk_core),
    .reset            (reset),
    .frame_open       (frame_open),
    .allocatable      (allocatable),
    .allocatable_next (allocatable_next),
    .search_limit     (search_limit),
    .m_valid          (m_valid),
    .m_onu_id         (m_onu_id),
    .m_entry          (m_entry_enabled),
    .m_found          (m_found),
    .m_frame          (m_frame),
    .m_base           (m_base),
    .m_next           (m_next),
    .mask_earliest    (mask_earliest),
    .mask_enable      (mask_enable),
    .l3_valid         (l3_valid),
    .l3_alloc_id      (l3_alloc_id),
    .l3_onu_id        (l3_onu_id),
    .l3_size_m1       (l3_size_m1),
    .l3_windows       (l3_windows),
    .l3_last_valid    (l3_last_valid),
    .l3_last_channel  (l3_last_channel),
    .l2_frame         (l2_frame),
    .l3_found         (l3_found),
    .l3_second        (l3_second),
    .l3_row           (l3_row),
    .l3_position_row  (l3_position_row),
    .l3_bypass_row    (l3_bypass_row),
    .l3_cleared       (l3_cleared),
    .fit              (select_fit),
    .channel          (select_channel),
    .first            (select_first),
    .last             (select_last),
    .l3_grant         (l3_grant),
    .l3_end           (l3_end),
    .l3_retry         (l3_retry),
    .l3_retry_slot    (l3_retry_slot),
    .write_valid      (write_valid),
    .write_low_odd    (write_low_odd),
    .gu_valid         (gu_valid),
    .gu_channel       (gu_channel),
    .gu_word          (gu_word),
    .fail_valid       (fail_valid),
    .fail_alloc_id    (fail_alloc_id),
    .fail_size_m1     (fail_size_m1),
    .fail_count_inc   (fail_count_inc),
    .grant_count_inc  (grant_count_inc),
    .queue_drop_inc   (queue_drop_inc),
    .drop_count_inc   (drop_count_inc)
  );

  // ==========================================================================
  // Grant streams
  // ==========================================================================

  logic [3:0]       gnt_valid;
  logic [3:0][47:0] gnt_data;

  grant_unit u_grant (
    .clk               (clk_core),
    .reset             (reset),
    .test_mode         (test_mode),
    .gu_valid          (gu_valid),
    .gu_channel        (gu_channel),
    .gu_word           (gu_word),
    .l3_last_frame     (l3_last_frame),
    .gnt_valid         (gnt_valid),
    .gnt_data          (gnt_data),
    .gnt_ready         ({gnt3_ready, gnt2_ready, gnt1_ready, gnt0_ready}),
    .frame_close       (frame_close),
    .frame_close_index (frame_close_index),
    .gq_room           (gq_room),
    .drop_valid        (drop_valid),
    .drop_alloc_id     (drop_alloc_id),
    .drop_size_m1      (drop_size_m1),
    .drop_ready        (drop_ready),
    .drop_onu_valid    (drop_onu_valid),
    .drop_onu_id       (drop_onu_id),
    .drop_onu_frame    (drop_onu_frame),
    .drop_onu_ready    (drop_onu_ready),
    .drop_count_inc    (queue_drop_inc),
    .drops_waiting     (drops_waiting)
  );

  assign gnt0_valid = gnt_valid[0];
  assign gnt1_valid = gnt_valid[1];
  assign gnt2_valid = gnt_valid[2];
  assign gnt3_valid = gnt_valid[3];
  assign gnt0_data  = gnt_data[0];
  assign gnt1_data  = gnt_data[1];
  assign gnt2_data  = gnt_data[2];
  assign gnt3_data  = gnt_data[3];

endmodule
