# Top ECO on the routed database: slew, setup and hold repaired on its extracted parasitics, then only the nets that
# changed are routed again

set top_corners {ss ff tt}
source flow/top/corners.tcl
source flow/top/repair.tcl
source flow/common/eco_route.tcl
source flow/top/edge_columns.tcl
load_top $::env(TOP_BUILD)/5_route.odb ""
set block [ord::get_db_block]
set ::clock_tree_built 1
set eco_dir $::env(TOP_BUILD)/eco
file mkdir $eco_dir $::env(TOP_BUILD)/reports
set report_file $::env(TOP_BUILD)/reports/5_eco.rpt
set report [open $report_file w]

# Extracted parasitics
# A child session extracts the routed database. The kit has one set of extraction rules, so the one SPEF serves every
# corner, but each corner reads it: read once for all of them, fast-corner hold came out 6 ps off sign-off's.
set spef $eco_dir/5_route.spef
exec env TOP_EXTRACT_DB=$::env(TOP_BUILD)/5_route.odb TOP_EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -threads [ord::thread_count] -exit flow/top/extract.tcl >& $eco_dir/extract.log
foreach corner $top_corners {
    read_spef -corner $corner $spef
}

# Slack before the ECO
report_modes $eco_dir/before.rpt
set before [open $eco_dir/before.rpt]
puts $report "5_route, extracted:\n[read $before]"
close $before
read_mode flow

# Cell and net state
# A cell keeps its wires when it keeps its place and footprint; the three threshold voltages share one layout. The
# master comes last, so that a change of threshold voltage alone can be told apart.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
        dict set states [$inst getName] [list $footprint {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set names [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

set cells_before [cell_states]
set pins_before [net_pins]

# Layers, as at the route stage's global route
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
set_global_routing_layer_adjustment M8 1.0
# The route stage's final route left M7 out of the gcell columns that hold the lanes' edges, and so does this one.
close_lane_edge_columns
global_route -start_incremental

# Nets that the resizer changes get placement estimates; every other net keeps its extracted parasitics.
est::set_parasitics_src placement

# Worst setup at SS and hold at FF of the mode read last, into the log
proc print_slack {step} {
    puts [format "%s: setup %.1f ps at SS, hold %.1f ps at FF" $step \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
}
print_slack "flow mode, extracted"

# Slew
# On extracted wires the estimates' 30% margin is not needed, and would reroute every net over 224 ps, so the ECO
# keeps 10%.
foreach mode {shift bist flow} {
    read_mode $mode
    unset_case_analysis [get_pins {u_test_sync.u_sync_test_mode.*/QN u_test_sync.u_sync_bist_mode.*/QN}]
    repair_design -slew_margin 10 -cap_margin 10
}

# Drivers sized down
# repair_design also sizes drivers to its target slew, and on the first trial it took two of the broadcast's in_data
# inverters from INVx6 to INVx5, which then read 338 and 341 ps once extracted. A cell that it made weaker gets its
# master back.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set master_before [lindex [dict get $cells_before $name] 4]
    set master_now [[$inst getMaster] getName]
    if {$master_now eq $master_before} continue
    if {[regexp {x(\d+)} $master_before -> drive_before] && [regexp {x(\d+)} $master_now -> drive_now]
        && $drive_now < $drive_before} {
        $inst swapMaster [[ord::get_db] findMaster $master_before]
        incr restored
    }
}
puts "drivers sized down by the slew repair and restored: $restored"

# Setup, then hold
# Buffer removal stays off, since each removed buffer reroutes its nets. Setup keeps 10 ps for the changed nets, whose
# placement estimates read low. Hold keeps 5 ps, so that the flat view, which times the lanes from their netlists,
# meets it too.
foreach mode {flow bist} {
    read_mode $mode
    repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
}
foreach mode {flow bist} {
    read_mode $mode
    repair_timing -hold -hold_margin 5 -verbose
}
repair_shift_hold 5
read_mode flow
repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
swap_gate_vt
print_slack "flow mode, after the repairs"

# Legal placement of the new and resized cells
# Every other cell is locked, so that its wires stay valid.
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
# New nets, nets whose pins changed, and every net of a cell that moved or changed its footprint
set cells_after [cell_states]
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed $name 1
    }
}
set new_cells 0
set moved_cells 0
set swapped_cells 0
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr new_cells
    } elseif {[lrange [dict get $cells_before $name] 0 3] eq [lrange $state 0 3]} {
        if {[dict get $cells_before $name] ne $state} {
            incr swapped_cells
        }
        continue
    } else {
        incr moved_cells
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set changed [$net getName] 1
        }
    }
}
set unwired [strip_wires [dict keys $changed]]
set removed [expr {[dict size $cells_before] - ([dict size $cells_after] - $new_cells)}]
puts $report [format "cells: %d new, %d moved or resized, %d of another threshold voltage only, %d removed" \
    $new_cells $moved_cells $swapped_cells $removed]
puts $report [format "nets: %d changed, %d of them lost their wires" [dict size $changed] $unwired]
flush $report

