# Lane floorplan: outline, macro row, rows and taps, ports

set lane_input 1_synth
source flow/lane/setup.tcl
set block [ord::get_db_block]
set report [open $lane_build/reports/2_floorplan.rpt w]

# Core size
# Standard cells and macros fill 52% of the core after synthesis, in a 2.5:1 rectangle. The
# height is a whole number of rows, the width a whole number of 0.432 um (site, M3 and M5 pitch).
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / 0.52}]
set height [expr {ceil(sqrt($core_area / 2.5) / 0.27) * 0.27}]
set width [expr {ceil($core_area / $height / 0.432) * 0.432}]

# The core stands 2 rows and 16 sites inside the die, so the outer M1 rails can take their vias
# to M5 inside the outline.
set margin_x 0.864
set margin_y 0.54
set core_x [expr {$margin_x + $width}]
set core_y [expr {$margin_y + $height}]
set die_x [expr {$core_x + $margin_x}]
set die_y [expr {$core_y + $margin_y}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_x $die_y] \
    -core_area [list $margin_x $margin_y $core_x $core_y]
source $kit/openRoad/make_tracks.tcl

puts $report [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $width $height $die_x $die_y]

# Macros
# The six SRAMs are found by master and by the wrapper instance that holds them.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match fakeram* [$master getName]]
        && [regexp {^(u_[a-z0-9]+)[./]u_macro$} [$inst getName] -> unit]} {
        dict set macros $unit $inst
    }
}
foreach unit {u_bank0 u_bank1 u_program u_default u_row0 u_row1} {
    if {![dict exists $macros $unit]} {
        error "no SRAM found under $unit"
    }
}

# Macro row
# Along the south edge, west to east: banks, then program store and default table, then row
# buffers next to the ports. The kit's SRAMs have every pin on their west edge, so the west
# macro of each pair is mirrored (MY) and both pin edges face the channel between them. The
# back edges of neighbouring pairs abut, which leaves no rows between them.
# Each macro's corner is on a 0.432 um grid in x (site, M3 and M5 pitch), and in y on the first
# multiple of the M4 pitch in the core, so its pins sit on M4 tracks.
proc place_on_grid {inst x orientation} {
    set x [expr {ceil($x / 0.432 - 1e-6) * 0.432}]
    set y [expr {ceil($::margin_y / 0.048 - 1e-6) * 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    return [ord::dbu_to_microns [[$inst getBBox] xMax]]
}

# The row buffers' channel is half as wide again as the others. Its macros' write data, read
# data and the row buffers' bypass registers turn east at its mouth into the band, where the
# row link runs to the ports; at 10.8 um the detailed route of the frozen RTL's lane kept
# nearly all its markers there through 30 iterations (3 h 30 min,
# runs/2026-12-26-lane-build.rst). u_row1 had 47 um of free
# core to its east, so the die does not change.
set x $margin_x
foreach {west east channel} {u_bank0 u_bank1 10.8 u_program u_default 10.8 u_row0 u_row1 16.2} {
    set x [place_on_grid [dict get $macros $west] $x MY]
    set x [place_on_grid [dict get $macros $east] [expr {$x + $channel}] R0]
}

# Every macro pin must sit on an M4 track
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [lindex [$m4_tracks getGridPatternY 0] 2]
set m4_origin [lindex [$m4_tracks getGridPatternY 0] 0]
foreach unit [dict keys $macros] {
    set inst [dict get $macros $unit]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        if {($pin_y - $m4_origin) % $m4_pitch != 0} {
            incr off_track
        }
    }
    puts $report [format "%-10s %-16s %-3s at %8.3f %7.3f  pins off the M4 grid %d" $unit \
        [[$inst getMaster] getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $off_track]
}

# Rows and taps
# The halo keeps rows 1.5 um from the pin edges (room for the pin vias) and 1 um above the
# macros. Rows under 5.4 um are dropped, so no short row stands beside a macro.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.5 \
    -halo_width_y 1.0 \
    -row_min_width 5.4

# Ports
# Every port is on the east edge, which faces the spine in the top, on M4 at every second track:
# clk at the middle, the broadcast link above it, then down from the middle the reset, the row
# link, BIST and the test ports.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# A pin's location is its centre, so each 0.24 um pin is centred 0.12 um inside the edge.
proc place_ports {names y} {
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list [expr {$::die_x - 0.120}] $y] -pin_size {0.240 0.024}
        set y [expr {$y + 0.096}]
    }
}

set pin_step 0.096
set middle [expr {0.012 + round(($die_y / 2 - 0.012) / 0.048) * 0.048}]
set broadcast [port_names {in_valid in_kind* in_bank out_credit in_end_valid in_end_bank in_end_data* in_data*}]
set row_link [port_names {out_valid out_end out_null out_row_start out_done out_done_bank in_credit out_data*}]
set bist [port_names {bist_start bist_done bist_fail bist_macro* bist_addr*}]
set test [port_names {test_mode bist_mode scan_en scan_in* scan_out*}]

place_ports clk $middle
place_ports rst_n [expr {$middle - 0.384}]
place_ports $broadcast [expr {$middle + 0.960}]
set y [expr {$middle - 0.960 - [llength $row_link] * $pin_step}]
place_ports $row_link $y
set y [expr {$y - 0.960 - [llength $bist] * $pin_step}]
place_ports $bist $y
set y [expr {$y - 0.960 - [llength $test] * $pin_step}]
place_ports $test $y

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed
    }
}
puts $report [format "ports placed %d of %d, east edge from y %.3f to %.3f" $placed [llength [$block getBTerms]] \
    $y [expr {$middle + 0.960 + [llength $broadcast] * $pin_step}]]

# Summary
set rows [llength [$block getRows]]
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
        incr taps
    }
}
puts $report "rows $rows, taps and end caps $taps"
puts $report [format "utilization %.1f%% (cells and macros over the core)" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
close $report

write_db $lane_build/2_floorplan.odb
