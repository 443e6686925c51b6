`timescale 1ns/1ps

// Record decoder engine, top-level testbench
module rdec_top_tb;

localparam int LANES = 8;
localparam int RESET_CYCLES = 8;
localparam int SYNC_CYCLES = 8;
localparam int WINDOW_FIRST_FRAME = 17;
localparam int RESET_POINTS = 6;
localparam int TAP_PULSES = 4;
localparam int BURST_BLOCKS = 8;
localparam int MODE_PULSE_FIRST = 1;
localparam int MODE_PULSE_LAST = 3;
localparam int WATCHDOG_CYCLES = 1000000;

// TCK is 6 ps a period slower than 50 MHz, so that its edges sweep across every phase of clk
localparam real TCK_HALF_NS = 10.003;

string       test_name;
int          seed;
int          failures = 0;
real         period_ns = 1.0;
logic        monitors_on = 1'b0;
int unsigned cycle = 0;

// Ports
logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic         s_axis_tvalid = 1'b0;
wire          s_axis_tready;
logic [255:0] s_axis_tdata = '0;
logic [31:0]  s_axis_tkeep = '0;
logic         s_axis_tlast = 1'b0;
logic [2:0]   s_axis_tid = '0;
logic         s_axis_tuser = 1'b0;
wire          m_axis_tvalid;
logic         m_axis_tready = 1'b1;
wire  [511:0] m_axis_tdata;
wire  [63:0]  m_axis_tkeep;
wire          m_axis_tlast;
wire  [55:0]  m_axis_tuser;
logic         tck = 1'b0;
logic         tms = 1'b1;
logic         tdi = 1'b0;
wire          tdo;
logic         trst_n = 1'b0;

rdec_top dut (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .s_axis_tdata  (s_axis_tdata),
  .s_axis_tkeep  (s_axis_tkeep),
  .s_axis_tlast  (s_axis_tlast),
  .s_axis_tid    (s_axis_tid),
  .s_axis_tuser  (s_axis_tuser),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tkeep  (m_axis_tkeep),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tuser  (m_axis_tuser),
  .tck           (tck),
  .tms           (tms),
  .tdi           (tdi),
  .tdo           (tdo),
  .trst_n        (trst_n),
  .scan_en       (1'b0),
  .scan_in       ('0),
  .scan_out      ()
);

`include "tb/rdec_tb_stream.svh"
`include "tb/rdec_tb_faults.svh"
`include "tb/rdec_tb_jtag.svh"
`include "tb/rdec_tb_built.svh"

`ifdef RDEC_TB_WHITE_BOX
// Transfers against the reset of the unit behind each port, and bist_mode as the core sees it.
// These names exist only in the RTL, so the sign-off runs, which also simulate the netlists,
// leave this out.
logic        bist_mode_before = 1'b0;
int unsigned bist_mode_rose = 0;

always @(posedge clk) begin
  if (monitors_on && s_axis_tvalid && s_axis_tready && !dut.unit_rst_n_q)
    fail("input beat taken while the ingress is in reset (unit_rst_n_q low)");
  if (monitors_on && m_axis_tvalid && m_axis_tready && !dut.merge_rst_n_q)
    fail($sformatf("output beat of seq %0d taken while the merge is in reset (merge_rst_n_q low)", m_axis_tuser[15:0]));
  if (dut.bist_mode && !bist_mode_before) begin
    bist_mode_rose = cycle - 1;
    $display("bist_mode rose at the clk edge of cycle %0d", bist_mode_rose);
  end
  if (!dut.bist_mode && bist_mode_before)
    $display("bist_mode fell at the clk edge of cycle %0d, %0d cycles after it rose", cycle - 1, cycle - 1 - bist_mode_rose);
  bist_mode_before = dut.bist_mode;
