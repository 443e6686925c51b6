# Top clock tree: trunk from the corner pin to the centre crossing, H-tree to the lanes, a branch for each register
# group matched to the lanes' latency, then timing repair in every mode

source flow/top/corners.tcl
source flow/top/branches.tcl
source flow/top/repair.tcl
# The tree builder sees only the clocks defined below, so no constraints are read until the tree is built.
load_top $::env(TOP_BUILD)/3_scan.odb ""
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
file mkdir $::env(TOP_BUILD)/reports

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A clock buffer at a point, driven by a net, with a new net on its output
# The net is not named like the buffer: in a SPEF, a node of such a net reads as a pin of the buffer (STA-1652), and
# the net loses its parasitics.
proc add_buffer {name master point input} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {int([lindex $point 0]) - $width / 2}] [expr {int([lindex $point 1])}]
    $inst setPlacementStatus PLACED
    return $output
}

# A point at a distance along a path of corners
proc along {path distance} {
    set start [lindex $path 0]
    foreach end [lrange $path 1 end] {
        lassign $start x1 y1
        lassign $end x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $length} {
            set share [expr {$length ? double($distance) / $length : 0.0}]
            return [list [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]]
        }
        set distance [expr {$distance - $length}]
        set start $end
    }
    return $start
}

proc path_length {path} {
    set length 0
    foreach start [lrange $path 0 end-1] end [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    }
    return $length
}

# Repeaters along a path, at least every step and one at its end; returns the last net
proc repeat_along {prefix master path step input {first 1}} {
    set length [path_length $path]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set net $input
    for {set index $first} {$index <= $count} {incr index} {
        set net [add_buffer ${prefix}_$index $master [along $path [expr {$index * $length / $count}]] $net]
    }
    return $net
}

# Clock sinks
# The lanes' clock pins, and the top's registers and clock gates on the ungated net, each by its branch
set clock_net [[$block findBTerm clk] getNet]
set columns [lane_columns]
set lane_pins {}
set sinks {west {} spine {} east {}}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
        lappend lane_pins $iterm
    } else {
        dict lappend sinks [clock_branch $inst $columns] $iterm
    }
}

# Trunk
# The clock pin is at the southwest corner. The trunk runs east in the middle of the south ring to the spine and north
# up the spine to the centre crossing, the middle of the lanes' clock pins.
set pin_points [lmap iterm $lane_pins {centre [$iterm getBBox]}]
set spine_x [expr {int([mean [lmap point $pin_points {lindex $point 0}]])}]
set centre_y [expr {int([mean [lmap point $pin_points {lindex $point 1}]])}]
set lowest [tcl::mathfunc::min {*}[lmap iterm $lane_pins {[[$iterm getInst] getBBox] yMin}]]
set ring_y [expr {([$core yMin] + $lowest) / 2}]
lassign [centre [[[$block findBTerm clk] getBPins] getBBox]] port_x port_y
set port_x [expr {max($port_x, [$core xMin])}]
set port_y [expr {max($port_y, [$core yMin])}]

# SLVT buffers 90 um apart brought the lanes' pins to about 275 ps at SS; LVT ones 70 um apart took 380.
set root_master BUFx16f_ASAP7_75t_SL
set trunk_step [expr {90 * $dbu}]
$clock_net setSigType CLOCK
set trunk_path [list [list $port_x $port_y] [list $port_x $ring_y] [list $spine_x $ring_y] [list $spine_x $centre_y]]
set centre_net [repeat_along clock_trunk $root_master $trunk_path $trunk_step $clock_net 0]

# H-tree
# Each node halves its pins by height and drives both halves from a buffer in the spine at the middle of its pins,
# down to a buffer for each row that drives its west and east lane. Left on the wire of a pair of rows, four lane
# pins saw 200 ps of slew.
proc htree {name pins input} {
    global spine_x root_master
    set points [lmap iterm $pins {centre [$iterm getBBox]}]
    set ys [lmap point $points {lindex $point 1}]
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] < $::dbu} {
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $input
        }
        return
    }
    set sorted [lsort -integer -index 1 [lmap iterm $pins y $ys {list $iterm $y}]]
    set half [expr {[llength $sorted] / 2}]
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] suffix {0 1} {
        set part_pins [lmap item $part {lindex $item 0}]
        set part_ys [lmap item $part {lindex $item 1}]
        htree $name$suffix $part_pins [add_buffer $name$suffix $root_master [list $spine_x [mean $part_ys]] $input]
    }
}
htree clock_tree_ $lane_pins $centre_net

