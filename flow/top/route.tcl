# Top routing: global route, repair on its parasitics, antennas, detailed route

# The typical corner joins the slow and fast ones here, since sign-off's hold at TT read 7 ps under zero where FF was repaired.
set top_corners {ss ff tt}
source flow/top/corners.tcl
source flow/top/repair.tcl
source flow/top/edge_columns.tcl
# The stage starts from the tree's database. With TOP_ROUTE_RESUME=repaired it starts instead from the database that an
# earlier run of this stage saved after its repairs (5_grt_repaired.odb), and goes on from the final global route. With
# TOP_ROUTE_RESUME=grt it starts from the database that an earlier run saved just before its gate (5_grt.odb), whose
# global routes the database keeps as route guides, and goes on to the antennas and the detailed route. make never
# sets it.
set resume [expr {[info exists ::env(TOP_ROUTE_RESUME)] ? $::env(TOP_ROUTE_RESUME) : ""}]
set starts {"" 4_cts.odb repaired 5_grt_repaired.odb grt 5_grt.odb}
if {![dict exists $starts $resume]} {
    error "TOP_ROUTE_RESUME is '$resume'; only 'repaired' and 'grt' are known"
}
load_top $::env(TOP_BUILD)/[dict get $starts $resume] ""
set ::clock_tree_built 1
read_mode flow

# Layers
# Signals on M2 to M7, with M1 for pin access only; M8 and M9 carry the grid, and the clock stays on M4 to M7. The
# detailed router reads the design once, here, and keeps these layers. The lanes' abstract obstructs M1 to M6 over
# the whole outline, so pin access, the global route and the detailed route all see the same keep-out.
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access

# The global router takes the layer above a block's obstruction as half blocked over the block, and wholly blocked
# when that layer is the top routing layer. The lanes' abstract obstructs M1 to M6, so with M7 on top no net could
# cross a lane, and each one that went from one row channel to the next overflowed M3 over the lane. The global
# router therefore gets M8 too, with no capacity. With 0.25 on every layer the first global route still overflowed
# 1,376 after 30 iterations, most of it in the east strip. On the final lane views, 0.15 on M3 and M4 and 0.10 above
# left 28 to 56 overflows after 30 iterations, all where the merge's column of link_data_q registers stands against
# the east edges of u_lane4 to u_lane7 and its nets climb from the row channel, so the vertical layers get more room.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05
set_global_routing_layer_adjustment M8 1.0

# Global route
# With the lanes' outline closed, every net between the lanes' rows and the merge strip crosses into the strip at the
# mouth of a row channel, and the first route's crowding lies there. The detailed route takes hours, so it starts only
# when the final full route, whose guides it follows, and the incremental routes of the repairs after it have left no
# overflowed gcell. The first and the repaired full routes are replaced by the final one, so their overflow is printed
# and does not stop the stage. The router writes a congestion report only where a full route leaves overflow. An
# incremental route writes none, even with overflow left in the grid, so the stage routes every net once more after
# the repairs and judges that route, which the detailed router then follows.
set congestion $::env(TOP_BUILD)/reports/5_route_congestion.rpt
set overflows {}
proc route_all {step {critical 0}} {
    file delete $::congestion
    set options {}
    if {$critical > 0} {
        set options [list -critical_nets_percentage $critical]
    }
    utl::teeStringBegin
    global_route -allow_congestion -congestion_iterations 60 -verbose -congestion_report_file $::congestion {*}$options
    set messages [utl::teeStringEnd]
    if {![regexp {GRT-0053} $messages]} {
        error "the $step global route's messages were not captured, so its capacity warnings cannot be counted"
    }
    if {[regexp -all {GRT-011[34]} $messages]} {
        error "the $step global route's capacity reduction wrapped round (GRT-0113, GRT-0114) on\
            [regexp -all {GRT-011[34]} $messages] edges"
    }
    if {![regexp {\nM7\s+Vertical\s+\d+\s+(\d+)} $messages -> ::m7_capacity($step)]} {
        error "the $step global route printed no M7 capacity"
    }
    set overflowed 0
    if {[file exists $::congestion]} {
        set report [open $::congestion]
        set overflowed [regexp -all {overflow:\d+} [read $report]]
        close $report
        file rename -force $::congestion [file rootname $::congestion]_$step.rpt
    }
    puts "global route, $step: $overflowed gcells over capacity"
    if {$overflowed > 0 && $step eq "final"} {
        lappend ::overflows "$overflowed gcells over capacity after the $step route"
    } elseif {$overflowed > 0} {
        puts "global route, $step: the overflow is left to the later full routes, which replace this one"
    }
    estimate_parasitics -global_routing
}

