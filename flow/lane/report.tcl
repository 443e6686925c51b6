# Timing of one stage's database in one mode at one corner, a session each as at sign-off
# LANE_STAGE, LANE_MODE and LANE_CORNER name them.

set stage $::env(LANE_STAGE)
set mode $::env(LANE_MODE)
set corner $::env(LANE_CORNER)
set lane_corners [list $corner]
set lane_input $stage
source flow/lane/setup.tcl

# Propagated clocks once the tree is built, and the final stage's extracted parasitics
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc flow/sdc/rdec_lane_$mode.sdc
# Shift frees test_mode, as the flow's repair does, so that the macro bypass gates pass the clock
if {$mode eq "shift"} {
    unset_case_analysis [get_ports test_mode]
    unset_case_analysis [get_pins u_static_test*/QN]
}
if {[file exists $lane_build/$stage.spef]} {
    read_spef $lane_build/$stage.spef
} else {
    estimate_parasitics -placement
}

set report $lane_build/reports/${stage}_${mode}_${corner}.rpt
set side [dict get {ss max ff min tt max} $corner]
set file [open $report w]
puts $file "$stage, mode $mode, corner $corner, [dict get {max setup min hold} $side]"
puts $file [format "worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
puts $file [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
close $file
report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report
