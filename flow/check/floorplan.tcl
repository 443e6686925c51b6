# Floorplan, layer and scan targets of a placed level, named by CHECK_LEVEL, CHECK_DB and CHECK_LANE_DB

set_thread_count 2
set failures 0

proc result {name pass value limit} {
    global failures
    if {$pass} {
        puts "PASS $name $value"
    } else {
        puts "FAIL $name $value $limit"
        incr failures
    }
}

# A setting that cannot be read fails its item, and the check goes on with the rest
proc unread {name limit message} {
    result $name 0 unread $limit
    puts "  $message"
}

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# Targets from the plan
# The utilization is the sign-off's: cells, taps and macros over the core. The floorplan sizes the core for 52% of
# the synthesized netlist before the scan swap, taps and repair, which add about 2.5 points at 3,200 flops (SDFHx1
# is 0.073 um2 larger than DFFHQNx1). Outline rounding takes off at most 0.4. So a placed lane lies between 51.5%
# and 56%, and one outside that band was sized wrongly or has grown in repair beyond what the plan allows. The
# tree and the repairs at global route add about 2 points more (56.6% in the first routed lane), so a routed lane
# may reach 60%.
set targets {
    utilization 0.52
    utilization_low 0.515
    utilization_high 0.56
    utilization_routed_high 0.60
    aspect_ratio 2.5
    aspect_tolerance 0.1
    lane_signal_layer M5
    lane_supply_layer M6
    lane_chains 4
    chain_spread_pct 3.0
    die_width 412.0
    die_height 340.0
    die_tolerance_pct 5.0
    channel 12.0
    west_strip 24.0
    east_strip 44.0
    strip_tolerance 1.0
    clock_corner 12.0
    top_signal_layer M7
    top_supply_layer M9
}

# Flops that stay off the chains, so that the test modes hold through capture
set off_chain_pattern {(^|[./])u_(sync|static)_|(^|[./])u_(tap|reset_sync)[./]|(^|[./])u_test_sync[./][a-z_]+_tck_q}

