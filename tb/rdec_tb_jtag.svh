// JTAG access and BIST control

localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_MODE = 4'b0010;
localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
localparam logic [3:0] IR_BYPASS = 4'b1111;
localparam logic [31:0] IDCODE = 32'h1DEC0001;
// Twice a March C- run of 10 x 256 accesses, so that a BIST that should not run has surely ended
localparam int BIST_CYCLES = 6000;
// A March C- run is 2560 accesses at one a clk cycle, so done must be missing from a status
// capture well inside that time and present in one soon after it
localparam int MARCH_CYCLES = 2560;
localparam int EARLY_CAPTURE_CYCLES = MARCH_CYCLES - 160;
localparam int LATE_CAPTURE_CYCLES = MARCH_CYCLES + 200;
// 167 TCK periods of 20.006 ns are 3341 clk cycles, an odd number
localparam int HOLD_TCK = 167;

// One TCK period: tms and tdi change on the falling edge, tdo is read on the rising edge
task automatic tap_step(input logic mode_select, input logic data_in, output logic data_out);
  @(negedge tck);
  tms = mode_select;
  tdi = data_in;
  @(posedge tck);
  data_out = tdo;
endtask

// Test-Logic-Reset by tms, then Run-Test/Idle
task automatic tap_reset();
  logic unused;
  repeat (5)
    tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

// Asynchronous TAP reset for exactly one TCK period
task automatic tap_reset_pulse();
  trst_n = 1'b0;
  #(2.0 * TCK_HALF_NS);
  trst_n = 1'b1;
endtask