# Branches
# Each register group gets a branch from the centre crossing along the middle row channel to its strip. The strip is
# cut by height into zones of at most 60 um and 800 registers, and a line up and down the strip feeds a root buffer
# in the middle of each zone's sinks, from which the tree builder grows the zone's subtree. One root for the east
# strip put its registers at 577 to 668 ps; an H-tree in the strip added a level for each halving.
set zone_height [expr {60 * $dbu}]
set zone_registers 800

proc sink_point {iterm} {
    return [centre [$iterm getBBox]]
}

# Registers behind a sink: one, or those of a clock gate
proc sink_weight {iterm} {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    set net [[$inst findITerm GCLK] getNet]
    return [expr {$net eq "NULL" ? 1 : max(1, [llength [$net getITerms]] - 1)}]
}

# Sinks that take the clock's falling edge
# The lane chains' lockup latches (DLL, open while the clock is low) drive the scan outputs, so they are port registers,
# and port budgets count a register's clock at its active edge. Through the tree's 25 or so buffers the falling edge
# comes about 55 ps after the rising one at SS: in the seventh run's top the lockups stood 59.5 ps from the port
# registers' mean at their falling edge, while their rising edge was balanced to the rest (runs/2026-12-27-signoff-run7.rst).
# They are kept apart from the rising-edge registers in zones of their own, and balanced at their falling edge.
proc falling_sink {master} {
    return [regexp {^(DLL|DFFL)} [$master getName]]
}

# Zones of at most zone_height and zone_registers, halved at the median register by height
# The spine group takes sinks from the row channels too, which run across the lanes. A zone is first halved by width
# while its sinks spread wider than zone_height: one zone held scan_lockup_22_0 beside the spine and core_rst_n_q 183 um
# to the west, and its root, left at the latch, reached the register over 235 um of bare wire (108 ps, 327 ps of slew).
proc zones {iterms} {
    global zone_height zone_registers
    set xs [lmap iterm $iterms {lindex [sink_point $iterm] 0}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $zone_height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [sink_point $iterm] $axis] [sink_weight $iterm]}]]
    set total [tcl::mathop::+ {*}[lmap item $sorted {lindex $item 2}]]
    if {($axis == 1 && [lindex $sorted end 1] - [lindex $sorted 0 1] <= $zone_height && $total <= $zone_registers)
        || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set sum 0
    set half 0
    foreach item $sorted {
        incr sum [lindex $item 2]
        incr half
        if {2 * $sum >= $total} break
    }
    set half [expr {min($half, [llength $sorted] - 1)}]
    return [concat [zones [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]] \
        [zones [lmap item [lrange $sorted $half end] {lindex $item 0}]]]
}

# A line up and down the strip from the branch's end, repeated every step, with a root buffer for each zone tapped
# off it at the middle of the zone's sinks; returns the zone roots in the order of the zones
proc feed_zones {name x y zones input} {
    global root_master trunk_step
    set roots {}
    set places {}
    foreach zone $zones {
        set points [lmap iterm $zone {sink_point $iterm}]
        lappend places [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
    }
    foreach direction {1 -1} suffix {n s} {
        set order [lsort -real -index 1 [lmap place $places index [lsearch -all $places *] {list $index [lindex $place 1]}]]
        if {$direction < 0} {
            set order [lreverse $order]
        }
        set net $input
        set position $y
        set count 0
        foreach item $order {
            lassign $item index zone_y
            if {($zone_y - $y) * $direction < 0 || ($zone_y == $y && $direction < 0)} continue
            while {($zone_y - $position) * $direction > $trunk_step} {
                set position [expr {$position + $direction * $trunk_step}]
                set net [add_buffer ${name}_$suffix[incr count] $root_master [list $x $position] $net]
            }
            set root [add_buffer ${name}_$index $root_master [lindex $places $index] $net]
            foreach iterm [lindex $zones $index] {
                $iterm disconnect
                $iterm connect $root
            }
            dict set roots $index $root
        }
    }
    return [lmap index [lsort -integer [dict keys $roots]] {dict get $roots $index}]
}

# Wide clock gates
# The tree builder grows a single subtree under each gate. The merge's read, skid and output gates each clock about 570
# registers over the whole height of the east strip (300 um), and those registers came out spread over 26 to 68 ps at
# FF (the read gate's leaves ran up to 80 um). A gate whose registers span more than 150 um is moved to their middle
# and gets zones of its own, so that the balance below treats them like any other. Gates of up to 125 um kept their
# registers within 12 ps.
set gate_span [expr {150 * $dbu}]
set wide_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set iterms [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $iterms] < 2} continue
    set ys [lmap iterm $iterms {lindex [sink_point $iterm] 1}]
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $gate_span} continue
    set xs [lmap iterm $iterms {lindex [sink_point $iterm] 0}]
    $inst setLocation [expr {int([mean $xs]) - [[$inst getMaster] getWidth] / 2}] [expr {int([mean $ys])}]
    lappend wide_gates $inst
}

