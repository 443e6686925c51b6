`timescale 1ns/1ps

// Scan shift and capture through every chain of the top netlist, with test_mode set by the TAP
module rdec_top_scan_tb;

`define RDEC_TOP_SCAN

`include "chains.svh"

logic [CHAINS-1:0] scan_in = '0;
wire  [CHAINS-1:0] scan_out;
// test_mode as the core sees it, once MODE has crossed into clk
logic              test_mode = 1'b0;

`include "tb/netlist/rdec_top_ports.svh"
`include "tb/netlist/rdec_scan.svh"
`include "tb/netlist/rdec_jtag.svh"

localparam int RESET_CYCLES = 8;
localparam int SYNC_CYCLES = 8;

initial
  shift_clock();

initial begin
  #3.3;
  forever #(TCK_HALF_NS) tck = ~tck;
end

// Resets asserted after power-up so that their edges reach the asynchronous resets, then
// MODE set to test_mode alone. In test_mode the reset synchronizer passes rst_n, which
// stays high through shift and capture.
initial begin
  rst_n = 1'b1;
  trst_n = 1'b1;
  #(2.0 * SHIFT_HALF_NS);
  rst_n = 1'b0;
  trst_n = 1'b0;
  #(2.0 * TCK_HALF_NS);
  trst_n = 1'b1;
  repeat (RESET_CYCLES)
    @(posedge clk);
  rst_n = 1'b1;

  tap_reset();
  check_idcode();
  write_mode(2'b01, 2'b00);
  repeat (SYNC_CYCLES)
    @(posedge clk);
  test_mode = 1'b1;
  scan_test("top scan");
end

endmodule
