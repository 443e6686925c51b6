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

# Clock gates in SLVT
# The builder hangs the gates on its macro tree, three buffers deep, and each gate drives a subtree
# of its own, so a gated register is six or seven cells from the clock pin against four for a plain
# one. The builder then delays the plain registers and the SRAMs to the latest gated ones. The
# gate's delay is on that path: ICGx1 in RVT takes 33 to 45 ps at SS, ICGx2 in SLVT about 20.
# ICGx2 is one site wider, and the legalisation after the tree places it.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
    }
}

# Tree
# SLVT buffers on M5 (set_wire_rc in the setup). At the end of this stage the latest sink came at
# 241 ps at SS, against 322 ps with LVT buffers and RVT gates; RVT buffers gave 360. The SRAMs stay
# on the tree builder's macro branch with the clock gates: hung on the register tree instead, the
# two west SRAMs, 26 and 37 um from the nearest register leaf, became the latest sinks. Without
# dummy loads at the leaves the latest sink came 10 ps earlier and hold took 180 fewer buffers.
clock_tree_synthesis \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -dont_use_dummy_load \
    -repair_clock_nets

# Land input branch
# Most of the registers at the ports are land's input registers, behind its input clock gate, and
# the mean over all of them follows that branch. Port registers may spread by 50 ps about the
# mean, so the branch is delayed by buffers ahead of the gate until it sits midway between the
# earliest and the latest of the other port registers. The builder's trees differ from run to
# run: one put the branch 32 ps early, the next 5 ps late.
proc port_registers {net direction depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {($direction eq "fanout") != [$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$master isSequential]} {
            if {$direction eq "fanin" || [[$iterm getMTerm] getName] in {D SI}} {
                lappend found $inst
            }
            continue
        }
        if {$depth == 0} continue
        foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
            if {($direction eq "fanout" && [$other isOutputSignal])
                || ($direction eq "fanin" && [$other isInputSignal])} {
                lappend found {*}[port_registers $next $direction [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

proc clock_arrivals {insts} {
    set arrivals {}
    foreach inst $insts {
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    return $arrivals
}

set gated {}
set others {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "fanout" : "fanin"}]
    foreach inst [port_registers $net $direction 6] {
        if {[string match u_land.in_data_q* [$inst getName]]} {
            dict set gated $inst 1
        } else {
            dict set others $inst 1
        }
    }
}
set ::clock_tree_built 1
read_sdc flow/sdc/rdec_lane_flow.sdc
estimate_parasitics -placement
set gated_arrivals [clock_arrivals [dict keys $gated]]
set other_arrivals [clock_arrivals [dict keys $others]]
set gated_mean [expr {[tcl::mathop::+ {*}$gated_arrivals] / [llength $gated_arrivals]}]
set middle [expr {([tcl::mathfunc::min {*}$other_arrivals] + [tcl::mathfunc::max {*}$other_arrivals]) / 2}]
puts [format "land input branch: %d registers at %.1f ps, %d other port registers %.1f to %.1f ps" \
    [llength $gated_arrivals] $gated_mean [llength $other_arrivals] \
    [tcl::mathfunc::min {*}$other_arrivals] [tcl::mathfunc::max {*}$other_arrivals]]

# BUFx2 (RVT) with its wire adds about 33 ps at SS
set delays [expr {max(0, round(($middle - $gated_mean) / 33.0))}]
for {set index 0} {$index < $delays} {incr index} {
    set gate_clock [[$block findITerm u_land.u_gate_in.u_icg/CLK] getNet]
    insert_buffer -net [$gate_clock getName] -load_pins u_land.u_gate_in.u_icg/CLK \
        -buffer_cell BUFx2_ASAP7_75t_R -buffer_name clkdelay_land_in_$index \
        -net_name clkdelay_land_in_${index}_out
}
estimate_parasitics -placement
set gated_arrivals [clock_arrivals [dict keys $gated]]
puts [format "land input branch: %d delay buffers, registers now at %.1f ps" $delays \
    [expr {[tcl::mathop::+ {*}$gated_arrivals] / [llength $gated_arrivals]}]]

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
source flow/lane/clock_sinks.tcl
set file [open $lane_build/reports/4_cts_sinks.rpt w]
report_clock_sinks $file
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