set zone_nets {}
foreach group {west spine east} {
    set iterms [dict get $sinks $group]
    set x [expr {int([mean [lmap iterm $iterms {lindex [sink_point $iterm] 0}]])}]
    set path [list [list $spine_x $centre_y] [list $x $centre_y]]
    set net $centre_net
    if {abs($x - $spine_x) > $trunk_step / 2} {
        set net [repeat_along clock_${group} $root_master $path $trunk_step $centre_net]
    }

    # A wide gate is a zone alone, so that the delay that balances a zone's own registers stays off its zones.
    set gates [lmap inst $wide_gates {expr {[clock_branch $inst $columns] eq $group ? [$inst findITerm CLK] : [continue]}}]
    set others [lmap iterm $iterms {expr {$iterm in $gates ? [continue] : $iterm}}]

    # Registers that take the falling edge get zones of their own (see falling_sink).
    set group_zones {}
    foreach edge {0 1} {
        set part [lmap iterm $others {expr {[falling_sink [[$iterm getInst] getMaster]] == $edge ? $iterm : [continue]}}]
        if {[llength $part]} {
            lappend group_zones {*}[zones $part]
        }
    }
    lappend group_zones {*}[lmap iterm $gates {list $iterm}]
    foreach root [feed_zones clock_${group}_zone $x $centre_y $group_zones $net] zone $group_zones {
        dict set zone_nets [[[$root getFirstOutput] getInst] getName] [list $group [llength $zone]]
    }
    puts [format "branch %s: %d sinks in %d zones" $group [llength $iterms] [llength $group_zones]]
}

# Zones of the wide gates
# A root buffer in the middle of each zone's registers hangs on the gate's net, and the tree builder joins the roots to
# the gate. A line of repeaters from the gate, as the branches have, was buffered again by the builder and put the far
# zones up to 37 ps after the near ones.
foreach inst $wide_gates {
    set gated [[$inst findITerm GCLK] getNet]
    set iterms [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set group [clock_branch $inst $columns]
    set name clock_${group}_gate_[lsearch $wide_gates $inst]_zone
    set gate_zones [zones $iterms]
    foreach zone $gate_zones index [lsearch -all $gate_zones *] {
        set points [lmap iterm $zone {sink_point $iterm}]
        set root [add_buffer ${name}_$index $root_master \
            [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]] $gated]
        foreach iterm $zone {
            $iterm disconnect
            $iterm connect $root
        }
        dict set zone_nets ${name}_$index [list $group [llength $zone]]
    }
    puts [format "gate %s: %d registers in %d zones" [$inst getName] [llength $iterms] [llength $gate_zones]]
}

# Clock gates in SLVT
# The merge's entry registers, behind their gates, are the latest of the top, and the tree builder pads the plain
# registers of their zones to match. The entry gate on that path took 43 ps at SS as ICGx1 in RVT and 24 ps as ICGx2
# in SLVT. ICGx2 is one site wider, and the legalisation after the tree places it.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $inst swapMaster $gate_master
    }
}

# Subtrees
# A clock at each zone root lets the tree builder grow that zone alone, through its clock gates, and leave the trunk,
# the H-tree and the lines as they are. SLVT buffers took the latest zones from 592 to 570 ps against LVT. The tree
# gets no double-spaced wires: in the east strip the global router dropped them net by net, 30 iterations each, and
# ran for over an hour.
foreach name [dict keys $zone_nets] {
    create_clock -name $name -period 1000 [get_pins $name/Y]
}
create_clock -name tck -period 20000 [get_ports tck]
clock_tree_synthesis \
    -buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets
