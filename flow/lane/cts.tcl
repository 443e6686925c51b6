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

# Tree buffers across a macro
# The builder keeps its buffers off the macros and the corner blockages. In the fourth clean run it left
# clkbuf_2_2__f_clk_regs in the row channel, west of u_row1, with all 13 of its leaf buffers east of the macro, and
# the routed net went round the macro's north corner: 99 ps of wire and 300 ps of slew at SS, the latest register
# 43 ps later than this stage's estimate, and the port registers 63 ps from their mean
# (runs/2026-12-27-signoff-run4.rst). So a tree buffer whose every load lies across one macro from it goes to the
# centre of its loads, or 2 um beyond the nearest edge of a macro that the centre falls on, and the legalization
# below places it.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc crosses {box from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    for {set step 1} {$step < 64} {incr step} {
        set x [expr {$x1 + ($x2 - $x1) * $step / 64.0}]
        set y [expr {$y1 + ($y2 - $y1) * $step / 64.0}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set clearance [ord::microns_to_dbu 2.0]
set moved_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads [centre_of [$iterm getInst]]
        }
    }
    if {![llength $loads]} continue
    set from [centre_of $inst]
    set across 0
    foreach box $macro_boxes {
        set all 1
        foreach load $loads {
            if {![crosses $box $from $load]} {
                set all 0
                break
            }
        }
        if {$all} {
            set across 1
            break
        }
    }
    if {!$across} continue
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
    foreach box $macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set sides [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
            set side [lindex [lsort -stride 2 -integer -index 0 $sides] 1]
            switch $side {
                west {set x [expr {[$box xMin] - $clearance}]}
                east {set x [expr {[$box xMax] + $clearance}]}
                south {set y [expr {[$box yMin] - $clearance}]}
                north {set y [expr {[$box yMax] + $clearance}]}
            }
        }
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend moved_buffers [format "%s from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
        [ord::dbu_to_microns [lindex $from 0]] [ord::dbu_to_microns [lindex $from 1]] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "tree buffers moved across a macro to their loads: [llength $moved_buffers]"
foreach line $moved_buffers {
    puts "  $line"
}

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
