# Lane threshold-voltage ECO on the routed database
# A cell on a setup path that misses the margin at SS takes the fastest threshold voltage of its own footprint. The
# three threshold voltages of a cell share one layout, so no cell moves and no wire changes: the stage needs no routing,
# only the final stage's fill, extraction and GDS. A swap that brings a hold path at any corner under the hold floor is
# undone and not tried again.

set lane_input 5_edge
set lane_corners {ss tt ff}
source flow/lane/setup.tcl
source flow/lane/repair.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# Margins, in ps
# The route stage repairs setup with 10 ps of margin on global-route parasitics, which sign-off read 10.5 ps lower on
# the lane of the second clean run. On that lane's routed database this stage read the same worst setup as sign-off
# (-0.024 ps), so the margin is left for the lane's paths in flat timing at the top.
set setup_margin 10.0
set hold_floor 5.0
set max_rounds 20

# Extracted parasitics
# Extraction changes the routed wires of its own session, so a child session extracts, and this one reads the SPEF.
exec env LANE_STAGE=$lane_input openroad -no_init -no_splash -threads 4 -exit flow/lane/extract.tcl \
    >& $lane_build/5_vt_extract.log
foreach corner $lane_corners {
    read_spef -corner $corner $lane_build/$lane_input.spef
}
set modes {func bist shift}

# Worst setup and hold slack of each mode at each corner, in ps, as a dict of mode, corner, check
proc slacks {} {
    global modes lane_corners
    set result {}
    foreach mode $modes {
        read_mode $mode
        foreach corner $lane_corners {
            set scene [sta::find_scene $corner]
            dict set result $mode $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
            dict set result $mode $corner hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        }
    }
    return $result
}

proc print_slacks {channel title result} {
    global modes lane_corners
    puts $channel $title
    puts $channel [format "%-6s %-6s %10s %10s" mode corner setup hold]
    foreach mode $modes {
        foreach corner $lane_corners {
            puts $channel [format "%-6s %-6s %10.2f %10.2f" $mode $corner \
                [dict get $result $mode $corner setup] [dict get $result $mode $corner hold]]
        }
    }
}

# Cells that drive a data pin of a path, from the paths that miss a slack in the mode at hand, as odb instances
# A path's pins run back from its endpoint through the data path to the launching register's clock pin, and on
# through the clock tree to the clock port. A cell counts by its output pins ahead of a register's clock pin, so the
# launching register counts and the clock tree and the capturing register do not. A path from an input ends at the
# port, whose name has no instance part.
proc path_cells {delay corner slack_max} {
    set cells {}
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max [sta::time_ui_sta $slack_max]] {
        foreach pin [[$path_end path] pins] {
            if {[string first / [get_full_name $pin]] < 0 || [get_property $pin is_register_clock]} break
            if {[get_property $pin direction] eq "output"} {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                dict set cells [$inst getName] $inst
            }
        }
    }
    return $cells
}

# The same cell at the fastest threshold voltage, or nothing if it has it already
proc faster_master {name} {
    if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
        return ${stem}SL
    }
    return ""
}

set report [open $lane_build/reports/5_vt.rpt w]
set start [slacks]
print_slacks $report "Before the swaps (extracted parasitics)" $start
# The hold floor never asks for more than the routed lane had
foreach mode $modes {
    foreach corner $lane_corners {
        set hold_floor [expr {min($hold_floor, [dict get $start $mode $corner hold])}]
    }
}
puts $report [format "setup margin %.1f ps, hold floor %.2f ps" $setup_margin $hold_floor]

# Swap rounds
# Each round takes every cell that is not yet at the fastest threshold voltage on the setup paths under the margin at
# SS in each mode, then undoes the swaps that lie on hold paths under the floor at any corner. It ends when no setup
# path is under the margin or no cell is left to swap.
set swapped {}
set barred {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set changed 0
    foreach mode $modes {
        read_mode $mode
        dict for {name inst} [path_cells max ss $setup_margin] {
            if {[dict exists $swapped $name] || [dict exists $barred $name]} continue
            set master [[$inst getMaster] getName]
            set faster [faster_master $master]
            if {$faster eq ""} continue
            set new [[ord::get_db] findMaster $faster]
            if {$new eq "NULL"} continue
            $inst swapMaster $new
            dict set swapped $name $master
            incr changed
        }
    }

    set undone 0
    foreach mode $modes {
        read_mode $mode
        foreach corner $lane_corners {
            dict for {name inst} [path_cells min $corner $hold_floor] {
                if {![dict exists $swapped $name]} continue
                $inst swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
                dict unset swapped $name
                dict set barred $name 1
                incr undone
            }
        }
    }
    set now [slacks]
    set setup_worst 1e9
    foreach mode $modes {
        set setup_worst [expr {min($setup_worst, [dict get $now $mode ss setup])}]
    }
    puts $report [format "round %d: %d swapped, %d undone for hold, %d swapped in all, worst setup at SS %.2f ps" \
        $round $changed $undone [dict size $swapped] $setup_worst]
    flush $report
    if {$setup_worst >= $setup_margin || $changed == 0} break
}

set end [slacks]
print_slacks $report "After the swaps" $end
puts $report "Cells swapped ([dict size $swapped]):"
foreach name [lsort [dict keys $swapped]] {
    puts $report "  $name [dict get $swapped $name] -> [[[$block findInst $name] getMaster] getName]"
}
puts $report "Cells whose swap was undone for hold ([dict size $barred]): [lsort [dict keys $barred]]"
close $report

# The stage fails when a path that met its check on the routed lane misses it now
foreach mode $modes {
    foreach corner $lane_corners {
        foreach check {setup hold} {
            set before [dict get $start $mode $corner $check]
            set after [dict get $end $mode $corner $check]
            if {$after < 0 && $after < $before} {
                error "$check in $mode at $corner fell from $before to $after ps"
            }
        }
    }
}
write_db $lane_build/5_vt.odb
