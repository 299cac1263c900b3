// ============================================================================
// grant_model_pkg.sv -- reference model of the grant scheduler
// ============================================================================

package grant_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int ALLOC_COUNT   = 512;
  localparam int ONU_COUNT     = 512;
  localparam int CHANNEL_COUNT = 4;
  localparam int FRAME_COUNT   = 8;
  localparam int FRAME_ROWS    = 16;
  localparam int ROW_SLOTS     = 256;
  localparam int FRAME_SLOTS   = 4096;
  localparam int RING_ROWS     = 128;
  localparam int RING_SLOTS    = 32768;
  localparam int COUNT_MAX     = 65535;
  localparam int NO_START      = 1 << 20;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [31:0] REGISTER_ID = 32'h4753_0104;
  localparam int REGION_LOCAL = 0;
  localparam int REGION_ALLOC = 1;
  localparam int REGION_TUNE  = 2;
  localparam int WORD_ID      = 0;
  localparam int WORD_CONTROL = 1;
  localparam int WORD_STATUS  = 2;
  localparam int WORD_ENABLES = 3;
  localparam int WORD_GRANTS  = 4;
  localparam int WORD_DBRUS   = 8;

  // --------------------------------------------------------------------------
  // Table entries and results
  // --------------------------------------------------------------------------
  typedef struct {
    int onu;
    int max_m1;
    bit enable;
    int backlog;
    int outstanding;
  } alloc_entry_t;

  typedef struct {
    bit [3:0] allowed;
    int       tune;
    bit       end_valid;
    int       last_end;
    int       last_ch;
    bit       ch_valid;
  } onu_entry_t;

  // What a search sees: the frame ring, one tuning entry and the channel
  // enables. The bench builds variants of it where the block's timing leaves
  // the order open. A window chosen before an enable change and searched after
  // it has window_enable from before and channel_enable from after. A first
  // window searched before the change that found nothing has
  // first_window_failed, and the search goes on after it with channel_enable.
  typedef struct {
    int         next_close;
    bit [7:0]   open;
    onu_entry_t onu;
    bit         marked_rows_full;
    bit [3:0]   channel_enable;
    bit [3:0]   window_enable;
    bit         first_window_failed;
  } view_t;

  typedef struct {
    bit found;
    int channel;
    int start;
    int size;
    bit retune;
    int windows;
  } pick_t;

  typedef struct {
    int alloc_id;
    int start;
    int size;
    bit retune;
    int onu;
    int sequence_number;
  } grant_word_t;

  // --------------------------------------------------------------------------
  // Word fields
  // --------------------------------------------------------------------------
  function automatic grant_word_t decode_grant(logic [47:0] data);
    grant_word_t word;
    word.alloc_id = int'(data[8:0]);
    word.start    = int'(data[23:9]);
    word.size     = int'(data[29:24]) + 1;
    word.retune   = data[30];
    word.onu      = int'(data[39:31]);
    word.sequence_number = int'(data[47:40]);
    return word;
  endfunction

  function automatic logic [63:0] dbru_word(int alloc_id, int occupancy);
    logic [63:0] word;
    word = '0;
    word[8:0]   = alloc_id[8:0];
    word[31:16] = occupancy[15:0];
    return word;
  endfunction

  function automatic logic [15:0] feedback_word(int alloc_id, int size, bit missed);
    logic [15:0] word;
    int size_m1;
    size_m1 = size - 1;
    word[8:0]  = alloc_id[8:0];
    word[14:9] = size_m1[5:0];
    word[15]   = missed;
    return word;
  endfunction

  function automatic int frame_of(int slot);
    return (slot >> 12) & 7;
  endfunction

  function automatic int saturate(int value);
    if (value < 0) return 0;
    if (value > COUNT_MAX) return COUNT_MAX;
    return value;
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================
  class grant_model;

    int       window_slots;
    int       search_limit;
    bit       sched_enable;
    bit [3:0] channel_enable;

    alloc_entry_t alloc[ALLOC_COUNT];
    onu_entry_t   onu[ONU_COUNT];
    bit [255:0]   bitmap[CHANNEL_COUNT][RING_ROWS];
    bit [RING_ROWS-1:0] marked_row;

    bit [7:0] open;
    int       next_close;
    bit       pulse_seen;
    bit       mark_pending;

    // Ring state before each of the last three pulses, newest first
    localparam int HISTORY = 3;
    int       prior_next_close[HISTORY];
    bit [7:0] prior_open[HISTORY];
    bit       prior_end_valid[HISTORY][ONU_COUNT];
    int       prior_frame[HISTORY];

    function new(int window_slots_value);
      window_slots = window_slots_value;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Reset and frames
    // ------------------------------------------------------------------------
    function void core_reset();
      for (int a = 0; a < ALLOC_COUNT; a++) alloc[a] = '{0, 0, 1'b0, 0, 0};
      for (int u = 0; u < ONU_COUNT; u++) begin
        onu[u] = '{4'b0, 0, 1'b0, 0, 0, 1'b0};
        for (int k = 0; k < HISTORY; k++) prior_end_valid[k][u] = 1'b0;
      end
      for (int c = 0; c < CHANNEL_COUNT; c++)
        for (int r = 0; r < RING_ROWS; r++) bitmap[c][r] = '0;
      marked_row       = '0;
      open             = '0;
      next_close       = 0;
      pulse_seen       = 1'b0;
      mark_pending     = 1'b1;
      for (int k = 0; k < HISTORY; k++) begin
        prior_next_close[k] = 0;
        prior_open[k]       = '0;
        prior_frame[k]      = -1;
      end
      search_limit     = 128;
      sched_enable     = 1'b1;
      channel_enable   = 4'b1111;
    endfunction

    // A pulse for frame f closes it, clears its rows and ends stored in it,
    // and reopens it at the far end of the ring.
    function void frame_pulse(int frame);
      for (int k = HISTORY - 1; k > 0; k--) begin
        prior_next_close[k] = prior_next_close[k - 1];
        prior_open[k]       = prior_open[k - 1];
        prior_frame[k]      = prior_frame[k - 1];
        for (int u = 0; u < ONU_COUNT; u++) prior_end_valid[k][u] = prior_end_valid[k - 1][u];
      end
      prior_next_close[0] = next_close;
      prior_open[0]       = open;
      prior_frame[0]      = frame;
      for (int u = 0; u < ONU_COUNT; u++) prior_end_valid[0][u] = onu[u].end_valid;

      open[frame] = 1'b0;
      next_close  = (frame + 1) % FRAME_COUNT;
      pulse_seen  = 1'b1;
      for (int row = 0; row < FRAME_ROWS; row++) begin
        for (int c = 0; c < CHANNEL_COUNT; c++) bitmap[c][frame * FRAME_ROWS + row] = '0;
        marked_row[frame * FRAME_ROWS + row] = 1'b0;
      end
      for (int u = 0; u < ONU_COUNT; u++)
        if (onu[u].end_valid && frame_of(onu[u].last_end) == frame) onu[u].end_valid = 1'b0;

      open[frame] = 1'b1;
      if (mark_pending) begin
        for (int row = 0; row < 4; row++) begin
          for (int c = 0; c < CHANNEL_COUNT; c++) bitmap[c][frame * FRAME_ROWS + row] = '1;
          marked_row[frame * FRAME_ROWS + row] = 1'b1;
        end
        mark_pending = 1'b0;
      end
    endfunction

    function view_t current_view(int alloc_id);
      view_t view;
      view.next_close       = next_close;
      view.open             = open;
      view.onu              = onu[alloc[alloc_id].onu];
      view.marked_rows_full = 1'b1;
      view.channel_enable      = channel_enable;
      view.window_enable       = channel_enable;
      view.first_window_failed = 1'b0;
      return view;
    endfunction

    // View as it stood before the last pulses, for a job that searched then
    function view_t prior_view(int alloc_id, int back);
      view_t view;
      view = current_view(alloc_id);
      if (back < 1) return view;
      view.next_close    = prior_next_close[back - 1];
      view.open          = prior_open[back - 1];
      view.onu.end_valid = prior_end_valid[back - 1][alloc[alloc_id].onu];
      return view;
    endfunction

    // A grant issued before the last `back` pulses: did one of them close its frame?
    function bit closed_since(int slot, int back);
      for (int k = 0; k < back && k < HISTORY; k++)
        if (prior_frame[k] == frame_of(slot)) return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Ring order
    // ------------------------------------------------------------------------
    function int position(int slot, int next);
      return ((frame_of(slot) - next + FRAME_COUNT) % FRAME_COUNT) * FRAME_SLOTS + (slot & (FRAME_SLOTS - 1));
    endfunction

    function int slot_at(int pos, int next);
      return (((pos / FRAME_SLOTS) + next) % FRAME_COUNT) * FRAME_SLOTS + (pos % FRAME_SLOTS);
    endfunction

    function bit allocatable(int frame, view_t view);
      return view.open[frame] && frame != view.next_close;
    endfunction

    function bit row_allocatable(int row_pos, view_t view);
      return allocatable(((row_pos / FRAME_ROWS) + view.next_close) % FRAME_COUNT, view);
    endfunction

    function int ring_row(int row_pos, int next);
      return (((row_pos / FRAME_ROWS) + next) % FRAME_COUNT) * FRAME_ROWS + row_pos % FRAME_ROWS;
    endfunction

    // ------------------------------------------------------------------------
    // Earliest start on each channel
    // ------------------------------------------------------------------------
    function int first_allocatable(view_t view);
      for (int fp = 0; fp < FRAME_COUNT; fp++)
        if (allocatable((fp + view.next_close) % FRAME_COUNT, view)) return fp * FRAME_SLOTS;
      return NO_START;
    endfunction

    function int earliest(view_t view, int c);
      int first;
      int start;
      bit end_ok;
      first  = first_allocatable(view);
      end_ok = view.onu.end_valid && view.open[frame_of(view.onu.last_end)];
      if (!end_ok) return first;
      start = position(view.onu.last_end, view.next_close) + 1;
      if (!(view.onu.ch_valid && view.onu.last_ch == c)) start += view.onu.tune;
      return (start < first) ? first : start;
    endfunction

    // ------------------------------------------------------------------------
    // First run of size free slots starting in one row, or ROW_SLOTS
    // ------------------------------------------------------------------------
    function int first_run(int c, int row_pos, int earliest_pos, int size, int next);
      bit [318:0] busy;
      int row;
      int base;
      int run;
      row  = ring_row(row_pos, next);
      base = row_pos * ROW_SLOTS;
      busy[255:0] = bitmap[c][row];
      if (row_pos % FRAME_ROWS == FRAME_ROWS - 1) busy[318:256] = '1;
      else busy[318:256] = bitmap[c][row + 1][62:0];
      for (int i = 0; i < 319; i++)
        if (base + i < earliest_pos) busy[i] = 1'b1;
      run = 0;
      for (int i = 0; i < 319; i++) begin
        if (busy[i]) run = 0;
        else run++;
        if (run == size) return (i - size + 1 < ROW_SLOTS) ? i - size + 1 : ROW_SLOTS;
      end
      return ROW_SLOTS;
    endfunction

    function bit row_full(int row_pos, view_t view, bit [3:0] channels);
      int row;
      row = ring_row(row_pos, view.next_close);
      if (marked_row[row] && !view.marked_rows_full) return 1'b0;
      for (int c = 0; c < CHANNEL_COUNT; c++)
        if (channels[c] && bitmap[c][row] != '1) return 1'b0;
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Search: earliest run over the channels that the ONU may use, ties to
    // the last channel, then to the lower channel
    // ------------------------------------------------------------------------
    // Allowed and enabled
    function bit [3:0] usable(view_t view);
      return view.onu.allowed & view.channel_enable;
    endfunction

    function int earliest_of(view_t view, bit [3:0] channels);
      int e_min;
      e_min = NO_START;
      for (int c = 0; c < CHANNEL_COUNT; c++)
        if (channels[c] && earliest(view, c) < e_min) e_min = earliest(view, c);
      return e_min;
    endfunction

    function pick_t search(int size, view_t view);
      pick_t result;
      bit [3:0] channels;
      bit [3:0] window_channels;
      int e[CHANNEL_COUNT];
      int offset[CHANNEL_COUNT];
      int e_min;
      int bound;
      int best;

      result = '{1'b0, 0, 0, size, 1'b0, 0};
      channels        = usable(view);
      window_channels = view.onu.allowed & view.window_enable;
      if (channels == 4'b0 || window_channels == 4'b0 || first_allocatable(view) == NO_START) return result;

      e_min = earliest_of(view, channels);
      for (int c = 0; c < CHANNEL_COUNT; c++) e[c] = earliest(view, c);

      // A first window chosen under other enables is where the search
      // starts, or the window after it when it was searched under them too
      bound = 0;
      if (window_channels != channels || view.first_window_failed) begin
        bound = first_window(size, earliest_of(view, window_channels), view, window_channels);
        if (bound == NO_START) return result;
        if (view.first_window_failed) bound = window_after(bound);
        for (int c = 0; c < CHANNEL_COUNT; c++) if (e[c] < bound) e[c] = bound;
        if (e_min < bound) e_min = bound;
      end

      for (int row_pos = e_min / ROW_SLOTS; row_pos < RING_ROWS; row_pos++) begin
        if (!row_allocatable(row_pos, view)) continue;
        best = ROW_SLOTS;
        for (int c = 0; c < CHANNEL_COUNT; c++) begin
          offset[c] = ROW_SLOTS;
          if (channels[c]) offset[c] = first_run(c, row_pos, e[c], size, view.next_close);
          if (offset[c] < best) best = offset[c];
        end
        if (best == ROW_SLOTS) continue;

        result.found = 1'b1;
        result.channel = -1;
        for (int c = 0; c < CHANNEL_COUNT; c++)
          if (result.channel < 0 && offset[c] == best) result.channel = c;
        if (view.onu.ch_valid && offset[view.onu.last_ch] == best) result.channel = view.onu.last_ch;
        result.start   = slot_at(row_pos * ROW_SLOTS + best, view.next_close);
        result.retune  = !(view.onu.ch_valid && view.onu.last_ch == result.channel);
        result.windows = count_windows(row_pos * ROW_SLOTS + best, size, e_min, view, channels);
        return result;
      end
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Windows
    // ------------------------------------------------------------------------
    // Position of the first window from an earliest start, or NO_START
    function int first_window(int size, int e_min, view_t view, bit [3:0] channels);
      int pos;
      int frame_end;
      int window_end;

      if (e_min == NO_START) return NO_START;
      pos = e_min;
      frame_end = (pos / FRAME_SLOTS) * FRAME_SLOTS + FRAME_SLOTS - 1;
      if (pos + size - 1 > frame_end) pos = frame_end + 1;

      for (int row_pos = pos / ROW_SLOTS; row_pos < RING_ROWS; row_pos++) begin
        if (!row_allocatable(row_pos, view) || row_full(row_pos, view, channels)) begin
          pos = (row_pos + 1) * ROW_SLOTS;
          continue;
        end
        for (int window_start = 0; window_start < ROW_SLOTS; window_start = window_end) begin
          window_end = window_start + window_slots;
          if (window_end > ROW_SLOTS) window_end = ROW_SLOTS;
          if (row_pos * ROW_SLOTS + window_end > pos) return row_pos * ROW_SLOTS + window_start;
        end
      end
      return NO_START;
    endfunction

    // Start of the window after the one at pos; windows restart at each row
    function int window_after(int pos);
      int row_start;
      int next;
      row_start = (pos / ROW_SLOTS) * ROW_SLOTS;
      next = row_start + ((pos - row_start) / window_slots + 1) * window_slots;
      return (next > row_start + ROW_SLOTS) ? row_start + ROW_SLOTS : next;
    endfunction

    // Windows searched up to the one holding the run at hit_pos
    function int count_windows(int hit_pos, int size, int e_min, view_t view, bit [3:0] channels);
      int pos;
      int frame_end;
      int count;
      int window_start;
      int window_end;

      pos = e_min;
      frame_end = (pos / FRAME_SLOTS) * FRAME_SLOTS + FRAME_SLOTS - 1;
      if (pos + size - 1 > frame_end) pos = frame_end + 1;

      count = 0;
      for (int row_pos = pos / ROW_SLOTS; row_pos < RING_ROWS; row_pos++) begin
        if (!row_allocatable(row_pos, view) || row_full(row_pos, view, channels)) begin
          pos = (row_pos + 1) * ROW_SLOTS;
          continue;
        end
        window_start = 0;
        while (window_start < ROW_SLOTS) begin
          window_end = window_start + window_slots;
          if (window_end > ROW_SLOTS) window_end = ROW_SLOTS;
          if (row_pos * ROW_SLOTS + window_end > pos) begin
            count++;
            if (hit_pos >= row_pos * ROW_SLOTS + window_start && hit_pos < row_pos * ROW_SLOTS + window_end)
              return count;
          end
          window_start = window_end;
        end
      end
      return NO_START;
    endfunction

    // ------------------------------------------------------------------------
    // Accounting events
    // ------------------------------------------------------------------------
    function int grant_size(int alloc_id);
      int size;
      size = alloc[alloc_id].max_m1 + 1;
      return (alloc[alloc_id].backlog < size) ? alloc[alloc_id].backlog : size;
    endfunction

    function bit pending(int alloc_id);
      return alloc[alloc_id].enable && alloc[alloc_id].backlog > 0;
    endfunction

    function int effective_limit();
      return (search_limit == 0) ? 1 : search_limit;
    endfunction

    function void dbru(int alloc_id, int occupancy);
      alloc[alloc_id].backlog = saturate(occupancy - alloc[alloc_id].outstanding);
    endfunction

    function void feedback(int alloc_id, int size, bit missed);
      alloc[alloc_id].outstanding = saturate(alloc[alloc_id].outstanding - size);
      if (missed) alloc[alloc_id].backlog = saturate(alloc[alloc_id].backlog + size);
    endfunction

    function void issue(int alloc_id, int channel, int start, int size);
      int u;
      int row;
      int offset;
      u = alloc[alloc_id].onu;
      for (int i = 0; i < size; i++) begin
        row    = ((start + i) >> 8) & (RING_ROWS - 1);
        offset = (start + i) & (ROW_SLOTS - 1);
        bitmap[channel][row][offset] = 1'b1;
      end
      onu[u].end_valid = 1'b1;
      onu[u].last_end  = start + size - 1;
      onu[u].last_ch   = channel;
      onu[u].ch_valid  = 1'b1;
      alloc[alloc_id].backlog     = saturate(alloc[alloc_id].backlog - size);
      alloc[alloc_id].outstanding = saturate(alloc[alloc_id].outstanding + size);
    endfunction

    // A grant of a later frame, issued before the close or after it, stays
    // the ONU's last grant, so only a last grant in the closed frame loses
    // its channel
    function void drop_last_channel(int onu_id, int frame);
      if (frame_of(onu[onu_id].last_end) == frame) onu[onu_id].ch_valid = 1'b0;
    endfunction

    function void drop(int alloc_id, int onu_id, int size, int frame);
      alloc[alloc_id].backlog     = saturate(alloc[alloc_id].backlog + size);
      alloc[alloc_id].outstanding = saturate(alloc[alloc_id].outstanding - size);
      drop_last_channel(onu_id, frame);
    endfunction

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    function void write_alloc_cfg(int alloc_id, logic [31:0] data);
      alloc[alloc_id].onu    = int'(data[8:0]);
      alloc[alloc_id].max_m1 = int'(data[14:9]);
      alloc[alloc_id].enable = data[15];
    endfunction

    function void write_tune_cfg(int onu_id, logic [31:0] data);
      onu[onu_id].allowed = data[3:0];
      onu[onu_id].tune    = int'(data[13:4]);
    endfunction

    // CONTROL [19:16] reads the enables, and a write there is ignored
    function void write_control(logic [31:0] data);
      sched_enable = data[0];
      search_limit = int'(data[15:8]);
    endfunction

    function void write_channel_en(logic [31:0] data);
      channel_enable = data[19:16];
    endfunction

    function logic [31:0] read_alloc_cfg(int alloc_id);
      logic [31:0] data;
      data = '0;
      data[8:0]   = alloc[alloc_id].onu[8:0];
      data[14:9]  = alloc[alloc_id].max_m1[5:0];
      data[15]    = alloc[alloc_id].enable;
      data[31:16] = alloc[alloc_id].backlog[15:0];
      return data;
    endfunction

    function logic [31:0] read_tune_cfg(int onu_id);
      logic [31:0] data;
      data = '0;
      data[3:0]   = onu[onu_id].allowed;
      data[13:4]  = onu[onu_id].tune[9:0];
      data[14]    = onu[onu_id].end_valid;
      data[16:15] = onu[onu_id].last_ch[1:0];
      data[17]    = onu[onu_id].ch_valid;
      return data;
    endfunction

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    // STATUS and the counters follow traffic that the model does not count,
    // so for them both functions return 0 and leave value at 0
    function logic [31:0] read_control();
      logic [31:0] data;
      data = '0;
      data[0]     = sched_enable;
      data[15:8]  = search_limit[7:0];
      data[19:16] = channel_enable;
      return data;
    endfunction

    function logic [31:0] read_channel_en();
      logic [31:0] data;
      data = '0;
      data[19:16] = channel_enable;
      return data;
    endfunction

    function bit read_register(int addr, output logic [31:0] value);
      int region;
      int word;
      int index;
      region = (addr >> 12) & 15;
      word   = (addr >> 2) & 1023;
      index  = (addr >> 3) & 511;
      value  = '0;
      case (region)
        REGION_LOCAL: begin
          if (word == WORD_ID) value = REGISTER_ID;
          else if (word == WORD_CONTROL) value = read_control();
          else if (word == WORD_ENABLES) value = read_channel_en();
          else if (word == WORD_STATUS || (word >= WORD_GRANTS && word <= WORD_DBRUS)) return 1'b0;
        end
        REGION_ALLOC: begin
          if (addr & 4) value[15:0] = alloc[index].outstanding[15:0];
          else value = read_alloc_cfg(index);
        end
        REGION_TUNE: begin
          if (addr & 4) value[14:0] = onu[index].last_end[14:0];
          else value = read_tune_cfg(index);
        end
        default: begin
        end
      endcase
      return 1'b1;
    endfunction

    // Apply a write and give the read data of its acknowledge
    function bit write_register(int addr, logic [31:0] data, output logic [31:0] value);
      int region;
      int word;
      int index;
      region = (addr >> 12) & 15;
      word   = (addr >> 2) & 1023;
      index  = (addr >> 3) & 511;
      value  = '0;
      case (region)
        REGION_LOCAL: begin
          if (!read_register(addr, value)) return 1'b0;
          if (word == WORD_CONTROL) write_control(data);
          if (word == WORD_ENABLES) write_channel_en(data);
        end
        REGION_ALLOC: begin
          if (!(addr & 4)) begin
            write_alloc_cfg(index, data);
            value = read_alloc_cfg(index);
          end
        end
        REGION_TUNE: begin
          if (!(addr & 4)) begin
            value[3:0]  = onu[index].allowed;
            value[13:4] = onu[index].tune[9:0];
            write_tune_cfg(index, data);
          end
        end
        default: begin
        end
      endcase
      return 1'b1;
    endfunction

  endclass

endpackage
