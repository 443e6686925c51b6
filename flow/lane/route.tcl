# Lane routing: global route, repair on its parasitics, antennas, detailed route

set lane_input 4_cts
source flow/lane/setup.tcl
source flow/lane/repair.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc flow/sdc/rdec_lane_flow.sdc

# Layers
# Signals on M2 to M5, with M1 for pin access only; M6 carries the grid. The clock stays on M4 and
# M5, where its wire estimate was made.
# Nets from the macro channels climb the channel and turn along the band above the macros, and
# the row buffers' nets turn east there towards the ports. At 0.25 on every layer that turn
# overflowed; more of M2 and M4 (the horizontal layers) cleared it at global route.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20

# Blockages at the macro edges
# The M2 track 3 nm above the macros' top edge overlaps their obstruction, an M4 track touches it,
# and a via on the last M3 track beside a side edge leaves its M2 and M4 line ends 13 nm from the
# obstruction. The router took these tracks at the channel mouths and kept the markers through
# thirty iterations, so thin blockages close them. Each M2 and M4 strip is 4 nm tall, and each M3
# strip 30 nm wide, which leaves the next track clear.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(0.004 * $dbu)}]
set side [expr {round(0.030 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {M2 M4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]
    }
    set m3 [[ord::get_db_tech] findLayer M3]
    odb::dbObstruction_create $block $m3 [expr {[$box xMin] - $side}] [$box yMin] \
        [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $m3 [$box xMax] [$box yMin] \
        [expr {[$box xMax] + $side}] [$box yMax]
}

# Side edges without pins, out to the gcell boundary
# The global router's gcells are 0.57 um wide from the origin (checked after the first route). Where a side edge that
# has no pins leaves less than 0.2 um of its gcell column outside the macro, the router still counts that column's M2
# and M4 tracks, and the detailed router must then end wires and put vias in the sliver, against the macro. The fifth
# clean run's lane route ended with 4 markers, all on M4 at u_row1's east edge, which leaves 0.038 um
# (runs/2026-12-27-signoff-run5.rst). Blocking M2 and M4 from the edge to the gcell boundary leaves the column no
# horizontal track. A pin edge keeps its tracks, since its pins are reached on M4 from outside.
set gcell [expr {round(0.57 * $dbu)}]
set sliver_floor [expr {round(0.2 * $dbu)}]
set side_strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west_pins 0
    set east_pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < $dbu} {
            set west_pins 1
        }
        if {[$box xMax] - [$pin xMax] < $dbu} {
            set east_pins 1
        }
    }
    set west_outside [expr {[$box xMin] % $gcell}]
    set east_outside [expr {(-[$box xMax]) % $gcell}]
    foreach layer {M2 M4} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {!$west_pins && $west_outside > 0 && $west_outside < $sliver_floor} {
            odb::dbObstruction_create $block $tech_layer [expr {[$box xMin] - $west_outside}] [$box yMin] \
                [$box xMin] [$box yMax]
            lappend side_strips "[$inst getName] west $layer [ord::dbu_to_microns $west_outside]"
        }
        if {!$east_pins && $east_outside > 0 && $east_outside < $sliver_floor} {
            odb::dbObstruction_create $block $tech_layer [$box xMax] [$box yMin] \
                [expr {[$box xMax] + $east_outside}] [$box yMax]
            lappend side_strips "[$inst getName] east $layer [ord::dbu_to_microns $east_outside]"
        }
    }
}
puts "side edges blocked on M2 and M4 out to the gcell boundary: [join $side_strips {, }]"

# Channel groups
# The resizer legalizes its own buffers at global route, before they can join a group, and a
# buffer that it leaves in a macro channel outside the channel's group finds no legal site within
# reach (DPL-0036). Placement is settled by now, so the groups go.
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Global route
pin_access
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $lane_build/reports/5_route_congestion.rpt
set columns [[$block getGCellGrid] getGridX]
if {[lindex $columns 0] != 0 || [lindex $columns 1] != $gcell} {
    error "the global router's gcells do not start at 0 with 0.57 um, as the side edges' blockages assume"
}

# Repair on global-route parasitics
# Slew first, then timing, each followed by legal placement and a reroute of the nets it touched,
# so that timing repair sees the slew buffers where they will stay.
# Slew is repaired to 70% of the limit. Nets of the bypass registers (SDFHx1, five loads across a
# channel) read up to 1.9 times their global-route slew once extracted, and up to 369 ps at SS.
# Wires are also cut at 80 um: x1 drivers in the row channel whose loads lie east of u_row1 go round
# the macro, about 115 um, and read 440 to 490 ps of slew once extracted after the repair had passed
# them on their global-route parasitics (runs/2026-12-26-lane-mouth.rst, trial B). On trial B's
# tree stage the cut took the repair from 663 to 1,057 buffers (trial C).
estimate_parasitics -global_routing
repair_design_modes 30 80
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $lane_build/reports/5_route_congestion_design.rpt

# Setup and hold are repaired with 10 and 12 ps of margin: trial B's lane met +1.0 and +5.5 ps here
# and read -2.2 ps of setup at SS and -2.2 ps of hold at FF at its sign-off, and a lane's hold reads
# a few ps worse again in the flat timing of the top.
estimate_parasitics -global_routing
repair_timing_modes 12 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $lane_build/reports/5_route_congestion_timing.rpt

# Slew once more, then hold
# The timing repair's placement and reroute lengthen some nets: on the fifth clean run's routed lane a new global route
# found 16 slew violations and 68 wires over 80 um, among them the 8 pins that its sign-off read over the limit, up to
# 392 ps on global-route parasitics (runs/2026-12-27-lane-slew.rst). The hold pass after the new buffers keeps the margin.
estimate_parasitics -global_routing
repair_design_modes 30 80
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $lane_build/reports/5_route_congestion_slew.rpt
estimate_parasitics -global_routing
foreach mode {shift bist flow} {
    read_mode $mode
    repair_timing -hold -hold_margin 12 -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $lane_build/reports/5_route_congestion_hold.rpt

estimate_parasitics -global_routing
report_modes

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Antennas
repair_antennas
check_antennas

# Detailed route
# The last markers sit on the macros' pin edges and stand from about the twentieth iteration on,
# at over two minutes an iteration, so the router stops at 30 and the markers left stand open.
# Taking the wires off the marked nets and routing again restarted from 133 markers and ended
# with 29, against the 16 that the first run left. A marker report every five iterations shows
# where the markers stand while the router runs.
detailed_route -droute_end_iter 30 -verbose 1 -output_drc $lane_build/reports/5_route_drc.rpt \
    -drc_report_iter_step 5
check_antennas
report_design_area

write_db $lane_build/5_route.odb