foreach name [dict keys $zone_nets] {
    delete_clock [get_clocks $name]
}

# Clones of zone roots
# The tree builder cloned clock_spine_zone_5, the root of a one-register zone, and fed the clone from the trunk. The
# delay that balances the zone then went in front of the original alone, and core_rst_n_q took its clock 280 ps early,
# so the lockup latch ahead of it on the scan path missed setup by 54.5 ps at global route. Each clone's loads go back
# to the root that it was cloned from.
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> root_name] || ![dict exists $zone_nets $root_name]} continue
    set root_net [[[$block findInst $root_name] findITerm Y] getNet]
    set clone_net [[$inst findITerm Y] getNet]
    foreach iterm [$clone_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
    puts "clone of $root_name removed"
}

# TAP clock leaves
# The TAP's registers lie along the lanes' BIST pins, and the tree builder left tck leaves of up to 150 um on M2 and M3:
# 262 ps of clock slew at TT against a limit of 60. A second clock_tree_synthesis for tck alone stops with CTS-0065 in
# this session, so each tck leaf that spans more than 25 um is split by halves into groups of at most 8 registers
# within 25 um, and each group gets a buffer at its middle.
set tap_span [expr {25 * $dbu}]

proc span {iterms} {
    set xs [lmap iterm $iterms {lindex [centre [$iterm getBBox]] 0}]
    set ys [lmap iterm $iterms {lindex [centre [$iterm getBBox]] 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc tap_groups {iterms} {
    lassign [span $iterms] width height
    if {($width + $height <= $::tap_span && [llength $iterms] <= 8) || [llength $iterms] < 2} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $iterms {list $iterm [lindex [centre [$iterm getBBox]] $axis]}]]
    set half [expr {[llength $sorted] / 2}]
    return [concat [tap_groups [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]] \
        [tap_groups [lmap item [lrange $sorted $half end] {lindex $item 0}]]]
}

set pending [list [[$block findBTerm tck] getNet]]
set tap_leaves {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {$net eq "NULL"} continue
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[$master isSequential] && ![$master isBlock]} {
            lappend registers $iterm
        }
    }
    if {[llength $registers] > 1} {
        dict set tap_leaves [$net getName] $registers
    }
}
set tap_buffers 0
dict for {name registers} $tap_leaves {
    set groups [tap_groups $registers]
    if {[llength $groups] < 2} continue
    set net [$block findNet $name]
    foreach group $groups {
        set points [lmap iterm $group {centre [$iterm getBBox]}]
        set output [add_buffer tap_clock_leaf_$tap_buffers BUFx4f_ASAP7_75t_SL \
            [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]] $net]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        incr tap_buffers
    }
}
puts "tck leaves split: [dict size $tap_leaves] leaves, $tap_buffers buffers"

# Stray sinks
# The tree builder leaves some registers of a wide gate on a leaf far from them: out_beat_q[462] hung on a leaf 250 um
# away, behind two repeaters, at 659 ps against 520 for its zone. A register more than 40 um from the cell that clocks
# it moves to the nearest leaf of the same subtree (a zone root or a clock gate, and the buffers below it), and the
# buffers left without a load are removed.
set stray_distance [expr {40 * $dbu}]

proc distance {first second} {
    lassign [centre [$first getBBox]] x1 y1
    lassign [centre [$second getBBox]] x2 y2
    return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}

proc clock_output {inst} {
    set output [$inst findITerm Y]
    return [expr {$output ne "NULL" ? $output : [$inst findITerm GCLK]}]
}

# The buffers below a root net, the cells among them and the root's driver that clock registers, and those registers
proc subtree {root} {
    set buffers {}
    set leaves {}
    set registers {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lreplace $pending end end]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
        set driver [[$net getFirstOutput] getInst]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend registers $iterm
                dict set leaves $driver 1
            }
        }
    }
    return [list $buffers [dict keys $leaves] $registers]
}