# Incremental route of the nets that the last repair changed
# An incremental route writes no congestion report, so the stage captures the router's messages and counts its warning
# of congestion left (GRT-0115). The stage's log file cannot serve, since OpenROAD writes it in blocks: a test session
# found nothing in it after a warning. The router prints nothing else here when no congestion is left, so the
# detailed placer's messages show that the capture worked.
proc route_changes {step} {
    utl::teeStringBegin
    global_route -start_incremental
    legalize
    global_route -end_incremental -allow_congestion
    set messages [utl::teeStringEnd]
    if {![regexp {DPL-} $messages]} {
        error "the messages of the $step route were not captured, so its congestion warnings cannot be counted"
    }
    set warnings [regexp -all {GRT-0115} $messages]
    puts "global route, $step: $warnings congestion warnings"
    if {$warnings > 0} {
        lappend ::overflows "congestion left by the $step route (GRT-0115)"
    }
    estimate_parasitics -global_routing
}

if {$resume eq ""} {
    route_all first
    write_db $::env(TOP_BUILD)/5_grt_first.odb

    # Repair on global-route parasitics
    # Each repair is followed by a full route of every net. In the last build the incremental route after the first
    # repair (734 slew buffers, 316 hold buffers) ended congested (GRT-0115) in the merge strip, and setup on the
    # detoured nets fell from -17.1 to -838.2 ps at SS (u_merge.read_beat_q[53]) with 270 slew violations. A full
    # route takes 3 to 13 minutes here.
    repair_modes 15 0
    legalize
    route_all repaired

    # Repeaters that the repair added get their routes only in the next route. In the first build seven of them ran
    # 175 um on M2 and reached 464 ps of slew at sign-off, so the electrical repair runs once more on their routes,
    # and setup and hold once more on the routed buffers.
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    read_mode flow
    repair_timing -setup -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin 15 -verbose
    legalize
    write_db $::env(TOP_BUILD)/5_grt_repaired.odb
}

