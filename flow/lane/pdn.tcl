# Lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

set lane_input 2_scan
source flow/lane/setup.tcl
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps become the lane's supply pins, where the top's M7 straps land. M5 straps cross
# the macros and meet their M4 supply rails; M5 to M6 vias need no cut pitch (V5 spacing 33 nm
# in the deck, 34 nm in the LEF).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M2 rails over the M1 rails halve the static drop in the logic band above the macros, where the
# M1 rails alone carried the current between straps. They take the M2 track on each row edge.
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pair (0.336 um wide) goes where it stands furthest from every macro's pin edge: a strap
# beside a pin edge, with its via stack to each M1 rail above the macro,
# leaves the channel's wires no way round the macro's corner (detailed routing of an earlier
# grid, with the pair's first strap centred 0.3 um into the core, kept five spacing and short
# markers there through thirty iterations).
proc pin_edges {block} {
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend edges [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    }
    return $edges
}
# All lengths in nm here
set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set core_x [expr {[[$block getCoreArea] xMin] / $nm}]
set best_offset 0
set best_clearance -1
# Each strap's centre is on an M1 track (9 nm and a multiple of 36 nm from the core's edge), so
# the V1 cuts of its via stacks line up with the router's pin vias. Cuts 3 and 15 nm off that
# grid stood 27 nm corner to corner from a pin via on the next track above a rail (V1.S.3).
for {set step 0} {$step < 150} {incr step} {
    # The offset is the first strap's centre from the core's edge; the pair spans 60 nm left
    # of it to 276 nm right of it
    set offset [expr {9 + $step * 36}]
    set clearance 5400
    foreach edge [pin_edges $block] {
        set from_pair [expr {round($edge / $nm - $core_x - $offset + 60) % 5400}]
        set gap [expr {$from_pair <= 336 ? 0 : min($from_pair - 336, 5400 - $from_pair)}]
        set clearance [expr {min($clearance, $gap)}]
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set best_offset $offset
    }
}
puts "M5 strap offset [expr {$best_offset / 1000.0}] um, [expr {$best_clearance / 1000.0}] um from the nearest macro pin edge"
if {$best_clearance < 800} {
    error "no M5 strap offset keeps 0.8 um from every macro pin edge"
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 \
    -offset [expr {$best_offset / 1000.0}]
# Rows that start beside a macro's back edge
# The pairs above keep clear of the pin edges, and east of u_row1 the first of them stood 0.3 um west of where the
# rows start, beside the macro's back edge, with only its M6 vias; the rails then drew on the next pair, 5 um east,
# and the lane's worst VSS drop, 0.635%, was at a clock buffer on that stretch (runs/2026-12-26-lane-mouth.rst). So
# such rows get a pair of their own, its first strap 300 nm inside them: with 50 nm, pdngen dropped that strap
# beside the periodic pair's VDD strap. Only the R0 macros' back edges (east) can have rows beside them here; an MY
# macro's back edge abuts its neighbour or the core's edge, and a floorplan where it does not stops the stage.
set row_ends {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} continue
        if {[$inst getOrient] eq "MY"} {
            if {[$row_box xMax] < [$box xMin] && [$box xMin] - [$row_box xMax] < [ord::microns_to_dbu 2.5]} {
                error "rows end beside the back edge of [$inst getName], which has no M5 pair of its own"
            }
        } elseif {[$row_box xMin] > [$box xMax] && [$row_box xMin] - [$box xMax] < [ord::microns_to_dbu 2.5]} {
            dict set row_ends [$inst getName] [$row_box xMin]
        }
    }
}
dict for {name row_start} $row_ends {
    # The first strap reaches 60 nm left of the pair's offset
    set step [expr {int(ceil(($row_start / $nm - $core_x + 60 + 300 - 9) / 36.0))}]
    set offset [expr {9 + $step * 36}]
    puts "M5 pair at the start of the rows east of $name: [expr {($core_x + $offset) / 1000.0}] um"
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 5.4 \
        -offset [expr {$offset / 1000.0}] -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macros, in their two orientations
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.5 1.0 1.5 1.0} \
    -cells {fakeram_256x64 fakeram7_256x32}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Report
set report [open $lane_build/reports/2_pdn.rpt w]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            incr pins [llength [$bpin getBoxes]]
        }
    }
    set check [expr {[catch {check_power_grid -net $name} message] ? "fails: $message" : "passes"}]
    puts $report "$name: [llength [$net getITerms]] supply pins of instances, $pins pin shapes, check_power_grid $check"
}
close $report

write_db $lane_build/2_pdn.odb