set roots {}
foreach name [dict keys $zone_nets] {
    lappend roots [[[$block findInst $name] findITerm Y] getNet]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
set strays 0
set removed 0
foreach root $roots {
    lassign [subtree $root] buffers leaves registers
    foreach iterm $registers {
        set inst [$iterm getInst]
        set current [[[$iterm getNet] getFirstOutput] getInst]
        if {[distance $inst $current] <= $stray_distance} continue
        set best $current
        foreach leaf $leaves {
            if {[distance $inst $leaf] < [distance $inst $best]} {
                set best $leaf
            }
        }
        if {$best ne $current} {
            $iterm disconnect
            $iterm connect [[clock_output $best] getNet]
            incr strays
        }
    }
    foreach inst [lreverse $buffers] {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
}
puts "stray sinks moved: $strays, clock buffers removed: $removed"

# Buffers in front of clock gates
# The tree builder sets a gate at the depth of the registers beside it, through buffers that drive nothing else: two of
# them, 42 ps, in front of u_merge.u_gate_read, whose own subtree is three levels deep and the latest of the east
# strip. A gate's subtree is the late side of its zone, so these buffers are bypassed.
set bypassed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    set chain {}
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {![llength $chain]} continue
    $clock disconnect
    $clock connect $net
    foreach buffer $chain {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr bypassed
    }
}
puts "buffers bypassed in front of clock gates: $bypassed"

# Zones of the registers
# From a register's clock pin up through the subtree's buffers and gates to its zone root
proc zone_of {iterm} {
    global zone_nets
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $zone_nets [$inst getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set ::clock_tree_built 1
read_sdc flow/sdc/rdec_top_func.sdc
set members {}
foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
    set zone [zone_of [sta::sta_to_db_pin $pin]]
    if {$zone ne ""} {
        dict lappend members $zone $pin
    }
}

# Late arrival of each pin at its active edge: the falling one for a falling_sink, counted from the clock's falling
# edge, the rising one otherwise
proc active_arrival {pin} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [falling_sink [$inst getMaster]]} {
        return [expr {[get_property $pin arrival_max_fall] - [sta::time_sta_ui [[sta::find_clock clk] time fall]]}]
    }
    return [get_property $pin arrival_max_rise]
}

proc late_arrival {pins} {
    return [lmap pin $pins {active_arrival $pin}]
}

# The lanes' register latency from their clock pins, from the lane view's clock-tree arcs
set view [open $::env(TOP_LANE_VIEWS)/rdec_lane_ss.lib]
set text [read $view]
close $view
foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> lane_$side]} {
        error "no ${side}_clock_tree_path in the lane view"
    }
}
set lane_clock_pins [lmap iterm $lane_pins {get_pins [[$iterm getInst] getName]/clk}]

# Delay in front of a group of loads: a buffer on their net, which then drives them alone
proc add_delay {name net loads {master BUFx4f_ASAP7_75t_SL}} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set points [lmap iterm $loads {centre [$iterm getBBox]}]
    $inst setLocation [expr {int([mean [lmap point $points {lindex $point 0}]])}] \
        [expr {int([mean [lmap point $points {lindex $point 1}]])}]
    $inst setPlacementStatus PLACED
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
}

# Balance
# Every zone is brought to the lanes' registers: their pins' late arrival at SS plus the middle of the lane's own
# latency, so that the lanes' earliest and latest registers are as far from the top's. A group's common delay goes in
# front of its whole branch and the rest in front of each zone root. Each round is measured again, and the delay of
# one buffer is taken from the rounds before; with an assumed 20 ps a buffer (37 ps measured) the spine overshot by
# 100 ps. Zones later than the target keep their latency.
proc gaps {} {
    global members lane_clock_pins lane_min lane_max top_latest
    estimate_parasitics -placement
    set target [expr {[mean [late_arrival $lane_clock_pins]] + ($lane_min + $lane_max) / 2}]
    set gaps {}
    dict for {zone pins} $members {
        set arrivals [late_arrival $pins]
        set gap [expr {$target - [mean $arrivals]}]

        # A zone is delayed no further than its last register can go without passing the top's last one
        if {[info exists top_latest]} {
            set gap [expr {min($gap, $top_latest - [tcl::mathfunc::max {*}$arrivals])}]
        }
        dict set gaps $zone $gap
    }
    return [list $target $gaps]
}

set step 30.0
set delays {}
set settled {}
lassign [gaps] target gaps

