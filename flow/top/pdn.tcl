# Top power grid: rails and straps in the channels, M7 down to the lanes, M8 mesh and M9 bundles under the bumps

source flow/top/load.tcl
load_top $::env(TOP_BUILD)/2_scan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# Each rail has a bump every 50 um both ways, and the VSS array is offset from the VDD array by half a pitch. The
# arrays are centred on the die.
set bump_pitch 50.0
proc first_bump {length pitch} {
    set count [expr {int($length / ($pitch / 2))}]
    return [expr {($length - ($count - 1) * $pitch / 2) / 2}]
}
set bump_x [first_bump $die_width $bump_pitch]
set bump_y [first_bump $die_height $bump_pitch]

# Lane columns
# The drop analysis draws each lane's supply current at the middle of its M6 supply pins, so every lane column gets a
# VSS and a VDD strap on M7 right beside that line.
set lane_centres {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rdec_lane"} {
        continue
    }
    set pins [[$inst findITerm VDD] getBBox]
    set centre [expr {round(([$pins xMin] + [$pins xMax]) / 2.0) / double($dbu)}]
    if {[lsearch -real $lane_centres $centre] < 0} {
        lappend lane_centres $centre
    }
}
set lane_centres [lsort -real $lane_centres]
if {[llength $lane_centres] != 2} {
    error "expected two lane columns, found centres at $lane_centres"
}
set column_pitch [expr {[lindex $lane_centres 1] - [lindex $lane_centres 0]}]

define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails and channel straps
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513

# M7
# A strap every 5.4 um, VDD and VSS in turn, and a VSS and VDD pair on each lane column's centre line. The regular
# straps take the phase farthest from both pairs, so the two patterns keep apart.
set m7_width 0.544
set m7_pitch 10.8
set pair_spacing 0.072
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $pair_spacing -pitch $column_pitch \
    -offset [expr {[lindex $lane_centres 0] - ($m7_width + $pair_spacing) / 2 - $core_x}] -starts_with GROUND
set step [expr {$m7_pitch / 2}]
set phases [lsort -real [list [expr {fmod([lindex $lane_centres 0], $step)}] [expr {fmod([lindex $lane_centres 1], $step)}]]]
set arc [expr {[lindex $phases 1] - [lindex $phases 0]}]
if {$arc < $step / 2} {
    set phase [expr {fmod([lindex $phases 1] + ($step - $arc) / 2, $step)}]
} else {
    set phase [expr {[lindex $phases 0] + $arc / 2}]
}
if {$phase < $core_x} {
    set phase [expr {$phase + $step}]
}
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$step - $m7_width}] -pitch $m7_pitch \
    -offset [expr {$phase - $core_x}] -starts_with POWER

# M8 mesh
# M8 alone carries current across the lanes, so it is filled: 1.8 um straps 1 um apart, VDD and VSS in turn, below
# the layer's limit of 2 um.
set mesh_width 1.8
set mesh_gap 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_gap -pitch [expr {2 * ($mesh_width + $mesh_gap)}] \
    -offset [expr {$bump_y - $core_y}] -starts_with POWER

# M9 bundles
# Five straps under each bump column, all of the bump's rail, so that a bump pad lands on its own rail only. pdngen
# drops every second strap of a bundle whose straps are 1 to 2 um apart, so they keep 2.4 um.
set bundle_straps 5
set bundle_gap 2.4
for {set strap 0} {$strap < $bundle_straps} {incr strap} {
    set centre [expr {$bump_x + ($strap - ($bundle_straps - 1) / 2.0) * ($mesh_width + $bundle_gap)}]
    add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$bump_pitch / 2 - $mesh_width}] \
        -pitch $bump_pitch -offset [expr {$centre - $core_x}] -starts_with POWER
}

# Vias
# V6 and V8 arrays at the default pitch break the deck's cut spacing (45 nm on V6, and V8 in the GDS), so both
# get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lane supply pins
define_pdn_grid -name lanes -macro -cells rdec_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bump feed points
# A bump pad of 16 um lands on the M9 straps of its own rail beneath it. Each crossing of such a strap with an M8
# strap of the same rail under the pad is one feed point of the drop analysis.
set pad 16.0
proc strap_centres {net layer vertical} {
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            lappend centres [expr {$centre / 1000.0}]
        }
    }
    return [lsort -real -unique $centres]
}
set bumps [open $::env(TOP_BUILD)/bumps.csv w]
puts $bumps "bump,net,layer,x_um,y_um"
foreach {name offset} {VDD 0.0 VSS 0.5} {
    set net [$block findNet $name]
    set columns [strap_centres $net M9 1]
    set rows [strap_centres $net M8 0]
    for {set x [expr {$bump_x + $offset * $bump_pitch}]} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y [expr {$bump_y + $offset * $bump_pitch}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            set bump [format "%s_%.0f_%.0f" $name $x $y]
            set feeds 0
            foreach column $columns {
                if {abs($column - $x) > $pad / 2} {
                    continue
                }
                foreach row $rows {
                    if {abs($row - $y) <= $pad / 2} {
                        puts $bumps [format "%s,%s,M9,%.3f,%.3f" $bump $name $column $row]
                        incr feeds
                    }
                }
            }
            if {$feeds == 0} {
                error "bump $bump has no $name strap crossing under its pad"
            }
        }
    }
}
close $bumps

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/2_pdn.odb
