# Engine top constraints in ps and fF; a mode's file sets clk_period and the held test controls first

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# TAP clock
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The kit's SRAMs have only a typical view. They sit inside the lanes, so only flat timing loads them.
set typical_only [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Test controls
# test_mode and bist_mode are not ports here: u_test_sync makes them from the TAP's MODE register through off-scan
# synchronizers, so a mode that holds them does so at the synchronizer's flops. Both flops of a synchronizer are held (the
# first feeds only the second), and their only output, QN, carries the inverse.
set_case_analysis [expr {!$test_mode}] [get_pins u_test_sync.u_sync_test_mode.*/QN]
if {$bist_mode ne "free"} {
    # bist_mode is held in BIST and shift. The functional mode leaves it free, because a MODE write can raise or drop it
    # in any cycle, for as little as one, and the units and every lane must take it on the same edge: the
    # synchronizer's paths to unit_rst_n_q, merge_rst_n_q, the stream handshakes and the lanes' bist_mode pins are
    # then timed in one cycle.
    set_case_analysis [expr {!$bist_mode}] [get_pins u_test_sync.u_sync_bist_mode.*/QN]
}

if {$scan_en ne "free"} {
    # scan_en is held only where the mode fixes it; shift leaves it free so that shift, capture and the enable
    # net are all timed
    set_case_analysis $scan_en [get_ports scan_en]
}

# Port drive and load
# The timing views are written without the driving cell, which write_timing_model would add to every arc.
if {![info exists ::top_timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Slew limit
# The lane's timing model gives its pins no limit of their own, and without one the top left a broadcast net
# reaching u_lane7's pins at 878 ps. The kit's cells have 320 ps.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# Input stream, west edge
set stream_inputs [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core -max 400 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Output stream, east edge
set stream_outputs [get_ports m_axis_* -filter "direction == output"]
set_input_delay {*}$core -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 500 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# JTAG, south edge
set jtag_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -max [expr {0.4 * $tck_period}] $jtag_inputs
set_input_delay {*}$tap -min 0 $jtag_inputs
set_output_delay {*}$tap -max [expr {0.4 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Scan, south edge
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
if {$clk_period < 10000} {
    # The tester reads scan_out only in shift and capture, where clk runs at 10 ns, so at 1 ns its
    # paths get the same ten cycles. Each chain ends on a low-transparent lockup latch, which at 1 ns
    # would leave half a cycle less the port's 400 ps. The netlist scan benches assert this at every
    # sample of scan_out.
    set_multicycle_path -setup 10 -to [get_ports scan_out[*]]
    set_multicycle_path -hold 9 -to [get_ports scan_out[*]]
}

# Core reset
# In shift, test_mode passes rst_n straight to the core, so the tester drives it like a scan input. Elsewhere it
# asserts asynchronously at u_reset_sync and is released through it, so it keeps only a bound and no hold check.
if {$test_mode} {
    set_input_delay {*}$core -max $scan_budget [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
} else {
    # The bound ignores clock latency, so the input delay counts from the clock's edge here and
    # not from the registers' mean arrival, which would add the tree's insertion to the bound.
    set_input_delay -clock clk -max $scan_budget [get_ports rst_n]
    set_input_delay -clock clk -min 0 [get_ports rst_n]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}

# Clock crossings
# tck and clk are asynchronous. Every path between them ends at a two-flop synchronizer, or carries held data (BIST
# mask, BIST status) that is read only after a synchronized qualifier. Each is bounded to one core period, so the
# synchronizers keep their cycles for resolution, and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