# Zones later than the lanes' middle keep their latency, so the latest of them sets the top's last register. The lanes
# get delay in front of the H-tree, as many buffers as their own last register comes before that one, which takes the
# lanes' first registers and the balanced zones with them away from the top's first ones and costs no insertion.
# When most of the east strip comes later than the lanes' middle, the median register sets the delay instead. Both
# counts are rounded up. Rounded down, they gave no delay to a top whose last register came 28 ps after the lanes'
# last, and the skew over all partitions came out at 118 ps.
set weighted {}
dict for {zone gap} $gaps {
    lappend weighted [list $gap [llength [dict get $members $zone]]]
}
set half [expr {[tcl::mathop::+ {*}[lmap item $weighted {lindex $item 1}]] / 2}]
set sum 0
foreach item [lsort -real -index 0 $weighted] {
    incr sum [lindex $item 1]
    if {$sum >= $half} {
        set median_gap [lindex $item 0]
        break
    }
}
# The top's last register is a rising-edge one: a lockup's falling edge, late before the balance, is not a latency to keep.
set top_latest [tcl::mathfunc::max {*}[concat {*}[lmap pins [dict values $members] {
    lmap pin $pins {expr {[falling_sink [[[sta::sta_to_db_pin $pin] getInst] getMaster]] ? [continue] : [get_property $pin arrival_max_rise]}}
}]]]
set lane_latest [expr {[tcl::mathfunc::max {*}[late_arrival $lane_clock_pins]] + $lane_max}]
set lane_delays [expr {max(0, int(ceil(-$median_gap / $step)), int(ceil(($top_latest - $lane_latest) / $step)))}]
set loads [lmap iterm [$centre_net getITerms] {
    expr {[$iterm isInputSignal] && [string match clock_tree_* [[$iterm getInst] getName]] ? $iterm : [continue]}
}]
# The lanes' delay drives both halves of the H-tree, about 80 um of wire each way along the spine. A BUFx4f there took
# 50.9 ps at SS once extracted, and its 111 ps of slew slowed the first H-tree buffer by another 18 ps, so it is a
# root buffer. Its count assumes a buffer of about 30 ps; with BUFx4f behind the first one, the lanes came 19 ps
# earlier, and the east strip's late zones stood 43 ps after the rest.
# A group's delay chain drives one buffer beside it, but for the buffer in front of the zone roots. As root buffers,
# the spine group's ten stood in one row in the seventh run's top, among the broadcast buffers at the middle of the
# spine, and that row read 1.808% of VDD drop against 1.8% (1.377% in the sixth run, with BUFx4f there;
# runs/2026-12-27-signoff-run7.rst). They are BUFx4f.
proc chain_master {loads} {
    if {[llength $loads] == 1 && [string match clock_*_delay_* [[[lindex $loads 0] getInst] getName]]} {
        return BUFx4f_ASAP7_75t_SL
    }
    return $::root_master
}
set lane_start $target
for {set index 0} {$index < $lane_delays} {incr index} {
    add_delay clock_tree_delay_$index $centre_net $loads $root_master
    set loads [list [[$block findInst clock_tree_delay_$index] findITerm A]]
}
lassign [gaps] target gaps
set lane_target $target
set lane_loads $loads
set lane_step [expr {$lane_delays ? max(10.0, ($lane_target - $lane_start) / $lane_delays) : $step}]
puts [format "lanes delayed by %d buffers: median register %.1f ps after the lanes' middle, top's last register %.1f ps\
    after the lanes' last, target now %.1f ps" $lane_delays [expr {-$median_gap}] [expr {$top_latest - $lane_latest}] $target]
