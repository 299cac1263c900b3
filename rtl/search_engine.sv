// ============================================================================
// search_engine.sv
// L1 run search of one channel
// ============================================================================

module search_engine #(
  parameter int WINDOW_SLOTS = 128
) (
  input  logic                                     clk,
  input  logic                                     reset,
  input  logic                                     test_mode,

  input  logic                                     load,
  input  logic                                     low_odd_next,
  input  logic                                     second_next,
  input  logic                                     last_row_next,
  input  logic [5:0]                               size_m1_next,
  input  logic [8:0]                               earliest_next,
  input  logic                                     enable_next,

  input  logic [255:0]                             row_even,
  input  logic [255:0]                             row_odd,

  output logic [(WINDOW_SLOTS+7)/8-1:0]            group_found,
  output logic [(WINDOW_SLOTS+7)/8-1:0][2:0]       group_offset
);

  localparam int SPAN          = WINDOW_SLOTS + 63;
  localparam int GROUPS        = (WINDOW_SLOTS + 7) / 8;
  localparam int SECOND_STARTS = 256 - WINDOW_SLOTS;

  // ==========================================================================
  // Mask registers
  // ==========================================================================

  logic       low_odd;
  logic       second;
  logic       last_row;
  logic [5:0] size_m1;
  logic [8:0] earliest;
  logic       enable;
  logic       searching;

  always_ff @(posedge clk) begin
    if (reset) begin
      low_odd  <= 1'b0;
      second   <= 1'b0;
      last_row <= 1'b0;
      size_m1  <= '0;
      earliest <= '0;
      enable   <= 1'b0;
    end else if (load) begin
      low_odd  <= low_odd_next;
      second   <= second_next;
      last_row <= last_row_next;
      size_m1  <= size_m1_next;
      earliest <= earliest_next;
      enable   <= enable_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      searching <= 1'b0;
    end else begin
      searching <= load;
    end
  end

  // ==========================================================================
  // Search vector
  // ==========================================================================

  // Rows r and r+1 in slot order, as far as the second window's runs reach;
  // a row past the frame end counts as busy
  localparam int PAIR = 2 * WINDOW_SLOTS + 63;
  localparam int HIGH = (PAIR - 256 < 256) ? PAIR - 256 : 256;

  logic [255:0]    low_row;
  logic [HIGH-1:0] high_row;
  logic [PAIR-1:0] pair;
  logic [SPAN-1:0] busy;

  assign low_row  = low_odd ? row_odd : row_even;
  assign high_row = last_row ? '1 : (low_odd ? row_even[HIGH-1:0] : row_odd[HIGH-1:0]);

  if (PAIR > 512) begin : g_fill
    assign pair = {{(PAIR-512){1'b1}}, high_row, low_row};
  end else begin : g_plain
    assign pair = {high_row, low_row};
  end

  assign busy = second ? pair[WINDOW_SLOTS +: SPAN] : pair[SPAN-1:0];

  // ==========================================================================
  // Busy smear over the run length
  // ==========================================================================

  // reach[k][j] is the OR of busy[j .. j + (size_m1 mod 2^k)], and span[k][j]
  // the OR of busy[j .. j + 2^k - 1]. A set bit k of size_m1 joins a full span
  // of 2^k to the reach that starts right after it.
  logic [6:0][SPAN-1:0] reach;
  logic [5:0][SPAN-1:0] span;

  assign reach[0] = busy;
  assign span[0]  = busy;

  for (genvar k = 0; k < 6; k++) begin : g_step
    assign reach[k+1] = reach[k] | ({SPAN{size_m1[k]}} & (span[k] | {{(1 << k){1'b1}}, reach[k][SPAN-1:(1 << k)]}));
    if (k < 5) begin : g_span
      assign span[k+1] = span[k] | {{(1 << k){1'b1}}, span[k][SPAN-1:(1 << k)]};
    end
  end

  // ==========================================================================
  // Start test and groups of eight
  // ==========================================================================

  logic [GROUPS*8-1:0] start_ok;

  always_comb begin
    start_ok = '0;
    for (int j = 0; j < WINDOW_SLOTS; j++) begin
      start_ok[j] = ~reach[6][j] & (9'(j) >= earliest) & enable & (~second | (j < SECOND_STARTS));
    end
  end

  logic [GROUPS-1:0]      found_next;
  logic [GROUPS-1:0][2:0] offset_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      found_next[g]  = |start_ok[g*8 +: 8];
      offset_next[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (start_ok[g*8 + b]) begin
          offset_next[g] = 3'(b);
        end
      end
    end
  end

  // ==========================================================================
  // L1 result registers
  // ==========================================================================

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (searching | reset),
    .test_enable (test_mode),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      group_found  <= '0;
      group_offset <= '0;
    end else begin
      group_found  <= found_next;
      group_offset <= offset_next;
    end
  end

endmodule