# Flow settings
proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# The highest layer named by any set_routing_layers range in the level's scripts, and by MAX_ROUTING_LAYER in its
# ORFS configuration. A command whose ranges cannot be read is an error.
proc routing_layer_setting {level} {
    set highest ""
    foreach path [lsort [glob -nocomplain flow/$level/*.tcl]] {
        set text [read_file $path]

        # A layer that a script gives the global router with no capacity carries no route
        set closed {}
        foreach {match layer} [regexp -all -inline -line \
            {^\s*set_global_routing_layer_adjustment\s+(M[0-9]+)\s+1(?:\.0*)?\s*$} $text] {
            lappend closed $layer
        }
        foreach line [split $text \n] {
            if {![regexp {^\s*set_routing_layers\s} $line]} continue
            set ranges [regexp -all -inline {\-(?:signal|clock)\s+(\S+)} $line]
            if {![llength $ranges]} {
                error "unreadable routing layers in $path: [string trim $line]"
            }
            foreach {match range} $ranges {
                if {![regexp {^M([0-9]+)-M([0-9]+)$} $range -> low high]} {
                    error "unreadable routing layers in $path: [string trim $line]"
                }
                while {$high > $low && "M$high" in $closed} {
                    incr high -1
                }
                lappend highest M$high
            }
        }
    }
    if {[file exists flow/$level/config.mk]} {
        foreach {match layer} [regexp -all -inline -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} \
            [read_file flow/$level/config.mk]] {
            lappend highest $layer
        }
    }
    if {![llength $highest]} {
        error "no routing layer setting in flow/$level"
    }
    return [lindex [lsort -dictionary $highest] end]
}

proc supply_pin_setting {level} {
    set path flow/$level/pdn.tcl
    set layers {}
    foreach line [split [read_file $path] \n] {
        if {[regexp {^\s*define_pdn_grid\s.*\s-pins\s+(\{[^\}]*\}|\S+)} $line -> pins]} {
            lappend layers {*}[string trim $pins "{}"]
        }
    }
    if {![llength $layers]} {
        error "no -pins on define_pdn_grid in $path"
    }
    return [join [lsort -unique $layers] ,]
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology"
    }
    return [$layer getRoutingLevel]
}

# Scan chains
# From each scan_in port the chain is followed through buffers, inverters, lockup latches and hardened blocks (whose
# own chains are given in block_chains) to a scan_out port. Only flops count towards a chain's length.
proc is_flop {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_latch {master} {
    return [regexp {^(DLL|DHL)} [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB)} [$master getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc trace_chain {block scan_in block_chains} {
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set flops {}
    set segments {}
    set seen {}
    while {1} {
        if {$net eq "NULL"} {
            return [list broken $length $flops $segments "no net after [llength $flops] flops"]
        }

        # Next stages on this net, through repeaters
        set stages {}
        set ends {}
        set pending [list $net]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lreplace $pending end end]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend ends [$bterm getName]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    if {[dict exists $block_chains [$master getName] $pin]} {
                        lappend stages [list block $iterm [dict get $block_chains [$master getName] $pin]]
                    }
                } elseif {[is_flop $master] && $pin eq "SI"} {
                    lappend stages [list flop $iterm]
                } elseif {[is_latch $master] && $pin eq "D"} {
                    lappend stages [list latch $iterm]
                } elseif {[is_repeater $master] && ![dict exists $seen [$inst getName]]} {
                    dict set seen [$inst getName] 1
                    set output [output_iterm $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }

        if {![llength $stages] && [llength $ends] == 1} {
            return [list [lindex $ends 0] $length $flops $segments ""]
        }
        if {[llength $stages] != 1 || [llength $ends]} {
            return [list broken $length $flops $segments \
                "[llength $stages] stages and [llength $ends] ports after [llength $flops] flops"]
        }

        lassign [lindex $stages 0] kind iterm segment
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
            return [list broken $length $flops $segments "loop at [$inst getName]"]
        }
        dict set seen [$inst getName] 1
        switch $kind {
            flop {
                incr length
                lappend flops [$inst getName]
                set output [output_iterm $inst]
            }
            latch {
                set output [output_iterm $inst]
            }
            block {
                lassign $segment segment_out segment_length
                incr length $segment_length
                lappend segments "[$inst getName]/[[$iterm getMTerm] getName]"
                set output [$inst findITerm $segment_out]
            }
        }
        if {$output eq "NULL"} {
            return [list broken $length $flops $segments "no output on [$inst getName]"]
        }
        set net [$output getNet]
    }
}

# Chains of a block, port by port: dict of scan_in name to {end port, flop count, flops, block segments, fault}
proc trace_chains {block block_chains} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
            dict set chains [$bterm getName] [trace_chain $block [$bterm getName] $block_chains]
        }
    }
    return [lsort -dictionary -stride 2 $chains]
}

proc check_chains {level block chains segments_expected} {
    global targets off_chain_pattern

    # Stitched chains end on distinct scan_out ports
    set ports [dict size $chains]
    set stitched 0
    set ends {}
    set lengths {}
    set on_chain {}
    set segments {}
    set broken {}
    foreach {scan_in chain} $chains {
        lassign $chain end length flops chain_segments fault
        if {$end eq "broken"} {
            lappend broken "$scan_in: $fault"
            continue
        }
        if {[dict exists $ends $end]} {
            lappend broken "$scan_in: ends on $end, as does [dict get $ends $end]"
            continue
        }
        dict set ends $end $scan_in
        incr stitched
        lappend lengths $length
        foreach flop $flops {
            dict set on_chain $flop 1
        }
        foreach segment $chain_segments {
            dict set segments $segment 1
        }
    }
    set expected [expr {$level eq "lane" ? [dict get $targets lane_chains] : $ports}]
    result $level.chains [expr {$ports == $expected && $stitched == $expected}] "$stitched/$ports" "$expected/$expected"
    foreach line [lrange $broken 0 3] {
        puts "  $line"
    }
    if {[llength $broken] > 4} {
        puts "  and [expr {[llength $broken] - 4}] more"
    }

    # Each chain of every hardened lane on one of this level's chains
    if {$segments_expected} {
        result $level.lane_chains [expr {[dict size $segments] == $segments_expected}] \
            "[dict size $segments]/$segments_expected" "$segments_expected/$segments_expected"
    }

    # Lengths, including each lane's own chains at the top
    set spread_limit [dict get $targets chain_spread_pct]
    if {[llength $lengths]} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        set spread [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
        set value [format "%d-%d,%.2f%%" $shortest $longest $spread]
        if {$stitched != $expected} {
            append value ",chains:$stitched/$expected"
        }
        result $level.chain_lengths [expr {$stitched == $expected && $spread <= $spread_limit}] $value "$spread_limit%"
    } else {
        result $level.chain_lengths 0 unstitched "$spread_limit%"
    }

    # Every flop of this level on a chain, apart from the synchronizers, static test registers, TAP and reset
    # synchronizer, which must be off the chains
    set flops 0
    set missing {}
    set excluded {}
    foreach inst [$block getInsts] {
        if {![is_flop [$inst getMaster]]} continue
        set name [$inst getName]
        if {[regexp $off_chain_pattern $name]} {
            if {[dict exists $on_chain $name]} {
                lappend excluded $name
            }
            continue
        }
        incr flops
        if {![dict exists $on_chain $name]} {
            lappend missing $name
        }
    }
    set covered [expr {$flops - [llength $missing]}]
    result $level.chain_coverage [expr {![llength $missing] && $flops}] "$covered/$flops" "$flops/$flops"
    if {[llength $missing]} {
        puts "  off the chains: [lrange $missing 0 4]"
    }
    if {$stitched} {
        result $level.chain_exclusions [expr {![llength $excluded]}] [llength $excluded] 0
    } else {
        result $level.chain_exclusions 0 unstitched 0
    }
    if {[llength $excluded]} {
        puts "  on a chain: [lrange $excluded 0 4]"
    }
}

# Edges of an outline that a shape meets, touching or crossing them; whether it also sticks out of a die is the
# sign-off's to judge
proc box_edge {box outline} {
    set edges {}
    set across_x [expr {[$box xMax] >= [$outline xMin] && [$box xMin] <= [$outline xMax]}]
    set across_y [expr {[$box yMax] >= [$outline yMin] && [$box yMin] <= [$outline yMax]}]
    if {$across_y && [$box xMin] <= [$outline xMin] && [$box xMax] >= [$outline xMin]} { lappend edges west }
    if {$across_y && [$box xMin] <= [$outline xMax] && [$box xMax] >= [$outline xMax]} { lappend edges east }
    if {$across_x && [$box yMin] <= [$outline yMin] && [$box yMax] >= [$outline yMin]} { lappend edges south }
    if {$across_x && [$box yMin] <= [$outline yMax] && [$box yMax] >= [$outline yMax]} { lappend edges north }
    return [expr {[llength $edges] ? $edges : "inside"}]
}

# Ports whose every shape lies on the edge (and on one of the layers, when given)
proc ports_on_edge {block patterns edge {layers {}}} {
    set die [$block getDieArea]
    set total 0
    set good 0
    set bad {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr total
        set shapes 0
        set right 1
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr shapes
                if {$edge ni [box_edge $box $die]} {
                    set right 0
                }
                if {[llength $layers] && [[$box getTechLayer] getName] ni $layers} {
                    set right 0
                }
            }
        }
        if {$shapes && $right} {
            incr good
        } else {
            lappend bad $name
        }
    }
    return [list $good $total $bad]
}

proc check_ports {name block patterns edge {layers {}}} {
    lassign [ports_on_edge $block $patterns $edge $layers] good total bad
    result $name [expr {$total && $good == $total}] "$good/$total" "$total/$total,[join [concat $edge $layers] ,]"
    if {[llength $bad]} {
        puts "  not there: [lrange $bad 0 4]"
    }
}

proc check_supply_pins {level block layer} {
    set shapes 0
    set wrong 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr shapes
                if {[[$box getTechLayer] getName] ne $layer} {
                    incr wrong
                }
            }
        }
    }
    result $level.supply_pins [expr {$shapes && !$wrong}] "[expr {$shapes - $wrong}]/$shapes" "$shapes/$shapes,$layer"
}

proc check_layers {level block signal_target supply_target} {
    if {[catch {routing_layer_setting $level} setting]} {
        unread $level.signal_layer_setting $signal_target $setting
    } else {
        result $level.signal_layer_setting [expr {[layer_level $setting] <= [layer_level $signal_target]}] $setting $signal_target
    }
    set highest [$block getMaxRoutingLayer]
    set name [expr {$highest > 0 ? [[[ord::get_db_tech] findRoutingLayer $highest] getName] : "unset"}]
    result $level.signal_layer [expr {$highest > 0 && $highest <= [layer_level $signal_target]}] $name $signal_target
    if {[catch {supply_pin_setting $level} setting]} {
        unread $level.supply_pin_setting $supply_target $setting
    } else {
        result $level.supply_pin_setting [expr {$setting eq $supply_target}] $setting $supply_target
    }
    check_supply_pins $level $block $supply_target
}

# Keep-outs of the lane's macros, in database units beside and above or below each
proc check_keepouts {block macros units halo_x halo_y} {
    global dbu
    set need_x [expr {round($halo_x * $dbu)}]
    set need_y [expr {round($halo_y * $dbu)}]
    set blockages [lmap blockage [$block getBlockages] {
        expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}
    }]
    foreach inst $macros unit $units {
        set box [$inst getBBox]
        set halo_left 0
        set halo_bottom 0
        set halo_right 0
        set halo_top 0
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] halo_left halo_bottom halo_right halo_top
        }
        set side {}
        set end {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set dx [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax], 0)}]
            set dy [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax], 0)}]
            if {$dx > 0 && $dy > 0} continue

            # A row inside the keep-out counts only where no blockage or halo covers that part of it
            if {$dx < $need_x && $dy < $need_y} {
                set x1 [expr {max([$row_box xMin], [$box xMin] - $need_x)}]
                set x2 [expr {min([$row_box xMax], [$box xMax] + $need_x)}]
                set y1 [expr {max([$row_box yMin], [$box yMin] - $need_y)}]
                set y2 [expr {min([$row_box yMax], [$box yMax] + $need_y)}]
                set covered [expr {$x1 >= [$box xMin] - $halo_left && $x2 <= [$box xMax] + $halo_right
                    && $y1 >= [$box yMin] - $halo_bottom && $y2 <= [$box yMax] + $halo_top}]
                foreach blockage $blockages {
                    if {$x1 >= [$blockage xMin] && $x2 <= [$blockage xMax] && $y1 >= [$blockage yMin] && $y2 <= [$blockage yMax]} {
                        set covered 1
                    }
                }
                if {$covered} continue
            }
            if {$dy == 0} {
                lappend side $dx
            } else {
                lappend end $dy
            }
        }

        # Clear distance to the nearest open row beside the macro and above or below it
        set side [expr {[llength $side] ? [tcl::mathfunc::min {*}$side] : ""}]
        set end [expr {[llength $end] ? [tcl::mathfunc::min {*}$end] : ""}]
        set pass [expr {($side eq "" || $side >= $need_x) && ($end eq "" || $end >= $need_y)}]
        set value [join [lmap gap [list $side $end] {expr {$gap eq "" ? "none" : [um $gap]}}] ,]
        result lane.keepout.$unit $pass $value ">=$halo_x,>=$halo_y"
    }
}

# Lane
# Coordinates are the lane's own: the port edge is east, and the macro row stands along the south or north edge.
proc check_lane {block} {
    global targets dbu
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    # Utilization setting and measured figure
    set text [read_file flow/lane/floorplan.tcl]
    if {![regexp {set\s+core_area\s+\[expr\s+\{[^\n]*/\s*([0-9]*\.[0-9]+)\s*\}\]} $text -> setting]} {
        unread lane.utilization_setting [dict get $targets utilization] \
            "no utilization in the core_area line of flow/lane/floorplan.tcl"
    } else {
        result lane.utilization_setting [expr {abs($setting - [dict get $targets utilization]) < 0.001}] $setting \
            [dict get $targets utilization]
    }

    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
    set low [dict get $targets utilization_low]
    set high [dict get $targets utilization_high]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set high [dict get $targets utilization_routed_high]
    }
    result lane.utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format %.2f%% [expr {100 * $utilization}]] [format %.1f-%.1f%% [expr {100 * $low}] [expr {100 * $high}]]

    # Outline
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set aspect [dict get $targets aspect_ratio]
    set tolerance [dict get $targets aspect_tolerance]
    result lane.aspect_ratio [expr {abs($ratio - $aspect) <= $tolerance}] [format %.3f $ratio] \
        [format %.1f-%.1f [expr {$aspect - $tolerance}] [expr {$aspect + $tolerance}]]

    # Macros, west to east, by the wrapper that holds each
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list $inst [[$inst getBBox] xMin]]
        }
    }
    set macros [lmap item [lsort -integer -index 1 $macros] {lindex $item 0}]
    result lane.macro_count [expr {[llength $macros] == 6}] [llength $macros] 6
    if {[llength $macros] != 6} {
        return
    }

    # One row along a long edge: the outer edges of the macros lie less than a row from one long edge of the core,
    # so that no row of cells is stranded between them and the edge or among them
    set south [tcl::mathfunc::max {*}[lmap inst $macros {expr {[[$inst getBBox] yMin] - [$core yMin]}}]]
    set north [tcl::mathfunc::max {*}[lmap inst $macros {expr {[$core yMax] - [[$inst getBBox] yMax]}}]]
    set gap [expr {min($south, $north)}]
    set edge [expr {$south <= $north ? "south" : "north"}]
    result lane.macro_row [expr {$gap < $row_height}] "$edge,[um $gap]" "<[um $row_height]"

    # Mirrored pairs whose pin edges face the channel between them
    set units {}
    set pin_edges {}
    foreach inst $macros {
        regexp {^([^./]+)} [$inst getName] -> unit
        lappend units $unit
        set box [$inst getBBox]
        set touched {west 0 east 0 south 0 north 0}
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            incr pins
            foreach side [box_edge [$iterm getBBox] $box] {
                dict incr touched $side
            }
        }
        set pin_edge mixed
        dict for {side count} $touched {
            if {$pins && $count == $pins} {
                set pin_edge $side
            }
        }
        lappend pin_edges $pin_edge
    }
    foreach {west east} {0 1 2 3 4 5} {
        set west_inst [lindex $macros $west]
        set east_inst [lindex $macros $east]
        set orientations [list [$west_inst getOrient] [$east_inst getOrient]]
        set mirrored [expr {$orientations in {{MY R0} {R0 MY} {R180 MX} {MX R180}}}]
        set facing [expr {[lindex $pin_edges $west] eq "east" && [lindex $pin_edges $east] eq "west"}]
        set channel [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
        result lane.macro_pair.[lindex $units $west]-[lindex $units $east] [expr {$mirrored && $facing && $channel > 0}] \
            "[join $orientations /],pins:[lindex $pin_edges $west]/[lindex $pin_edges $east],channel:$channel" \
            "mirrored,pins:east/west"
    }

    # Order from the port edge: row buffers, then default table and program store, then banks
    set pairs [lmap {west east} $units {lsort [list $west $east]}]
    set order [lmap pair [lreverse $pairs] {join $pair +}]
    set planned {u_row0+u_row1 u_default+u_program u_bank0+u_bank1}
    result lane.macro_order [expr {$order eq $planned}] [join $order ,] [join $planned ,]

    # Keep-outs
    # Rows (or, where rows remain, hard placement blockages or the macro's halo) keep cells away from each macro by
    # the halo that the floorplan gives the tap and row step.
    if {![regexp {(?:^|\n)\s*tapcell\s[^\n]*(?:\\\n[^\n]*)*} $text command]
        || ![regexp {\-halo_width_x\s+([0-9.]+)} $command -> halo_x]
        || ![regexp {\-halo_width_y\s+([0-9.]+)} $command -> halo_y]} {
        unread lane.keepout_setting ">0,>0" "no tapcell halo in flow/lane/floorplan.tcl"
        foreach unit $units {
            result lane.keepout.$unit 0 unjudged lane.keepout_setting
        }
    } else {
        result lane.keepout_setting [expr {$halo_x > 0 && $halo_y > 0}] "$halo_x,$halo_y" ">0,>0"
        check_keepouts $block $macros $units $halo_x $halo_y
    }

    # Ports on the east edge, on M4 or M5
    check_ports lane.port_edge $block * east
    check_ports lane.port_layer $block * east {M4 M5}

    check_layers lane $block [dict get $targets lane_signal_layer] [dict get $targets lane_supply_layer]
    check_chains lane $block [trace_chains $block {}] 0
}

