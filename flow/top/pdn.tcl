# Top power grid: rails and straps in the channels, M7 down to the lanes, M8 mesh, M9 under one bump array of both rails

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
# Both rails share one array at the package's 50 um pitch, centred on the die and at least a quarter pitch inside its
# edges. VDD takes the sites whose column and row numbers add up to an even number and VSS the others. Every bump
# column then holds bumps of both rails, so M8 never carries a lane's current past the next column. With whole
# columns of one rail, that rail's columns would stand 100 um apart.
set bump_pitch 50.0
set bump_edge [expr {$bump_pitch / 4}]
proc bump_sites {length pitch edge} {
    set count [expr {int(($length - 2 * $edge) / $pitch) + 1}]
    set first [expr {($length - ($count - 1) * $pitch) / 2}]
    set sites {}
    for {set index 0} {$index < $count} {incr index} {
        lappend sites [expr {$first + $index * $pitch}]
    }
    return $sites
}
set bump_columns [bump_sites $die_width $bump_pitch $bump_edge]
set bump_rows [bump_sites $die_height $bump_pitch $bump_edge]
set bumps {}
for {set column 0} {$column < [llength $bump_columns]} {incr column} {
    for {set row 0} {$row < [llength $bump_rows]} {incr row} {
        lappend bumps [expr {($column + $row) % 2 ? "VSS" : "VDD"}] \
            [lindex $bump_columns $column] [lindex $bump_rows $row]
    }
}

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
# the layer's limit of 2 um. A VDD strap runs through the first bump row, and the mesh starts a whole pitch below it
# where the core allows, so the pads of that row have straps of their rail on both sides of their centre.
set mesh_width 1.8
set mesh_gap 1.0
set mesh_pitch [expr {2 * ($mesh_width + $mesh_gap)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset [expr {fmod([lindex $bump_rows 0] - $core_y, $mesh_pitch)}] -starts_with POWER

# M9 between the bump columns
# Ten straps in each gap between two bump columns, VDD and VSS in turn, carry both rails north and south past the
# bumps of the other rail, and keep 2.2 um from the straps under the pads. Each gap is one call: pdngen drops a strap
# that stands 1 to 2 um from a strap of an earlier call.
set gap_pairs 5
foreach x [lrange $bump_columns 0 end-1] {
    set first [expr {$x + $bump_pitch / 2 - ($gap_pairs - 0.5) * $mesh_pitch / 2}]
    add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
        -offset [expr {$first - $core_x}] -number_of_straps $gap_pairs -starts_with POWER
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

# M9 under the bumps
# A bump column holds bumps of both rails, so no strap can run its whole length. Each bump gets seven straps of its own
# rail instead, 18.6 um wide and 2.4 um short of its neighbours' at either end, with V8 arrays onto every M8 strap of
# that rail which they cover. pdngen cannot cut a strap by net, so these are drawn here, with the via that pdngen
# made for the same crossing in the gaps, and added to the rail's M9 pin.
set pad 16.0
set piece_offsets {-8.4 -5.6 -2.8 0.0 2.8 5.6 8.4}
set piece_reach [expr {$bump_pitch / 2 - 1.2}]
set m9 [[ord::get_db_tech] findLayer M9]
set core_top [expr {double([$core yMax]) / $dbu}]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}
proc units {value} {
    return [expr {round($value * $::dbu)}]
}

proc rail_shapes {net layer} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
            }
        }
    }
    return $boxes
}

