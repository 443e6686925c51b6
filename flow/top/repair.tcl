# Timing repair in every mode, for the clock tree and routing stages

# A mode's constraints
# Reading a mode's SDC over another's keeps the earlier one's exceptions and holds, so those that differ between
# modes (the reset's bound, the ten cycles on scan_out and from scan_en, the holds on scan_en and bist_mode) are
# lifted first. The
# clock keeps its name, so each port keeps its reference pin.
proc read_mode {mode} {
    unset_path_exceptions -from [get_ports {rst_n scan_en}]
    unset_path_exceptions -to [get_ports scan_out[*]]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_pins u_test_sync.u_sync_bist_mode.*/QN]
    read_sdc flow/sdc/rdec_top_$mode.sdc
}

# Electrical margins
# Repaired without a margin, the first build left 1,176 pins over the 320 ps slew limit once extracted (475 ps worst),
# so repair aims 30% under the limits, as the lane does.
set slew_margin 30
set cap_margin 20

# Repair in every mode
# Both corners are loaded, so hold repair keeps setup at SS in the mode at hand. Hold is repaired in the modes that
# clock at 1 ns, where a hold buffer may take only the setup slack that the same path leaves at 1 ns. Repaired in shift
# (10 ns), hold at FF put two to three buffers in front of u_merge.read_beat_q, whose entry_q inputs miss hold and
# whose beat_lanes_q and beat_mask_q inputs set the worst setup, and those paths fell to -140 ps at global route.
# Every mode has the same hold endpoints here, so shift gets a pass of its own only at endpoints that the flow mode
# meets. The layout flow's mode (functional, scan_en free) comes last, and its setup repair keeps every hold buffer.
proc repair_modes {hold_margin setup_margin} {
    # test_mode and bist_mode reach all the lanes and are held in some modes, so their nets are repaired with the
    # holds lifted.
    foreach mode {shift bist flow} {
        read_mode $mode
        unset_case_analysis [get_pins {u_test_sync.u_sync_test_mode.*/QN u_test_sync.u_sync_bist_mode.*/QN}]
        repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    }
    read_mode flow
    repair_timing -setup -verbose
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

    read_mode bist
    repair_timing -setup -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
    repair_shift_hold $hold_margin

    read_mode flow
    repair_timing -setup -skip_buffer_removal -verbose
    size_slew_drivers
}

# Hold in shift alone
# Endpoints under the margin in shift whose hold the flow mode meets, such as those that rst_n reaches in test, get
# hold buffers with the shift mode's setup.
proc repair_shift_hold {margin} {
    read_mode shift
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [get_property $path endpoint]
    }
    read_mode flow
    set shift_only {}
    foreach pin $ends {
        if {[get_property $pin slack_min] >= $margin} {
            lappend shift_only $pin
        }
    }
    read_mode shift
    puts "shift hold: [llength $ends] endpoints under the margin, [llength $shift_only] met in flow"
    foreach pin $shift_only {
        rsz::repair_hold_pin $pin 0.0 [sta::time_ui_sta $margin] 0 0.2 10
    }
}

# Worst slack of each mode at each corner, into a report
proc report_modes {file} {
    set report [open $file w]
    foreach mode {func shift bist} {
        read_mode $mode
        foreach corner $::top_corners {
            set scene [sta::find_scene $corner]
            puts $report [format "%-6s %s  setup %8.1f ps  tns %10.1f ps  hold %8.1f ps" $mode $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        }
    }
    close $report
}

# Drivers left over the slew limit
# repair_design counts some nets repaired and leaves them as they were (INVx1 on bist_mode to the eight lanes at
# 343 ps against 320), so each driver still over the limit moves up to the next drive strength of its cell.
proc size_slew_drivers {} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 4} {incr round} {
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set text [sta::redirect_string_end]
        set sized 0
        foreach line [split $text \n] {
            if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name pin]} continue
            set iterm [sta::sta_to_db_pin [get_pins $name/$pin]]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(\w+?)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> base drive flavour]} continue
            set next {}
            foreach lib [[ord::get_db] getLibs] {
                foreach candidate [$lib getMasters] {
                    if {[regexp "^${base}x(\\d+)f?_${flavour}\$" [$candidate getName] -> size] && $size > $drive} {
                        lappend next [list $size $candidate]
                    }
                }
            }
            if {[llength $next]} {
                $inst swapMaster [lindex [lsort -integer -index 0 $next] 0 1]
                incr sized
            }
        }
        puts "drivers sized up for slew: $sized"
        if {!$sized} break
        if {[grt::have_routes]} {
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    }
}

# Legal placement after repair
# The resizer puts repeaters along a net's straight path, over the lanes too, and one deep inside a lane lies further
# from any row than the legalizer searches (wire18009 at 234.9, 40.7 um stopped the scan stage with DPL-0036). Each one
# there moves across the nearest edge of its lane inside the core, into the channel, before legalization.
proc legalize {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set lane_boxes [lmap inst [$block getInsts] {expr {[$inst isBlock] ? [$inst getBBox] : [continue]}}]
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        foreach lane $lane_boxes {
            if {$x + $width <= [$lane xMin] || $x >= [$lane xMax] || $y + $height <= [$lane yMin] ||
                $y >= [$lane yMax]} continue
            set best {}
            foreach spot [list \
                [list [expr {[$lane xMin] - $width - 1000}] $y] [list [expr {[$lane xMax] + 1000}] $y] \
                [list $x [expr {[$lane yMin] - $height - 1000}]] [list $x [expr {[$lane yMax] + 1000}]]] {
                lassign $spot new_x new_y
                if {$new_x < [$core xMin] || $new_y < [$core yMin] ||
                    $new_x + $width > [$core xMax] || $new_y + $height > [$core yMax]} continue
                set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $new_x $new_y]
                }
            }
            $inst setLocation {*}[lrange $best 1 2]
            incr moved
            break
        }
    }
    puts "cells moved off the lanes: $moved"
    detailed_placement
}

# Clock gates on late enables
# The merge's output and skid gates take their enables from m_axis_tready, and they sit at the top of their branches,
# about 200 ps of tree ahead of their registers. The cell list keeps ICGs out of repair, so a gate whose enable misses
# setup in the mode at hand takes the SLVT flavour of its cell, whose setup at SS is about 20 ps shorter. The footprint
# is the same, so no wire changes.
proc swap_gate_vt {} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(ICGx\d+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
        set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
        if {$slack eq "INF" || $slack >= 0.0} continue
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        incr swapped
    }
    puts "clock gates moved to SLVT: $swapped"
}
