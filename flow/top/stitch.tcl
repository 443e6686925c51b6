# Top scan chains: the top's own chains in placement order, lockup latches, repair and legal placement

source flow/top/load.tcl
source flow/top/branches.tcl
source flow/top/repair.tcl
load_top $::env(TOP_BUILD)/3_place.odb shift

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc port_net {name} {
    global block
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    global block
    set output [$inst findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $output connect $net
    }
    return $net
}

# The port at the end of a net, through the buffers that repair put on it
proc port_behind {net} {
    while {![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] != 1} {
            return ""
        }
        set buffer [[lindex $loads 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            return ""
        }
        set net [[$buffer findITerm Y] getNet]
    }
    return [lindex [$net getBTerms] 0]
}

# Buffers and ties left without a load, and their nets, back to the first gate that still drives something
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead $input
        }
    }
}

proc add_latch {name master clock data x y} {
    global block
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $data
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    $latch setOrient R0
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

set chains {}

# Lane chains
# Each lane chain leaves its lane through a lockup latch beside the lane's scan_out pin, in the spine. The latch is on
# the ungated clock like the lane itself, and the clock tree puts it on the spine branch. It drives the wire to the
# south edge, on which a DLLx1 stayed over the slew limit and repair left it so.
set clock_net [[$block findBTerm clk] getNet]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {expr {[$inst isBlock] ? [$inst getName] : [continue]}}]]
set gap [expr {$dbu / 2}]
foreach name $lanes {
    set lane [$block findInst $name]
    set box [$lane getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$lane getITerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} continue
        set pin [$iterm getBBox]
        set net [$iterm getNet]
        set port [port_behind $net]
        if {$port eq ""} {
            error "$name/scan_out\[$chain\] does not reach a scan_out port"
        }
        regexp {\[(\d+)\]} [$port getName] -> index
        set lane_side [odb::dbNet_create $block "${name}_scan_out_$chain"]
        $iterm disconnect
        $iterm connect $lane_side
        if {[$pin xMin] > $centre} {
            set x [expr {[$box xMax] + $gap}]
        } else {
            set x [expr {[$box xMin] - $gap - [[[ord::get_db] findMaster DLLx2_ASAP7_75t_R] getWidth]}]
        }
        set latch [add_latch scan_lockup_${index}_0 DLLx2_ASAP7_75t_R $clock_net $lane_side $x [$pin yMin]]
        set latch_output [[$latch findITerm Q] getNet]
        [$latch findITerm Q] disconnect
        odb::dbNet_destroy $latch_output
        [$latch findITerm Q] connect $net
        dict set chains $index [list [list $name $chain] [list [$latch getName] lockup]]
    }
}
set lane_chains [dict size $chains]

# The top's flops in walking order
# A chain that steps between the subtrees of two clock gates meets their skew on a bare QN to SI path, and walked row
# by row across the east strip, 6,012 such steps missed hold by up to 75 ps once the tree was built. So a branch is
# walked by clock gate: the flops of one gate, or the ungated flops of a 60 um band, stay together, the groups in the
# order of their middles, and inside a group row by row, alternating direction. The west strip is walked north, the
# spine south and the east strip north, so that the walk steps between branches at near ends.
set columns [lane_columns]
set band [expr {60 * $dbu}]
set branch_groups {west {} spine {} east {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set branch [clock_branch $inst $columns]
    set sink [clock_sink $inst]
    set key [expr {$sink ne $inst ? [$sink getName] : "free [expr {$y / $band}]"}]
    dict update branch_groups $branch groups {
        dict lappend groups $key [list $inst $x [expr {$y / $row_height}] $y]
    }
}

proc walk_rows {flops direction} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [lindex $flop 2] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {$direction eq "south"} {
        set order [lreverse $order]
    }
    set walk {}
    set eastward 1
    foreach row $order {
        set row_flops [lsort -integer -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set row_flops [lreverse $row_flops]
        }
        lappend walk {*}$row_flops
        set eastward [expr {!$eastward}]
    }
    return $walk
}

set walk {}
foreach {branch direction} {west north spine south east north} {
    set groups [dict get $branch_groups $branch]
    set middles [lmap key [dict keys $groups] {
        list $key [expr {[tcl::mathop::+ {*}[lmap flop [dict get $groups $key] {lindex $flop 3}]] / [llength [dict get $groups $key]]}]
    }]
    set middles [lsort -integer -index 1 $middles]
    if {$direction eq "south"} {
        set middles [lreverse $middles]
    }
    set count 0
    foreach item $middles {
        foreach flop [walk_rows [dict get $groups [lindex $item 0]] $direction] {
            lappend walk [list [lindex $flop 0] $branch]
            incr count
        }
    }
    puts "branch $branch: $count scan flops in [dict size $groups] groups"
}