for {set round 0} {$round < 10} {incr round} {
    # Lanes after the first round
    # The first round's group delays take the branches off the centre net, and the H-tree then comes 20 to 40 ps
    # earlier, which undid most of the lanes' delay. Delayed lanes get it back once, and the zones follow the new target.
    # The count is rounded up, like the first one: rounded to the nearest, it gave one buffer for 20.3 ps at 14 ps a
    # buffer, the target came 16 ps before the seventh run's, and the east strip's undelayed zones stood up to 45 ps
    # after the port registers' mean in the tree's estimate.
    if {$round == 1 && $lane_delays > 0 && $lane_target - $target > $lane_step / 2} {
        set extra [expr {int(ceil(($lane_target - $target) / $lane_step))}]
        for {set index $lane_delays} {$index < $lane_delays + $extra} {incr index} {
            add_delay clock_tree_delay_$index $centre_net $lane_loads $root_master
            set lane_loads [list [[$block findInst clock_tree_delay_$index] findITerm A]]
        }
        set before_lanes $target
        lassign [gaps] target gaps
        puts [format "lanes delayed by %d more buffers of %.1f ps: target %.1f ps after the first round, now %.1f ps" \
            $extra $lane_step $before_lanes $target]
        set lane_delays [expr {$lane_delays + $extra}]
    }
    set places {}
    foreach group {west spine east} {
        set group_gaps [lmap zone [dict keys $gaps] {
            expr {[lindex [dict get $zone_nets $zone] 0] eq $group ? [dict get $gaps $zone] : [continue]}
        }]
        set common [expr {int([tcl::mathfunc::min {*}$group_gaps] / $step)}]
        if {$common > 0} {
            set loads {}
            foreach iterm [$centre_net getITerms] {
                if {[$iterm isInputSignal] && [string match clock_${group}_* [[$iterm getInst] getName]]} {
                    lappend loads $iterm
                }
            }
            # A group's common delay drives every zone root of its group, along the spine and out to the zones in the
            # row channels: 398 um of wire on the spine in the fifth clean run's top, where a BUFx4f gave 351.6 ps of
            # slew at SS at its far end once extracted, and its zones' registers came up to 55 ps after the port
            # registers' mean (runs/2026-12-27-signoff-run6.rst). So it is a root buffer, like the lanes' delay, and
            # the rest of its chain is not.
            for {set index 0} {$index < $common} {incr index} {
                add_delay clock_${group}_delay_${round}_$index $centre_net $loads [chain_master $loads]
                set loads [list [[$block findInst clock_${group}_delay_${round}_$index] findITerm A]]
            }
            foreach zone [dict keys $gaps] {
                if {[lindex [dict get $zone_nets $zone] 0] eq $group} {
                    dict set places $zone $common
                }
            }
            continue
        }
        dict for {zone gap} $gaps {
            if {[lindex [dict get $zone_nets $zone] 0] ne $group || $zone in $settled} continue
            set input [[$block findInst $zone] findITerm A]
            set count [expr {max(0, int($gap / $step))}]
            for {set index 0} {$index < $count} {incr index} {
                add_delay ${zone}_delay_${round}_$index [$input getNet] [list $input]
                dict lappend delays $zone ${zone}_delay_${round}_$index
            }

            # A zone that overshot by more than half a buffer gives its last one back and is left there
            if {$gap < -$step / 2 && [dict exists $delays $zone] && [llength [dict get $delays $zone]]} {
                set buffer [$block findInst [lindex [dict get $delays $zone] end]]
                set output [[$buffer findITerm Y] getNet]
                set feed [[$buffer findITerm A] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                $input connect $feed
                lappend settled $zone
                set count -1
            }
            if {$count != 0} {
                dict set places $zone $count
            }
        }
    }
    if {![dict size $places]} break
    set before $gaps
    lassign [gaps] target gaps
    set observed {}
    dict for {zone count} $places {
        set change [expr {([dict get $before $zone] - [dict get $gaps $zone]) / $count}]
        if {$change > 0} {
            lappend observed $change
        }
    }
    if {[llength $observed]} {
        set step [expr {min(40.0, max(10.0, [mean $observed]))}]
    }
    puts [format "balance round %d: %d zones delayed, target %.1f ps, %.1f ps a buffer" $round [dict size $places] \
        $target $step]
}

# Port registers
# Port budgets count from the mean clock arrival of the registers on port paths, and each of those registers must stay
# within 50 ps of that mean (5% of the period). On the first build out_beat_q[544] hung 59 ps late in its zone, and 96 ps
# once extracted. A port register more than 15 ps from the mean moves to the leaf of its own subtree whose registers
# come closest to the mean, within 60 um of it.
set port_window 15.0
set port_reach [expr {60 * $dbu}]
set port_registers {}
# A search frees the paths of the one before, so each is read out at once.
foreach {side ports} [list endpoint [all_inputs -no_clocks] startpoint [all_outputs]] {
    set direction [expr {$side eq "endpoint" ? "-from" : "-to"}]
    foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
        set pin [get_property $path $side]
        if {[string first / [get_full_name $pin]] < 0} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        dict set port_registers [$inst getName] [$inst findITerm CLK]
    }
}

# Late clock arrival of every register, by instance
proc register_arrivals {} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock clk] -filter "is_clock"] {
        dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [active_arrival $pin]
    }
    return $arrivals
}

proc clock_arrival {iterm} {
    return [dict get $::arrivals [[$iterm getInst] getName]]
}

