// ============================================================================
// core_regs.sv
// Control, status and counter registers, table access
// ============================================================================

module core_regs (
  input  logic        clk,
  input  logic        reset,

  // Access from the register port crossing
  input  logic        creq_valid,
  input  logic        creq_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] creq_addr,
  input  logic [31:0] creq_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        creq_done,
  output logic [31:0] creq_rdata,

  // Alloc-ID table access
  output logic        acfg_req,
  output logic        acfg_write,
  output logic [8:0]  acfg_alloc_id,
  output logic        acfg_sel,
  output logic [15:0] acfg_wdata,
  input  logic        acfg_done,
  input  logic [31:0] acfg_rdata,

  // Tuning table access
  output logic        tcfg_req,
  output logic        tcfg_write,
  output logic [8:0]  tcfg_onu_id,
  output logic        tcfg_sel,
  output logic [13:0] tcfg_wdata,
  input  logic        tcfg_done,
  input  logic [31:0] tcfg_rdata,

  // Event counts
  input  logic        grant_count_inc,
  input  logic        fail_count_inc,
  input  logic        drop_count_inc,
  input  logic        lost_count_inc,
  input  logic        dbru_count_inc,

  // Status
  input  logic        init_busy,
  input  logic [7:0]  frame_open,
  input  logic [2:0]  next_frame,
  input  logic        pulse_seen,

  // Control
  output logic        sched_enable,
  output logic [7:0]  search_limit,
  output logic [3:0]  channel_enable
);

  localparam logic [31:0] IDENTITY = 32'h4753_0104;

  localparam logic [3:0] REGION_LOCAL = 4'h0;
  localparam logic [3:0] REGION_ALLOC = 4'h1;
  localparam logic [3:0] REGION_TUNE  = 4'h2;

  localparam logic [9:0] WORD_ID          = 10'd0;
  localparam logic [9:0] WORD_CONTROL     = 10'd1;
  localparam logic [9:0] WORD_STATUS      = 10'd2;
  localparam logic [9:0] WORD_CHANNEL_EN  = 10'd3;
  localparam logic [9:0] WORD_GRANT_COUNT = 10'd4;
  localparam logic [9:0] WORD_FAIL_COUNT  = 10'd5;
  localparam logic [9:0] WORD_DROP_COUNT  = 10'd6;
  localparam logic [9:0] WORD_LOST_COUNT  = 10'd7;
  localparam logic [9:0] WORD_DBRU_COUNT  = 10'd8;

  // --------------------------------------------------------------------------
  // Registers and counters
  // --------------------------------------------------------------------------

  logic [7:0]  limit_field;
  logic [31:0] grant_count;
  logic [31:0] fail_count;
  logic [31:0] drop_count;
  logic [31:0] lost_count;
  logic [31:0] dbru_count;

  logic        start;
  logic [3:0]  region;
  logic [9:0]  word;
  logic        control_write;
  logic        channel_en_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_enable <= 1'b1;
      limit_field <= 8'd128;
      channel_enable <= 4'b1111;
    end else begin
      if (control_write) begin
        sched_enable <= creq_wdata[0];
        limit_field <= creq_wdata[15:8];
      end
      // The channel enables have a register of their own: a CONTROL write
      // leaves them as they are
      if (channel_en_write) begin
        channel_enable <= creq_wdata[19:16];
      end
    end
  end

  // A limit of 0 acts as 1
  assign search_limit = {limit_field[7:1], limit_field[0] | (limit_field == 8'd0)};

  // Each increment pulse only enables its counter, so the carry chain runs
  // from the counter's own flops
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count <= '0;
      fail_count <= '0;
      drop_count <= '0;
      lost_count <= '0;
      dbru_count <= '0;
    end else begin
      if (grant_count_inc) begin
        grant_count <= grant_count + 32'd1;
      end
      if (fail_count_inc) begin
        fail_count <= fail_count + 32'd1;
      end
      if (drop_count_inc) begin
        drop_count <= drop_count + 32'd1;
      end
      if (lost_count_inc) begin
        lost_count <= lost_count + 32'd1;
      end
      if (dbru_count_inc) begin
        dbru_count <= dbru_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ALLOC,
    ACCESS_TUNE,
    ACCESS_FINISH
  } access_state_t;

  access_state_t access_state;

  assign region = creq_addr[15:12];
  assign word = creq_addr[11:2];

  // Accesses wait while the core clears its tables
  assign start = (access_state == ACCESS_IDLE) & creq_valid & ~init_busy;
  assign control_write = start & creq_write & (region == REGION_LOCAL) & (word == WORD_CONTROL);
  assign channel_en_write = start & creq_write & (region == REGION_LOCAL) & (word == WORD_CHANNEL_EN);

  logic [31:0] local_rdata;

  always_comb begin
    case (word)
      WORD_ID:          local_rdata = IDENTITY;
      WORD_CONTROL:     local_rdata = {12'd0, channel_enable, limit_field, 7'd0, sched_enable};
      WORD_CHANNEL_EN:  local_rdata = {12'd0, channel_enable, 16'd0};
      WORD_STATUS:      local_rdata = {12'd0, pulse_seen, next_frame, frame_open, 7'd0, init_busy};
      WORD_GRANT_COUNT: local_rdata = grant_count;
      WORD_FAIL_COUNT:  local_rdata = fail_count;
      WORD_DROP_COUNT:  local_rdata = drop_count;
      WORD_LOST_COUNT:  local_rdata = lost_count;
      WORD_DBRU_COUNT:  local_rdata = dbru_count;
      default:          local_rdata = 32'd0;
    endcase
  end

  // Writes to the read-only table words are acknowledged without an access
  logic alloc_access;
  logic tune_access;

  assign alloc_access = (region == REGION_ALLOC) & ~(creq_write & creq_addr[2]);
  assign tune_access = (region == REGION_TUNE) & ~(creq_write & creq_addr[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_IDLE;
      creq_done <= 1'b0;
      creq_rdata <= '0;
      acfg_req <= 1'b0;
      tcfg_req <= 1'b0;
    end else begin
      creq_done <= 1'b0;
      acfg_req <= 1'b0;
      tcfg_req <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (start) begin
            if (alloc_access) begin
              acfg_req <= 1'b1;
              access_state <= ACCESS_ALLOC;
            end else if (tune_access) begin
              tcfg_req <= 1'b1;
              access_state <= ACCESS_TUNE;
            end else begin
              creq_rdata <= (region == REGION_LOCAL) ? local_rdata : 32'd0;
              creq_done <= 1'b1;
              access_state <= ACCESS_FINISH;
            end
          end
        end
        ACCESS_ALLOC: begin
          if (acfg_done) begin
            creq_rdata <= acfg_rdata;
            creq_done <= 1'b1;
            access_state <= ACCESS_FINISH;
          end
        end
        ACCESS_TUNE: begin
          if (tcfg_done) begin
            creq_rdata <= tcfg_rdata;
            creq_done <= 1'b1;
            access_state <= ACCESS_FINISH;
          end
        end
        ACCESS_FINISH: begin
          // The crossing drops its request one edge after the done pulse
          if (!creq_valid && !creq_done) begin
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Table request fields, held until done
  always_ff @(posedge clk) begin
    if (start) begin
      acfg_write <= creq_write;
      acfg_alloc_id <= creq_addr[11:3];
      acfg_sel <= creq_addr[2];
      acfg_wdata <= creq_wdata[15:0];
      tcfg_write <= creq_write;
      tcfg_onu_id <= creq_addr[11:3];
      tcfg_sel <= creq_addr[2];
      tcfg_wdata <= creq_wdata[13:0];
    end
  end

endmodule
