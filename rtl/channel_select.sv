// ============================================================================
// channel_select.sv
// L2 first group and channel choice
// ============================================================================

module channel_select #(
  parameter int WINDOW_SLOTS = 128
) (
  input  logic                                      clk,
  input  logic                                      reset,

  input  logic                                      load,
  input  logic [3:0][(WINDOW_SLOTS+7)/8-1:0]        group_found,
  input  logic [3:0][(WINDOW_SLOTS+7)/8-1:0][2:0]   group_offset,
  input  logic                                      last_valid,
  input  logic [1:0]                                last_channel,
  input  logic                                      second,
  input  logic [5:0]                                size_m1,

  output logic                                      fit,
  output logic [1:0]                                channel,
  output logic [7:0]                                first,
  output logic [8:0]                                last,
  output logic [3:0][7:0]                           write_first,
  output logic [3:0][8:0]                           write_last
);

  localparam int         GROUPS       = (WINDOW_SLOTS + 7) / 8;
  localparam logic [7:0] SECOND_START = 8'(WINDOW_SLOTS % 256);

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

  // The grant's first slot in its row and its last slot in the row pair are
  // registered at the L2 edge, so that the row merges of L3 start from flops.
  // Each channel's last slot is summed beside the channel compare.
  logic [7:0] window_start;
  logic [8:0] run_reach;

  assign window_start = second ? SECOND_START : 8'd0;
  assign run_reach    = {1'b0, window_start} + {3'd0, size_m1};

  // ==========================================================================
  // First group of each channel
  // ==========================================================================

  logic [3:0]      channel_found;
  logic [3:0][7:0] channel_start;
  logic [3:0][8:0] channel_last;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [GROUPS-1:0] below;
      logic [GROUPS-1:0] first_group;
      below = group_found[c] << 1;
      for (int step = 1; step < GROUPS; step = step * 2) begin
        below = below | (below << step);
      end
      first_group      = group_found[c] & ~below;
      channel_found[c] = |group_found[c];
      channel_start[c] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        channel_start[c] = channel_start[c] | ({8{first_group[g]}} & {5'(g), group_offset[c][g]});
      end
      channel_last[c] = 9'(prefix_sum({8'd0, run_reach}, {9'd0, channel_start[c]}, 1'b0));
    end
  end

  // ==========================================================================
  // Earliest start, then the last channel, then the lower channel
  // ==========================================================================

  logic [3:0] wins;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      wins[c] = channel_found[c];
      for (int d = 0; d < 4; d++) begin
        if (d != c) begin
          if (channel_found[d] & (channel_start[d] < channel_start[c])) begin
            wins[c] = 1'b0;
          end
          if (channel_found[d] & (channel_start[d] == channel_start[c])) begin
            if (last_valid & (2'(d) == last_channel)) begin
              wins[c] = 1'b0;
            end else if (~(last_valid & (2'(c) == last_channel)) & (d < c)) begin
              wins[c] = 1'b0;
            end
          end
        end
      end
    end
  end

  logic [1:0] chosen;
  logic [7:0] chosen_start;
  logic [8:0] chosen_last;

  always_comb begin
    chosen       = '0;
    chosen_start = '0;
    chosen_last  = '0;
    for (int c = 0; c < 4; c++) begin
      chosen       = chosen       | ({2{wins[c]}} & 2'(c));
      chosen_start = chosen_start | ({8{wins[c]}} & channel_start[c]);
      chosen_last  = chosen_last  | ({9{wins[c]}} & channel_last[c]);
    end
  end

  // ==========================================================================
  // L2 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fit     <= 1'b0;
      channel <= '0;
      first   <= '0;
      last    <= '0;
    end else if (load) begin
      fit     <= |channel_found;
      channel <= chosen;
      first   <= window_start + chosen_start;
      last    <= chosen_last;
    end
  end

  // One copy of the run's ends for each channel's bank pair. With a single
  // copy, synthesis shared the 256-slot compares of all eight banks, and
  // their outputs crossed the inner bank columns to every row register.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_first <= '0;
      write_last  <= '0;
    end else if (load) begin
      for (int c = 0; c < 4; c++) begin
        write_first[c] <= window_start + chosen_start;
        write_last[c]  <= chosen_last;
      end
    end
  end

endmodule
