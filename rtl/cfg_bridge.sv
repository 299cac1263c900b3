// ============================================================================
// cfg_bridge.sv
// Register port and four-phase crossing to clk_core
// ============================================================================

module cfg_bridge (
  // Register port side
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // Core side
  input  logic        clk_core,
  input  logic        reset,
  output logic        creq_valid,
  output logic        creq_write,
  output logic [15:0] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        creq_done,
  input  logic [31:0] creq_rdata
);

  // --------------------------------------------------------------------------
  // clk_reg side
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PORT_RECOVER,
    PORT_IDLE,
    PORT_WAIT_DONE,
    PORT_WAIT_RELEASE,
    PORT_WAIT_CLEAR
  } port_state_t;

  port_state_t port_state;
  logic        request_level;
  logic        ack;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        done_sync;
  logic        active_sync;

  logic        done_level;
  logic        active_level;
  logic        request_sync;
  logic [31:0] rdata_hold;

  sync_2ff u_sync_done (
    .clk (clk_reg),
    .d   (done_level),
    .q   (done_sync)
  );

  sync_2ff u_sync_active (
    .clk (clk_reg),
    .d   (active_level),
    .q   (active_sync)
  );

  logic        port_free;

  assign port_free = (port_state == PORT_IDLE) & cfg_req & ~done_sync & ~active_sync;

  // After a reset the port waits until the core has no access of its own
  // left, because the core finishes an access even when the request falls.
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      port_state <= PORT_RECOVER;
      request_level <= 1'b0;
      ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_RECOVER: begin
          if (!done_sync && !active_sync) begin
            port_state <= PORT_IDLE;
          end
        end
        // A core reset after the done was seen leaves the core running the
        // same access again, so a new request waits until the core is idle.
        PORT_IDLE: begin
          if (port_free) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT_DONE;
          end
        end
        PORT_WAIT_DONE: begin
          if (done_sync) begin
            cfg_rdata <= rdata_hold;
            ack <= 1'b1;
            port_state <= PORT_WAIT_RELEASE;
          end
        end
        PORT_WAIT_RELEASE: begin
          if (!cfg_req) begin
            request_level <= 1'b0;
            port_state <= PORT_WAIT_CLEAR;
          end
        end
        PORT_WAIT_CLEAR: begin
          if (!done_sync) begin
            ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
        default: begin
          port_state <= PORT_RECOVER;
        end
      endcase
    end
  end

  // Held request, no reset
  always_ff @(posedge clk_reg) begin
    if (port_free) begin
      hold_write <= cfg_write;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  assign cfg_ack = ack & ~reg_reset;

  // --------------------------------------------------------------------------
  // clk_core side
  // --------------------------------------------------------------------------

  sync_2ff u_sync_request (
    .clk (clk_core),
    .d   (request_level),
    .q   (request_sync)
  );

  logic core_idle;
  logic capture;

  assign core_idle = ~active_level;
  assign capture = core_idle & request_sync;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      creq_valid <= 1'b0;
      done_level <= 1'b0;
      active_level <= 1'b0;
    end else if (capture) begin
      creq_valid <= 1'b1;
      active_level <= 1'b1;
    end else if (creq_valid) begin
      if (creq_done) begin
        creq_valid <= 1'b0;
        done_level <= 1'b1;
      end
    end else if (done_level || active_level) begin
      if (!request_sync) begin
        done_level <= 1'b0;
        active_level <= 1'b0;
      end
    end
  end

  // Address and data are stable on clk_reg while the request level is up
  always_ff @(posedge clk_core) begin
    if (capture) begin
      creq_write <= hold_write;
      creq_addr <= hold_addr;
      creq_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (creq_valid && creq_done) begin
      rdata_hold <= creq_rdata;
    end
  end

endmodule
