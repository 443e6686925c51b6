# Gcell columns that hold a lane's east or west edge, closed to M7 in the global route, for the top's route and ECO stages
#
# The lanes leave M7 free, so the global router counts a whole column of M7 in the gcell that holds a lane's edge,
# and turns nets there from M7 to M6, which is free only in the part of the column outside the lane. The detailed
# router must then put the via in that part, which was 0.036 um wide at the west column's west edges, 0.15 um at
# its east edges, 0.318 um at the east column's east edges and 0.438 um at its west edges. The route stage's
# markers stood at the first three edges and none at the fourth: V6 pads and M6 stubs up to 0.2 um inside a lane
# (runs/2026-12-26-top-edge-columns.rst). The floorplan now moves the west column one site west, which leaves
# 0.552, 0.204, 0.372 and 0.384 um outside. So the final route gets no M7 in those columns, and turns to M6 in
# columns wholly outside a lane. The grid is the one that the first route set. Where a reduction meets a gcell with
# no room left, the router wraps it round to the largest capacity (GRT-0113, GRT-0114, seen on the lane), so every
# full route stops on those warnings.
# The ECO stage's incremental global route closes them too: in the run on a copy of the fifth clean run's build its new
# net from a wire buffer to u_lane1/in_data[143] climbed to M7 at the pin's inner end, 0.3 um inside the lane, and
# kept 3 shorts with the lane on M4 to M6 through two more routes (runs/2026-12-27-signoff-run6.rst).
# Returns the number of columns closed.
proc close_lane_edge_columns {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "no gcell grid in the database, so the columns at the lanes' edges cannot be found"
    }
    set columns [$grid getGridX]
    if {[lindex $columns 0] != 0 ||
        [lindex $columns 1] != round(0.57 * [[ord::get_db_tech] getDbUnitsPerMicron])} {
        error "the global router's gcells do not start at 0 with 0.57 um, as the floorplan's lane edges assume"
    }
    set edge_columns 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_lane* [$inst getName]]} continue
        set box [$inst getBBox]
        foreach edge [list [$box xMin] [$box xMax]] {
            set left [lindex $columns 0]
            foreach x $columns {
                if {$x > $edge} break
                set left $x
            }
            set right [lindex $columns [expr {[lsearch -exact $columns $left] + 1}]]
            if {$left == $edge || $right eq ""} continue
            # The router adjusts only the gcells strictly between those that hold the region's corners: a region
            # inside one column changed nothing in a test on the lane. So the region reaches half a column into each
            # neighbour.
            set half [expr {($right - $left) / 2}]
            set_global_routing_region_adjustment [list [ord::dbu_to_microns [expr {$left - $half}]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [expr {$right + $half}]] \
                [ord::dbu_to_microns [$box yMax]]] -layer M7 -adjustment 1.0
            incr edge_columns
        }
    }
    puts "gcell columns at the lanes' east and west edges closed to M7 in the global route: $edge_columns"
    return $edge_columns
}
