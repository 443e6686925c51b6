`timescale 1ns/1ps

// Power-up in four states: every flop starts unknown, both resets are held for their minimum
// lengths with the clocks running, and no control output may be unknown once they end
module rdec_reset_tb;

`include "tb/netlist/rdec_top_ports.svh"

localparam real CLK_HALF_NS = 0.5;
localparam int RESET_CYCLES = 8;
localparam int CHECK_CYCLES = 64;
localparam int LANE_CONTROLS = 11;

localparam int CONTROLS = 3 + LANES * LANE_CONTROLS;

int failures = 0;
int unknown_cycles [0:CONTROLS-1];
int last_unknown [0:CONTROLS-1];
logic skip_core_reset = 1'b0;

task automatic fail(input string message);
  failures++;
  $display("FAIL %s", message);
endtask

`include "tb/netlist/rdec_jtag.svh"

// Lane controls, both directions of the lane's ports
`define RDEC_LANE_CONTROLS(lane) \
  {dut.u_lane``lane.in_end_valid, dut.u_lane``lane.in_valid, dut.u_lane``lane.in_credit, dut.u_lane``lane.bist_start, \
   dut.u_lane``lane.out_valid, dut.u_lane``lane.out_end, dut.u_lane``lane.out_credit, \
   dut.u_lane``lane.out_done, dut.u_lane``lane.out_done_bank, dut.u_lane``lane.bist_done, \
   dut.u_lane``lane.bist_fail}

wire [LANES*LANE_CONTROLS-1:0] lane_controls = {
  `RDEC_LANE_CONTROLS(7), `RDEC_LANE_CONTROLS(6), `RDEC_LANE_CONTROLS(5), `RDEC_LANE_CONTROLS(4),
  `RDEC_LANE_CONTROLS(3), `RDEC_LANE_CONTROLS(2), `RDEC_LANE_CONTROLS(1), `RDEC_LANE_CONTROLS(0)
};

function automatic string lane_control_name(input int index);
  string name;
  case (index % LANE_CONTROLS)
    0: name = "bist_fail";
    1: name = "bist_done";
    2: name = "out_done_bank";
    3: name = "out_done";
    4: name = "out_credit";
    5: name = "out_end";
    6: name = "out_valid";
    7: name = "bist_start";
    8: name = "in_credit";
    9: name = "in_valid";
    default: name = "in_end_valid";
  endcase
  return $sformatf("u_lane%0d.%s", index / LANE_CONTROLS, name);
endfunction

function automatic string control_name(input int index);
  case (index)
    0: return "s_axis_tready";
    1: return "m_axis_tvalid";
    2: return "m_axis_tlast";
    default: return lane_control_name(index - 3);
  endcase
endfunction

function automatic logic control_value(input int index);
  case (index)
    0: return s_axis_tready;
    1: return m_axis_tvalid;
    2: return m_axis_tlast;
    default: return lane_controls[index - 3];
  endcase
endfunction

initial
  forever #(CLK_HALF_NS) clk = ~clk;

initial begin
  #3.3;
  forever #(TCK_HALF_NS) tck = ~tck;
end

// Both resets assert together a little after power-up, so that their falling edges reach
// the asynchronous resets, and each is held for exactly its minimum length
localparam real ASSERT_NS = 5.2;

initial begin
  rst_n = 1'b1;
  trst_n = 1'b1;
  skip_core_reset = $test$plusargs("skip_core_reset");
  #(ASSERT_NS);
  trst_n = 1'b0;
  if (!skip_core_reset) begin
    rst_n = 1'b0;
    #(2.0 * CLK_HALF_NS * RESET_CYCLES);
    rst_n = 1'b1;
  end
end

initial begin
  #(ASSERT_NS + 2.0 * TCK_HALF_NS);
  trst_n = 1'b1;
end

initial begin
  fork
    // Streams closed while rst_n is low, then every control known at each clk edge
    begin
      #(ASSERT_NS);
      @(posedge clk);
      while (!rst_n) begin
        @(negedge clk);
        if (!rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
          fail($sformatf("s_axis_tready %b m_axis_tvalid %b at %0.1f ns, during rst_n", s_axis_tready, m_axis_tvalid,
                         $realtime));
      end
      for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
        @(negedge clk);
        for (int index = 0; index < CONTROLS; index++) begin
          if (control_value(index) !== 1'b0 && control_value(index) !== 1'b1) begin
            unknown_cycles[index]++;
            last_unknown[index] = cycle;
          end
        end
      end
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown_cycles[index] > 0)
          fail($sformatf("%s unknown in %0d of %0d cycles after rst_n rose, the last %0d cycles after", control_name(index),
                         unknown_cycles[index], CHECK_CYCLES, last_unknown[index]));
      end
      $display("core: %0d control outputs checked at %0d clk edges after rst_n rose", CONTROLS, CHECK_CYCLES);
    end

    // tdo known at every tck edge after trst_n, through a reset by tms and an IDCODE read
    begin
      #(ASSERT_NS);
      wait (trst_n);
      fork
        begin : watch_tdo
          forever begin
            @(posedge tck);
            if (tdo !== 1'b0 && tdo !== 1'b1)
              fail($sformatf("tdo is %b at %0.1f ns, after trst_n", tdo, $realtime));
          end
        end
        begin
          tap_reset();
          check_idcode();
          disable watch_tdo;
        end
      join
      $display("tap: tdo known from trst_n through an IDCODE read");
    end
  join

  if (failures == 0) begin
    $display("PASS reset: control outputs known after rst_n (%0d clk) and trst_n (one tck)", RESET_CYCLES);
    $finish;
  end
  $display("FAIL reset: %0d errors", failures);
  $fatal(1);
end

endmodule
