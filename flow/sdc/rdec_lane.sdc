# Decode lane constraints in ps and fF; a mode's file sets clk_period and the held test controls first

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Test controls of the mode
# test_mode is static. It passes a static register at the lane boundary, which case analysis does
# not cross, so the register's output (QN, inverted) is held as well.
set_case_analysis $test_mode [get_ports test_mode]
set_case_analysis [expr {!$test_mode}] [get_pins u_static_test*/QN]
if {$bist_mode ne "free"} {
    # bist_mode is held in BIST and shift. The functional mode leaves it free, because the top can
    # raise or drop it in any cycle, for as little as one, and the lane must enter and leave the
    # reset on the edge that the top's units do: its register's paths to every functional flop's
    # reset and to the memories' controls are then timed in one cycle.
    set_case_analysis $bist_mode [get_ports bist_mode]
    set_case_analysis [expr {!$bist_mode}] [get_pins u_static_bist*/QN]
}
if {$scan_en ne "free"} {
    # scan_en is held only where the mode fixes it; shift leaves it free so that shift, capture
    # and the enable net are all timed
    set_case_analysis $scan_en [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drive and load
# A top buffer drives each input, and each output sees a top repeater within about 50 um.
# The timing views are written without the driving cell, which write_timing_model would add
# to every arc.
if {![info exists ::lane_timing_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Both sides of every lane port are registered. The far top register (dispatch, at the centre
# crossing) is up to 200 um away across the spine: about 60 ps clock to output, 200 um of
# repeated M4/M5 wire at about 0.8 ps/um (160 ps), 100 ps for skew between the top's branch and
# the lane tree, and 5% OCV, about 340 ps. The top gets 500 ps each way; the lane keeps 470 ps
# from pin to register (1000 less 500 and 30 of uncertainty). The minimum is the top register's
# clock to output at FF over the shortest route.
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n bist_mode in_valid in_kind[*] in_bank in_data[*] in_end_valid in_end_bank in_end_data[*] in_credit bist_start}]
set core_outputs [get_ports {out_credit out_valid out_end out_data[*] out_null out_row_start out_done out_done_bank bist_done bist_fail bist_macro[*] bist_addr[*]}]
set_input_delay {*}$outside -max 500 $core_inputs
set_input_delay {*}$outside -min 20 $core_inputs
set_output_delay {*}$outside -max 500 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan ports, 40% of the period outside as at the top's scan pins
set scan_outside [expr {0.4 * $clk_period}]
set_input_delay {*}$outside -max $scan_outside [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
