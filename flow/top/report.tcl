# Placed timing of one mode at the slow corner, with the worst path into each unit

source flow/top/load.tcl
set mode $::env(TOP_MODE)
load_top $::env(TOP_BUILD)/3_place.odb $mode
estimate_parasitics -placement

puts "mode $mode"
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
    set path [find_timing_paths -path_delay max -to [get_cells $pattern] -group_path_count 1]
    if {![llength $path]} continue
    puts [format "%-10s %8.1f ps  %s -> %s" $unit [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1]
puts [format "%-10s %8.1f ps  %s -> %s" ports [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