# pdngen ends each M8 strap at its last via, which can fall short of the outer straps under the edge bumps, so the
# M8 straps are drawn out to cover them.
set piece_half [expr {[lindex $piece_offsets end] + $mesh_width / 2}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set xs [lmap {rail x y} $bumps {expr {$rail eq $name ? $x : [continue]}}]
    set reach_left [units [expr {[tcl::mathfunc::min {*}$xs] - $piece_half}]]
    set reach_right [units [expr {[tcl::mathfunc::max {*}$xs] + $piece_half}]]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            if {[$box xMin] > $reach_left || [$box xMax] < $reach_right} {
                set layer [$box getTechLayer]
                set strap [list [expr {min([$box xMin], $reach_left)}] [$box yMin] [expr {max([$box xMax], $reach_right)}] [$box yMax]]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer {*}$strap STRIPE
            }
        }
    }

    set template ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set via [$box getBlockVia]
            if {[$box isVia] && $via ne "NULL" && [[$via getBottomLayer] getName] eq "M8"
                    && [$box getDX] == [units $mesh_width] && [$box getDY] == [units $mesh_width]} {
                set template $via
                break
            }
        }
        if {$template ne ""} {
            break
        }
    }
    if {$template eq ""} {
        error "no V8 array of a full M8 and M9 crossing on $name to copy under the bumps"
    }
    dict set rails $name [dict create via $template swire [odb::dbSWire_create $net ROUTED] \
        pin [lindex [[lindex [$net getBTerms] 0] getBPins] 0] \
        rows [lmap box [rail_shapes $net M8] {lmap value $box {units $value}}]]
}

foreach {name x y} $bumps {
    set rail [dict get $rails $name]
    set bottom [expr {max($y - $piece_reach, $core_y)}]
    set top [expr {min($y + $piece_reach, $core_top)}]
    foreach offset $piece_offsets {
        set centre [expr {$x + $offset}]
        set box [list [units [expr {$centre - $mesh_width / 2}]] [units $bottom] \
            [units [expr {$centre + $mesh_width / 2}]] [units $top]]
        lassign $box strap_left strap_bottom strap_right strap_top
        odb::dbSBox_create [dict get $rail swire] $m9 {*}$box STRIPE
        odb::dbBox_create [dict get $rail pin] $m9 {*}$box
        foreach row [dict get $rail rows] {
            lassign $row left low right high
            if {$low >= $strap_bottom && $high <= $strap_top && $left <= $strap_left && $right >= $strap_right} {
                odb::dbSBox_create [dict get $rail swire] [dict get $rail via] [units $centre] \
                    [expr {($low + $high) / 2}] STRIPE
            }
        }
    }
}

# Bump feed points
# A 16 um pad lands on the M9 straps beneath it, which must all be of its own rail. Each crossing of such a strap
# with an M8 strap of the same rail under the pad is one feed point of the drop analysis.
proc inside {x y box} {
    lassign $box left bottom right top
    return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}
foreach name {VDD VSS} {
    dict set straps $name M9 [rail_shapes [$block findNet $name] M9]
    dict set straps $name M8 [rail_shapes [$block findNet $name] M8]
}
set csv [open $::env(TOP_BUILD)/bumps.csv w]
puts $csv "bump,net,layer,x_um,y_um"
foreach {name x y} $bumps {
    set other [expr {$name eq "VDD" ? "VSS" : "VDD"}]
    set bump [format "%s_%.0f_%.0f" $name $x $y]
    set pad_box [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]]
    foreach box [dict get $straps $other M9] {
        lassign $box left bottom right top
        if {$left < [lindex $pad_box 2] && $right > [lindex $pad_box 0] && $bottom < [lindex $pad_box 3] && $top > [lindex $pad_box 1]} {
            error "bump $bump lands on an M9 strap of $other at x [format %.3f $left] to [format %.3f $right]"
        }
    }
    set feeds {}
    foreach column [dict get $straps $name M9] {
        set strap_x [expr {([lindex $column 0] + [lindex $column 2]) / 2}]
        if {abs([units $strap_x] - [units $x]) > [units [expr {$pad / 2}]]} {
            continue
        }
        foreach row [dict get $straps $name M8] {
            set strap_y [expr {([lindex $row 1] + [lindex $row 3]) / 2}]
            if {abs([units $strap_y] - [units $y]) <= [units [expr {$pad / 2}]]
                    && [inside $strap_x $strap_y $column] && [inside $strap_x $strap_y $row]} {
                lappend feeds [format "%s,%s,M9,%.3f,%.3f" $bump $name $strap_x $strap_y]
            }
        }
    }
    if {![llength $feeds]} {
        error "bump $bump has no $name strap crossing under its pad"
    }
    puts $csv [join [lsort -unique $feeds] \n]
}
close $csv

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/2_pdn.odb
