// ============================================================================
// grant_update.sv
// L3 grant issue, next job's masks and retries
// ============================================================================

module grant_update #(
  parameter int WINDOW_SLOTS = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       frame_open,
  input  logic [7:0]       allocatable,
  input  logic [7:0]       allocatable_next,
  input  logic [7:0]       search_limit,

  input  logic             m_valid,
  input  logic [8:0]       m_onu_id,
  input  logic [32:0]      m_entry,
  input  logic             m_found,
  input  logic [2:0]       m_frame,
  input  logic [14:0]      m_base,
  input  logic [2:0]       m_next,
  output logic [3:0][8:0]  mask_earliest,
  output logic [3:0]       mask_enable,

  input  logic             l3_valid,
  input  logic [8:0]       l3_alloc_id,
  input  logic [8:0]       l3_onu_id,
  input  logic [5:0]       l3_size_m1,
  input  logic [7:0]       l3_windows,
  input  logic             l3_last_valid,
  input  logic [1:0]       l3_last_channel,
  input  logic [2:0]       l2_frame,
  input  logic             l3_found,
  input  logic             l3_second,
  input  logic [6:0]       l3_row,
  input  logic [6:0]       l3_position_row,
  input  logic [6:0]       l3_bypass_row,
  input  logic             l3_cleared,
  input  logic             fit,
  input  logic [1:0]       channel,
  input  logic [7:0]       first,
  input  logic [8:0]       last,

  output logic             l3_grant,
  output logic [14:0]      l3_end,
  output logic             l3_retry,
  output logic [14:0]      l3_retry_slot,

  output logic [3:0]       write_valid,
  output logic             write_low_odd,

  output logic             gu_valid,
  output logic [1:0]       gu_channel,
  output logic [47:0]      gu_word,

  output logic             fail_valid,
  output logic [8:0]       fail_alloc_id,
  output logic [5:0]       fail_size_m1,
  output logic             fail_count_inc,
  output logic             grant_count_inc,
  input  logic             queue_drop_inc,
  output logic             drop_count_inc
);

  localparam logic [7:0] SECOND_START = 8'(WINDOW_SLOTS % 256);
  localparam bit         TWO_WINDOWS  = WINDOW_SLOTS < 256;

  // ==========================================================================
  // L3: grant of the job ahead
  // ==========================================================================

  logic [14:0] start_slot;
  logic        frame_allocatable;
  logic        granted;
  logic        dropped;
  logic        missed;
  logic        retune;

  assign start_slot = {l3_row, first};
  assign l3_end     = {l3_row, 8'd0} + {6'd0, last};

  // The frame check of L3 is taken from the state after the L2 edge
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_allocatable <= 1'b0;
    end else begin
      frame_allocatable <= allocatable_next[l2_frame];
    end
  end

  assign granted = l3_valid & fit & frame_allocatable;
  assign dropped = l3_valid & fit & ~frame_allocatable;
  assign missed  = l3_valid & ~fit;
  assign retune  = ~(l3_last_valid & (l3_last_channel == channel));

  assign l3_grant = granted;

  // Write-through to the rows of the chosen channel
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_valid[c] = granted & (channel == 2'(c));
    end
  end

  assign write_low_odd = l3_row[0];

  // ==========================================================================
  // Grant word
  // ==========================================================================

  logic [7:0] sequence_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= '0;
    end else if (granted) begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  assign gu_valid   = granted;
  assign gu_channel = channel;
  assign gu_word    = {sequence_number, l3_onu_id, retune, l3_size_m1, start_slot, l3_alloc_id};

  // ==========================================================================
  // Next window or failure
  // ==========================================================================

  logic [7:0] window_limit;
  logic       next_in_row;
  logic       next_exists;

  // After a pulse out of order the last position can have frames after it
  // that the job has not searched, so the retry goes on from its earliest start
  assign window_limit = (search_limit == 8'd0) ? 8'd1 : search_limit;
  assign next_in_row  = TWO_WINDOWS & ~l3_second;
  assign next_exists  = next_in_row | (l3_position_row != 7'd127) | l3_cleared;

  assign l3_retry      = missed & l3_found & next_exists & (l3_windows < window_limit);
  assign l3_retry_slot = next_in_row ? {l3_row, SECOND_START} : {l3_row + 7'd1, 8'd0};

  logic credit;
  logic failed;

  assign failed = missed & ~l3_retry;
  assign credit = failed | dropped;

  always_ff @(posedge clk) begin
    if (reset) begin
      fail_valid      <= 1'b0;
      fail_alloc_id   <= '0;
      fail_size_m1    <= '0;
      fail_count_inc  <= 1'b0;
      grant_count_inc <= 1'b0;
    end else begin
      fail_valid      <= credit;
      fail_count_inc  <= failed;
      grant_count_inc <= granted;
      if (credit) begin
        fail_alloc_id <= l3_alloc_id;
        fail_size_m1  <= l3_size_m1;
      end
    end
  end

  // A grant dropped here is counted with the queue drops; it waits a cycle
  // when the grant unit counts in the same cycle.
  logic [1:0] drop_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_waiting   <= '0;
      drop_count_inc <= 1'b0;
    end else begin
      drop_count_inc <= queue_drop_inc | dropped | (drop_waiting != 2'd0);
      if (queue_drop_inc & dropped) begin
        drop_waiting <= drop_waiting + 2'd1;
      end else if (~queue_drop_inc & ~dropped & (drop_waiting != 2'd0)) begin
        drop_waiting <= drop_waiting - 2'd1;
      end
    end
  end

  // ==========================================================================
  // M: earliest start of the next job on each channel
  // ==========================================================================

  // The job in L3 writes its tuning entry after this job read it, so its
  // grant is taken here in place of the stored end when both are for one ONU.
  // The grant's row comes in this job's ring order, so a frame pulse between
  // the two jobs costs nothing. Only a grant whose frame has closed since
  // disables the search, which costs the job one further window.
  logic        bypass;
  logic        bypass_stale;
  logic [2:0]  end_frame;
  logic        end_ok;
  logic [16:0] end_position;
  logic [16:0] grant_position;
  logic [16:0] grant_carry;
  logic [16:0] tune_time;
  logic [16:0] base_negated;

  assign bypass         = granted & (l3_onu_id == m_onu_id);
  assign bypass_stale   = bypass & ~frame_open[l3_row[6:4]];
  assign end_frame      = m_entry[29:27];
  assign end_ok         = m_entry[14] & frame_open[end_frame];
  assign end_position   = {2'd0, end_frame - m_next, m_entry[26:15]};
  assign grant_position = {2'd0, l3_bypass_row, last[7:0]};
  assign grant_carry    = {8'd0, last[8], 8'd0};
  assign tune_time      = {7'd0, m_entry[13:4]};
  assign base_negated   = ~{2'd0, m_base};

  // Kogge-Stone sum, so that a carry takes log2 steps instead of a ripple
  function automatic logic [16:0] prefix_sum(input logic [16:0] a, input logic [16:0] b, input logic carry_in);
    logic [16:0] half_sum;
    logic [16:0] generate_bits;
    logic [16:0] propagate_bits;
    half_sum          = a ^ b;
    generate_bits     = a & b;
    propagate_bits    = half_sum;
    generate_bits[0]  = generate_bits[0] | (half_sum[0] & carry_in);
    for (int step = 1; step < 17; step = step * 2) begin
      for (int index = 16; index >= step; index--) begin
        generate_bits[index]  = generate_bits[index] | (propagate_bits[index] & generate_bits[index - step]);
        propagate_bits[index] = propagate_bits[index] & propagate_bits[index - step];
      end
    end
    prefix_sum = half_sum ^ {generate_bits[15:0], carry_in};
  endfunction

  // Slot after a position, relative to the window base: position + 1 - base
  // is position + ~base + 2. The operands are summed in carry-save form, so
  // that one adder follows the flops.
  function automatic logic [33:0] carry_save(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [16:0] after_base(input logic [16:0] position, input logic [16:0] extra,
                                             input logic [16:0] gap, input logic [16:0] negated);
    logic [33:0] first_level;
    logic [33:0] second_level;
    first_level  = carry_save(position, extra, gap);
    second_level = carry_save(first_level[16:0], first_level[33:17], negated);
    after_base   = prefix_sum(second_level[16:0], second_level[33:17] | 17'd1, 1'b1);
  endfunction

  function automatic logic [8:0] clamped(input logic [16:0] value);
    if (value[16]) begin
      clamped = '0;
    end else if (value[15:9] != '0) begin
      clamped = '1;
    end else begin
      clamped = value[8:0];
    end
  endfunction

  logic [8:0] end_same;
  logic [8:0] end_other;
  logic [8:0] grant_same;
  logic [8:0] grant_other;

  assign end_same    = clamped(after_base(end_position, '0, '0, base_negated));
  assign end_other   = clamped(after_base(end_position, '0, tune_time, base_negated));
  assign grant_same  = clamped(after_base(grant_position, grant_carry, '0, base_negated));
  assign grant_other = clamped(after_base(grant_position, grant_carry, tune_time, base_negated));

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (bypass) begin
        mask_earliest[c] = (channel == 2'(c)) ? grant_same : grant_other;
      end else if (end_ok) begin
        mask_earliest[c] = (m_entry[32] & (m_entry[31:30] == 2'(c))) ? end_same : end_other;
      end else begin
        mask_earliest[c] = '0;
      end
      mask_enable[c] = m_valid & m_found & m_entry[c] & allocatable[m_frame] & ~bypass_stale;
    end
  end

endmodule
