// ============================================================================
// window_fetch.sv
// Window choice, row addresses and full bits
// ============================================================================

module window_fetch #(
  parameter int WINDOW_SLOTS = 128
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  phase,
  input  logic [7:0]  frame_open,
  input  logic [7:0]  allocatable,
  input  logic [2:0]  next_frame,

  input  logic        pulse,
  input  logic [2:0]  pulse_frame,
  input  logic        pulse_first,

  input  logic        w_valid,
  input  logic        w_retry,
  input  logic [14:0] w_retry_slot,
  input  logic [5:0]  w_size_m1,
  input  logic [32:0] w_entry,

  output logic        read_valid,
  output logic [5:0]  read_even_word,
  output logic [5:0]  read_odd_word,

  output logic        m_found,
  output logic        m_second,
  output logic        m_last_row,
  output logic        m_low_odd,
  output logic [2:0]  m_frame,
  output logic [14:0] m_base,
  output logic [2:0]  m_next,

  output logic [2:0]  l2_frame,
  output logic        l2_second,

  output logic        l3_found,
  output logic        l3_second,
  output logic [6:0]  l3_row,
  output logic [6:0]  l3_position_row,
  output logic [6:0]  l3_bypass_row,
  output logic        l3_cleared,

  input  logic [3:0][1:0] row_full
);

  localparam logic [7:0] SECOND_START = 8'(WINDOW_SLOTS % 256);
  localparam bit         TWO_WINDOWS  = WINDOW_SLOTS < 256;

  // ==========================================================================
  // Full bits, in position order
  // ==========================================================================

  // Bit p of a channel is row p in ring order from the next frame to close,
  // so a frame close moves every row down by one frame.
  logic [3:0][127:0] full;
  logic [3:0]        allowed;
  logic [127:0]      usable;
  logic [7:0]        allocatable_position;

  always_comb begin
    for (int frame = 0; frame < 8; frame++) begin
      allocatable_position[frame] = allocatable[3'(frame) + next_frame];
    end
  end

  assign allowed = w_entry[3:0];

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      usable[position] = allocatable_position[position / 16]
                       & |(allowed & ~{full[3][position], full[2][position], full[1][position], full[0][position]});
    end
  end

  // ==========================================================================
  // W: earliest start and candidate rows
  // ==========================================================================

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

  // The earliest start is a ring row and an offset of up to 1,279 slots
  // from its first slot. The candidate rows are the row's thermometer
  // shifted by the offset's row part, which keeps the adder beside the
  // decoder instead of ahead of it.
  logic [2:0]  end_frame;
  logic        end_ok;
  logic        last_allowed;
  logic [9:0]  tune_gap;
  logic [6:0]  end_row;
  logic [10:0] end_offset;
  logic [6:0]  retry_row;
  logic [6:0]  base_row;
  logic [10:0] base_offset;
  logic [2:0]  row_step;
  logic [7:0]  earliest_row;

  assign end_frame    = w_entry[29:27];
  assign end_ok       = w_entry[14] & frame_open[end_frame];
  assign last_allowed = w_entry[32] & allowed[w_entry[31:30]];
  assign tune_gap     = last_allowed ? 10'd0 : w_entry[13:4];
  assign end_row      = {end_frame - next_frame, w_entry[26:23]};
  assign end_offset   = 11'(prefix_sum({9'd0, w_entry[22:15]}, {7'd0, tune_gap}, 1'b1));
  assign retry_row    = {w_retry_slot[14:12] - next_frame, w_retry_slot[11:8]};

  // Retry state carried round the loop from the job's last W edge
  logic       w_cleared;
  logic [2:0] w_next;
  logic [2:0] w_search_frame;
  logic       w_skip_set;
  logic [7:0] w_skip_end;

  // A pulse out of order moves the frames that came before the new next
  // frame behind the others. A retry whose next window lies in them or in the
  // closed frame starts again from its earliest start, because frames that it
  // has not searched are now ahead of it, and every retry that such a pulse
  // passed keeps its searched rows out of the search. A pulse in order moves
  // every row by one frame, which the ring slot already follows.
  logic [2:0] retry_frame;
  logic [2:0] retry_old_position;
  logic [2:0] frames_moved;
  logic       retry_restart;
  logic       retry_skip;
  logic [7:0] retry_skip_end;

  assign retry_frame        = w_retry_slot[14:12];
  assign retry_old_position = retry_frame - w_next;
  assign frames_moved       = next_frame - w_next;
  assign retry_restart      = w_retry & w_cleared
                            & ((retry_old_position < frames_moved) | (retry_frame == next_frame - 3'd1));
  assign retry_skip         = w_retry & (w_skip_set | w_cleared);
  assign retry_skip_end     = w_skip_set ? w_skip_end : {w_retry_slot[14:8], w_retry_slot[7:0] != 8'd0};

  always_comb begin
    if (w_retry & ~retry_restart) begin
      base_row    = retry_row;
      base_offset = {3'd0, w_retry_slot[7:0]};
    end else if (end_ok) begin
      base_row    = end_row;
      base_offset = end_offset;
    end else begin
      base_row    = '0;
      base_offset = '0;
    end
  end

  assign row_step     = base_offset[10:8];
  assign earliest_row = 8'(prefix_sum({10'd0, base_row}, {14'd0, row_step}, 1'b0));

  logic [127:0] from_base;
  logic [127:0] from_earliest;
  logic [127:0] candidate;

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      from_base[position] = 7'(position) >= base_row;
    end
  end

  assign from_earliest = from_base << row_step;

  // Searched rows, a ring interval from a frame start, in position order.
  // The end is a window. When it is the second window of its row, B takes
  // that window if the row comes first, because the first one was searched.
  logic [6:0]   skip_start;
  logic [6:0]   skip_stop;
  logic         skip_wraps;
  logic [127:0] skipped;

  assign skip_start = {w_search_frame - next_frame, 4'd0};
  assign skip_stop  = {retry_skip_end[7:5] - next_frame, retry_skip_end[4:1]};
  assign skip_wraps = skip_stop < skip_start;

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      if (skip_wraps) begin
        skipped[position] = retry_skip & ((7'(position) >= skip_start) | (7'(position) < skip_stop));
      end else begin
        skipped[position] = retry_skip & (7'(position) >= skip_start) & (7'(position) < skip_stop);
      end
    end
  end

  assign candidate = usable & ~skipped & from_earliest;

  logic         b_valid;
  logic [127:0] b_candidate;
  logic [2:0]   b_next;
  logic [7:0]   b_earliest_row;
  logic [7:0]   b_earliest_offset;
  logic [5:0]   b_size_m1;
  logic         b_retry;
  logic [2:0]   b_search_frame;
  logic         b_skip_set;
  logic [7:0]   b_skip_end;
  logic [6:0]   b_skip_stop;
  logic         b_skip_second;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid           <= 1'b0;
      b_candidate       <= '0;
      b_next            <= '0;
      b_earliest_row    <= '0;
      b_earliest_offset <= '0;
      b_size_m1         <= '0;
      b_retry           <= 1'b0;
      b_search_frame    <= '0;
      b_skip_set        <= 1'b0;
      b_skip_end        <= '0;
      b_skip_stop       <= '0;
      b_skip_second     <= 1'b0;
    end else begin
      b_valid <= w_valid;
      if (w_valid) begin
        b_candidate       <= candidate;
        b_next            <= next_frame;
        b_earliest_row    <= earliest_row;
        b_earliest_offset <= base_offset[7:0];
        b_size_m1         <= w_size_m1;
        b_retry           <= w_retry;
        b_search_frame    <= w_search_frame;
        b_skip_set        <= retry_skip;
        b_skip_end        <= retry_skip_end;
        b_skip_stop       <= skip_stop;
        b_skip_second     <= retry_skip & retry_skip_end[0];
      end
    end
  end

  // ==========================================================================
  // B: first candidate row and bank addresses
  // ==========================================================================

  // The earliest row is a candidate unless a run from the earliest start
  // cannot end inside its frame, which happens only in the last row of a
  // frame. Only those eight bits wait for the fit test; every other bit
  // enters the search straight from its flop.
  logic         no_fit_in_row;
  logic [7:0]   frame_of_earliest;
  logic [127:0] rows;

  assign no_fit_in_row = (b_earliest_row[3:0] == 4'd15)
                       & (9'(prefix_sum({9'd0, b_earliest_offset}, {11'd0, b_size_m1}, 1'b0)) >= 9'd256);

  always_comb begin
    rows = b_candidate;
    for (int frame = 0; frame < 8; frame++) begin
      frame_of_earliest[frame] = ~b_earliest_row[7] & (b_earliest_row[6:4] == 3'(frame));
      rows[frame*16 + 15]      = b_candidate[frame*16 + 15] & ~(no_fit_in_row & frame_of_earliest[frame]);
    end
  end

  // First row of each frame and the first frame, each by a prefix OR
  function automatic logic [15:0] first_of_16(input logic [15:0] bits);
    logic [15:0] below;
    below = bits << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    first_of_16 = bits & ~below;
  endfunction

  function automatic logic [7:0] first_of_8(input logic [7:0] bits);
    logic [7:0] below;
    below = bits << 1;
    for (int step = 1; step < 8; step = step * 2) begin
      below = below | (below << step);
    end
    first_of_8 = bits & ~below;
  endfunction

  logic [7:0]       frame_any;
  logic [7:0]       frame_first;
  logic [7:0][3:0]  frame_row;
  logic [7:0][2:0]  odd_word_row;
  logic [7:0][2:0]  even_word_row;
  logic [7:0]       even_carry;

  always_comb begin
    for (int frame = 0; frame < 8; frame++) begin
      logic [15:0] first_row;
      first_row          = first_of_16(rows[frame*16 +: 16]);
      frame_any[frame]   = |rows[frame*16 +: 16];
      frame_row[frame]   = '0;
      for (int index = 0; index < 16; index++) begin
        frame_row[frame] = frame_row[frame] | ({4{first_row[index]}} & 4'(index));
      end
      odd_word_row[frame]  = frame_row[frame][3:1];
      even_word_row[frame] = frame_row[frame][3:1] + {2'd0, frame_row[frame][0]};
      even_carry[frame]    = frame_row[frame][0] & (frame_row[frame][3:1] == 3'd7);
    end
  end

  assign frame_first = first_of_8(frame_any);

  // Ring frame of each position frame, and the one after it
  logic [7:0][2:0] ring_frame;
  logic [7:0][2:0] ring_frame_after;

  always_comb begin
    for (int frame = 0; frame < 8; frame++) begin
      ring_frame[frame]       = 3'(frame) + b_next;
      ring_frame_after[frame] = 3'(frame) + b_next + 3'd1;
    end
  end

  // Row and bank words of the first candidate
  logic [2:0] chosen_frame;
  logic [3:0] chosen_row;
  logic [2:0] chosen_ring_frame;
  logic [5:0] chosen_odd_word;
  logic [5:0] chosen_even_word;

  always_comb begin
    chosen_frame      = '0;
    chosen_row        = '0;
    chosen_ring_frame = '0;
    chosen_odd_word   = '0;
    chosen_even_word  = '0;
    for (int frame = 0; frame < 8; frame++) begin
      chosen_frame      = chosen_frame      | ({3{frame_first[frame]}} & 3'(frame));
      chosen_row        = chosen_row        | ({4{frame_first[frame]}} & frame_row[frame]);
      chosen_ring_frame = chosen_ring_frame | ({3{frame_first[frame]}} & ring_frame[frame]);
      chosen_odd_word   = chosen_odd_word   | ({6{frame_first[frame]}} & {ring_frame[frame], odd_word_row[frame]});
      chosen_even_word  = chosen_even_word  | ({6{frame_first[frame]}}
                                            & (even_carry[frame] ? {ring_frame_after[frame], 3'd0}
                                                                 : {ring_frame[frame], even_word_row[frame]}));
    end
  end

  logic       found;
  logic [6:0] position_row;
  logic [6:0] row;

  assign found        = |frame_any;
  assign position_row = {chosen_frame, chosen_row};
  assign row          = {chosen_ring_frame, chosen_row};

  // The second window of a row is taken only in the row of the earliest start
  // and in the row where a retry's searched rows end
  logic second;

  if (TWO_WINDOWS) begin : g_two
    logic take_earliest;
    logic earliest_second;

    assign take_earliest   = ~b_earliest_row[7] & b_candidate[b_earliest_row[6:0]] & ~no_fit_in_row;
    assign earliest_second = b_earliest_offset >= SECOND_START;
    assign second          = (take_earliest & earliest_second) | (b_skip_second & (position_row == b_skip_stop));
  end else begin : g_one
    assign second = 1'b0;
  end

  // Row r sits in bank r[0]; the other bank holds row r+1
  assign read_valid     = b_valid & found & (phase == 2'd2);
  assign read_odd_word  = chosen_odd_word;
  assign read_even_word = chosen_even_word;

  // ==========================================================================
  // Window of each later stage
  // ==========================================================================

  logic [6:0]  m_row;
  logic        l1_found;
  logic        l1_second;
  logic [6:0]  l1_row;
  logic [6:0]  l1_position_row;
  logic [6:0]  m_position_row;
  logic        l2_found;
  logic [6:0]  l2_row;
  logic [6:0]  l2_position_row;
  logic        after_valid;
  logic        after_low_odd;
  logic [6:0]  after_position_row;

  // A frame pulse moves every position by one frame, or clears every full bit
  // when it comes out of order. Each stage notes a pulse since its candidates
  // were taken at W, so that its full bit lands on the row it wrote.
  logic        b_moved;
  logic        m_moved;
  logic        l1_moved;
  logic        l2_moved;
  logic        l3_moved;
  logic        after_moved;
  logic        b_cleared;
  logic        m_cleared;
  logic        l1_cleared;
  logic        l2_cleared;
  logic        r1_cleared;
  logic        r2_cleared;
  logic        r3_cleared;
  logic        after_cleared;
  logic        sequential;

  assign sequential = pulse_frame == next_frame;

  // Next frame to close at W, frame of the first window and the searched
  // rows of a retry, from B round to the job's next W edge, four edges
  // after L3
  logic [2:0] l1_next;
  logic [2:0] l2_next;
  logic [2:0] l3_next;
  logic [2:0] r1_next;
  logic [2:0] r2_next;
  logic [2:0] r3_next;
  logic [2:0] m_search_frame;
  logic [2:0] l1_search_frame;
  logic [2:0] l2_search_frame;
  logic [2:0] l3_search_frame;
  logic [2:0] r1_search_frame;
  logic [2:0] r2_search_frame;
  logic [2:0] r3_search_frame;
  logic       m_skip_set;
  logic       l1_skip_set;
  logic       l2_skip_set;
  logic       l3_skip_set;
  logic       r1_skip_set;
  logic       r2_skip_set;
  logic       r3_skip_set;
  logic [7:0] m_skip_end;
  logic [7:0] l1_skip_end;
  logic [7:0] l2_skip_end;
  logic [7:0] l3_skip_end;
  logic [7:0] r1_skip_end;
  logic [7:0] r2_skip_end;
  logic [7:0] r3_skip_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      l1_next         <= '0;
      l2_next         <= '0;
      l3_next         <= '0;
      r1_next         <= '0;
      r2_next         <= '0;
      r3_next         <= '0;
      w_next          <= '0;
      m_search_frame  <= '0;
      l1_search_frame <= '0;
      l2_search_frame <= '0;
      l3_search_frame <= '0;
      r1_search_frame <= '0;
      r2_search_frame <= '0;
      r3_search_frame <= '0;
      w_search_frame  <= '0;
      m_skip_set      <= 1'b0;
      l1_skip_set     <= 1'b0;
      l2_skip_set     <= 1'b0;
      l3_skip_set     <= 1'b0;
      r1_skip_set     <= 1'b0;
      r2_skip_set     <= 1'b0;
      r3_skip_set     <= 1'b0;
      w_skip_set      <= 1'b0;
      m_skip_end      <= '0;
      l1_skip_end     <= '0;
      l2_skip_end     <= '0;
      l3_skip_end     <= '0;
      r1_skip_end     <= '0;
      r2_skip_end     <= '0;
      r3_skip_end     <= '0;
      w_skip_end      <= '0;
      r1_cleared      <= 1'b0;
      r2_cleared      <= 1'b0;
      r3_cleared      <= 1'b0;
      w_cleared       <= 1'b0;
    end else begin
      l1_next         <= m_next;
      l2_next         <= l1_next;
      l3_next         <= l2_next;
      r1_next         <= l3_next;
      r2_next         <= r1_next;
      r3_next         <= r2_next;
      w_next          <= r3_next;
      m_search_frame  <= b_retry ? b_search_frame : chosen_ring_frame;
      l1_search_frame <= m_search_frame;
      l2_search_frame <= l1_search_frame;
      l3_search_frame <= l2_search_frame;
      r1_search_frame <= l3_search_frame;
      r2_search_frame <= r1_search_frame;
      r3_search_frame <= r2_search_frame;
      w_search_frame  <= r3_search_frame;
      m_skip_set      <= b_skip_set;
      l1_skip_set     <= m_skip_set;
      l2_skip_set     <= l1_skip_set;
      l3_skip_set     <= l2_skip_set;
      r1_skip_set     <= l3_skip_set;
      r2_skip_set     <= r1_skip_set;
      r3_skip_set     <= r2_skip_set;
      w_skip_set      <= r3_skip_set;
      m_skip_end      <= b_skip_end;
      l1_skip_end     <= m_skip_end;
      l2_skip_end     <= l1_skip_end;
      l3_skip_end     <= l2_skip_end;
      r1_skip_end     <= l3_skip_end;
      r2_skip_end     <= r1_skip_end;
      r3_skip_end     <= r2_skip_end;
      w_skip_end      <= r3_skip_end;
      r1_cleared      <= l3_cleared | (pulse & ~sequential);
      r2_cleared      <= r1_cleared | (pulse & ~sequential);
      r3_cleared      <= r2_cleared | (pulse & ~sequential);
      w_cleared       <= r3_cleared | (pulse & ~sequential);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_found            <= 1'b0;
      m_second           <= 1'b0;
      m_last_row         <= 1'b0;
      m_low_odd          <= 1'b0;
      m_frame            <= '0;
      m_row              <= '0;
      m_position_row     <= '0;
      m_base             <= '0;
      m_next             <= '0;
      l1_found           <= 1'b0;
      l1_second          <= 1'b0;
      l1_row             <= '0;
      l1_position_row    <= '0;
      l2_found           <= 1'b0;
      l2_second          <= 1'b0;
      l2_row             <= '0;
      l2_position_row    <= '0;
      l3_found           <= 1'b0;
      l3_second          <= 1'b0;
      l3_row             <= '0;
      l3_position_row    <= '0;
      l3_bypass_row      <= '0;
      after_valid        <= 1'b0;
      after_low_odd      <= 1'b0;
      after_position_row <= '0;
      b_moved            <= 1'b0;
      m_moved            <= 1'b0;
      l1_moved           <= 1'b0;
      l2_moved           <= 1'b0;
      l3_moved           <= 1'b0;
      after_moved        <= 1'b0;
      b_cleared          <= 1'b0;
      m_cleared          <= 1'b0;
      l1_cleared         <= 1'b0;
      l2_cleared         <= 1'b0;
      l3_cleared         <= 1'b0;
      after_cleared      <= 1'b0;
    end else begin
      m_found            <= b_valid & found;
      m_second           <= second;
      m_last_row         <= position_row[3:0] == 4'd15;
      m_low_odd          <= row[0];
      m_frame            <= row[6:4];
      m_row              <= row;
      m_position_row     <= position_row;
      m_base             <= {position_row, second ? SECOND_START : 8'd0};
      m_next             <= b_next;
      l1_found           <= m_found;
      l1_second          <= m_second;
      l1_row             <= m_row;
      l1_position_row    <= m_position_row;
      l2_found           <= l1_found;
      l2_second          <= l1_second;
      l2_row             <= l1_row;
      l2_position_row    <= l1_position_row;
      l3_found           <= l2_found;
      l3_second          <= l2_second;
      l3_row             <= l2_row;
      l3_position_row    <= l2_position_row;
      l3_bypass_row      <= {l2_row[6:4] - b_next, l2_row[3:0]};
      after_valid        <= l3_found & (phase == 2'd0);
      after_low_odd      <= l3_row[0];
      after_position_row <= l3_position_row;
      b_moved            <= pulse;
      m_moved            <= b_moved | pulse;
      l1_moved           <= m_moved | pulse;
      l2_moved           <= l1_moved | pulse;
      l3_moved           <= l2_moved | pulse;
      after_moved        <= l3_moved | pulse;
      b_cleared          <= pulse & ~sequential;
      m_cleared          <= b_cleared | (pulse & ~sequential);
      l1_cleared         <= m_cleared | (pulse & ~sequential);
      l2_cleared         <= l1_cleared | (pulse & ~sequential);
      l3_cleared         <= l2_cleared | (pulse & ~sequential);
      after_cleared      <= l3_cleared | (pulse & ~sequential);
    end
  end

  assign l2_frame = l2_row[6:4];

  // ==========================================================================
  // Full bit updates
  // ==========================================================================

  // Position of each bank's written row now. A row of the frame that closed
  // since, or past the last position, gets no full bit.
  logic [1:0][7:0] written_position;
  logic [1:0]      written_kept;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      written_position[bank] = {1'b0, after_position_row} + ((bank[0] == after_low_odd) ? 8'd0 : 8'd1);
      written_kept[bank]     = ~after_cleared & (written_position[bank] <= 8'd127)
                             & (~after_moved | (written_position[bank] >= 8'd16));
      if (after_moved) begin
        written_position[bank] = written_position[bank] - 8'd16;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= '0;
    end else if (pulse) begin
      for (int c = 0; c < 4; c++) begin
        if (sequential) begin
          full[c] <= {16'd0, full[c][127:16]};
        end else begin
          full[c] <= '0;
        end
        if (pulse_first) begin
          full[c][115:112] <= 4'b1111;
        end
      end
    end else if (after_valid) begin
      for (int c = 0; c < 4; c++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (row_full[c][bank] & written_kept[bank]) begin
            full[c][written_position[bank][6:0]] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
