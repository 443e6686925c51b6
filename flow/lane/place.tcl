# Lane placement: global placement, scan chains, repair, detailed placement, placed timing

set lane_input 2_pdn
source flow/lane/setup.tcl
set block [ord::get_db_block]
read_sdc flow/sdc/rdec_lane_flow.sdc

# Routing layers, for the placer's congestion model and the estimate at the end
# Lane signals stay on M2 to M5 (M1 for pins only), the clock on M4 and M5.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Macro channels
# Nothing can cross a macro sideways: M2 and M4 are blocked over it and M5, the lane's top signal
# layer, runs north and south. So the cells on each macro's pins (the wrapper's BIST select and
# read select) are held in the channel that the pins face, and other logic may share it. The
# wrapper's bypass registers join by name and leave after global placement.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^(u_[a-z0-9]+)[./]u_macro$} [$inst getName] -> unit]} {
        dict set macros $unit $inst
    }
}
set channels {}
foreach {west east} {u_bank0 u_bank1 u_program u_default u_row0 u_row1} {
    set west_box [[dict get $macros $west] getBBox]
    set east_box [[dict get $macros $east] getBBox]
    set region [odb::dbRegion_create $block channel_$west]
    $region setRegionType INCLUSIVE
    set box [list [$west_box xMax] [$west_box yMin] [$east_box xMin] \
        [expr {[$west_box yMax] + [ord::microns_to_dbu 6.0]}]]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region channel_$west]
    lappend channels $group $box [list [$west_box xMin] [lindex $box 1] [$east_box xMax] [$west_box yMax]]

    set members {}
    foreach unit [list $west $east] {
        set macro [dict get $macros $unit]
        foreach inst [$block getInsts] {
            if {[string match $unit.* [$inst getName]] && $inst ne $macro} {
                dict set members $inst 1
            }
        }
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"
                || [[$iterm getMTerm] getName] eq "clk" || [llength [$net getITerms]] > 8} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {![[$inst getMaster] isBlock]} {
                    dict set members $inst 1
                }
            }
        }
    }
    set count 0
    foreach inst [dict keys $members] {
        if {[$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr count
        }
    }
    puts "channel of $west and $east: $count cells"
}

# Global placement
# The fanout limit makes repair build trees, not chains, for scan_en and the other wide nets.
# 0.60 leaves the logic near the ports and the macro channels; the free area is about a
# third full.
set_max_fanout 24 [current_design]
global_placement -timing_driven -routability_driven -density 0.60

# Bypass registers to the band
# The wrapper's bypass registers and their clock gate have no pin on a macro: their data is the
# write data that the bank and table channels share, and their outputs go to the read logic in the
# band. Left in a channel they sank down its wall, and their nets crossed the macros to the other
# channel, where global routing overflowed. They stay in the groups for global placement, since
# the placer steps its timing and routability passes on the overflow averaged over all regions,
# and with lighter channels it ran them at the first iteration and stopped on divergence
# (GPL-0307). Each register then moves to the centre of the other cells on its data and output
# nets, and each gate to the centre of its registers.
# The row buffers' registers stay in their channel. Both row buffers' write data and read data
# meet in that one channel, and their outputs go east, so the centres of their nets fell over
# u_row1 or east of it: legalizing then split each row buffer's registers between the channel's
# east wall and the core east of u_row1, and the leaf nets of their gated clock ran round the
# macro (174 ps of slew and 72 ps of hold at global route in the shift mode).
proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc move_to {inst point} {
    set master [$inst getMaster]
    lassign $point x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
}

set gates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_row[01]\.} $name]} continue
    if {[regexp {^u_[a-z0-9]+\.u_gate_bypass\.} $name]} {
        lappend gates $inst
        continue
    }
    if {![regexp {^u_[a-z0-9]+\.bypass_q} $name]} continue
    set others {}
    foreach pin {D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![string match *bypass_q* [[$iterm getInst] getName]]} {
                lappend others [$iterm getInst]
            }
        }
    }
    if {[llength $others]} {
        move_to $inst [centre $others]
    }
}
foreach gate $gates {
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend registers [$iterm getInst]
        }
    }
    move_to $gate [centre $registers]
}

# Scan chains
# Four chains in placement order, equal to one flop. The flops are cut into four bands by
# height; each chain runs west along the lower half of its band and back east along the upper
# half, so that it starts and ends at the port edge. SDFH has only QN, so every stage inverts.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set chains [open $lane_build/reports/3_scan_chains.txt w]
set rtl_scan_out {}
for {set chain 0} {$chain < 4} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -index 1 [lrange $band $half end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach item $order {
        set inst [lindex $item 0]
        set serial [$inst findITerm SI]
        $serial disconnect
        $serial connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $net
        }
        puts $chains "$chain [$inst getName]"
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    lappend rtl_scan_out [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    puts "scan chain $chain: [llength $order] flops"
}
close $chains

# The chains replace the scan tie and the RTL's ties on scan_out
# The RTL's scan_out nets keep their constant buffer and tie, which write_verilog would print as a second driver of
# each port, so each is removed back to its tie once it has no load.
foreach net $rtl_scan_out {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} break
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        set net NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set net [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
        }
    }
}

# Repair runs in a session of its own (place_repair.tcl): after the edits above, repair_design in
# this session crashed in the timer's view of a port (signal 11 in dbNetwork::net), while a fresh
# session on the written database repaired it cleanly.
write_db $lane_build/3_place_stitched.odb