// Instruction scan from Run-Test/Idle back to Run-Test/Idle
task automatic tap_instruction(input logic [3:0] code);
  logic [3:0] captured;
  logic unused;

  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < 4; i++)
    tap_step(i == 3, code[i], captured[i]);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  if (captured != 4'b0001)
    fail($sformatf("instruction register captured %04b, expected 0001", captured));
endtask

// Data scan from Run-Test/Idle. It returns on the falling edge of Update-DR, where the register
// updates, so that a caller can time events from that edge; the next rising edge enters Run-Test/Idle.
task automatic tap_data(input int length, input logic [127:0] value_in, output logic [127:0] value_out);
  logic unused;

  value_out = '0;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < length; i++)
    tap_step(i == length - 1, value_in[i], value_out[i]);
  tap_step(1'b1, 1'b0, unused);
  @(negedge tck);
  tms = 1'b0;
endtask

task automatic tap_check(input logic [3:0] code, input int length, input logic [127:0] value_in,
                         input logic [127:0] expected, input string what);
  logic [127:0] captured;
  tap_instruction(code);
  tap_data(length, value_in, captured);
  if (captured != expected)
    fail($sformatf("%s captured %0h, expected %0h", what, captured, expected));
endtask

// Identification and bypass, starting from Test-Logic-Reset
task automatic check_idcode_and_bypass();
  logic [127:0] captured;
  logic [7:0] pattern;

  tap_reset();
  tap_data(32, '0, captured);
  if (captured[31:0] != IDCODE)
    fail($sformatf("IDCODE after Test-Logic-Reset %08h, expected %08h", captured[31:0], IDCODE));
  tap_check(IR_IDCODE, 32, '0, 128'(IDCODE), "IDCODE");

  pattern = 8'b1011_0011;
  tap_check(IR_BYPASS, 8, 128'(pattern), 128'({pattern[6:0], 1'b0}), "BYPASS");
  tap_check(4'b0111, 8, 128'(pattern), 128'({pattern[6:0], 1'b0}), "unlisted instruction (BYPASS)");
endtask

// MODE write; the scan captures the value that it replaces
task automatic write_mode(input logic [1:0] value, input logic [1:0] previous);
  tap_check(IR_MODE, 2, 128'(value), 128'(previous), "MODE");
endtask

// Both streams at the first eight clk edges after an Update-DR that sets bist_mode
logic [7:0] entry_offered;
logic [7:0] entry_busy;
logic [7:0] entry_taken;
logic [7:0] entry_sent;
int unsigned entry_first_cycle;

task automatic watch_entry();
  for (int edge_number = 0; edge_number < 8; edge_number++) begin
    @(posedge clk);
    if (edge_number == 0)
      entry_first_cycle = cycle;
    entry_offered[edge_number] = s_axis_tvalid;
    entry_busy[edge_number] = m_axis_tvalid;
    entry_taken[edge_number] = s_axis_tvalid && s_axis_tready;
    entry_sent[edge_number] = m_axis_tvalid && m_axis_tready;
  end
endtask

// No transfer from the fourth edge on, for as many edges as bist_mode lasts in clk
function automatic void check_closed(input string what, input int closed_edges);
  for (int edge_number = 3; edge_number < 3 + closed_edges && edge_number < 8; edge_number++) begin
    if (entry_taken[edge_number] || entry_sent[edge_number])
      fail($sformatf("%s: input beat taken %b, output beat sent %b at clk edge %0d after the Update-DR that sets bist_mode (cycle %0d)",
                     what, entry_taken[edge_number], entry_sent[edge_number], edge_number + 1,
                     entry_first_cycle + edge_number));
  end
endfunction

// Enter BIST mode and expect both streams idle once bist_mode has crossed into clk
task automatic enter_bist(input logic [1:0] previous);
  write_mode(2'b10, previous);
  stream_exempt = 1'b1;
  check_mode = CHECK_OFF;
  fork
    watch_entry();
  join_none
  repeat (SYNC_CYCLES)
    @(posedge clk);
  #(period_ns / 10.0);
  check_closed("bist_mode entry", SYNC_CYCLES - 3);
  driver_stop = 1'b1;
  bist_quiet = 1'b1;
endtask

// BIST with test_mode also set, on every lane. Every read returns the macro's bypass register,
// which holds still while the functional logic is in reset.
task automatic bypass_run(output logic [127:0] status);
  write_mode(2'b11, 2'b00);
  stream_exempt = 1'b1;
  check_mode = CHECK_OFF;
  repeat (SYNC_CYCLES)
    @(posedge clk);
  #(period_ns / 10.0);
  driver_stop = 1'b1;
  bist_quiet = 1'b1;
  timed_bist(8'hFF, status);
  write_mode(2'b00, 2'b11);
  bist_quiet = 1'b0;
  wait (!driver_busy);
  clear_frames();
  stream_exempt = 1'b0;
endtask

// The reads of address 0 in the second and third March elements expect opposite values, so
// every lane fails at address 0, whatever its bypass registers hold
task automatic bypass_bist();
  logic [127:0] status;
  logic [15:0] field;

  bypass_run(status);
  for (int lane = 0; lane < LANES; lane++) begin
    field = status[16*lane +: 16];
    if (field[1:0] != 2'b11 || field[12:5] != 8'd0)
      fail($sformatf("BIST with test_mode: lane %0d status %04h, expected a failure at address 0", lane, field));
  end
endtask

// Bypass registers on macro inputs that the last traffic has set. A lane held in reset drives
// its macros with the enables low, the data of the last beat that it took, the bank address
// at its fetch position and the program address at the first field of its last block's
// schema. Each register holds its macro's inputs folded into one word, so the first failing
// read is at address 0 in the lowest macro whose register is not zero, or in macro 0 in the
// next March element where all of them are zero.
task automatic bypass_capture(input logic [15:0] expected, input string what);
  logic [127:0] status;
  logic [15:0] field;

  bypass_run(status);
  for (int lane = 0; lane < LANES; lane++) begin
    field = status[16*lane +: 16];
    if (field != expected)
      fail($sformatf("bypass registers %s: lane %0d status %04h (macro %0d address %0d), expected %04h", what,
                     lane, field, field[4:2], field[12:5], expected));
  end
endtask

task automatic leave_bist();
  write_mode(2'b00, 2'b10);
  bist_quiet = 1'b0;
  wait (!driver_busy);
  clear_frames();
  stream_exempt = 1'b0;
endtask

task automatic start_bist();
  logic [127:0] unused;
  tap_instruction(IR_BIST_CTRL);
  tap_data(9, 128'h1FF, unused);
endtask

// Poll BIST_STATUS until every lane is done, and fail on any failing lane
task automatic wait_bist_done();
  logic [127:0] status;
  logic [15:0] field;
  logic all_done;

  tap_instruction(IR_BIST_STATUS);
  for (int poll = 0; poll < 8; poll++) begin
    tap_data(128, '0, status);
    all_done = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      field = status[16*lane +: 16];
      if (field[0] && field[1])
        fail($sformatf("BIST lane %0d fails at macro %0d address %0d", lane, field[4:2], field[12:5]));
      all_done &= field[0];
    end
    if (all_done) begin
      $display("BIST done on %0d lanes, status %032h", LANES, status);
      return;
    end
  end
  fail($sformatf("BIST not done after 8 status reads, status %032h", status));
endtask

task automatic run_bist();
  start_bist();
  wait_bist_done();
endtask

// Stay in Run-Test/Idle until a data scan started now would capture at the given time or later.
// The capture edge is the third rising TCK edge of the scan.
task automatic tap_idle_until(input realtime moment);
  logic unused;
  while ($realtime + 6.0 * TCK_HALF_NS < moment)
    tap_step(1'b0, 1'b0, unused);
endtask

// BIST run on the lanes of a mask, with BIST_STATUS captured a given number of clk cycles
// after the Update-DR that starts it. The capture edge comes 2.5 TCK periods after the
// returned start of the scan.
task automatic bist_capture_at(input logic [7:0] mask, input int cycles, output logic [127:0] status,
                               output realtime scan_started);
  logic [127:0] unused;
  realtime started;

  tap_instruction(IR_BIST_CTRL);
  tap_data(9, {119'd0, 1'b1, mask}, unused);
  started = $realtime;
  tap_instruction(IR_BIST_STATUS);
  tap_idle_until(started + cycles * period_ns);
  scan_started = $realtime;
  tap_data(128, '0, status);
endtask

// No lane of the mask may be done well inside the length of a run
task automatic early_bist(input logic [7:0] mask);
  logic [127:0] status;
  realtime unused;

  bist_capture_at(mask, EARLY_CAPTURE_CYCLES, status, unused);
  for (int lane = 0; lane < LANES; lane++) begin
    if (mask[lane] && status[16*lane +: 16] != 16'h0000)
      fail($sformatf("BIST lane %0d status %04h within %0d cycles of the start", lane, status[16*lane +: 16],
                     EARLY_CAPTURE_CYCLES));
  end
endtask

// Every lane of the mask must be done soon after the length of a run, and its field must keep
// its value. The second capture comes HOLD_TCK periods later, so that a field bit that changes
// every clk cycle is seen.
task automatic timed_bist(input logic [7:0] mask, output logic [127:0] status);
  logic [127:0] again;
  realtime scan_started;

  bist_capture_at(mask, LATE_CAPTURE_CYCLES, status, scan_started);
  for (int lane = 0; lane < LANES; lane++) begin
    if (mask[lane] && !status[16*lane])
      fail($sformatf("BIST lane %0d not done %0d cycles after the start, status %032h", lane,
                     LATE_CAPTURE_CYCLES, status));
  end

  tap_idle_until(scan_started + 2.0 * TCK_HALF_NS * (HOLD_TCK + 2.5));
  tap_data(128, '0, again);
  if (again != status)
    fail($sformatf("BIST_STATUS changed from %032h to %032h after the run", status, again));
  $display("BIST on lanes %08b done in time, status %032h", mask, status);
endtask

task automatic timed_bist_pass();
  logic [127:0] status;

  early_bist(8'hFF);
  timed_bist(8'hFF, status);
  for (int lane = 0; lane < LANES; lane++) begin
    if (status[16*lane +: 16] != 16'h0001)
      fail($sformatf("BIST lane %0d status %04h on fault-free macros", lane, status[16*lane +: 16]));
  end
endtask

// BIST with the stuck cells of a fault plan in the macro models. Each lane of the mask must
// report its first failing read: the lowest address, and on a tie the lowest macro. Lanes
// outside the mask read zero when no run has been started on them.
task automatic fault_bist(input int plan, input logic [7:0] mask, input logic first_run);
  logic [127:0] status;
  logic [15:0]  expected;
  int macro;
  int address;
  int bit_index;
  int first_macro;
  int first_address;

  timed_bist(mask, status);
  for (int lane = 0; lane < LANES; lane++) begin
    if (!mask[lane]) begin
      if (first_run && status[16*lane +: 16] != 16'h0000)
        fail($sformatf("BIST lane %0d status %04h without a run", lane, status[16*lane +: 16]));
      continue;
    end
    first_macro = 6;
    first_address = 256;
    for (int index = 0; index < fault_count(plan, lane); index++) begin
      fault_at(plan, lane, index, macro, address, bit_index);
      if (address < first_address || (address == first_address && macro < first_macro)) begin
        first_macro = macro;
        first_address = address;
      end
    end
    expected = {3'b000, 8'(first_address), 3'(first_macro), 2'b11};
    if (status[16*lane +: 16] != expected)
      fail($sformatf("BIST lane %0d status %04h (macro %0d address %0d), expected %04h (macro %0d address %0d)",
                     lane, status[16*lane +: 16], status[16*lane+2 +: 3], status[16*lane+5 +: 8], expected,
                     first_macro, first_address));
  end
endtask

// Wait for the input stream to come back after a reset or BIST
task automatic wait_ready(input string after);
  for (int i = 0; i < 32; i++) begin
    @(posedge clk);
    if (s_axis_tready)
      return;
  end
  fail($sformatf("s_axis_tready still low 32 cycles after %s", after));
endtask
