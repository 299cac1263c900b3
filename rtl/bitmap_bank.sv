// ============================================================================
// bitmap_bank.sv
// Bitmap SRAM bank with row register and merge
// ============================================================================

module bitmap_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [1:0]   phase,
  input  logic         init_busy,
  input  logic [5:0]   init_index,

  input  logic         read_valid,
  input  logic [5:0]   read_word,

  input  logic         write_valid,
  input  logic         write_low,
  input  logic [7:0]   write_start,
  input  logic [8:0]   write_end,

  input  logic         clear_valid,
  input  logic [5:0]   clear_word,
  input  logic         clear_ones,

  output logic [255:0] row,
  output logic         row_full
);

  // ==========================================================================
  // Read tracking
  // ==========================================================================

  logic       read_done;
  logic [5:0] read_word_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done      <= 1'b0;
      read_word_held <= '0;
    end else begin
      read_done <= (phase == 2'd2) & read_valid & ~init_busy;
      if ((phase == 2'd2) & read_valid) begin
        read_word_held <= read_word;
      end
    end
  end

  // ==========================================================================
  // Grant mask
  // ==========================================================================

  // The low bank holds row r and takes slots from write_start on. The high
  // bank holds row r+1 and is touched only when the run crosses the row end.
  logic         touched;
  logic [255:0] grant_mask;

  assign touched = write_valid & (write_low | write_end[8]);

  always_comb begin
    for (int slot = 0; slot < 256; slot++) begin
      grant_mask[slot] = touched
                       & (~write_low | (8'(slot) >= write_start))
                       & (write_end[8] ? (write_low | (8'(slot) <= write_end[7:0]))
                                       : (write_low & (8'(slot) <= write_end[7:0])));
    end
  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  logic [255:0] row_write;
  logic [255:0] rdata;
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [5:0]   row_word;

  assign row_write = row | grant_mask;

  always_comb begin
    if (init_busy) begin
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = init_index;
      sram_wdata = '0;
    end else begin
      case (phase)
        2'd0: begin
          sram_ce    = touched;
          sram_we    = 1'b1;
          sram_addr  = row_word;
          sram_wdata = row_write;
        end
        2'd1: begin
          sram_ce    = clear_valid;
          sram_we    = 1'b1;
          sram_addr  = clear_word;
          sram_wdata = {256{clear_ones}};
        end
        default: begin
          sram_ce    = read_valid;
          sram_we    = 1'b0;
          sram_addr  = read_word;
          sram_wdata = '0;
        end
      endcase
    end
  end

  sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (rdata)
  );

  // ==========================================================================
  // Row register
  // ==========================================================================

  // The job in L3 writes its grant one edge after the next job read the same
  // word, so the grant is merged into the row as it is loaded.
  logic load;
  logic forward;
  logic row_clk;

  assign load    = read_done & (phase == 2'd0);
  assign forward = touched & (row_word == read_word_held);

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      row      <= '0;
      row_word <= '0;
    end else begin
      row      <= rdata | (forward ? grant_mask : '0);
      row_word <= read_word_held;
    end
  end

  // ==========================================================================
  // Full row detection
  // ==========================================================================

  logic [15:0] group_full;
  logic        written;

  always_ff @(posedge clk) begin
    if (reset) begin
      written    <= 1'b0;
      group_full <= '0;
    end else begin
      written <= touched & (phase == 2'd0) & ~init_busy;
      if (touched) begin
        for (int group = 0; group < 16; group++) begin
          group_full[group] <= &row_write[group*16 +: 16];
        end
      end
    end
  end

  assign row_full = written & (&group_full);

endmodule
