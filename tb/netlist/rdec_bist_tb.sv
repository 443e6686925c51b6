`timescale 1ns/1ps

// Memory BIST through the TAP on the top with lane netlists, one macro carrying a stuck cell
module rdec_bist_tb;

`include "tb/netlist/rdec_top_ports.svh"

localparam real CLK_HALF_NS = 0.5;
localparam int RESET_CYCLES = 8;
localparam int SYNC_CYCLES = 8;
// A March C- run is 2,560 accesses at one a cycle, and the status is read a little after that
localparam int MARCH_CYCLES = 2560;
localparam int STATUS_POLLS = 4;

int failures = 0;
int stuck_lane = -1;
int stuck_macro = -1;
int stuck_addr = 0;

task automatic fail(input string message);
  failures++;
  $display("FAIL %s", message);
endtask

`include "tb/netlist/rdec_jtag.svh"

initial
  forever #(CLK_HALF_NS) clk = ~clk;

initial begin
  #3.3;
  forever #(TCK_HALF_NS) tck = ~tck;
end

// Status field that each lane must report: done, and for the faulty lane fail, macro and address
function automatic logic [15:0] expected_field(input int lane);
  if (lane == stuck_lane)
    return {3'b000, 8'(stuck_addr), 3'(stuck_macro), 2'b11};
  return 16'h0001;
endfunction

initial begin
  logic [127:0] status;
  logic [127:0] unused;
  logic all_done;

  void'($value$plusargs("stuck_lane=%d", stuck_lane));
  void'($value$plusargs("stuck_macro=%d", stuck_macro));
  void'($value$plusargs("stuck_addr=%d", stuck_addr));
  stuck_addr = stuck_addr % 256;

  // Both resets together at power-up
  repeat (2)
    @(negedge tck);
  trst_n = 1'b1;
  repeat (RESET_CYCLES)
    @(posedge clk);
  rst_n = 1'b1;

  tap_reset();
  check_idcode();
  write_mode(2'b10, 2'b00);
  repeat (SYNC_CYCLES)
    @(posedge clk);
  if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
    fail($sformatf("streams not idle in bist_mode: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));

  // Start every lane, then read the status once the run should be over
  tap_instruction(IR_BIST_CTRL);
  tap_data(9, 128'h1FF, unused);
  tap_instruction(IR_BIST_STATUS);
  tap_idle(int'(MARCH_CYCLES * 2.0 * CLK_HALF_NS / (2.0 * TCK_HALF_NS)));
  for (int poll = 0; poll < STATUS_POLLS; poll++) begin
    tap_data(128, '0, status);
    all_done = 1'b1;
    for (int lane = 0; lane < LANES; lane++)
      all_done &= status[16*lane] === 1'b1;
    if (all_done)
      break;
  end
  $display("BIST_STATUS %032h", status);

  for (int lane = 0; lane < LANES; lane++) begin
    if (status[16*lane +: 16] !== expected_field(lane))
      fail($sformatf("lane %0d status %04h (done %b fail %b macro %0d address %0d), expected %04h", lane,
                     status[16*lane +: 16], status[16*lane], status[16*lane+1], status[16*lane+2 +: 3],
                     status[16*lane+5 +: 8], expected_field(lane)));
  end

  if (failures == 0) begin
    if (stuck_lane >= 0)
      $display("PASS bist: lane %0d reports macro %0d address %0d, the other lanes pass", stuck_lane, stuck_macro,
               stuck_addr);
    else
      $display("PASS bist: every lane passes");
    $finish;
  end
  $display("FAIL bist: %0d errors", failures);
  $fatal(1);
end

endmodule
