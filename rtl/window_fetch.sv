// ============================================================================
// window_fetch.sv
// Window choice, row addresses and full bits
// ============================================================================

module window_fetch #(
  parameter int WINDOW_SLOTS = 256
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

  output logic        l3_found,
  output logic        l3_second,
  output logic [6:0]  l3_row,
  output logic [6:0]  l3_position_row,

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

  logic [2:0]  end_frame;
  logic        end_ok;
  logic        last_allowed;
  logic [14:0] end_position;
  logic [15:0] earliest_of_entry;
  logic [15:0] earliest;

  assign end_frame    = w_entry[29:27];
  assign end_ok       = w_entry[14] & frame_open[end_frame];
  assign last_allowed = w_entry[32] & allowed[w_entry[31:30]];
  assign end_position = {end_frame - next_frame, w_entry[26:15]};

  assign earliest_of_entry = {1'b0, end_position} + 16'd1 + (last_allowed ? 16'd0 : {6'd0, w_entry[13:4]});

  always_comb begin
    if (w_retry) begin
      earliest = {1'b0, w_retry_slot[14:12] - next_frame, w_retry_slot[11:0]};
    end else if (end_ok) begin
      earliest = earliest_of_entry;
    end else begin
      earliest = '0;
    end
  end

  // A run that starts in the last row of a frame must end inside it
  logic         no_fit_in_row;
  logic [127:0] candidate;

  assign no_fit_in_row = (earliest[11:8] == 4'd15) & (({1'b0, earliest[7:0]} + {3'd0, w_size_m1}) > 9'd255);

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      candidate[position] = usable[position] & ~earliest[15]
                          & ((7'(position) > earliest[14:8])
                           | ((7'(position) == earliest[14:8]) & ~no_fit_in_row));
    end
  end

  logic         b_valid;
  logic [127:0] b_candidate;
  logic [2:0]   b_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid     <= 1'b0;
      b_candidate <= '0;
      b_next      <= '0;
    end else begin
      b_valid <= w_valid;
      if (w_valid) begin
        b_candidate <= candidate;
        b_next      <= next_frame;
      end
    end
  end

  // ==========================================================================
  // B: first candidate row and bank addresses
  // ==========================================================================

  logic       found;
  logic [6:0] position_row;

  always_comb begin
    found        = |b_candidate;
    position_row = '0;
    for (int position = 127; position >= 0; position--) begin
      if (b_candidate[position]) begin
        position_row = 7'(position);
      end
    end
  end

  logic       second;
  logic [6:0] row;

  // The second window of a row is taken only in the row of the earliest start
  if (TWO_WINDOWS) begin : g_two
    logic [6:0] earliest_row;
    logic       earliest_second;

    always_ff @(posedge clk) begin
      if (reset) begin
        earliest_row    <= '0;
        earliest_second <= 1'b0;
      end else if (w_valid) begin
        earliest_row    <= earliest[14:8];
        earliest_second <= earliest[7:0] >= SECOND_START;
      end
    end

    assign second = (position_row == earliest_row) & earliest_second;
  end else begin : g_one
    assign second = 1'b0;
  end

  assign row = {position_row[6:4] + b_next, position_row[3:0]};

  // Row r sits in bank r[0]; the other bank holds row r+1
  assign read_valid     = b_valid & found & (phase == 2'd2);
  assign read_odd_word  = row[6:1];
  assign read_even_word = row[6:1] + {5'd0, row[0]};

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
  logic        l2_second;
  logic [6:0]  l2_row;
  logic [6:0]  l2_position_row;
  logic        after_valid;
  logic        after_low_odd;
  logic [6:0]  after_position_row;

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
      after_valid        <= 1'b0;
      after_low_odd      <= 1'b0;
      after_position_row <= '0;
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
      after_valid        <= l3_found & (phase == 2'd0);
      after_low_odd      <= l3_row[0];
      after_position_row <= l3_position_row;
    end
  end

  assign l2_frame = l2_row[6:4];

  // ==========================================================================
  // Full bit updates
  // ==========================================================================

  // A row found full in the cycle after its write is dropped when a frame
  // close moved the rows in between.
  logic pulse_seen_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      pulse_seen_late <= 1'b0;
    end else begin
      pulse_seen_late <= pulse;
    end
  end

  logic sequential;

  assign sequential = pulse_frame == next_frame;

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
    end else if (after_valid & ~pulse_seen_late) begin
      for (int c = 0; c < 4; c++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (row_full[c][bank]) begin
            if (bank[0] == after_low_odd) begin
              full[c][after_position_row] <= 1'b1;
            end else if (after_position_row != 7'd127) begin
              full[c][after_position_row + 7'd1] <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule
