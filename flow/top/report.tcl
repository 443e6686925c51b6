# Placed timing of one mode at the slow corner, with the worst path into each unit

source flow/top/load.tcl
set mode $::env(TOP_MODE)
load_top $::env(TOP_BUILD)/3_place.odb $mode
estimate_parasitics -placement

puts "mode $mode"
check_setup -verbose
report_worst_slack -max
report_tns
report_worst_slack -min

# Worst path by unit of its endpoint
set units {
    ingress   u_ingress.*
    dispatch  u_dispatch.*
    merge     u_merge.*
    tap       u_tap.*
    test_sync u_test_sync.*
    lanes     u_lane*
}
foreach {unit pattern} $units {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} continue
    set path [lindex [find_timing_paths -path_delay max -to $cells -sort_by_slack] 0]
    if {![llength $path]} continue
    puts [format "%-10s %8.1f ps  %s -> %s" $unit [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set path [lindex [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack] 0]
puts [format "%-10s %8.1f ps  %s -> %s" ports [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

set worst_here [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Lane outputs with the lane's clock-tree arc
# With ideal clocks, OpenSTA takes the lane view's max_clock_tree_path as ideal latency and subtracts it from
# every output arc, while the arcs were written without it. Until the tree is built, paths from the lane outputs
# are also read with that much latency on the lane clock pins, which restores the arcs as written.
set tree_path 0
set view [open $::env(TOP_LANE_LIB)]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> tree_path
close $view
set lane_outputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]
set_clock_latency $tree_path [get_pins u_lane*/clk]
puts "lane clock-tree arc restored: $tree_path ps"
set paths [find_timing_paths -path_delay max -from $lane_outputs -sort_by_slack -group_path_count 10]
foreach path $paths {
    puts [format "%-10s %8.1f ps  %s -> %s" "lane out" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set lane_worst [get_property [lindex $paths 0] slack]

# Placed timing gate
if {$mode eq "func"} {
    set worst [expr {min($worst_here, $lane_worst)}]
    puts [format "placed gate: worst setup slack %.1f ps, limit -50 ps" $worst]
    if {$worst < -50} {
        error "worst setup slack after placement is below -50 ps"
    }
}
