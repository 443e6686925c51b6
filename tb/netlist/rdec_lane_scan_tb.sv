`timescale 1ns/1ps

// Scan shift and capture on the lane netlist
module rdec_lane_scan_tb;

logic        clk = 1'b0;
logic        scan_en = 1'b1;
logic [3:0]  scan_in = '0;
wire  [3:0]  scan_out;
logic        test_mode = 1'b1;

rdec_lane dut (
  .clk           (clk),
  .rst_n         (1'b1),
  .test_mode     (test_mode),
  .bist_mode     (1'b0),
  .scan_en       (scan_en),
  .scan_in       (scan_in),
  .scan_out      (scan_out),
  .in_valid      (1'b0),
  .in_kind       (2'b00),
  .in_bank       (1'b0),
  .in_data       (256'd0),
  .in_end_valid  (1'b0),
  .in_end_bank   (1'b0),
  .in_end_data   (41'd0),
  .out_credit    (),
  .out_valid     (),
  .out_end       (),
  .out_data      (),
  .out_null      (),
  .out_row_start (),
  .in_credit     (1'b0),
  .out_done      (),
  .out_done_bank (),
  .bist_start    (1'b0),
  .bist_done     (),
  .bist_fail     (),
  .bist_macro    (),
  .bist_addr     ()
);

`include "chains.svh"
`include "tb/netlist/rdec_scan.svh"

initial
  shift_clock();

// The lane's static test_mode register takes the pin on the first shift edge and is off the chains
initial
  scan_test("lane scan");

endmodule