# Mean late arrival of the registers that a leaf clocks
proc leaf_arrival {leaf} {
    set arrivals {}
    foreach iterm [[[clock_output $leaf] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [dict exists $::arrivals [[$iterm getInst] getName]]} {
            lappend arrivals [clock_arrival $iterm]
        }
    }
    return [expr {[llength $arrivals] ? [mean $arrivals] : ""}]
}

set home {}
foreach root $roots {
    lassign [subtree $root] buffers leaves registers
    foreach iterm $registers {
        dict set home [[$iterm getInst] getName] $leaves
    }
}
set arrivals [register_arrivals]
set port_registers [dict filter $port_registers script {name iterm} {dict exists $arrivals $name}]
set port_mean [mean [lmap iterm [dict values $port_registers] {clock_arrival $iterm}]]
set port_moves 0
dict for {name iterm} $port_registers {
    if {abs([clock_arrival $iterm] - $port_mean) <= $port_window || ![dict exists $home $name]} continue
    set inst [$iterm getInst]
    set best ""
    set best_gap [expr {abs([clock_arrival $iterm] - $port_mean)}]
    foreach leaf [dict get $home $name] {
        if {[distance $inst $leaf] > $port_reach} continue
        set arrival [leaf_arrival $leaf]
        if {$arrival ne "" && abs($arrival - $port_mean) < $best_gap} {
            set best $leaf
            set best_gap [expr {abs($arrival - $port_mean)}]
        }
    }
    if {$best ne ""} {
        $iterm disconnect
        $iterm connect [[clock_output $best] getNet]
        incr port_moves
    }
}
set arrivals [register_arrivals]
set port_arrivals [lmap iterm [dict values $port_registers] {clock_arrival $iterm}]
set port_mean [mean $port_arrivals]
puts [format "port registers: %d, %d moved, arrival %.1f to %.1f ps around a mean of %.1f ps" \
    [dict size $port_registers] $port_moves [tcl::mathfunc::min {*}$port_arrivals] \
    [tcl::mathfunc::max {*}$port_arrivals] $port_mean]

# Legal placement of the tree
legalize
estimate_parasitics -placement
write_db $::env(TOP_BUILD)/4_cts_tree.odb

# Tree report: late arrival at SS of each zone's registers, each group and each lane pin
proc spread {values} {
    return [format "%6.1f %6.1f %6.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
set report [open $::env(TOP_BUILD)/reports/4_cts_tree.rpt w]
puts $report "late clock arrival at SS (ps): min mean max"
puts $report [format "lane registers: clock pin plus %.1f to %.1f ps inside" $lane_min $lane_max]
set everything {}
foreach pin $lane_clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-28s %6.1f   registers %6.1f to %6.1f" [get_full_name $pin] $arrival \
        [expr {$arrival + $lane_min}] [expr {$arrival + $lane_max}]]
    lappend everything [expr {$arrival + $lane_min}] [expr {$arrival + $lane_max}]
}
foreach group {west spine east} {
    set values {}
    foreach zone [lsort -dictionary [dict keys $members]] {
        if {[lindex [dict get $zone_nets $zone] 0] ne $group} continue
        set zone_values [late_arrival [dict get $members $zone]]
        puts $report [format "%-28s %5d  %s" $zone [llength $zone_values] [spread $zone_values]]
        lappend values {*}$zone_values
    }
    puts $report [format "%-28s %5d  %s" "group $group" [llength $values] [spread $values]]
    lappend everything {*}$values
}
set skew [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]
puts $report [format "all partitions: insertion %.1f ps, skew %.1f ps" [tcl::mathfunc::max {*}$everything] $skew]
puts $report [format "port registers: %d, %.1f to %.1f ps, mean %.1f ps" [llength $port_arrivals] \
    [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $port_mean]
close $report

# Port budgets from the built tree, then repair
# Hold closed at +4.7 ps on global-route parasitics read -20 ps extracted at FF, most of it the clock estimate, so the
# tree's repair keeps 10 ps and the routing stage's 15. The worst setup paths lost about 150 ps from these placement
# estimates to the first global route, so a hold buffer here leaves 100 ps of setup, and the hold endpoints that it
# cannot mend then are repaired at global route.
repair_modes 10 100
legalize
check_placement -verbose

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(TOP_BUILD)/4_cts.odb

# Timing after repair, each mode at both corners
estimate_parasitics -placement
report_modes $::env(TOP_BUILD)/reports/4_cts_timing.rpt
read_mode flow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
