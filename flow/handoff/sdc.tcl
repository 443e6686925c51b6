# Constraints of one mode (HANDOFF_MODE) of one level (HANDOFF_LEVEL), written as the timer reads them on the final
# database

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
if {$level eq "rdec_lane"} {
    set lane_input 6_final
    source flow/lane/setup.tcl
    set build $lane_build
} else {
    source flow/top/corners.tcl
    set build $::env(TOP_BUILD)
    read_db $build/6_final.odb
}

# Parasitics, then the mode
# Port budgets count from the register nearest the mean clock arrival at both corners, which the SDC finds on the
# routed tree and the extracted parasitics. The file written names that register's clock pin as -reference_pin.
set ::clock_tree_built 1
foreach corner {ss ff} {
    read_spef -corner $corner $build/6_final.spef
}
read_sdc flow/sdc/${level}_$mode.sdc
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC)
