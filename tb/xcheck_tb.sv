// ============================================================================
// xcheck_tb.sv -- control outputs known after reset, four states
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam int CORE_CYCLES = 700;

  logic clk_core = 1'b0;
  logic clk_reg  = 1'b0;
  logic rst_core_n;
  logic rst_reg_n;

  always #0.5555 clk_core = ~clk_core;
  always #5 clk_reg = ~clk_reg;

  wire        req_ready;
  wire [3:0]  gnt_valid;
  wire [47:0] gnt_data[4];
  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire [8:0]  scan_out;
  logic       req_valid = 1'b0;
  logic       cfg_req   = 1'b0;

  grant_scheduler dut (
    .clk_core        (clk_core),
    .clk_reg         (clk_reg),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .req_valid       (req_valid),
    .req_data        (64'h0),
    .req_ready       (req_ready),
    .gnt0_valid      (gnt_valid[0]),
    .gnt0_data       (gnt_data[0]),
    .gnt0_ready      (1'b1),
    .gnt1_valid      (gnt_valid[1]),
    .gnt1_data       (gnt_data[1]),
    .gnt1_ready      (1'b1),
    .gnt2_valid      (gnt_valid[2]),
    .gnt2_data       (gnt_data[2]),
    .gnt2_ready      (1'b1),
    .gnt3_valid      (gnt_valid[3]),
    .gnt3_data       (gnt_data[3]),
    .gnt3_ready      (1'b1),
    .gnt_frame_start (1'b0),
    .gnt_frame_index (3'b0),
    .burst0_valid    (1'b0),
    .burst0_data     (16'h0),
    .burst1_valid    (1'b0),
    .burst1_data     (16'h0),
    .burst2_valid    (1'b0),
    .burst2_data     (16'h0),
    .burst3_valid    (1'b0),
    .burst3_data     (16'h0),
    .cfg_req         (cfg_req),
    .cfg_write       (1'b0),
    .cfg_addr        (16'h0),
    .cfg_wdata       (32'h0),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'h0),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Checks from the first edge with each reset asserted
  // --------------------------------------------------------------------------
  int  unknowns = 0;
  bit  core_armed = 1'b0;
  bit  reg_armed  = 1'b0;

  always @(posedge clk_core)
    if (core_armed && ($isunknown(req_ready) || $isunknown(gnt_valid) || $isunknown(scan_out))) begin
      unknowns++;
      if (unknowns <= 10)
        $display("%0t: unknown control output: req_ready %b gnt_valid %b scan_out %b",
                 $time, req_ready, gnt_valid, scan_out);
    end

  always @(posedge clk_reg)
    if (reg_armed && $isunknown(cfg_ack)) begin
      unknowns++;
      if (unknowns <= 10) $display("%0t: unknown control output: cfg_ack %b", $time, cfg_ack);
    end

  // Both resets fall from unknown before the first edge, as at power-up
  initial begin
    #0.2;
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    core_armed = 1'b1;
    @(posedge clk_reg);
    reg_armed = 1'b1;
    repeat (3) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    repeat (20) @(posedge clk_core);
    rst_core_n <= 1'b1;

    // A register request and a DBRu held across the initialization sweep
    repeat (5) @(posedge clk_core);
    req_valid <= 1'b1;
    @(posedge clk_reg);
    cfg_req <= 1'b1;
    repeat (CORE_CYCLES) @(posedge clk_core);

    if (unknowns == 0) $display("XCHECK PASS");
    else begin
      $display("XCHECK FAIL: %0d unknown samples", unknowns);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