if {$resume ne "grt"} {
    # M7 in the gcell columns that hold a lane's east or west edge (flow/top/edge_columns.tcl)
    close_lane_edge_columns

    # Final route
    # Every full route leaves no overflow after 35 to 40 extra iterations, but resolves the crowding where the row
    # channels meet the merge strip by detouring a few dozen nets, and different nets each time. In the current build's
    # final route, seven lane outputs from the channel at y 93 um to u_merge.link_data_q ran west to the centre channel,
    # north to the next row channel and back east (about 480 um for 88 um of half perimeter), their slew reached 1,476
    # ps, and setup at SS fell from -13.0 ps to -178.5 ps. On the same database, routing the 10% most critical nets
    # first (-critical_nets_percentage 10) left -78.6 ps, and giving the strip x 370 to 400 um every layer's full
    # capacity only slowed the router. The final route routes critical nets first.
    route_all final 10
    if {[info exists ::m7_capacity(first)]} {
        puts "M7 capacity of the global route: $::m7_capacity(first) in the first route, $::m7_capacity(final) in the final"
        if {$::m7_capacity(final) >= $::m7_capacity(first)} {
            error "the final global route has as much M7 as the first, so the lanes' edge columns were not closed"
        }
    } else {
        puts "M7 capacity of the final global route: $::m7_capacity(final); no first route in this session to compare"
    }

    # Repairs on the final route
    # Each repair is routed incrementally, which keeps every other net on its route. The first build of this stage made
    # one repair: it took setup at SS from -38.4 to -18.1 ps, and its incremental route, with no congestion left,
    # detoured the nets of the 93 new buffers and the cells that legalisation moved (scan inputs of u_merge's entry_q at
    # up to 831 ps of slew), so that setup fell to -119.2 ps. So the repair runs again on each incremental route, up to
    # three times, until setup at SS meets -20 ps with no slew violation.
    for {set round 1} {$round <= 3} {incr round} {
        repair_design -slew_margin $slew_margin -cap_margin $cap_margin
        read_mode flow
        repair_timing -setup -skip_buffer_removal -verbose
        repair_timing -hold -hold_margin 5 -verbose
        size_slew_drivers
        route_changes "repair $round"
        read_mode flow
        set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
        sta::redirect_string_begin
        report_check_types -max_slew -violators
        set slews [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
        puts [format "repair %d on the final route: setup %.1f ps at SS, %d pins over the slew limit" \
            $round $setup $slews]
        if {$setup >= -20.0 && $slews == 0} break
    }

    # Supplies of the new cells
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    write_db $::env(TOP_BUILD)/5_grt.odb

    # Timing at global route, the gate for the detailed route
    # The detailed route of the top takes hours, so it never starts after a full route that overflowed, nor where timing
    # is so far off that a build is not worth finishing (setup under -100 ps at SS, hold under -50 ps). Misses of the
    # closure targets (setup -20 ps at SS, hold -5 ps, no slew or capacitance violation) are printed and left to
    # sign-off, so that a build with a few of them still reaches GDS and a full sign-off report.
    report_modes $::env(TOP_BUILD)/reports/5_grt_timing.rpt
    set report [open $::env(TOP_BUILD)/reports/5_grt_timing.rpt]
    set stops $overflows
    set misses {}
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)\s+(\S+)\s+setup\s+(\S+) ps.*hold\s+(\S+) ps} $line -> mode corner setup hold]} {
            if {($corner eq "ss" && $setup < -100.0) || $hold < -50.0} {
                lappend stops "$mode $corner setup $setup hold $hold"
            } elseif {($corner eq "ss" && $setup < -20.0) || $hold < -5.0} {
                lappend misses "$mode $corner setup $setup hold $hold"
            }
        }
    }
    close $report
    read_mode flow
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set electrical [sta::redirect_string_end]
    puts $electrical
    set violators [regexp -all {\(VIOLATED\)} $electrical]
    if {$violators} {
        lappend misses "$violators pins over a slew or capacitance limit"
    }
    report_check_types -max_fanout -violators
    report_design_area
    if {[llength $stops]} {
        error "global route stops the build (an overflow, setup under -100 ps at SS or hold under -50 ps):\
            [join $stops {; }]"
    }
    if {[llength $misses]} {
        puts "global route misses the closure targets (setup -20 ps at SS, hold -5 ps, no slew or capacitance\
            violation): [join $misses {; }]"
    } else {
        puts "global route meets the closure targets"
    }
} else {
    # The gate of the run that wrote 5_grt.odb stands for this one. Its overflow counts and its timing on the global
    # route's parasitics are not in the database, so the stage reads that run's log, named by TOP_ROUTE_GATE_LOG, and
    # goes on only where the log shows the gate passed.
    if {![info exists ::env(TOP_ROUTE_GATE_LOG)]} {
        error "TOP_ROUTE_RESUME=grt needs TOP_ROUTE_GATE_LOG, the log of the run that wrote 5_grt.odb"
    }
    set log [open $::env(TOP_ROUTE_GATE_LOG)]
    set text [read $log]
    close $log
    if {[regexp {global route stops the build} $text] ||
        ![regexp {global route (?:meets|misses) the closure targets[^\n]*} $text gate]} {
        error "$::env(TOP_ROUTE_GATE_LOG) does not show a global route gate that passed"
    }
    puts "gate of the run that wrote 5_grt.odb: $gate"
}

# Antennas
repair_antennas
check_antennas

# Detailed route
# In the trial build on the closed lane outline the router left 17 markers at its 21st iteration and 13 at its 55th,
# and iterations 30 to 55 took 40 minutes, so it stops at 30; the ECO stage's detailed route goes on with what is left.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 30 -verbose 1 \
    -output_drc $::env(TOP_BUILD)/reports/5_route_drc.rpt -drc_report_iter_step 5
check_antennas
report_design_area

write_db $::env(TOP_BUILD)/5_route.odb
