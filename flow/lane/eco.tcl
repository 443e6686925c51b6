# Lane ECO on the routed database: slew, capacitance, setup and hold repaired on extracted
# parasitics, and only the changed nets routed again

set lane_input 5_route
set lane_corners {ss tt ff}
source flow/lane/setup.tcl
source flow/lane/repair.tcl
source flow/common/eco_route.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/sdc/rdec_lane_flow.sdc

# Layers, as at routing
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20

# Extracted parasitics
# Extraction changes the routed wires of its own session, and a detailed route after it started
# from 378,000 markers. So a child session extracts a written copy, and this one reads the SPEF.
file mkdir $lane_build/eco
proc read_extracted {name} {
    global lane_build lane_corners
    write_db $lane_build/eco/$name.odb
    exec env LANE_STAGE=eco/$name openroad -no_init -no_splash -threads 6 -exit \
        flow/lane/extract.tcl >& $lane_build/eco/$name.log
    foreach corner $lane_corners {
        read_spef -corner $corner $lane_build/eco/$name.spef
    }
}

# Slew, capacitance, setup and hold of every mode at every corner
# Returns the count of slew and capacitance misses and the worst setup and hold slack over all of
# them.
set report_file $lane_build/reports/5_eco.rpt
close [open $report_file w]
proc count_violators {check corner} {
    global lane_build
    report_check_types $check -violators -scenes $corner -max_count 100000 > $lane_build/eco/check.txt
    set count 0
    set worst 0
    set lines [open $lane_build/eco/check.txt]
    foreach line [split [read $lines] "\n"] {
        if {[string match "*VIOLATED*" $line]} {
            incr count
            set worst [expr {max($worst, [lindex $line 2])}]
        }
    }
    close $lines
    return [list $count $worst]
}

proc report_figures {title} {
    global lane_build lane_corners report_file
    set report [open $report_file a]
    puts $report "$title"
    puts $report [format "%-6s %-6s %10s %10s %10s %10s %10s" mode corner setup hold "slew pins" "worst slew" "cap pins"]
    set misses 0
    set setup_worst 1e9
    set hold_worst 1e9
    foreach mode {func shift bist} {
        read_mode $mode
        foreach corner $lane_corners {
            set scene [sta::find_scene $corner]
            set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
            set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
            lassign [count_violators -max_slew $corner] slew_count slew_worst
            lassign [count_violators -max_capacitance $corner] cap_count cap_worst
            puts $report [format "%-6s %-6s %10.1f %10.1f %10d %10.1f %10d" $mode $corner $setup $hold \
                $slew_count $slew_worst $cap_count]
            set misses [expr {$misses + $slew_count + $cap_count}]
            set setup_worst [expr {min($setup_worst, $setup)}]
            set hold_worst [expr {min($hold_worst, $hold)}]
        }
    }
    read_mode func
    report_check_types -max_slew -violators -scenes ss -max_count 20 > $lane_build/eco/check.txt
    set lines [open $lane_build/eco/check.txt]
    puts $report [read $lines]
    close $lines
    close $report
    read_mode flow
    return [list $misses $setup_worst $hold_worst]
}

# Cell and net state
# A cell keeps its routing when it keeps its place and footprint; the three threshold voltages
# share one layout.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
        dict set states [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Nets still over the slew or capacitance limit in any mode
proc slew_nets {} {
    global lane_build
    set nets {}
    foreach mode {shift bist func} {
        read_mode $mode
        report_check_types -max_slew -max_capacitance -violators -max_count 100000 > $lane_build/eco/slew.txt
        set slews [open $lane_build/eco/slew.txt]
        foreach line [split [read $slews] "\n"] {
            if {![string match "*VIOLATED*" $line]} continue
            set pin [get_pins -quiet [lindex $line 0]]
            if {$pin ne ""} {
                dict set nets [get_full_name [get_nets -of_objects $pin]] 1
            }
        }
        close $slews
    }
    read_mode flow
    return [dict keys $nets]
}

# Stronger drivers
# repair_design passes over some nets that read over the limit only once extracted, mostly weak
# gates on detoured wires. Their drivers take the strongest cell of their kind up to x16, timed on
# the extracted wire. A driver that has none, or still misses, gets a buffer halfway to its loads.
proc strengthen_slew_drivers {} {
    set block [ord::get_db_block]
    set sized 0
    foreach name [slew_nets] {
        set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(.+)x([0-9]+)f?(_ASAP7_75t_(R|L|SL))$} $master -> kind size suffix]} continue
        set best $master
        set best_size $size
        foreach other [get_lib_cells */${kind}x*$suffix] {
            set other_name [get_name $other]
            if {[regexp "^${kind}x(\[0-9\]+)f?${suffix}\$" $other_name -> other_size]
                && $other_size > $best_size && $other_size <= 16} {
                set best $other_name
                set best_size $other_size
            }
        }
        if {$best ne $master} {
            replace_cell [get_full_name $cell] $best
            incr sized
        }
    }

    set buffered 0
    foreach name [slew_nets] {
        set net [$block findNet $name]
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getLocation]
            } else {
                lappend loads [[$iterm getInst] getLocation]
            }
        }
        if {[llength $driver] != 2 || [llength $loads] == 0} continue
        set x 0
        set y 0
        foreach load $loads {
            set x [expr {$x + [lindex $load 0]}]
            set y [expr {$y + [lindex $load 1]}]
        }
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {([lindex $driver 0] + $x / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {([lindex $driver 1] + $y / [llength $loads]) / 2.0 / $dbu}]
        incr buffered
        # insert_buffer appends a number to both names; given the same name, the buffer and its net came out as one
        # name (eco_slew_14262), which the SPEF reader then took for the buffer's pins (STA-1652).
        insert_buffer -net [get_nets $name] -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y] \
            -buffer_name eco_slew_$buffered -net_name eco_slew_${buffered}_out
    }
    puts "slew drivers: $sized strengthened, $buffered buffered halfway"
}

