// ============================================================================
// grant_unit.sv
// Grant queues, output streams and frame-close drops
// ============================================================================

module grant_unit (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,

  // Grants from the update stage
  input  logic             gu_valid,
  input  logic [1:0]       gu_channel,
  input  logic [47:0]      gu_word,
  input  logic [2:0]       l3_last_frame,

  // Grant streams
  output logic [3:0]       gnt_valid,
  output logic [3:0][47:0] gnt_data,
  input  logic [3:0]       gnt_ready,

  // Frame close
  input  logic             frame_close,
  input  logic [2:0]       frame_close_index,

  output logic             gq_room,

  // Drop credit to the request unit
  output logic             drop_valid,
  output logic [8:0]       drop_alloc_id,
  output logic [5:0]       drop_size_m1,
  input  logic             drop_ready,

  // Last channel clear to the tuning table
  output logic             drop_onu_valid,
  output logic [8:0]       drop_onu_id,
  output logic [2:0]       drop_onu_frame,
  input  logic             drop_onu_ready,

  output logic             drop_count_inc,

  // A voided word still on its way
  output logic             drops_waiting
);

  localparam int DEPTH = 8;
  localparam int RETUNE = 30;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [3:0]                   out_valid;
  logic [3:0]                   out_void;
  logic [3:0][47:0]             out_word;
  logic [3:0][DEPTH-1:0][47:0]  entry;
  logic [3:0][DEPTH-1:0]        entry_retune;
  logic [3:0][DEPTH-1:0]        entry_void;
  logic [3:0][DEPTH-1:0][1:0]   entry_age;
  logic [3:0][3:0]              count;

  logic [3:0]                   record_valid;
  logic [3:0][8:0]              record_alloc_id;
  logic [3:0][5:0]              record_size_m1;
  logic [3:0][8:0]              record_onu_id;
  logic [3:0][2:0]              record_frame;
  logic [3:0][1:0]              record_void_age;

  // Queue words with the retune flag kept in its own flops
  function automatic logic [47:0] stored_word(input logic [47:0] word, input logic retune);
    stored_word = word;
    stored_word[RETUNE] = retune;
  endfunction

  function automatic logic closes(input logic [2:0] frame, input logic close, input logic [2:0] index);
    closes = close & (frame == index);
  endfunction

  // Closes counted up to three
  function automatic logic [1:0] count_close(input logic [1:0] seen, input logic close);
    count_close = (close && seen != 2'd3) ? seen + 2'd1 : seen;
  endfunction

  // --------------------------------------------------------------------------
  // Drop sequencer choice
  // --------------------------------------------------------------------------

  logic [3:0]       drop_waiting;
  logic             sequence_free;
  logic             sequence_step;
  logic             take_record;
  logic [1:0]       drop_channel;
  logic [2:0]       drop_index;
  logic [8:0]       next_alloc_id;
  logic [5:0]       next_size_m1;
  logic [8:0]       next_onu_id;
  logic [2:0]       next_frame;
  logic [1:0]       next_void_age;
  logic [3:0][2:0]  first_void;
  logic [3:0]       any_void;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      any_void[c] = |entry_void[c];
      first_void[c] = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (entry_void[c][i]) begin
          first_void[c] = 3'(i);
        end
      end
      drop_waiting[c] = record_valid[c] | any_void[c];
    end
  end

  // Offered words of the closed frame go first, then queued ones
  always_comb begin
    take_record = |record_valid;
    drop_channel = '0;
    for (int c = 3; c >= 0; c--) begin
      if (take_record ? record_valid[c] : any_void[c]) begin
        drop_channel = 2'(c);
      end
    end
    drop_index = first_void[drop_channel];
    if (take_record) begin
      next_alloc_id = record_alloc_id[drop_channel];
      next_size_m1 = record_size_m1[drop_channel];
      next_onu_id = record_onu_id[drop_channel];
      next_frame = record_frame[drop_channel];
      next_void_age = record_void_age[drop_channel];
    end else begin
      next_alloc_id = entry[drop_channel][drop_index][8:0];
      next_size_m1 = entry[drop_channel][drop_index][29:24];
      next_onu_id = entry[drop_channel][drop_index][39:31];
      next_frame = entry[drop_channel][drop_index][23:21];
      next_void_age = entry_age[drop_channel][drop_index];
    end
  end

  assign sequence_free = (~drop_valid | drop_ready) & (~drop_onu_valid | drop_onu_ready);
  assign sequence_step = sequence_free & (|drop_waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_valid <= 1'b0;
      drop_onu_valid <= 1'b0;
      drop_count_inc <= 1'b0;
    end else begin
      drop_count_inc <= sequence_step;
      if (sequence_step) begin
        drop_valid <= 1'b1;
        drop_onu_valid <= 1'b1;
      end else begin
        if (drop_ready) begin
          drop_valid <= 1'b0;
        end
        if (drop_onu_ready) begin
          drop_onu_valid <= 1'b0;
        end
      end
    end
  end

  // A word that leaves L3 while a voided word of its ONU waits, or while that
  // word's clear is on its way to the tuning bank, was placed on a last
  // channel that the clear will make invalid when the ONU's last grant lies
  // in the voided word's frame (the tuning table clears only then). Such a
  // word takes the retune flag here. A clear that the tuning table has taken
  // is written three edges later (the next maintenance write).
  logic       clear_valid;
  logic [1:0] clear_wait;
  logic [8:0] clear_onu_id;
  logic [2:0] clear_frame;
  logic       stale_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid <= 1'b0;
      clear_wait <= '0;
    end else if (drop_onu_valid & drop_onu_ready) begin
      clear_valid <= 1'b1;
      clear_wait <= 2'd2;
    end else if (clear_wait != 2'd0) begin
      clear_wait <= clear_wait - 2'd1;
    end else begin
      clear_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_onu_valid & drop_onu_ready) begin
      clear_onu_id <= drop_onu_id;
      clear_frame <= drop_onu_frame;
    end
  end

  function automatic logic voids_last(input logic valid, input logic [8:0] onu_id, input logic [2:0] frame);
    voids_last = valid & (onu_id == gu_word[39:31]) & (frame == l3_last_frame);
  endfunction

  always_comb begin
    stale_last = voids_last(drop_onu_valid, drop_onu_id, drop_onu_frame)
               | voids_last(clear_valid, clear_onu_id, clear_frame);
    for (int c = 0; c < 4; c++) begin
      stale_last |= voids_last(record_valid[c], record_onu_id[c], record_frame[c]);
      for (int i = 0; i < DEPTH; i++) begin
        stale_last |= voids_last(entry_void[c][i], entry[c][i][39:31], entry[c][i][23:21]);
      end
    end
  end

  // Frames reopen only when no voided word is left, so that a grant in a
  // frame's next turn round the ring never meets a drop of the same index
  always_ff @(posedge clk) begin
    if (reset) begin
      drops_waiting <= 1'b0;
    end else begin
      drops_waiting <= (|drop_waiting) | drop_onu_valid | clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_alloc_id <= '0;
      drop_size_m1 <= '0;
      drop_onu_id <= '0;
      drop_onu_frame <= '0;
    end else if (sequence_step) begin
      drop_alloc_id <= next_alloc_id;
      drop_size_m1 <= next_size_m1;
      drop_onu_id <= next_onu_id;
      drop_onu_frame <= next_frame;
    end
  end

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  logic [3:0][3:0] count_next;
  logic [3:0]      room_next;

  for (genvar c = 0; c < 4; c++) begin : g_channel

    logic             transfer;
    logic             output_free;
    logic             hold;
    logic             from_queue;
    logic             direct;
    logic             push;
    logic             output_load;
    logic             remove;
    logic [2:0]       remove_index;
    logic [3:0]       push_position;
    logic             drop_here;
    logic             push_retune;
    logic [DEPTH-1:0] void_now;
    logic [DEPTH-1:0] retune_now;
    logic [DEPTH-1:0][1:0] age_now;
    logic [DEPTH-1:0] shift;
    logic [DEPTH-1:0] load_input;
    logic [DEPTH-1:0] entry_clock;
    logic             output_clock;
    logic [47:0]      head_word;
    logic [DEPTH-1:0][47:0] storage;
    logic [47:0]      offered;

    assign transfer = out_valid[c] & gnt_ready[c];
    assign output_free = ~out_valid[c] | gnt_ready[c];

    // Nothing moves towards the stream while this channel has drops left,
    // so every retune flag is set before its word is offered.
    assign hold = frame_close | drop_waiting[c];
    assign from_queue = output_free & ~hold & (count[c] != 4'd0);
    assign direct = output_free & ~hold & (count[c] == 4'd0) & gu_valid & (gu_channel == 2'(c));
    assign push = gu_valid & (gu_channel == 2'(c)) & ~direct;
    assign output_load = from_queue | direct;

    assign drop_here = sequence_step & (drop_channel == 2'(c));
    assign remove = from_queue | (drop_here & ~take_record);
    assign remove_index = from_queue ? 3'd0 : drop_index;
    assign push_position = count[c] - {3'd0, remove};
    assign push_retune = gu_word[RETUNE] | stale_last;
    assign head_word = stored_word(entry[c][0], entry_retune[c][0]);

    // A drop flags the later words of its ONU that were queued at its close.
    // Each word counts the closes it has seen, and a voided word counts again
    // from its own, so words issued after that close are left alone.
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        void_now[i] = entry_void[c][i] | (closes(entry[c][i][23:21], frame_close, frame_close_index) & (4'(i) < count[c]));
        retune_now[i] = entry_retune[c][i];
        age_now[i] = (void_now[i] & ~entry_void[c][i]) ? 2'd1 : count_close(entry_age[c][i], frame_close);
        if (drop_here && entry_age[c][i] >= next_void_age && (take_record || 3'(i) > drop_index) && entry[c][i][39:31] == next_onu_id) begin
          retune_now[i] = 1'b1;
        end
        shift[i] = remove & (3'(i) >= remove_index);
        load_input[i] = push & (push_position == 4'(i));
      end
    end

    // Queue entries
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load_input[i] | shift[i] | reset),
        .test_enable (test_mode),
        .gated_clk   (entry_clock[i])
      );

      logic [47:0] word;

      if (i == DEPTH - 1) begin : g_last
        always_ff @(posedge entry_clock[i]) begin
          word <= gu_word;
        end
      end else begin : g_inner
        always_ff @(posedge entry_clock[i]) begin
          word <= load_input[i] ? gu_word : storage[i + 1];
        end
      end

      assign storage[i] = word;
    end

    assign entry[c] = storage;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_void[c] <= '0;
        entry_retune[c] <= '0;
        entry_age[c] <= '0;
      end else begin
        for (int i = 0; i < DEPTH; i++) begin
          if (load_input[i]) begin
            entry_void[c][i] <= closes(gu_word[23:21], frame_close, frame_close_index);
            entry_retune[c][i] <= push_retune;
            entry_age[c][i] <= {1'b0, frame_close};
          end else if (shift[i]) begin
            entry_void[c][i] <= (i == DEPTH - 1) ? 1'b0 : void_now[(i + 1) % DEPTH];
            entry_retune[c][i] <= (i == DEPTH - 1) ? 1'b0 : retune_now[(i + 1) % DEPTH];
            entry_age[c][i] <= (i == DEPTH - 1) ? 2'd0 : age_now[(i + 1) % DEPTH];
          end else begin
            entry_void[c][i] <= void_now[i];
            entry_retune[c][i] <= retune_now[i];
            entry_age[c][i] <= age_now[i];
          end
        end
      end
    end

    assign count_next[c] = count[c] + {3'd0, push} - {3'd0, remove};

    // Room means at most four words after this edge, decoded from the count
    // so that the stream's ready skips the adder
    assign room_next[c] = (count[c] <= 4'd3)
                        | ((count[c] == 4'd4) & ~(push & ~remove))
                        | ((count[c] == 4'd5) & remove & ~push);

    always_ff @(posedge clk) begin
      if (reset) begin
        count[c] <= '0;
      end else begin
        count[c] <= count_next[c];
      end
    end

    // Output register
    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load | reset),
      .test_enable (test_mode),
      .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
      if (reset) begin
        offered <= '0;
      end else begin
        offered <= from_queue ? head_word : stored_word(gu_word, gu_word[RETUNE] | stale_last);
      end
    end

    assign out_word[c] = offered;

    always_ff @(posedge clk) begin
      if (reset) begin
        out_valid[c] <= 1'b0;
      end else if (output_load) begin
        out_valid[c] <= 1'b1;
      end else if (transfer) begin
        out_valid[c] <= 1'b0;
      end
    end

    // An offered word of the closing frame stays offered but is void
    logic offered_closes;

    assign offered_closes = out_valid[c] & ~out_void[c] & closes(out_word[c][23:21], frame_close, frame_close_index);

    always_ff @(posedge clk) begin
      if (reset) begin
        out_void[c] <= 1'b0;
      end else if (output_load) begin
        out_void[c] <= 1'b0;
      end else if (offered_closes) begin
        out_void[c] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        record_valid[c] <= 1'b0;
      end else if (offered_closes) begin
        record_valid[c] <= 1'b1;
      end else if (drop_here && take_record) begin
        record_valid[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (offered_closes) begin
        record_alloc_id[c] <= out_word[c][8:0];
        record_size_m1[c] <= out_word[c][29:24];
        record_onu_id[c] <= out_word[c][39:31];
        record_frame[c] <= out_word[c][23:21];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        record_void_age[c] <= '0;
      end else if (offered_closes) begin
        record_void_age[c] <= 2'd1;
      end else if (record_valid[c]) begin
        record_void_age[c] <= count_close(record_void_age[c], frame_close);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(push && count[c] == 4'(DEPTH) && !remove));
      end
    end

  end

  // --------------------------------------------------------------------------
  // Streams and room
  // --------------------------------------------------------------------------

  assign gnt_valid = out_valid & {4{~reset}};
  assign gnt_data = out_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      gq_room <= 1'b0;
    end else begin
      gq_room <= &room_next;
    end
  end

endmodule
