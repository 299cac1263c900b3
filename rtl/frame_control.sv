// ============================================================================
// frame_control.sv
// Slot phase, initialization, frames and row clearing
// ============================================================================

module frame_control (
  input  logic       clk,
  input  logic       reset,

  input  logic       gnt_frame_start,
  input  logic [2:0] gnt_frame_index,

  output logic [1:0] phase,
  output logic       init_busy,
  output logic [7:0] init_index,

  output logic       frame_close,
  output logic [2:0] frame_close_index,
  output logic       pulse_first,
  output logic [7:0] frame_open,
  output logic [7:0] allocatable,
  output logic [7:0] allocatable_next,
  output logic [2:0] next_frame,
  output logic       pulse_seen,

  output logic       clear_valid,
  output logic [5:0] clear_word,
  output logic       clear_ones,

  output logic [7:0] sweep_frames,
  input  logic       sweep_done,
  input  logic [7:0] sweep_done_frames,

  input  logic       drops_waiting
);

  // ==========================================================================
  // Slot phase and initialization
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      phase      <= 2'd0;
      init_busy  <= 1'b1;
      init_index <= '0;
    end else begin
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      if (init_busy) begin
        init_index <= init_index + 8'd1;
        if (init_index == 8'd255) begin
          init_busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Frame states
  // ==========================================================================

  logic [7:0] clearing;
  logic [7:0] rows_pending;
  logic [7:0] first_frame;
  logic [7:0] closing;
  logic [7:0] rows_done;
  logic [7:0] reopen;
  logic [7:0] open_next;
  logic [2:0] next_frame_next;

  assign closing     = gnt_frame_start ? (8'd1 << gnt_frame_index) : 8'd0;
  assign pulse_first = ~pulse_seen;
  assign reopen      = clearing & ~rows_pending & ~sweep_frames & ~{8{drops_waiting}} & ~closing;
  assign allocatable = frame_open & ~(8'd1 << next_frame);

  // State after this edge, for stages that register a frame check
  assign open_next        = (frame_open & ~closing) | reopen;
  assign next_frame_next  = gnt_frame_start ? gnt_frame_index + 3'd1 : next_frame;
  assign allocatable_next = open_next & ~(8'd1 << next_frame_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open   <= '0;
      clearing     <= '0;
      rows_pending <= '0;
      sweep_frames <= '0;
      first_frame  <= '0;
      next_frame   <= '0;
      pulse_seen   <= 1'b0;
    end else begin
      frame_open   <= open_next;
      clearing     <= (clearing & ~reopen) | closing;
      rows_pending <= (rows_pending & ~rows_done) | closing;
      sweep_frames <= (sweep_frames & ~(sweep_done ? sweep_done_frames : 8'd0)) | closing;
      next_frame <= next_frame_next;
      if (gnt_frame_start) begin
        pulse_seen  <= 1'b1;
        first_frame <= pulse_seen ? 8'd0 : closing;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_close       <= 1'b0;
      frame_close_index <= '0;
    end else begin
      frame_close       <= gnt_frame_start;
      frame_close_index <= gnt_frame_index;
    end
  end

  // ==========================================================================
  // Row clearing
  // ==========================================================================

  // Clearing waits four cycles after a pulse, until no job whose mask was
  // built before the pulse is left in the loop.
  logic [1:0] clear_wait;
  logic       clear_active;
  logic [2:0] clear_frame;
  logic [2:0] clear_step;
  logic [2:0] lowest_pending;

  always_comb begin
    lowest_pending = '0;
    for (int frame = 7; frame >= 0; frame--) begin
      if (rows_pending[frame]) begin
        lowest_pending = 3'(frame);
      end
    end
  end

  assign clear_valid = clear_active & (phase == 2'd1);
  assign clear_word  = {clear_frame, clear_step};
  assign clear_ones  = first_frame[clear_frame] & (clear_step < 3'd2);
  assign rows_done   = (clear_valid & (clear_step == 3'd7)) ? (8'd1 << clear_frame) : 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_wait   <= '0;
      clear_active <= 1'b0;
      clear_frame  <= '0;
      clear_step   <= '0;
    end else begin
      if (gnt_frame_start) begin
        clear_wait <= 2'd2;
      end else if (clear_wait != 2'd0) begin
        clear_wait <= clear_wait - 2'd1;
      end

      if (clear_valid) begin
        clear_step <= clear_step + 3'd1;
        if (clear_step == 3'd7) begin
          clear_active <= 1'b0;
        end
      end else if (~clear_active & ~init_busy & ~gnt_frame_start & (clear_wait == 2'd0) & (|rows_pending)) begin
        clear_active <= 1'b1;
        clear_frame  <= lowest_pending;
        clear_step   <= '0;
      end
    end
  end

endmodule
