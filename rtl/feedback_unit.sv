// ============================================================================
// feedback_unit.sv
// Burst feedback registers, queues and round robin
// ============================================================================

module feedback_unit (
  input  logic            clk,
  input  logic            reset,
  input  logic            init_busy,

  input  logic [3:0]      burst_valid,
  input  logic [3:0][15:0] burst_data,

  output logic            fb_valid,
  output logic [8:0]      fb_alloc_id,
  output logic [5:0]      fb_size_m1,
  output logic            fb_missed,
  output logic            fb_older,
  input  logic            fb_ready,

  input  logic            dbru_take,
  input  logic [8:0]      dbru_take_alloc_id,
  input  logic [8:0]      dbru_alloc_id,
  output logic            dbru_wait,

  output logic            lost_count_inc
);

  localparam int DEPTH = 4;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic [3:0]       in_valid;
  logic [3:0][15:0] in_data;
  logic             in_older;

  // Words are dropped during reset and the initialization sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= '0;
      in_older <= 1'b0;
    end else begin
      in_valid <= burst_valid & {4{~init_busy}};
      in_older <= dbru_take;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= burst_data;
  end

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  logic [3:0][DEPTH-1:0][15:0] entry;
  logic [3:0][DEPTH-1:0]       entry_live;
  logic [3:0][DEPTH-1:0]       entry_older;
  logic [3:0][1:0]             write_pointer;
  logic [3:0][1:0]             read_pointer;
  logic [3:0][2:0]             count;
  logic [3:0][2:0]             count_next;
  logic [3:0]                  nonempty;
  logic [3:0]                  push;
  logic [3:0]                  pop;
  logic [3:0]                  lost;

  // Words older than the DBRu in the request register, taken at its edge or
  // before, lie at the front of each queue. Their count and the head's flag
  // are kept in flops, so the round robin starts from flops.
  logic [3:0][2:0]             older_count;
  logic [3:0][2:0]             older_count_next;
  logic [3:0]                  head_older;
  logic                        any_older;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      nonempty[c] = count[c] != 3'd0;
      push[c] = in_valid[c] & (count[c] != 3'(DEPTH));
      lost[c] = in_valid[c] & (count[c] == 3'(DEPTH));
      count_next[c] = count[c] + {2'd0, push[c]} - {2'd0, pop[c]};
      if (dbru_take) begin
        older_count_next[c] = count_next[c];
      end else begin
        older_count_next[c] = older_count[c] + {2'd0, push[c] & in_older} - {2'd0, pop[c] & head_older[c]};
      end
      for (int i = 0; i < DEPTH; i++) begin
        entry_live[c][i] = {1'b0, 2'(2'(i) - read_pointer[c])} < count[c];
        entry_older[c][i] = {1'b0, 2'(2'(i) - read_pointer[c])} < older_count[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      older_count <= '0;
      head_older <= '0;
      any_older <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (push[c]) begin
          write_pointer[c] <= write_pointer[c] + 2'd1;
        end
        if (pop[c]) begin
          read_pointer[c] <= read_pointer[c] + 2'd1;
        end
        count[c] <= count_next[c];
        older_count[c] <= older_count_next[c];
        head_older[c] <= older_count_next[c] != 3'd0;
      end
      any_older <= older_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (push[c]) begin
        entry[c][write_pointer[c]] <= in_data[c];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Round robin to the request unit
  // --------------------------------------------------------------------------

  logic [1:0]  last_channel;
  logic [1:0]  chosen;
  logic        any_nonempty;
  logic        load;
  logic [15:0] chosen_word;
  logic [3:0]  eligible;

  // Older words go first, so a newer word never waits in the request unit
  // behind an older one
  assign eligible = head_older | (nonempty & {4{~any_older}});

  always_comb begin
    chosen = last_channel;
    any_nonempty = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_channel + 2'(step))]) begin
        chosen = 2'(last_channel + 2'(step));
        any_nonempty = 1'b1;
      end
    end
  end

  assign load = any_nonempty & (~fb_valid | fb_ready);
  assign chosen_word = entry[chosen][read_pointer[chosen]];

  always_comb begin
    pop = '0;
    pop[chosen] = load;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fb_valid <= 1'b0;
      last_channel <= 2'd3;
    end else if (load) begin
      fb_valid <= 1'b1;
      last_channel <= chosen;
    end else if (fb_ready) begin
      fb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fb_alloc_id <= '0;
      fb_size_m1 <= '0;
      fb_missed <= 1'b0;
    end else if (load) begin
      fb_alloc_id <= chosen_word[8:0];
      fb_size_m1 <= chosen_word[14:9];
      fb_missed <= chosen_word[15];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fb_older <= 1'b0;
    end else if (load) begin
      fb_older <= head_older[chosen] | dbru_take;
    end else if (dbru_take) begin
      fb_older <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Older words of the waiting DBRu
  // --------------------------------------------------------------------------

  // Registered from this cycle's words, which include every older word of
  // the next cycle, so the flag is never late and at most one cycle early.
  // At a take every word present counts, and the words at the ports too.
  logic take_hit;
  logic held_hit;

  always_comb begin
    take_hit = fb_valid & (fb_alloc_id == dbru_take_alloc_id);
    held_hit = fb_valid & fb_older & (fb_alloc_id == dbru_alloc_id);
    for (int c = 0; c < 4; c++) begin
      if (burst_valid[c] && burst_data[c][8:0] == dbru_take_alloc_id) begin
        take_hit = 1'b1;
      end
      if (in_valid[c] && in_data[c][8:0] == dbru_take_alloc_id) begin
        take_hit = 1'b1;
      end
      if (in_valid[c] && in_older && in_data[c][8:0] == dbru_alloc_id) begin
        held_hit = 1'b1;
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_live[c][i] && entry[c][i][8:0] == dbru_take_alloc_id) begin
          take_hit = 1'b1;
        end
        if (entry_live[c][i] && entry_older[c][i] && entry[c][i][8:0] == dbru_alloc_id) begin
          held_hit = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dbru_wait <= 1'b0;
    end else begin
      dbru_wait <= dbru_take ? take_hit : held_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Lost words
  // --------------------------------------------------------------------------

  // Up to four words are lost in one cycle and the counter takes one a
  // cycle, so losses wait here; the count saturates at 4,095 waiting. The
  // losses of a cycle join the count one cycle later and the take pulse is
  // a flop, so the counter's enable starts at a register.
  localparam int WAITING_MAX = 4095;

  logic [2:0]  lost_pending;
  logic [11:0] lost_waiting;
  logic [12:0] lost_sum;

  assign lost_sum = {1'b0, lost_waiting} + {10'd0, lost_pending} - {12'd0, lost_count_inc};

  // lost_count_inc is 1 exactly when lost_waiting is not 0
  always_ff @(posedge clk) begin
    if (reset) begin
      lost_pending   <= '0;
      lost_waiting   <= '0;
      lost_count_inc <= 1'b0;
    end else begin
      lost_pending   <= 3'(lost[0]) + 3'(lost[1]) + 3'(lost[2]) + 3'(lost[3]);
      lost_waiting   <= (lost_sum > 13'(WAITING_MAX)) ? 12'(WAITING_MAX) : lost_sum[11:0];
      lost_count_inc <= (lost_pending != 3'd0) | (lost_waiting[11:1] != 11'd0);
    end
  end

endmodule