# Top
proc bottom_up {insts} {
    set order [lsort -integer -index 1 [lmap inst $insts {list $inst [[$inst getBBox] yMin]}]]
    return [lmap item $order {lindex $item 0}]
}

proc check_top {block lane_block} {
    global targets dbu
    set die [$block getDieArea]

    # Die
    set tolerance [dict get $targets die_tolerance_pct]
    foreach {name size target} [list width [$die dx] [dict get $targets die_width] height [$die dy] [dict get $targets die_height]] {
        set off [expr {100.0 * abs(double($size) / $dbu - $target) / $target}]
        result top.die_$name [expr {$off <= $tolerance}] [um $size] "${target}+-$tolerance%"
    }

    # Lanes, and the outline that the top was built with against the lane's own
    set lanes [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "rdec_lane" ? $inst : [continue]}
    }]
    set master [[ord::get_db] findMaster rdec_lane]
    if {$master eq "NULL" || ![llength $lanes]} {
        error "no rdec_lane instance in the top"
    }
    set outline "[um [$master getWidth]]x[um [$master getHeight]]"
    if {$lane_block eq "NULL"} {
        result top.lane_outline 0 $outline lane_database
    } else {
        set lane_die [$lane_block getDieArea]
        set lane_outline "[um [$lane_die dx]]x[um [$lane_die dy]]"
        result top.lane_outline [expr {$outline eq $lane_outline}] $outline $lane_outline
    }

    # Two columns of four, the west column R0 and the east column MY
    set columns {}
    foreach inst $lanes {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
    set column_x [lsort -integer [dict keys $columns]]
    set shape "[dict size $columns]x[join [lsort -unique [lmap x $column_x {llength [dict get $columns $x]}]] /]"
    result top.lane_columns [expr {$shape eq "2x4"}] $shape 2x4
    if {$shape ne "2x4"} {
        return
    }
    set west [bottom_up [dict get $columns [lindex $column_x 0]]]
    set east [bottom_up [dict get $columns [lindex $column_x 1]]]
    set orientations [join [lsort -unique [lmap inst $west {$inst getOrient}]] ,]/[join [lsort -unique [lmap inst $east {$inst getOrient}]] ,]
    result top.lane_orientation [expr {$orientations eq "R0/MY"}] $orientations R0/MY

    # Channels: each is the widest gap of its kind
    set channel [expr {round([dict get $targets channel] * $dbu)}]
    set spine 0
    foreach left $west right $east {
        set spine [expr {max($spine, [[$right getBBox] xMin] - [[$left getBBox] xMax])}]
    }
    set row_channel 0
    foreach column [list $west $east] {
        foreach below [lrange $column 0 end-1] above [lrange $column 1 end] {
            set row_channel [expr {max($row_channel, [[$above getBBox] yMin] - [[$below getBBox] yMax])}]
        }
    }
    set south_ring [expr {max([[[lindex $west 0] getBBox] yMin], [[[lindex $east 0] getBBox] yMin]) - [$die yMin]}]
    foreach {name width} [list spine $spine row_channel $row_channel south_ring $south_ring] {
        result top.$name [expr {$width <= $channel}] [um $width] "<=[dict get $targets channel]"
    }
    set tolerance [dict get $targets strip_tolerance]
    set strip [expr {[tcl::mathfunc::min {*}[lmap inst $west {[$inst getBBox] xMin}]] - [$die xMin]}]
    set target [dict get $targets west_strip]
    result top.west_strip [expr {abs(double($strip) / $dbu - $target) <= $tolerance}] [um $strip] "${target}+-$tolerance"
    set strip [expr {[$die xMax] - [tcl::mathfunc::max {*}[lmap inst $east {[$inst getBBox] xMax}]]}]
    set target [dict get $targets east_strip]
    result top.east_strip [expr {abs(double($strip) / $dbu - $target) <= $tolerance}] [um $strip] "${target}+-$tolerance"

    # Pins
    check_ports top.pins_west $block {s_axis_*} west
    check_ports top.pins_east $block {m_axis_*} east
    check_ports top.pins_south $block {tck tms tdi tdo trst_n scan_*} south
    set clock [$block findBTerm clk]
    set distance 1e9
    if {$clock ne "NULL"} {
        foreach bpin [$clock getBPins] {
            foreach box [$bpin getBoxes] {
                set edges [box_edge $box $die]
                if {"south" in $edges || "west" in $edges} {
                    set along [expr {([$box xMin] + [$box xMax]) / 2 - [$die xMin] + ([$box yMin] + [$box yMax]) / 2 - [$die yMin]}]
                    set distance [expr {min($distance, $along)}]
                }
            }
        }
    }
    set limit [dict get $targets clock_corner]
    result top.clock_corner [expr {$distance <= $limit * $dbu}] [expr {$distance < 1e9 ? [um $distance] : "none"}] "<=$limit"

    check_layers top $block [dict get $targets top_signal_layer] [dict get $targets top_supply_layer]

    # Chains, counting each lane's own chains by tracing them in the lane database
    if {$lane_block eq "NULL"} {
        result top.chains 0 none lane_database
        return
    }
    set lane_chains {}
    foreach {scan_in chain} [trace_chains $lane_block {}] {
        lassign $chain end length
        if {$end ne "broken"} {
            dict set lane_chains rdec_lane $scan_in [list $end $length]
        }
    }
    if {![dict size $lane_chains]} {
        result top.chains 0 none lane_chains
        return
    }
    set segments [expr {[llength $lanes] * [dict size [dict get $lane_chains rdec_lane]]}]
    check_chains top $block [trace_chains $block $lane_chains] $segments
}

# Run
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set status [catch {
    if {$level ni {lane top}} {
        error "CHECK_LEVEL must be lane or top"
    }
    set path $::env(CHECK_DB)
    if {![file isfile $path]} {
        error "no database $path"
    }
    read_db $path
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    puts "check $level on $path"

    if {$level eq "lane"} {
        check_lane $block
    } else {
        set lane_block NULL
        set lane_path [expr {[info exists ::env(CHECK_LANE_DB)] ? $::env(CHECK_LANE_DB) : ""}]
        if {[file isfile $lane_path]} {
            set lane_db [odb::dbDatabase_create]
            odb::read_db $lane_db $lane_path
            set lane_block [[$lane_db getChip] getBlock]
        } else {
            result top.lane_database 0 missing [expr {$lane_path eq "" ? "CHECK_LANE_DB" : $lane_path}]
        }
        check_top $block $lane_block
    }
} message]

if {$status} {
    puts "FAIL [expr {$level eq "" ? "check" : "$level.check"}] error \"$message\""
    exit 1
}
puts "$level: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures ? 1 : 0}]