end
`endif

// Clocks
initial begin
  void'($value$plusargs("period_ns=%f", period_ns));
  forever #(period_ns / 2.0) clk = ~clk;
end

initial begin
  #7.3;
  forever #(TCK_HALF_NS) tck = ~tck;
end

always @(posedge clk)
  cycle <= cycle + 1;

initial begin
  @(posedge clk);
  #(WATCHDOG_CYCLES * period_ns);
  fail($sformatf("watchdog: no verdict after %0d cycles", WATCHDOG_CYCLES));
end

// Power-on reset of both domains
task automatic power_on();
  fork
    begin
      repeat (2)
        @(negedge tck);
      #2.0;
      trst_n = 1'b1;
    end
  join_none
  repeat (2)
    @(posedge clk);
  monitors_on = 1'b1;
  repeat (RESET_CYCLES)
    @(posedge clk);
  #(period_ns / 4.0);
  rst_n = 1'b1;
  wait (trst_n);
endtask

// Core reset of exactly the minimum length, starting now. The next case's first beat is
// presented together with the rising rst_n, so that it meets the first cycle after reset.
task automatic core_reset_now(input string next_case, input check_mode_e mode);
  realtime asserted;

  asserted = $realtime;
  rst_n = 1'b0;
  driver_stop = 1'b1;
  check_mode = CHECK_OFF;
  #(period_ns / 4.0);
  if (s_axis_tready || m_axis_tvalid)
    fail($sformatf("s_axis_tready %b m_axis_tvalid %b after rst_n fell", s_axis_tready, m_axis_tvalid));
  wait (!driver_busy);
  clear_frames();
  if (next_case != "")
    load_case(next_case);
  #(asserted + RESET_CYCLES * period_ns - $realtime);
  rst_n = 1'b1;
  if (next_case != "")
    start_stream(1'b1, mode);
endtask

task automatic core_reset(input string next_case, input check_mode_e mode);
  @(posedge clk);
  #(period_ns / 4.0);
  core_reset_now(next_case, mode);
endtask

// Plain replay of one case
task automatic run_replay(input string name);
  load_case(name);
  start_stream(1'b0, CHECK_FULL);
  finish_stream();
endtask

// Throughput workloads. The figure run's frames must fill every beat they use, since a partial
// last beat would hold the window below 32 bytes a cycle whatever the engine does.
task automatic run_workload(input string name, input string figure);
  load_case(name);
  if (name == "workload" && partial_ends > 0)
    fail($sformatf("case %s: %0d block frames end in a partial beat", name, partial_ends));
  start_stream(1'b0, CHECK_FULL);
  finish_stream();
  if (block_frames < WINDOW_FIRST_FRAME + 1 || window_end <= window_start)
    fail($sformatf("case %s has %0d block frames, too few for the throughput window", name, block_frames));
  $display("throughput window: %0d block bytes in %0d beats over %0d cycles, %.3f bytes a beat", window_bytes,
           window_beats, window_end - window_start, real'(window_bytes) / real'(window_beats));
  $display("FIGURE %s %.3f", figure, real'(window_bytes) / real'(window_end - window_start));
endtask

// Built frames after a core reset, so that their block numbers start at 0
task automatic run_built(input string name);
  core_reset("", CHECK_OFF);
  if (name == "lengths")
    build_lengths();
  else if (name == "reuse")
    build_reuse();
  else
    build_window();
  start_stream(1'b0, CHECK_FULL);
  finish_stream();
  if (name == "window")
    check_window_times();
  if (name == "reuse")
    check_reuse_times();
endtask

// Burst into idle lanes. Blocks are bound round-robin, so every block of the burst gets a lane
// of its own and must finish within a quarter more than the lone block before it took.
task automatic run_burst();
  int unsigned alone;
  int unsigned took;
  int unsigned slowest = 0;

  core_reset("burst", CHECK_FULL);
  finish_stream();
  alone = closed_at[0] - opened_at[0];
  for (int block = 1; block <= BURST_BLOCKS; block++) begin
    took = closed_at[block] - opened_at[block];
    if (4 * took > 5 * alone)
      fail($sformatf("burst block %0d took %0d cycles, the lone block %0d", block, took, alone));
    if (took > slowest)
      slowest = took;
  end
  $display("burst: lone block %0d cycles, slowest of the next %0d blocks %0d", alone, BURST_BLOCKS, slowest);
endtask

// TAP registers, BIST idle and in mid-traffic
task automatic run_bist_test();
  int unsigned started;

  check_idcode_and_bypass();

  // test_mode is no functional mode, so the core is reset after it
  write_mode(2'b01, 2'b00);
  write_mode(2'b00, 2'b01);
  core_reset("", CHECK_OFF);

  // Start without bist_mode
  start_bist();
  started = cycle;
  tap_check(IR_BIST_CTRL, 9, 128'h0FF, 128'h0FF, "BIST_CTRL");
  while (cycle - started < BIST_CYCLES)
    @(posedge clk);
  if (!s_axis_tready || m_axis_tvalid)
    fail("streams not idle and ready after a BIST start without bist_mode");
  tap_check(IR_BIST_STATUS, 128, '0, '0, "BIST_STATUS after a start without bist_mode");

  // BIST on an idle engine
  enter_bist(2'b00);
  timed_bist_pass();
  leave_bist();
  wait_ready("leaving BIST");
  bypass_bist();
  wait_ready("leaving BIST with test_mode");

  // BIST entered in mid-traffic; the first block after it finds its slot invalid
  load_case("reset_pre");
  start_stream(1'b0, CHECK_PREFIX);
  repeat (1 + random_below(in_cycles))
    @(posedge clk);
  $display("entering BIST at cycle %0d", cycle);
  enter_bist(2'b00);
  run_bist();
  leave_bist();
  load_case("post");
  start_stream(1'b0, CHECK_FULL);
  finish_stream();

  // Bypass registers on known macro inputs. All of them hold zero after bypass_zero. After
  // bypass_slot the program store's holds slot 1 in its address bits, and the banks' still
  // hold zero.
  core_reset("", CHECK_OFF);
  run_replay("bypass_zero");
  bypass_capture(16'h0003, "at zero");
  wait_ready("BIST with test_mode");
  run_replay("bypass_slot");
  bypass_capture(16'h000B, "on slot 1");
  wait_ready("BIST with test_mode");
endtask

// BIST on macro models with stuck cells (+faults=N), where the bench is built with them
task automatic run_bist_fault_test();
  int plan;

  if (!$value$plusargs("faults=%d", plan) || plan < 1 || plan > 2)
    fail("+test=bist_fault needs +faults=1 or +faults=2");
  tap_reset();
  enter_bist(2'b00);
  if (plan == 1) begin
    fault_bist(plan, 8'hFF, 1'b1);
  end else begin
    fault_bist(plan, 8'h5A, 1'b1);
    fault_bist(plan, 8'hA5, 1'b0);
  end
  leave_bist();
  wait_ready("leaving BIST");
endtask

// Core reset at a random point of reset_pre: any cycle, an input beat's cycle or an output beat's cycle
task automatic reset_at_point(input int kind, input int delay);
  repeat (delay)
    @(posedge clk);
  for (int tries = 0; tries < 2048; tries++) begin
    @(posedge clk);
    #(period_ns / 4.0);
    if (kind == 0 || (kind == 1 && s_axis_tvalid && s_axis_tready) || (kind == 2 && m_axis_tvalid && m_axis_tready))
      break;
  end
  $display("core reset at cycle %0d: s_axis valid %b ready %b, m_axis valid %b ready %b", cycle,
           s_axis_tvalid, s_axis_tready, m_axis_tvalid, m_axis_tready);
  core_reset_now("post", CHECK_FULL);
endtask

task automatic reset_core_points();
  stall_percent = 10;
  stall_max = 4;
  for (int point = 0; point < RESET_POINTS; point++) begin
    core_reset("reset_pre", CHECK_PREFIX);
    reset_at_point(point % 3, random_below(in_cycles));
    finish_stream();
  end
  stall_percent = 0;
endtask

// TAP resets during traffic, then against a BIST start at each clk offset from its TCK edge
task automatic tap_pulses_during(input int cycles);
  for (int pulse = 0; pulse < TAP_PULSES; pulse++) begin
    repeat (1 + random_below(cycles / TAP_PULSES))
      @(posedge clk);
    @(negedge tck);
    #(1.0 + random_below(4));
    tap_reset_pulse();
  end
endtask

task automatic run_reset_tap();
  int unsigned started;

  tap_reset();
  tap_check(IR_BIST_CTRL, 9, 128'h0A5, 128'h000, "BIST_CTRL");
  core_reset("post", CHECK_FULL);
  fork
    finish_stream();
    tap_pulses_during(in_cycles);
  join
  tap_check(IR_BIST_CTRL, 9, '0, '0, "BIST_CTRL after trst_n");

  for (int offset = 0; offset <= 5; offset++) begin
    enter_bist(2'b00);
    start_bist();
    started = cycle;
    repeat (offset)
      @(posedge clk);
    #(period_ns / 4.0);
    $display("trst_n %0d clk cycles after the BIST start", offset);
    bist_quiet = 1'b0;
    tap_reset_pulse();
    wait_ready("trst_n");
    tap_check(IR_MODE, 2, '0, '0, "MODE after trst_n");
    while (cycle - started < BIST_CYCLES)
      @(posedge clk);
    tap_check(IR_BIST_STATUS, 128, '0, '0, "BIST_STATUS after trst_n");
    core_reset("post", CHECK_FULL);
    finish_stream();
  end
  busy_bist_entry();
  busy_mode_pulses();
  mode_pulses();
endtask

// trst_n while a bist_mode set by MODE crosses into clk, in mid-traffic. bist_mode reaches the
// core for as many clk edges as come before trst_n, and resets it as a longer one does, so
// nothing of the old traffic may show in the next case. A single edge is the hardest case,
// since the units, the merge and the lanes must all enter and leave that reset on one edge.
task automatic mode_pulse(input int edges);
  logic [127:0] captured;

  tap_data(2, 128'(2'b10), captured);
  stream_exempt = 1'b1;
  driver_stop = 1'b1;
  fork
    watch_entry();
  join_none
  if (captured[1:0] != 2'b00)
    fail($sformatf("MODE captured %02b, expected 00", captured[1:0]));
  repeat (edges)
    @(posedge clk);
  #(period_ns / 4.0);
  $display("trst_n after %0d clk edges of bist_mode at cycle %0d", edges, cycle);
  tap_reset_pulse();
  check_closed($sformatf("pulse of %0d clk edges", edges), edges);
  wait (!driver_busy);
  clear_frames();
  stream_exempt = 1'b0;
  wait_ready("a bist_mode pulse");
endtask

task automatic mode_pulses();
  for (int edges = MODE_PULSE_FIRST; edges <= MODE_PULSE_LAST; edges++) begin
    tap_reset();
    core_reset("workload", CHECK_PREFIX);
    tap_instruction(IR_MODE);
    repeat (1500 + random_below(1000))
      @(posedge clk);
    mode_pulse(edges);
    load_case("post");
    start_stream(1'b0, CHECK_FULL);
    finish_stream();
  end
endtask

// bist_mode set in full traffic: the driver offers a beat in every cycle, and output beats wait
// at the Update-DR, since m_axis_tready is held low over the last two TCK periods of the scan and
// rises with it
task automatic busy_bist_mode(input string what);
  logic [127:0] captured;

  tap_reset();
  core_reset("workload", CHECK_PREFIX);
  tap_instruction(IR_MODE);
  repeat (1500 + random_below(1000))
    @(posedge clk);
  fork
    begin
      repeat (5)
        @(negedge tck);
      output_hold = 1'b1;
    end
  join_none
  tap_data(2, 128'(2'b10), captured);
  output_hold = 1'b0;
  stream_exempt = 1'b1;
  check_mode = CHECK_OFF;
  if (captured[1:0] != 2'b00)
    fail($sformatf("MODE captured %02b, expected 00", captured[1:0]));
  $display("%s: bist_mode written at cycle %0d", what, cycle);
  fork
    watch_entry();
  join_none
endtask

// The case is void unless both streams were busy when bist_mode came
task automatic check_busy_entry(input string what, input int closed_edges);
  if (entry_offered[3:0] != 4'b1111 || entry_busy[1:0] != 2'b11)
    fail($sformatf("%s: s_axis_tvalid %04b and m_axis_tvalid %02b at the first clk edges after the Update-DR, expected all ones",
                   what, entry_offered[3:0], entry_busy[1:0]));
  check_closed(what, closed_edges);
endtask

task automatic busy_bist_entry();
  busy_bist_mode("entry in full traffic");
  repeat (SYNC_CYCLES)
    @(posedge clk);
  #(period_ns / 10.0);
  check_busy_entry("entry in full traffic", SYNC_CYCLES - 3);
  driver_stop = 1'b1;
  bist_quiet = 1'b1;
  repeat (100)
    @(posedge clk);
  leave_bist();
  load_case("post");
  start_stream(1'b0, CHECK_FULL);
  finish_stream();
endtask

// The driver keeps going through the pulse, so the frames that it leaves behind are cut off
// by a core reset before the next case
task automatic busy_mode_pulses();
  for (int edges = MODE_PULSE_FIRST; edges <= MODE_PULSE_LAST; edges++) begin
    busy_bist_mode($sformatf("pulse of %0d clk edges in full traffic", edges));
    repeat (edges)
      @(posedge clk);
    #(period_ns / 4.0);
    tap_reset_pulse();
    repeat (SYNC_CYCLES)
      @(posedge clk);
    check_busy_entry($sformatf("pulse of %0d clk edges in full traffic", edges), edges);
    driver_stop = 1'b1;
    wait (!driver_busy);
    stream_exempt = 1'b0;
    wait_ready("a bist_mode pulse in full traffic");
    core_reset("post", CHECK_FULL);
    finish_stream();
  end
endtask

// Both resets together from a random state of traffic and TAP
task automatic tap_activity_loop();
  logic [127:0] mask;
  forever begin
    mask = 128'(random_below(256));
    tap_check(IR_BIST_CTRL, 9, mask, '0, "BIST_CTRL");
    tap_check(IR_BIST_CTRL, 9, '0, mask, "BIST_CTRL");
    check_idcode_and_bypass();
  end
endtask

task automatic reset_both();
  logic [127:0] captured;

  tap_reset();
  core_reset("reset_pre", CHECK_PREFIX);
  fork
    begin : tap_activity
      tap_activity_loop();
    end
  join_none
  repeat (1 + random_below(in_cycles))
    @(posedge clk);
  disable tap_activity;
  tms = 1'b0;
  @(posedge clk);
  #(period_ns / 4.0);
  $display("rst_n and trst_n at cycle %0d", cycle);
  fork
    tap_reset_pulse();
    core_reset_now("post", CHECK_FULL);
  join
  finish_stream();

  tap_data(32, '0, captured);
  if (captured[31:0] != IDCODE)
    fail($sformatf("IDCODE after trst_n %08h", captured[31:0]));
  tap_check(IR_BIST_CTRL, 9, '0, '0, "BIST_CTRL after trst_n");
  enter_bist(2'b00);
  run_bist();
  leave_bist();
  wait_ready("leaving BIST");
endtask

// rst_n alone at points of traffic, then together with trst_n
task automatic run_reset_core();
  reset_core_points();
  reset_both();
endtask

task automatic report_single();
  $display("whole run: %0d block bytes in %0d cycles", block_bytes, last_accept - first_accept + 1);
  $display("FIGURE single_frame_bytes_per_cycle %.3f", real'(block_bytes) / real'(last_accept - first_accept + 1));
endtask

initial begin
  if (!$value$plusargs("test=%s", test_name))
    test_name = "";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  void'($urandom(seed));
  power_on();

  case (test_name)
    "workload":
      run_workload("workload", "input_bytes_per_cycle");
    "random_sizes":
      run_workload("random_sizes", "input_bytes_per_cycle_random");
    "config", "small", "errors":
      run_replay(test_name);
    "limits": begin
      run_replay("limits");
      run_built("lengths");
      run_built("window");
      run_built("reuse");
    end
    "single": begin
      run_replay("single");
      report_single();
      run_burst();
    end
    "rows": begin
      stall_percent = 30;
      stall_max = 8;
      long_stall_percent = 1;
      long_stall_cycles = 40;
      run_replay("rows");
    end
    "random": begin
      gap_percent = 10 + random_below(40);
      gap_max = 1 + random_below(12);
      stall_percent = 10 + random_below(40);
      stall_max = 1 + random_below(16);
      $display("seed %0d: input gaps %0d%% up to %0d, output stalls %0d%% up to %0d", seed, gap_percent,
               gap_max, stall_percent, stall_max);
      run_replay("random");
    end
    "bist":
      run_bist_test();
    "bist_fault":
      run_bist_fault_test();
    "reset_core":
      run_reset_core();
    "reset_tap":
      run_reset_tap();
    default:
      fail($sformatf("unknown +test=%s", test_name));
  endcase

  $display("FIGURE cycles %0d", cycle);
  if (failures == 0)
    $display("BENCH PASS");
  $finish;
end

endmodule
