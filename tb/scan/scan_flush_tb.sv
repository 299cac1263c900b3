// ============================================================================
// scan_flush_tb.sv
// Shift bench for the placed netlist's scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_flush_tb;

`include "scan_flush_parameters.svh"

  logic              clk_core = 1'b0;
  logic              clk_reg  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

`include "scan_flush_dut.svh"

  // Pattern sources
  // Each chain gets its own seed of a 31-bit maximal-length sequence, so a
  // shifted or crossed chain cannot match by chance.
  logic [30:0] pattern [CHAINS];
  string       samples_path;
  integer      samples;

  initial begin
    if (!$value$plusargs("samples=%s", samples_path)) begin
      $error("no +samples= path given");
      $finish;
    end
    samples = $fopen(samples_path, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = (31'(chain + 1) * 31'h3c6e_f372 ^ 31'h2b5c_3e71) | 31'h1;
    end

    // Let the clock gate latches settle with both clocks low
    #20;

    // Shift
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][30];
        pattern[chain] = {pattern[chain][29:0], pattern[chain][30] ^ pattern[chain][27]};
      end
      $fdisplay(samples, "%0d %b %b", cycle, scan_in, scan_out);
      #5;
      clk_core = 1'b1;
      clk_reg  = 1'b1;
      #5;
      clk_core = 1'b0;
      clk_reg  = 1'b0;
    end

    $fclose(samples);
    $finish;
  end

endmodule
