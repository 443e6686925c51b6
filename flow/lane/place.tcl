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

# Room at the macros' north corners
# The channels' nets turn over each macro's top edge at its corners, through the 1 um strip above the macro that has
# no rows. In the third clean run the detailed route left 18 markers at u_row1's two north corners (M2 and M3
# shorts, M4 spacing to the macro, V4 cut spacing), with wire buffers of up to x16 placed right at the corner; taking
# the wires off the 215 nets there and routing them again ended with 141 markers, all in the same places
# (runs/2026-12-26-lane-corners.rst). So no cell stands within 2 um of a corner in the first rows above the macro's
# halo, up to 2.6 um above the macro, which leaves the corner to the wires. The blockages stay in the database for
# every later legalization. They leave out the channels' regions, whose groups need all their room, and the rows
# that the halo cuts, whose end caps stand there; a blockage that would cover a tap is left out and counted.
set core [$block getCoreArea]
set reach [ord::microns_to_dbu 2.0]
set corner_blockages 0
set corners_skipped 0
foreach unit [dict keys $macros] {
    set box [[dict get $macros $unit] getBBox]
    set bottom ""
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y >= [$box yMax] + [ord::microns_to_dbu 1.0] && ($bottom eq "" || $y < $bottom)} {
            set bottom $y
        }
    }
    set top [expr {[$box yMax] + [ord::microns_to_dbu 2.6]}]
    foreach x [list [$box xMin] [$box xMax]] {
        set left [expr {max($x - $reach, [$core xMin])}]
        set right [expr {min($x + $reach, [$core xMax])}]
        foreach {group channel pair} $channels {
            lassign $channel x1 y1 x2 y2
            if {$x == $x2} {
                set left $x
            } elseif {$x == $x1} {
                set right $x
            }
        }
        set covered 0
        foreach inst [$block getInsts] {
            if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
                set covered 1
                break
            }
        }
        if {$covered} {
            incr corners_skipped
            continue
        }
        odb::dbBlockage_create $block $left $bottom $right $top
        incr corner_blockages
    }
}
puts "placement blockages at the macros' north corners: $corner_blockages, left out over a tap: $corners_skipped"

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
# (GPL-0307). Each register then moves towards the centre of the other cells on its data and output
# nets, as far as the room below allows, and each gate to the centre of its registers.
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
set targets {}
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
        lappend targets $inst [centre $others]
    }
}

# Room for the registers
# At their nets' centres the bank buffers' registers piled into the 8 um above the bank channel's mouth, 70 of them
# at 75 to 90% cell density, where the channel's nets turn into the band, and the detailed route left 94 of its 104
# markers there (runs/2026-12-26-signoff-run.rst). So each register goes to the nearest bin of 8 rows by 8 rows whose
# cells, with the registers placed before it, stay within 55% of the bin's area. No register goes into a channel's
# mouth (the 8 um above the macros, from 4 um west of the channel to 4 um east of it), into a channel or over a
# macro and its halo: the legalizer takes a cell there into the channel's group, and registers placed in bins that
# straddled a macro's top edge went back into the mouth that way (runs/2026-12-26-lane-mouth.rst).
set bin [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]
set bins_x [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
set bins_y [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
proc bin_of {x y} {
    set core [$::block getCoreArea]
    return [list [expr {($x - [$core xMin]) / $::bin}] [expr {($y - [$core yMin]) / $::bin}]]
}
set load {}
set room {}
for {set i 0} {$i < $bins_x} {incr i} {
    for {set j 0} {$j < $bins_y} {incr j} {
        dict set load $i,$j 0.0
        dict set room $i,$j [expr {0.55 * $bin * $bin}]
    }
}

# Bins closed to the registers: those whose centre lies in an area (centre), or that overlap it (overlap)
proc close_bins {area rule} {
    global bin bins_x bins_y core room
    lassign $area x1 y1 x2 y2
    set closed 0
    for {set i 0} {$i < $bins_x} {incr i} {
        for {set j 0} {$j < $bins_y} {incr j} {
            set bx [expr {[$core xMin] + $i * $bin}]
            set by [expr {[$core yMin] + $j * $bin}]
            if {$rule eq "centre"} {
                set inside [expr {$bx + $bin / 2 >= $x1 && $bx + $bin / 2 <= $x2
                    && $by + $bin / 2 >= $y1 && $by + $bin / 2 <= $y2}]
            } else {
                set inside [expr {$bx < $x2 && $bx + $bin > $x1 && $by < $y2 && $by + $bin > $y1}]
            }
            if {$inside} {
                dict set room $i,$j 0.0
                incr closed
            }
        }
    }
    return $closed
}
set macro_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set macro_top [expr {max($macro_top, [$box yMax])}]
        close_bins [list [expr {[$box xMin] - [ord::microns_to_dbu 1.5]}] [$box yMin] \
            [expr {[$box xMax] + [ord::microns_to_dbu 1.5]}] [expr {[$box yMax] + [ord::microns_to_dbu 1.0]}]] overlap
    }
}
set mouths 0
foreach {group box pair} $channels {
    lassign $box x1 y1 x2 y2
    close_bins $box overlap
    incr mouths [close_bins [list [expr {$x1 - [ord::microns_to_dbu 4.0]}] $macro_top \
        [expr {$x2 + [ord::microns_to_dbu 4.0]}] [expr {$macro_top + [ord::microns_to_dbu 8.0]}]] centre]
}
puts "bins closed to the registers at the channels' mouths: $mouths"

set moved_registers {}
foreach {inst point} $targets {
    dict set moved_registers $inst 1
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    if {[dict exists $moved_registers $inst]} continue
    lassign [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] i j
    if {$i < 0 || $j < 0 || $i >= $bins_x || $j >= $bins_y} continue
    dict set load $i,$j [expr {[dict get $load $i,$j] + double([$box getDX]) * [$box getDY]}]
}
set displaced 0
foreach {inst point} [lsort -stride 2 -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $targets] {
    lassign $point x y
    set area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    lassign [bin_of $x $y] i0 j0
    set best ""
    for {set ring 0} {$ring < 12 && $best eq ""} {incr ring} {
        set best_distance ""
        for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
            for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
                if {max(abs($i - $i0), abs($j - $j0)) != $ring} continue
                if {$i < 0 || $j < 0 || $i >= $bins_x || $j >= $bins_y} continue
                if {[dict get $load $i,$j] + $area > [dict get $room $i,$j]} continue
                # The point of the bin nearest the target
                set bx [expr {[$core xMin] + $i * $bin}]
                set by [expr {[$core yMin] + $j * $bin}]
                set px [expr {min(max($x, $bx + $bin / 8), $bx + $bin * 7 / 8)}]
                set py [expr {min(max($y, $by + $bin / 8), $by + $bin * 7 / 8)}]
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set best [list $i $j $px $py]
                }
            }
        }
    }
    if {$best eq ""} {
        error "no bin with room within 12 bins of [$inst getName]"
    }
    lassign $best i j px py
    if {$i != $i0 || $j != $j0} {
        incr displaced
    }
    dict set load $i,$j [expr {[dict get $load $i,$j] + $area}]
    move_to $inst [list $px $py]
}
puts "bypass registers moved: [expr {[llength $targets] / 2}], outside their target's bin: $displaced"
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
