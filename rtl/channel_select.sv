// ============================================================================
// channel_select.sv
// L2 first group and channel choice
// ============================================================================

module channel_select #(
  parameter int WINDOW_SLOTS = 256
) (
  input  logic                                      clk,
  input  logic                                      reset,

  input  logic                                      load,
  input  logic [3:0][(WINDOW_SLOTS+7)/8-1:0]        group_found,
  input  logic [3:0][(WINDOW_SLOTS+7)/8-1:0][2:0]   group_offset,
  input  logic                                      last_valid,
  input  logic [1:0]                                last_channel,

  output logic                                      fit,
  output logic [1:0]                                channel,
  output logic [7:0]                                start
);

  localparam int GROUPS = (WINDOW_SLOTS + 7) / 8;

  // ==========================================================================
  // First group of each channel
  // ==========================================================================

  logic [3:0]      channel_found;
  logic [3:0][7:0] channel_start;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_found[c] = |group_found[c];
      channel_start[c] = '0;
      for (int g = GROUPS - 1; g >= 0; g--) begin
        if (group_found[c][g]) begin
          channel_start[c] = {5'(g), group_offset[c][g]};
        end
      end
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

  always_comb begin
    chosen       = 2'd0;
    chosen_start = '0;
    for (int c = 3; c >= 0; c--) begin
      if (wins[c]) begin
        chosen       = 2'(c);
        chosen_start = channel_start[c];
      end
    end
  end

  // ==========================================================================
  // L2 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      fit     <= 1'b0;
      channel <= '0;
      start   <= '0;
    end else if (load) begin
      fit     <= |channel_found;
      channel <= chosen;
      start   <= chosen_start;
    end
  end

endmodule
