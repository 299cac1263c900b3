// ============================================================================
// grant_model_selftest.sv -- model against hand-worked allocation cases
// ============================================================================

`timescale 1ns/1ps

module grant_model_selftest;
  import grant_model_pkg::*;

  int failures = 0;

  task automatic expect_int(string what, int seen, int expected);
    if (seen != expected) begin
      $display("SELFTEST MISS %s: %0d, expected %0d", what, seen, expected);
      failures++;
    end
  endtask

  function automatic void busy_range(grant_model model, int c, int first, int last);
    for (int slot = first; slot <= last; slot++) model.bitmap[c][slot >> 8][slot & 255] = 1'b1;
  endfunction

  initial begin
    grant_model model;
    grant_model enabled;
    view_t view;
    pick_t pick;
    logic [31:0] value;

    // ------------------------------------------------------------------------
    // Same-ONU pair: last grant on c0 ends at 99, tuning time 20, c0 busy to
    // 400, so A takes c1 from 120 and B follows on c1 without a retune
    // ------------------------------------------------------------------------
    model = new(256);
    model.frame_pulse(0);
    model.frame_pulse(1);
    expect_int("next frame to close", model.next_close, 2);
    expect_int("reset rows marked in frame 0", int'(model.bitmap[2][3] == '1), 1);
    expect_int("frame 1 row 0 free", int'(model.bitmap[2][16] == '0), 1);

    busy_range(model, 0, 4096, 4096 + 400);
    model.write_alloc_cfg(7, 32'h0000_8000 | (63 << 9) | 5);
    model.write_alloc_cfg(8, 32'h0000_8000 | (15 << 9) | 5);
    model.write_tune_cfg(5, (20 << 4) | 4'b0111);
    model.onu[5].end_valid = 1'b1;
    model.onu[5].last_end  = 4096 + 99;
    model.onu[5].last_ch   = 0;
    model.onu[5].ch_valid  = 1'b1;
    model.dbru(7, 64);
    model.dbru(8, 16);
    expect_int("grant size A", model.grant_size(7), 64);

    pick = model.search(64, model.current_view(7));
    expect_int("A found", pick.found, 1);
    expect_int("A channel", pick.channel, 1);
    expect_int("A start", pick.start, 4096 + 120);
    expect_int("A retune", pick.retune, 1);
    expect_int("A windows", pick.windows, 1);
    model.issue(7, pick.channel, pick.start, pick.size);
    expect_int("A backlog", model.alloc[7].backlog, 0);
    expect_int("A outstanding", model.alloc[7].outstanding, 64);

    pick = model.search(16, model.current_view(8));
    expect_int("B channel", pick.channel, 1);
    expect_int("B start", pick.start, 4096 + 184);
    expect_int("B retune", pick.retune, 0);

    // ------------------------------------------------------------------------
    // Ring order: frame 0 sits before frame 1, and its first four rows are
    // busy after the reset, so a fresh ONU starts at row 4 of frame 0
    // ------------------------------------------------------------------------
    model.write_alloc_cfg(9, 32'h0000_8000 | (31 << 9) | 6);
    model.write_tune_cfg(6, (100 << 4) | 4'b1000);
    model.dbru(9, 32);
    pick = model.search(32, model.current_view(9));
    expect_int("fresh channel", pick.channel, 3);
    expect_int("fresh start", pick.start, 1024);
    expect_int("fresh retune", pick.retune, 1);
    view = model.current_view(9);
    view.marked_rows_full = 1'b0;
    expect_int("fresh windows, rows 0 to 3 searched", model.search(32, view).windows, 5);
    expect_int("fresh windows, rows 0 to 3 skipped", pick.windows, 1);

    // ------------------------------------------------------------------------
    // Frame end: earliest 4060 cannot hold 64 slots, so the first window is
    // frame 1 row 0, and the run starts there
    // ------------------------------------------------------------------------
    model.onu[6].end_valid = 1'b1;
    model.onu[6].last_end  = 4059;
    model.onu[6].last_ch   = 3;
    model.onu[6].ch_valid  = 1'b1;
    pick = model.search(64, model.current_view(9));
    expect_int("frame end start", pick.start, 4096);
    expect_int("frame end windows", pick.windows, 1);
    pick = model.search(36, model.current_view(9));
    expect_int("frame end, 36 fits", pick.start, 4060);

    // ------------------------------------------------------------------------
    // Windows of 128: rows 0 to 3 of frame 3 are marked busy and skipped, a
    // run at offset 130 of row 4 is the second window, full rows are not
    // counted
    // ------------------------------------------------------------------------
    model = new(128);
    model.frame_pulse(3);
    model.frame_pulse(4);
    model.write_alloc_cfg(1, 32'h0000_8000 | (7 << 9) | 2);
    model.write_tune_cfg(2, 4'b0001);
    busy_range(model, 0, 3 * 4096 + 1024, 3 * 4096 + 1024 + 129);
    pick = model.search(8, model.current_view(1));
    expect_int("window 128 start", pick.start, 3 * 4096 + 1024 + 130);
    expect_int("window 128 windows", pick.windows, 2);
    busy_range(model, 0, 3 * 4096 + 1024, 3 * 4096 + 1024 + 767);
    pick = model.search(8, model.current_view(1));
    expect_int("full rows skipped start", pick.start, 3 * 4096 + 1024 + 768);
    expect_int("full rows skipped windows", pick.windows, 1);
    busy_range(model, 0, 3 * 4096 + 1024 + 768, 3 * 4096 + 1024 + 1023 - 4);
    pick = model.search(8, model.current_view(1));
    expect_int("row crossing start", pick.start, 3 * 4096 + 1024 + 1020);
    expect_int("row crossing windows", pick.windows, 2);

    // ------------------------------------------------------------------------
    // Ties: equal starts go to the valid last channel, else the lower one
    // ------------------------------------------------------------------------
    model.write_tune_cfg(2, 4'b1111);
    model.onu[2].end_valid = 1'b1;
    model.onu[2].last_end  = 4 * 4096 + 2000;
    model.onu[2].last_ch   = 2;
    model.onu[2].ch_valid  = 1'b1;
    pick = model.search(8, model.current_view(1));
    expect_int("tie to last channel", pick.channel, 2);
    expect_int("tie start", pick.start, 4 * 4096 + 2001);
    model.onu[2].ch_valid = 1'b0;
    pick = model.search(8, model.current_view(1));
    expect_int("tie without last channel", pick.channel, 0);
    expect_int("tie retune", pick.retune, 1);

    // ------------------------------------------------------------------------
    // Accounting: a report counts granted data, drops and misses credit back
    // ------------------------------------------------------------------------
    model.alloc[1].outstanding = 64;
    model.dbru(1, 64);
    expect_int("report equal to outstanding", model.alloc[1].backlog, 0);
    model.dbru(1, 100);
    expect_int("report above outstanding", model.alloc[1].backlog, 36);
    model.feedback(1, 16, 1'b1);
    expect_int("missed outstanding", model.alloc[1].outstanding, 48);
    expect_int("missed backlog", model.alloc[1].backlog, 52);
    model.feedback(1, 60, 1'b0);
    expect_int("received saturates", model.alloc[1].outstanding, 0);
    model.onu[2].last_end = 4 * 4096 + 2000;
    model.onu[2].ch_valid = 1'b1;
    model.drop(1, 2, 8, 4);
    expect_int("drop backlog", model.alloc[1].backlog, 60);
    expect_int("drop in the last grant's frame clears last channel", model.onu[2].ch_valid, 0);

    // A last grant in a later frame than the dropped one keeps its channel
    model.onu[2].last_end = 5 * 4096 + 10;
    model.onu[2].ch_valid = 1'b1;
    model.drop(3, 2, 8, 4);
    expect_int("drop backlog of a second Alloc-ID", model.alloc[3].backlog, 8);
    expect_int("drop before the last grant's frame keeps last channel", model.onu[2].ch_valid, 1);
    model.onu[2].last_end = 4 * 4096 + 2000;
    model.onu[2].ch_valid = 1'b0;

    // ------------------------------------------------------------------------
    // A pulse ends every stored end in its frame
    // ------------------------------------------------------------------------
    model.onu[2].last_end = 5 * 4096 + 10;
    model.onu[2].end_valid = 1'b1;
    model.frame_pulse(5);
    expect_int("end in closed frame", model.onu[2].end_valid, 0);
    expect_int("prior end kept", model.prior_end_valid[0][2], 1);
    expect_int("prior frame", model.prior_frame[0], 5);
    expect_int("closed since", model.closed_since(5 * 4096 + 7, 1), 1);
    expect_int("next after pulse", model.next_close, 6);

    // ------------------------------------------------------------------------
    // Channel enables: ONU 4 allowed on c0 and c1 ends at the last slot of
    // frame 0 on c0 with a tuning time of 20, and c1 is busy over rows 0 and
    // 1 of frame 1. With c0 disabled its run moves to c1 at row 2, where the
    // full rows on c1 are skipped and not counted, and it retunes. With c1
    // disabled as well nothing fits.
    // ------------------------------------------------------------------------
    enabled = new(128);
    enabled.frame_pulse(0);
    enabled.frame_pulse(1);
    enabled.write_alloc_cfg(20, 32'h0000_8000 | (15 << 9) | 4);
    enabled.write_tune_cfg(4, (20 << 4) | 4'b0011);
    enabled.onu[4].end_valid = 1'b1;
    enabled.onu[4].last_end  = 4095;
    enabled.onu[4].last_ch   = 0;
    enabled.onu[4].ch_valid  = 1'b1;
    busy_range(enabled, 1, 4096, 4096 + 511);
    pick = enabled.search(16, enabled.current_view(20));
    expect_int("enabled channel", pick.channel, 0);
    expect_int("enabled start", pick.start, 4096);
    expect_int("enabled retune", pick.retune, 0);
    void'(enabled.write_register('h000C, 32'h000E_0000, value));
    pick = enabled.search(16, enabled.current_view(20));
    expect_int("last channel disabled, channel", pick.channel, 1);
    expect_int("last channel disabled, start", pick.start, 4096 + 512);
    expect_int("last channel disabled, retune", pick.retune, 1);
    expect_int("last channel disabled, windows", pick.windows, 1);
    busy_range(enabled, 1, 4096 + 512, 4096 + 512 + 99);
    pick = enabled.search(16, enabled.current_view(20));
    expect_int("behind busy slots, start", pick.start, 4096 + 612);
    expect_int("behind busy slots, windows", pick.windows, 1);

    // ONU 5 on c0 and c1 ends at 4096 + 1000 on c0 with a tuning time of
    // 300: with c0 disabled the first window already holds the gap
    enabled.write_alloc_cfg(21, 32'h0000_8000 | (15 << 9) | 5);
    enabled.write_tune_cfg(5, (300 << 4) | 4'b0011);
    enabled.onu[5].end_valid = 1'b1;
    enabled.onu[5].last_end  = 4096 + 1000;
    enabled.onu[5].last_ch   = 0;
    enabled.onu[5].ch_valid  = 1'b1;
    pick = enabled.search(16, enabled.current_view(21));
    expect_int("retune gap, channel", pick.channel, 1);
    expect_int("retune gap, start", pick.start, 4096 + 1301);
    expect_int("retune gap, retune", pick.retune, 1);
    expect_int("retune gap, windows", pick.windows, 1);
    void'(enabled.write_register('h000C, 32'h000C_0000, value));
    pick = enabled.search(16, enabled.current_view(20));
    expect_int("no usable channel", pick.found, 0);
    void'(enabled.write_register('h000C, 32'h0000_0000, value));
    pick = enabled.search(16, enabled.current_view(20));
    expect_int("all disabled", pick.found, 0);
    void'(enabled.write_register('h000C, 32'h000F_0000, value));
    pick = enabled.search(16, enabled.current_view(20));
    expect_int("re-enabled, channel", pick.channel, 0);
    expect_int("re-enabled, start", pick.start, 4096);
    expect_int("re-enabled, retune", pick.retune, 0);

    // Release 1.1 software writes a constant to CONTROL, which leaves every
    // channel in allocation
    void'(enabled.write_register('h0004, 32'h0000_8001, value));
    expect_int("constant CONTROL write, enables", int'(enabled.channel_enable), 4'b1111);
    pick = enabled.search(16, enabled.current_view(20));
    expect_int("constant CONTROL write, channel", pick.channel, 0);
    expect_int("constant CONTROL write, start", pick.start, 4096);

    // Window chosen with c0 disabled and searched after c0 is enabled again:
    // the search starts in the window of c1's run, where c0 wins the tie as
    // the last channel
    view = enabled.current_view(20);
    view.window_enable = 4'b1110;
    pick = enabled.search(16, view);
    expect_int("window before re-enable, channel", pick.channel, 0);
    expect_int("window before re-enable, start", pick.start, 4096 + 512);
    expect_int("window before re-enable, retune", pick.retune, 0);
    view.window_enable = 4'b0000;
    expect_int("window with nothing enabled", enabled.search(16, view).found, 0);

    // First window searched with c0 disabled found nothing, and the retry
    // after c0 is enabled again starts in the next window
    view.window_enable = 4'b1110;
    view.first_window_failed = 1'b1;
    pick = enabled.search(16, view);
    expect_int("retry after re-enable, channel", pick.channel, 0);
    expect_int("retry after re-enable, start", pick.start, 4096 + 640);

    // ------------------------------------------------------------------------
    // Register read data, and the data that acknowledges a write
    // ------------------------------------------------------------------------
    model.alloc[1].outstanding = 10;
    model.onu[2].last_end = 5 * 4096 + 10;
    expect_int("ID read", int'(model.read_register('h0003, value)), 1);
    expect_int("ID value", int'(value), 'h4753_0104);
    expect_int("CONTROL read", int'(model.read_register('h0004, value)), 1);
    expect_int("CONTROL value", int'(value), 'hF8001);
    expect_int("STATUS not modelled", int'(model.read_register('h0008, value)), 0);
    expect_int("counter not modelled", int'(model.read_register('h0020, value)), 0);
    expect_int("unmapped local read", int'(model.read_register('h0024, value)), 1);
    expect_int("unmapped local value", int'(value), 0);
    expect_int("unmapped region read", int'(model.read_register('h3000, value)), 1);
    expect_int("unmapped region value", int'(value), 0);
    void'(model.read_register('h100C, value));
    expect_int("ALLOC_OUT value", int'(value), 10);
    void'(model.read_register('h2014, value));
    expect_int("TUNE_END value", int'(value), 5 * 4096 + 10);

    void'(model.write_register('h100C, 32'hFFFF_FFFF, value));
    expect_int("ALLOC_OUT write returns", int'(value), 0);
    expect_int("ALLOC_OUT write ignored", model.alloc[1].outstanding, 10);
    void'(model.write_register('h2014, 32'hFFFF_FFFF, value));
    expect_int("TUNE_END write returns", int'(value), 0);
    expect_int("TUNE_END write ignored", model.onu[2].last_end, 5 * 4096 + 10);
    void'(model.write_register('h1008, 32'h0000_8000 | (31 << 9) | 3, value));
    expect_int("ALLOC_CFG write returns", int'(value), (60 << 16) | 'h8000 | (31 << 9) | 3);
    void'(model.write_register('h2010, (7 << 4) | 4'b0011, value));
    expect_int("TUNE_CFG write returns", int'(value), 4'b1111);
    expect_int("TUNE_CFG written", int'(model.onu[2].allowed), 4'b0011);
    void'(model.write_register('h0004, 32'h0000_1001, value));
    expect_int("CONTROL write returns", int'(value), 'hF8001);
    expect_int("CONTROL written", model.search_limit, 16);
    expect_int("CONTROL write leaves the enables", int'(model.channel_enable), 4'b1111);
    expect_int("CHANNEL_EN read", int'(model.read_register('h000C, value)), 1);
    expect_int("CHANNEL_EN value", int'(value), 'hF0000);
    void'(model.write_register('h000E, 32'hFFF5_FFFF, value));
    expect_int("CHANNEL_EN write returns", int'(value), 'hF0000);
    expect_int("CHANNEL_EN written", int'(model.channel_enable), 4'b0101);
    expect_int("CHANNEL_EN write leaves CONTROL", model.search_limit, 16);
    void'(model.read_register('h000C, value));
    expect_int("CHANNEL_EN other bits", int'(value), 'h50000);
    void'(model.write_register('h000C, 32'h0000_0000, value));
    expect_int("CHANNEL_EN write returns old enables", int'(value), 'h50000);
    void'(model.write_register('h0004, 32'h000F_8001, value));
    expect_int("CONTROL write returns the enables", int'(value), 'h1001);
    void'(model.write_register('h000C, 32'h0005_0000, value));
    void'(model.read_register('h0004, value));
    expect_int("CONTROL enables read", int'(value), 'h5_8001);
    void'(model.read_register('h2010, value));
    expect_int("TUNE_CFG read not masked", int'(value[3:0]), 4'b0011);
    void'(model.write_register('h0000, 32'hFFFF_FFFF, value));
    expect_int("ID write returns", int'(value), int'(REGISTER_ID));
    void'(model.write_register('hFFFC, 32'hFFFF_FFFF, value));
    expect_int("unmapped write returns", int'(value), 0);

    if (failures == 0) $display("SELFTEST PASS");
    else $display("SELFTEST FAIL %0d", failures);
    $finish;
  end

endmodule