# Detailed route of the changed nets
# Every other net keeps its wires (flow/common/eco_route.tcl). While more markers stand at the end
# than the route stage left, their nets lose their wires for one more route, twice at most.
proc route_changed_nets {} {
    global lane_build route_markers
    set_thread_count $::env(LANE_ROUTE_THREADS)
    return [route_unwired $lane_build/reports/5_eco_drc.rpt $route_markers 3]
}

# One round of repair and routing
# Nets that the resizer changes get placement estimates; the others keep their extracted
# parasitics. Global route estimates failed on this database (RSZ-0074, a route that reached one
# of two pins).
proc eco_round {round slew_margin setup_margin hold_margin marked} {
    global lane_build
    set block [ord::get_db_block]
    set cells_before [cell_states]
    set pins_before [net_pins]
    global_route -start_incremental
    est::set_parasitics_src placement

    # Slew and capacitance, then setup and hold
    # Buffer removal is left out, since taking a slew buffer out for setup brings the slew back.
    repair_design_modes $slew_margin
    strengthen_slew_drivers
    foreach mode {bist flow} {
        read_mode $mode
        repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
    }
    foreach mode {shift bist flow} {
        read_mode $mode
        repair_timing -hold -hold_margin $hold_margin -verbose
    }
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
    repair_design_modes $slew_margin
    strengthen_slew_drivers

    # Legal placement of new and resized cells
    # Every other cell is locked, so that its routing stays valid.
    set cells_repaired [cell_states]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
        if {[lindex [dict get $cells_before $name] 0] ne [lindex [dict get $cells_repaired $name] 0]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets to route again
    # New nets, nets whose pins changed, every net of a cell that moved or changed its footprint
    # and, in the first round, the nets of the route stage's markers lose their wires ahead of the
    # incremental global route, which routes them again.
    set cells_after [cell_states]
    set pins_after [net_pins]
    set changed {}
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set changed $name 1
        }
    }
    dict for {name state} $cells_after {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach name $marked {
        dict set changed $name 1
    }
    set unwired [strip_wires [dict keys $changed]]
    puts "round $round: [dict size $changed] nets changed, $unwired of them lost their wires"
    global_route -end_incremental -congestion_report_file $lane_build/reports/5_eco_congestion.rpt

    # Supplies of the new cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect

    # Detailed route, then antennas
    set markers [route_changed_nets]
    if {[repair_antennas]} {
        set markers [route_changed_nets]
    }
    check_antennas
    return $markers
}

# Before
read_extracted 5_route
lassign [report_figures "5_route, extracted"] misses setup hold
lassign [marker_nets $lane_build/reports/5_route_drc.rpt] route_markers marked
set markers $route_markers

# Repair rounds
# Slew is repaired to 70% of the limit, since the resizer's estimates of the nets it changes read
# low, and setup to 10 ps. Hold is repaired to 6 ps at every corner, since the lane's hold reads
# 4 to 6 ps worse in the flat top than alone; a round that leaves less than 4 ps, or more router
# markers than the route stage, is followed by another. Three rounds at most.
set round 0
while {($misses > 0 || $setup < 0 || $hold < 4 || $markers > $route_markers) && $round < 3} {
    incr round
    set markers [eco_round $round 30 10 6 $marked]
    set marked {}
    read_extracted round$round
    lassign [report_figures "round $round, extracted, $markers router markers"] misses setup hold
}

# Nets without wires
# Every net with two pins or more must have its wires.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set report [open $report_file a]
puts $report "rounds: $round, router markers: $markers (route stage: $route_markers)"
puts $report "nets without wires: [llength $unrouted] [lrange $unrouted 0 20]"
close $report
if {[llength $unrouted] > 0} {
    write_db $lane_build/eco/unrouted.odb
    error "[llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}
if {$markers > $route_markers} {
    write_db $lane_build/eco/markers.odb
    error "$markers router markers, against $route_markers left by the route stage"
}
report_design_area

write_db $lane_build/5_eco.odb