# Top chains
# The walk is cut into pieces equal to one flop. Where a piece steps from one clock branch to the next, a lockup
# latch on the clock of the flop before the step holds its bit for half a cycle, so that the later branch cannot
# capture the next bit.
set scan_ports 0
foreach port [$block getBTerms] {
    if {[string match {scan_in\[*} [$port getName]]} {
        incr scan_ports
    }
}
set top_chains [expr {$scan_ports - $lane_chains}]
set count [llength $walk]
for {set piece 0} {$piece < $top_chains} {incr piece} {
    set index [expr {$lane_chains + $piece}]
    set first [expr {$piece * $count / $top_chains}]
    set last [expr {($piece + 1) * $count / $top_chains - 1}]
    set net [port_net "scan_in\[$index\]"]
    set entries {}
    set latches 0
    set previous ""
    foreach item [lrange $walk $first $last] {
        lassign $item inst branch
        if {$previous ne "" && $branch ne [lindex $previous 1]} {
            set source [lindex $previous 0]
            lassign [$source getLocation] x y
            set latch [add_latch scan_lockup_${index}_$latches DLLx1_ASAP7_75t_R [[$source findITerm CLK] getNet] \
                $net $x $y]
            set net [[$latch findITerm Q] getNet]
            lappend entries [list [$latch getName] lockup]
            incr latches
        }
        set serial [$inst findITerm SI]
        $serial disconnect
        $serial connect $net
        set net [output_net $inst QN]
        lappend entries [list [$inst getName] ""]
        set previous $item
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dead $old
    }
    $scan_out connect $net
    dict set chains $index $entries
}

# The chains replace the scan tie
set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] > 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_net

# Tie cells, one for each load
# Synthesis leaves one tie cell on each constant bit, and repair does not buffer its net, so the end word's unused
# flag bits reached all eight lanes from one cell at 906 ps of slew. The scan stage's own tie is gone by now.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# Chain list and lengths
# A line holds the chain (the scan_in and scan_out bit), then a flop, a lockup latch or a lane with its chain. The
# lane's own list gives the flops of a lane chain.
set lane_lengths {}
set lane_list [open $::env(TOP_LANE_CHAINS)]
foreach line [split [read $lane_list] \n] {
    if {[regexp {^(\d+)\s+\S+$} $line -> chain]} {
        dict incr lane_lengths $chain
    }
}
close $lane_list

file mkdir $::env(TOP_BUILD)/reports
set list [open $::env(TOP_BUILD)/reports/3_scan_chains.txt w]
set report [open $::env(TOP_BUILD)/reports/3_scan.rpt w]
puts $list "# chain instance \[lane chain\]; lockup latches are the scan_lockup_* instances"
set lengths {}
foreach index [lsort -integer [dict keys $chains]] {
    set flops 0
    set latches 0
    foreach entry [dict get $chains $index] {
        lassign $entry name kind
        if {$kind eq "lockup"} {
            puts $list "$index $name"
            incr latches
        } elseif {$kind ne ""} {
            puts $list "$index $name $kind"
            incr flops [dict get $lane_lengths $kind]
        } else {
            puts $list "$index $name"
            incr flops
        }
    }
    lappend lengths $flops
    puts $report "chain $index: $flops flops, $latches lockup latches"
}
close $list
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts $report [format "chains %d, %d to %d flops, longest %.2f%% over shortest" [llength $lengths] $shortest $longest $spread]
close $report
puts [format "scan chains: %d, %d to %d flops, longest %.2f%% over shortest" [llength $lengths] $shortest $longest $spread]
if {$spread > 3.0} {
    error "scan chains differ by more than 3%"
}

# Port buffers
# Every switching port meets a buffer or an inverter before any logic. The scan ports, joined above straight to a lane or
# a lockup latch, and a few stream handshakes that synthesis left on gates get a buffer of their own beside the port.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] in {clk tck}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }

    # The port keeps its net, whose name a netlist reads as the port's
    if {[$port getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set pin [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "port buffers: $port_buffers"

# Electrical repair and legal placement
# test_mode and bist_mode reach all the lanes and are held in some modes, so their nets are repaired with the holds
# lifted. The scan nets are repaired at 10 ns in shift, then in the layout flow's mode at 1 ns.
detailed_placement
set mode_pins [get_pins {u_test_sync.u_sync_test_mode.*/QN u_test_sync.u_sync_bist_mode.*/QN}]
unset_case_analysis $mode_pins
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_sdc flow/sdc/rdec_top_flow.sdc
unset_case_analysis $mode_pins
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
size_slew_drivers
legalize
check_placement -verbose

# Supplies of the latches and buffers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(TOP_BUILD)/3_scan.odb

# Timing with the chains in place, in the layout flow's mode
read_sdc flow/sdc/rdec_top_flow.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
