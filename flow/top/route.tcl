# Top routing: global route, repair on its parasitics, antennas, detailed route

# The typical corner joins the slow and fast ones here, since sign-off's hold at TT read 7 ps under zero where FF was repaired.
set top_corners {ss ff tt}
source flow/top/corners.tcl
source flow/top/repair.tcl
load_top $::env(TOP_BUILD)/4_cts.odb ""
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode flow

# Lane edges
# The lane's abstract obstructs M1 to M6 only from 0.864 um inside its west edge and 0.103 um inside its south and north
# edges. The first build ran top wires in those strips: two groups of four nets along the south edges of u_lane5 and
# u_lane7 shorted through the lane's metal, and an M6 wire at u_lane7's east edge (its west edge in the lane's own
# frame) stood 28 nm from the obstruction. The south and north strips are obstructed on the layers that the abstract
# obstructs. With the whole 0.864 um west strip closed as well, the global router overflowed 28 times on M4 to M7 at the
# east edges of u_lane4 to u_lane7, where the merge's nets come down from M7, so that strip is closed only within
# 0.12 um of the abstract's obstruction. The lane's pins stand on M4 inside the obstructed area, away from the strips.
set band [expr {int(0.12 * [$block getDefUnits])}]
set lane_strips 0
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set extents {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set name [$layer getName]
        if {[dict exists $extents $name]} {
            lassign [dict get $extents $name] x1 y1 x2 y2
            dict set extents $name [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
        } else {
            dict set extents $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set outline [$inst getBBox]
    set mirror_x [expr {[$inst getOrient] in {MY R180}}]
    set mirror_y [expr {[$inst getOrient] in {MX R180}}]
    dict for {name extent} $extents {
        lassign $extent x1 y1 x2 y2
        set strips [list \
            [list [expr {max(0, $x1 - $band)}] 0 $x1 $height] [list $x2 0 [expr {min($width, $x2 + $band)}] $height] \
            [list 0 0 $width $y1] [list 0 $y2 $width $height]]
        foreach strip $strips {
            lassign $strip left bottom right top
            if {$right <= $left || $top <= $bottom} continue
            if {$mirror_x} {
                lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right
            }
            if {$mirror_y} {
                lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top
            }
            odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $name] \
                [expr {[$outline xMin] + $left}] [expr {[$outline yMin] + $bottom}] \
                [expr {[$outline xMin] + $right}] [expr {[$outline yMin] + $top}]
            incr lane_strips
        }
    }
}
puts "lane edge obstructions: $lane_strips"

# Layers
# Signals on M2 to M7, with M1 for pin access only; M8 and M9 carry the grid, and the clock stays on M4 to M7. The
# detailed router keeps the layers that it starts with at pin access.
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
# On these lanes 30 iterations left one gcell over capacity (net16126 inside u_lane5's open edge, where the nets from
# the u_lane4/u_lane5 channel climb to the merge's link_data_q column), and the first route was clear at the 34th.
# The detailed route takes hours, so it starts only when no full route has left an overflowed gcell. The router writes
# a congestion report only where a full route leaves overflow. An incremental route writes none, even with overflow
# left in the grid, so the stage routes every net once more after the repairs and judges that route, which the
# detailed router then follows.
set congestion $::env(TOP_BUILD)/reports/5_route_congestion.rpt
set overflows {}
proc route_all {step} {
    file delete $::congestion
    global_route -allow_congestion -congestion_iterations 60 -verbose -congestion_report_file $::congestion
    set overflowed 0
    if {[file exists $::congestion]} {
        set report [open $::congestion]
        set overflowed [regexp -all {overflow:\d+} [read $report]]
        close $report
        file rename -force $::congestion [file rootname $::congestion]_$step.rpt
    }
    puts "global route, $step: $overflowed gcells over capacity"
    if {$overflowed > 0} {
        lappend ::overflows "$overflowed gcells over capacity after the $step route"
    }
    estimate_parasitics -global_routing
}

proc route_changes {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
}

route_all first
write_db $::env(TOP_BUILD)/5_grt_first.odb

# Repair on global-route parasitics
repair_modes 15 0
route_changes

# Repeaters that the repair added get their routes only in the incremental route. In the first build seven of them
# ran 175 um on M2 and reached 464 ps of slew at sign-off, so the electrical repair runs once more on their routes,
# and setup and hold once more on the routed buffers.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_mode flow
repair_timing -setup -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 15 -verbose
route_changes
write_db $::env(TOP_BUILD)/5_grt_repaired.odb
route_all final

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

# Antennas
repair_antennas
check_antennas

# Detailed route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -verbose 1 \
    -output_drc $::env(TOP_BUILD)/reports/5_route_drc.rpt -drc_report_iter_step 5
check_antennas
report_design_area

write_db $::env(TOP_BUILD)/5_route.odb
