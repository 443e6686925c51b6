// JTAG access for the netlist benches, which declare tck, tms, tdi, tdo and fail()

localparam logic [3:0] IR_IDCODE = 4'b0001;
localparam logic [3:0] IR_MODE = 4'b0010;
localparam logic [3:0] IR_BIST_CTRL = 4'b0011;
localparam logic [3:0] IR_BIST_STATUS = 4'b0100;
localparam logic [31:0] IDCODE = 32'h1DEC0001;
localparam real TCK_HALF_NS = 10.0;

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

// Instruction scan from Run-Test/Idle back to Run-Test/Idle
// Icarus crashes on a bit-select of an automatic vector as a task output, so each bit
// comes back through a plain variable.
task automatic tap_instruction(input logic [3:0] code);
  logic [3:0] captured;
  logic data_out;
  logic unused;

  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < 4; i++) begin
    tap_step(i == 3, code[i], data_out);
    captured[i] = data_out;
  end
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  if (captured !== 4'b0001)
    fail($sformatf("instruction register captured %04b, expected 0001", captured));
endtask

// Data scan from Run-Test/Idle back to Run-Test/Idle
task automatic tap_data(input int length, input logic [127:0] value_in, output logic [127:0] value_out);
  logic data_out;
  logic unused;

  value_out = '0;
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, value_in[i], data_out);
    value_out[i] = data_out;
  end
  tap_step(1'b1, 1'b0, unused);
  tap_step(1'b0, 1'b0, unused);
endtask

task automatic tap_idle(input int periods);
  logic unused;
  repeat (periods)
    tap_step(1'b0, 1'b0, unused);
endtask

task automatic check_idcode();
  logic [127:0] captured;
  tap_instruction(IR_IDCODE);
  tap_data(32, '0, captured);
  if (captured[31:0] !== IDCODE)
    fail($sformatf("IDCODE %08h, expected %08h", captured[31:0], IDCODE));
endtask

// MODE write, whose scan captures the value that it replaces
task automatic write_mode(input logic [1:0] value, input logic [1:0] previous);
  logic [127:0] captured;
  tap_instruction(IR_MODE);
  tap_data(2, 128'(value), captured);
  if (captured[1:0] !== previous)
    fail($sformatf("MODE captured %02b, expected %02b", captured[1:0], previous));
endtask