# Incremental global route of the changed nets
global_route -end_incremental -allow_congestion -congestion_report_file $::env(TOP_BUILD)/reports/5_eco_congestion.rpt

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Detailed route
# The ECO's route keeps every wire that it does not take off (flow/common/eco_route.tcl): after pin access for the new
# cells, a routed net whose wire ends at a pin's old access point loses its wires, and so do the clock nets under the
# tree's spacing rule before every route. In the second and fourth clean runs, whose stage had neither step, the router
# stopped on a pin without an access point (DRT-1231) and the stage routed the whole top again on its guides, which in
# the fourth ended with 33 markers against the route stage's 2 (runs/2026-12-27-signoff-run4.rst). Now a DRT-1231
# takes the wires off the nets of every pin that the route names and the route starts again, up to access_attempts
# times; one more takes the wires off every signal net and routes the whole top again on its guides, and a failure
# after that stops the stage. In the seventh run's ECO, on untouched scan-enable and data pins of the merge's entry
# registers, four routes named five pins, each stopped about two minutes into its first iteration, and the whole top
# was then routed again (runs/2026-12-27-signoff-run7.rst). The router's messages are captured, since the stage's log
# file is written in blocks.
set_routing_layers -signal M2-M7 -clock M4-M7
file delete $::env(TOP_BUILD)/reports/5_eco_drc.rpt
set ruled [ruled_nets]
set full_reroute 0
set access_attempts 10
proc route_detail {} {
    global block full_reroute report ruled
    puts $report "pin access: [llength [strip_moved_access]] routed nets with a pin whose access point moved lost\
        their wires"
    for {set attempt 1} {1} {incr attempt} {
        puts "clock nets under a spacing rule routed again: [strip_wires $ruled]"
        utl::teeStringBegin
        set failed [catch {detailed_route -droute_end_iter 30 -verbose 1 \
            -output_drc $::env(TOP_BUILD)/reports/5_eco_drc.rpt} message]
        set messages [utl::teeStringEnd]
        if {!$failed} return
        set failed_nets [access_error_nets $messages]
        if {![llength $failed_nets] || $full_reroute} {
            error $message
        }
        if {$attempt <= $::access_attempts} {
            strip_wires $failed_nets
            puts $report "detailed route, attempt $attempt: pins of [join $failed_nets {, }] have no access point; those\
                nets lost their wires"
        } else {
            set unwired 0
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                incr unwired
            }
            set full_reroute 1
            puts $report "detailed route, attempt $attempt: pins of [join $failed_nets {, }] have no access point; the\
                wires of all $unwired routed signal nets taken off and the top routed again on its guides"
        }
        flush $report
    }
}
route_detail

# Antennas of the new wires
if {[repair_antennas]} {
    route_detail
}

# Router markers and nets without wires
# The route stage leaves markers of its own: wires against a lane's own obstruction, M6 stubs under M7 vias in the
# gcell column that holds a lane's edge, where the global route turns those nets. This route keeps them. On the first
# trial all six stayed through 30 iterations on their old guides, and routed again with M6 closed to the global
# router around each, they came back as seven. So a marker of the same kind, on the same layer and nets as one of the
# route stage's, is counted apart. While markers of the ECO's own stand, their nets lose their wires for one more
# route, twice at most, unless the whole top was routed again. A net without wires stops the stage. Markers left are
# counted in the report and left to the sign-off's routing check, as the route stage's are: after a full route they
# cannot be matched to the route stage's, and a stage that stopped on one would leave the build without a final
# database to sign off.
proc read_markers {file} {
    set markers {}
    set drc [open $file]
    foreach line [split [read $drc] \n] {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            set kind [string trim $kind]
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set nets [lsort [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
        } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
            lappend markers [list $kind $layer $nets]
        }
    }
    close $drc
    return $markers
}
set inherited [read_markers $::env(TOP_BUILD)/reports/5_route_drc.rpt]
for {set pass 1} {1} {incr pass} {
    set markers [read_markers $::env(TOP_BUILD)/reports/5_eco_drc.rpt]
    set count [llength $markers]
    set new_markers [lmap marker $markers {expr {$marker in $inherited ? [continue] : $marker}}]
    puts $report "detailed route, pass $pass: $count markers, [llength $new_markers] of the ECO's own"
    flush $report
    if {![llength $new_markers] || $full_reroute || $pass > 2} break
    set marked {}
    foreach marker $new_markers {
        foreach name [lindex $marker 2] {
            dict set marked $name 1
        }
    }
    puts $report "detailed route, pass $pass: [strip_wires [dict keys $marked]] nets of the ECO's markers lost their\
        wires"
    route_detail
}
check_antennas
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts $report "detailed route: [expr {$full_reroute ? {every signal net routed again} : {changed nets only}}]"
puts $report "router markers: $count, [expr {$count - [llength $new_markers]}] of them the route stage's\
    ([llength $inherited] there), [llength $new_markers] of the ECO's own: [lrange $new_markers 0 4]"
puts $report "nets without wires: [llength $unrouted] [lrange $unrouted 0 20]"
close $report
if {[llength $new_markers]} {
    puts "WARNING: the ECO's route left [llength $new_markers] markers of its own, for the sign-off's routing check"
}
if {[llength $unrouted]} {
    write_db $eco_dir/5_eco_unclean.odb
    error "the ECO left [llength $unrouted] nets without wires: [lrange $unrouted 0 4]"
}
report_design_area

write_db $::env(TOP_BUILD)/5_eco.odb
