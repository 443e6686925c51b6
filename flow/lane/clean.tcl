# Lane route clean-up: the nets of the route stage's router markers routed again
#
# The route stage stops its router at 30 iterations, and the markers that it leaves stand at the macros' edges. In the
# fifth clean run it left 4 at u_row1's north-east corner, M4 spacing of three nets that pass the corner against the
# macro's obstruction (runs/2026-12-27-signoff-run5.rst). This stage takes the wires off the marked nets and routes
# them again, every other wire kept, as the ECO stages do (flow/common/eco_route.tcl): in a new session the router
# also needs the nets whose pin access points moved and the clock nets under the tree's spacing rule routed again, and
# a pin without an access point (DRT-1231) takes its net's wires off. While markers stand, their nets lose their wires
# for another pass, three passes at most. With no marker from the route stage the database is written as it is.
# No cell moves, so the route stage's timing stands.

set lane_build build/rdec_lane
read_db $lane_build/5_route.odb
source flow/common/eco_route.tcl
set_routing_layers -signal M2-M5 -clock M4-M5

set report [open $lane_build/reports/5_clean.rpt w]
lassign [marker_nets $lane_build/reports/5_route_drc.rpt] markers nets
puts $report "route stage: $markers router markers on [llength $nets] nets: [lrange $nets 0 9]"
if {$markers > 0} {
    set unwired [strip_wires $nets]
    puts $report "marked nets that lost their wires: $unwired"
    set markers [route_unwired $lane_build/reports/5_clean_drc.rpt 0 3]
    puts $report "after the clean-up: $markers router markers"
} else {
    file copy -force $lane_build/reports/5_route_drc.rpt $lane_build/reports/5_clean_drc.rpt
}
check_antennas

# Nets without wires
# Every net with two pins or more must have its wires.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
puts $report "nets without wires: [llength $unrouted] [lrange $unrouted 0 20]"
close $report
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}
if {$markers > 0} {
    puts "WARNING: $markers router markers left, for the sign-off's routing check"
}

write_db $lane_build/5_clean.odb
