# Lane clock tree, timing repair in every mode, legal placement

set lane_input 3_place
source flow/lane/setup.tcl
source flow/lane/repair.tcl
set block [ord::get_db_block]
read_sdc flow/sdc/rdec_lane_flow.sdc
set_routing_layers -signal M2-M5 -clock M4-M5

# Clock gates seen by the tree builder
# The macro bypass gates are enabled by test_mode, which every mode holds, and the builder finds no
# clock through them. Left so, it pads their inputs with delay buffers to about 600 ps at SS. With
# test_mode free for the build, their registers are balanced like the others.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins u_static_test*/QN]

# Tree
# LVT buffers on M5 (set_wire_rc in the setup) keep the lane's insertion near 300 ps at SS under
# the top's H-tree; RVT gave 360. The SRAMs stay on the tree builder's macro branch with the clock
# gates, which lands them among the registers.
clock_tree_synthesis \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
    -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets

# Legal placement of the tree
join_channel_groups
detailed_placement

# Port budgets from the built tree, then repair
set ::clock_tree_built 1
read_sdc flow/sdc/rdec_lane_flow.sdc
estimate_parasitics -placement
report_clock_latency -scenes ss -digits 1

repair_design_modes
repair_timing_modes 6
join_channel_groups
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $lane_build/4_cts.odb

# Tree and timing after repair
estimate_parasitics -placement
set report $lane_build/reports/4_cts_clock.rpt
report_clock_latency -scenes ss -digits 1 > $report
report_clock_latency -scenes ff -digits 1 >> $report
report_clock_skew -scenes ss -digits 1 >> $report
report_clock_skew -scenes ff -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
