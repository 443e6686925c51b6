# Top floorplan: two columns of lanes around a vertical spine, merge in a strip along the east edge

source flow/top/load.tcl
load_top $::env(TOP_BUILD)/1_synth.v

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc lcm {a b} {
    set x $a
    set y $b
    while {$y} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [expr {$a / $x * $b}]
}

# Lanes and their grid
# A lane's origin sits on every pitch of the layers that its pins use (M4 signals, M6 supplies), so its pins land on
# our tracks in both orientations. Across the rows it sits on the site grid, so our rows end flush with it.
set lane_master [[ord::get_db] findMaster rdec_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set lanes [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[$inst getMaster] eq $lane_master ? [$inst getName] : [continue]}
}]]

set pin_layers {}
foreach mterm [$lane_master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            dict set pin_layers [[$shape getTechLayer] getName] 1
        }
    }
}
set grid_y 1
foreach name [dict keys $pin_layers] {
    set layer [$tech findLayer $name]
    if {[$layer getDirection] ne "HORIZONTAL"} {
        error "lane pins on [$layer getName], which is not a horizontal layer"
    }
    set grid_y [lcm $grid_y [$layer getPitch]]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set grid_x [$site getWidth]

# Outline
# Every channel between lanes is at most 12 um wide: the spine, the row channels and the south ring. The rows of
# lanes reach the north edge of the core. A strip of 24 um along the west edge holds the ingress and the dispatch
# beside the input pins, and one of 44 um along the east edge holds merge and the output register. At 24 um the
# merge's gather from the eight row links overflowed the vertical tracks. At 32 um the strip held 33,376 cells at 71%
# of its area after the repairs at global route, and the detailed route stopped converging there (5,929 markers after
# 8 iterations, all but 22 of them in the strip, most where the lowest row channel meets it); 44 um brings the strip
# near the 52 to 56% at which the lanes route.
set channel [expr {12 * $dbu}]
set west_width [expr {24 * $dbu}]
set east_width [expr {44 * $dbu}]
set rows [expr {([llength $lanes] + 1) / 2}]

# The core stays one row inside the die, so that the outer rails and their vias are inside it too.
set row_height [$site getHeight]
set margin $row_height
set west_strip [expr {$west_width / $grid_x * $grid_x}]
# The global router's gcells are 0.57 um wide (15 M2 pitches) from the die's origin, and the lanes obstruct M1 to M6.
# At 23.976 um the west column's west edge lay 0.036 um east of a gcell boundary, so that column was almost all lane,
# and the router still gave it tracks on M2 to M6; the fourth clean run's route left its only two markers there, on
# M2 and M6 against u_lane1's edge (runs/2026-12-27-signoff-run4.rst). An edge less than half a gcell east of a
# boundary therefore moves west onto the site grid at or below that boundary, where the column west of it is almost
# all free and the one east of it all lane. The route stage checks the router's grid against this width.
set gcell_width [expr {round(0.57 * $dbu)}]
set sliver [expr {$west_strip % $gcell_width}]
if {$sliver > 0 && $sliver < $gcell_width / 2} {
    set west_strip [expr {($west_strip - $sliver) / $grid_x * $grid_x}]
}
set south_ring [expr {$channel / $grid_y * $grid_y}]
set row_pitch [expr {($lane_height + $channel) / $grid_y * $grid_y}]
set east_column [expr {($west_strip + $lane_width + $channel) / $grid_x * $grid_x}]
set core_width [expr {($east_column + $lane_width + $east_width - 2 * $margin + $grid_x - 1) / $grid_x * $grid_x}]
set lane_top [expr {$south_ring + ($rows - 1) * $row_pitch + $lane_height}]
set core_height [expr {($lane_top - $margin + $row_height - 1) / $row_height * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list [microns $margin] [microns $margin] \
        [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Lane placement
# The west column is R0 and the east column MY, so that every lane's port edge faces the spine. Lanes are numbered
# up the west column, then up the east column.
set lane_boxes {}
foreach name $lanes {
    set index [lsearch -exact $lanes $name]
    set column [expr {$index / $rows}]
    set row [expr {$index % $rows}]
    set x [expr {$column == 0 ? $west_strip : $east_column}]
    set y [expr {$south_ring + $row * $row_pitch}]
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] \
        -orientation [expr {$column == 0 ? "R0" : "MY"}] -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    dict set lane_boxes $column $row [$inst getBBox]
}

# Rows, cut around the lanes
set halo 0.54
cut_rows -halo_width_x $halo -halo_width_y $halo

# Mouths of the row channels at the merge strip
# The lanes' abstract closes their whole outline, so every net between the lanes' rows and the merge strip enters the
# strip at the east end of a row channel or of the south ring. The placer spilled about 250 of the strip's own
# repeaters, every pin of them in the strip, into those ends, each of them taking two more nets through the mouth,
# and the first global route overflowed there. The last 12 um of each channel therefore has no rows, which also keeps
# the rails off its M1 and M2.
set mouth [expr {12 * $dbu}]
set mouths {}
set below $margin
for {set row 0} {$row < $rows} {incr row} {
    set box [dict get $lane_boxes 1 $row]
    lappend mouths [list [expr {[$box xMax] - $mouth}] $below [$box xMax] [$box yMin]]
    set below [$box yMax]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach area $mouths {
        lassign $area left bottom right top
        if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMax] <= $left || [$box xMin] >= $right} continue
        lassign [$row getOrigin] x y
        set step [$row getSpacing]
        set fields [list [$row getSite] [$row getOrient] [$row getDirection]]
        set name [$row getName]
        set west_sites [expr {max(0, ($left - $x) / $step)}]
        set east_x [expr {max($x, $x + ($right - $x + $step - 1) / $step * $step)}]
        set east_sites [expr {[$row getSiteCount] - ($east_x - $x) / $step}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west [lindex $fields 0] $x $y [lindex $fields 1] [lindex $fields 2] \
                $west_sites $step
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east [lindex $fields 0] $east_x $y [lindex $fields 1] [lindex $fields 2] \
                $east_sites $step
        }
        break
    }
}

# Well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Channels as placed
set lane_right [[dict get $lane_boxes 0 0] xMax]
set east_left [[dict get $lane_boxes 1 0] xMin]
set east_right [[dict get $lane_boxes 1 0] xMax]
puts [format "die %.3f x %.3f um" [microns $die_width] [microns $die_height]]
puts [format "west strip %.3f um, spine %.3f um, east strip %.3f um, south ring %.3f um" \
    [microns [[dict get $lane_boxes 0 0] xMin]] [microns [expr {$east_left - $lane_right}]] \
    [microns [expr {$die_width - $east_right}]] [microns [[dict get $lane_boxes 0 0] yMin]]]
foreach column {0 1} {
    set box [dict get $lane_boxes $column 0]
    puts [format "lane column %d: %.3f um of the gcell at its west edge and %.3f um at its east edge lie outside it" \
        $column [microns [expr {[$box xMin] % $gcell_width}]] \
        [microns [expr {($gcell_width - [$box xMax] % $gcell_width) % $gcell_width}]]]
}
for {set row 1} {$row < $rows} {incr row} {
    set below [dict get $lane_boxes 0 [expr {$row - 1}]]
    set above [dict get $lane_boxes 0 $row]
    puts [format "row channel %d: %.3f um" $row [microns [expr {[$above yMin] - [$below yMax]}]]]
}

# Lane pins on our tracks
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_origin [lindex [$m4_grid getGridPatternY 0] 0]
set m4_step [lindex [$m4_grid getGridPatternY 0] 2]
set off_track 0
foreach name $lanes {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $m4_origin) % $m4_step} {
            incr off_track
        }
    }
}
puts "lane pins off the M4 tracks: $off_track"

# Pins
# Each group is laid out in order along its edge, a track pitch apart or spread over the edge.
proc place_edge_pins {ports edge layer_name start pitch} {
    global tech dbu die_width
    set layer [$tech findLayer $layer_name]
    set width [$layer getWidth]
    set length [expr {6 * [$layer getPitch]}]
    set position $start
    foreach port $ports {
        switch $edge {
            west  { set location [list [expr {$length / 2}] $position] }
            east  { set location [list [expr {$die_width - $length / 2}] $position] }
            south { set location [list $position [expr {$length / 2}]] }
        }
        if {$edge eq "south"} {
            set size [list $width $length]
        } else {
            set size [list $length $width]
        }
        place_pin -pin_name $port -layer $layer_name -force_to_die_boundary \
            -location [lmap value $location {expr {double($value) / $dbu}}] \
            -pin_size [lmap value $size {expr {double($value) / $dbu}}]
        set position [expr {$position + $pitch}]
    }
}

proc bus {name} {
    return [lsort -dictionary [lmap port [get_ports $name] {get_name $port}]]
}

proc on_track {value layer_name direction} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set pattern [expr {$direction eq "y" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    lassign $pattern origin count step
    return [expr {$origin + ($value - $origin) / $step * $step}]
}

set middle [expr {$rows / 2}]
set channel_low [[dict get $lane_boxes 0 [expr {$middle - 1}]] yMax]
set channel_high [[dict get $lane_boxes 0 $middle] yMin]
set input_centre [expr {($channel_low + $channel_high) / 2}]

# Output stream: east edge, spread over its height, slots 0 to 3 below the beat controls and 4 to 7 above
set output_ports {}
for {set slot 0} {$slot < 8} {incr slot} {
    if {$slot == 4} {
        lappend output_ports m_axis_tvalid m_axis_tready m_axis_tlast {*}[bus m_axis_tuser*]
    }
    for {set bit [expr {64 * $slot}]} {$bit < 64 * ($slot + 1)} {incr bit} {
        lappend output_ports "m_axis_tdata\[$bit\]"
    }
    for {set bit [expr {8 * $slot}]} {$bit < 8 * ($slot + 1)} {incr bit} {
        lappend output_ports "m_axis_tkeep\[$bit\]"
    }
}
set m4_pitch [[$tech findLayer M4] getPitch]
set output_pitch [expr {($die_height - 2 * $dbu) / [llength $output_ports] / $m4_pitch * $m4_pitch}]
set output_start [on_track [expr {($die_height - ([llength $output_ports] - 1) * $output_pitch) / 2}] M4 y]
place_edge_pins $output_ports east M4 $output_start $output_pitch

# South edge: clock at the southwest corner, then reset and JTAG. The lanes' chains leave their lanes at the spine,
# so their pins sit at the spine's south end, two M5 tracks apart. The top's own chains and scan_en are spread
# under the lanes.
set m5_pitch [[$tech findLayer M5] getPitch]
place_edge_pins {clk rst_n} south M5 [on_track $dbu M5 x] [expr {2 * $dbu / $m5_pitch * $m5_pitch}]
place_edge_pins {tck tms tdi tdo trst_n} south M5 [on_track [expr {6 * $dbu}] M5 x] [expr {$dbu / $m5_pitch * $m5_pitch}]

set lane_chains [expr {4 * [llength $lanes]}]
set lane_scan_ports {}
set top_scan_ports [list scan_en]
foreach input [bus scan_in*] output [bus scan_out*] {
    regexp {\[([0-9]+)\]} $input -> bit
    if {$bit < $lane_chains} {
        lappend lane_scan_ports $input $output
    } else {
        lappend top_scan_ports $input $output
    }
}
set spine_centre [expr {($lane_right + $east_left) / 2}]
set lane_scan_pitch [expr {2 * $m5_pitch}]
set lane_scan_start [expr {$spine_centre - ([llength $lane_scan_ports] - 1) * $lane_scan_pitch / 2}]
place_edge_pins $lane_scan_ports south M5 [on_track $lane_scan_start M5 x] $lane_scan_pitch

set scan_start [expr {$west_strip + 4 * $dbu}]
set scan_pitch [expr {($die_width - $east_width - $scan_start) / [llength $top_scan_ports] / $m5_pitch * $m5_pitch}]
set position $scan_start
foreach port $top_scan_ports {
    if {abs($position - $spine_centre) < $channel} {
        set position [expr {$position + 2 * $channel}]
    }
    place_edge_pins [list $port] south M5 [on_track $position M5 x] $scan_pitch
    set position [expr {$position + $scan_pitch}]
}

# Unit regions
# Flat synthesis keeps a unit's name only on its registers and instantiated cells. A gate joins a unit when
# everything that it drives belongs to that unit, so each unit takes the logic cones in front of its registers and
# shared gates stay free.
proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend drivers [$driver getInst]
        }
    }
    return $drivers
}

proc load_unit {inst} {
    global unit_of
    set units {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach port [$net getBTerms] {
            set name [$port getName]
            if {![dict exists $unit_of $name]} {
                return ""
            }
            dict set units [dict get $unit_of $name] 1
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set name [[$load getInst] getName]
            if {![dict exists $unit_of $name]} {
                return ""
            }
            dict set units [dict get $unit_of $name] 1
        }
    }
    return [expr {[dict size $units] == 1 ? [dict keys $units] : ""}]
}

# ingress and dispatch share the west strip and merge has the east strip, so each strip's region takes its units'
# registers and the logic cones in front of them.
set strip_of {u_ingress west u_dispatch west u_merge east}

# The stream ports belong to the units beside them.
set unit_of {}
foreach port [$block getBTerms] {
    switch -glob [$port getName] {
        s_axis_* { dict set unit_of [$port getName] west }
        m_axis_* { dict set unit_of [$port getName] east }
    }
}
set pending {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[dict exists $unit_of [$port getName]] && [$net getFirstOutput] ne "NULL"} {
        lappend pending [[$net getFirstOutput] getInst]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(u_ingress|u_dispatch|u_merge)\.} [$inst getName] -> unit]} {
        dict set unit_of [$inst getName] [dict get $strip_of $unit]
        lappend pending {*}[input_drivers $inst]
    }
}
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[dict exists $unit_of [$inst getName]] || [$inst isBlock] || [$inst getPlacementStatus] ne "NONE"} continue
    set unit [load_unit $inst]
    if {$unit ne ""} {
        dict set unit_of [$inst getName] $unit
        lappend pending {*}[input_drivers $inst]
    }
}

proc unit_cells {unit} {
    global block unit_of
    return [lmap inst [$block getInsts] {
        expr {[dict exists $unit_of [$inst getName]] && [dict get $unit_of [$inst getName]] eq $unit ? $inst : [continue]}
    }]
}

proc unit_area {unit} {
    set area 0.0
    foreach inst [unit_cells $unit] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc fence {unit boxes} {
    global block dbu
    set region [odb::dbRegion_create $block $unit]
    $region setRegionType EXCLUSIVE
    set area 0.0
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
        lassign $box x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
    }
    set group [odb::dbGroup_create $region $unit]
    set cells [unit_cells $unit]
    foreach inst $cells {
        $group addInst $inst
    }
    puts [format "region %s: %d cells, %.0f um2 of cells in %.0f um2" $unit [llength $cells] \
        [expr {[unit_area $unit] / $dbu / $dbu}] [expr {$area / $dbu / $dbu}]]
}

set utilization 0.5

# Global placement keeps a group inside the bounding box of its region, so each fence is one rectangle. ingress and
# dispatch take a band of the west strip centred on the middle row channel, beside the input pins, and the
# registered broadcast bus leaves it east along that channel to the spine. With ingress laid along the channel and
# dispatch at the centre crossing, about 630 nets crossed the channel's mouth against about 740 tracks, and
# global routing overflowed there.
set band_width [expr {[[dict get $lane_boxes 0 0] xMin] - $margin}]
set west_height [expr {int([unit_area west] / $utilization / $band_width)}]
set west_low [expr {$input_centre - $west_height / 2}]
set west_high [expr {$input_centre + $west_height / 2}]
fence west [list [list $margin $west_low [expr {$margin + $band_width}] $west_high]]

# A column at the strip's inner edge stays outside the fence, for the buffers of nets that merge shares with the
# lanes, which would otherwise be left on the lanes.
set free_column [expr {40 * $grid_x}]
fence east [list [list [expr {$east_right + $free_column}] $margin [expr {$die_width - $margin}] \
    [expr {$die_height - $margin}]]]

# Input stream: west edge, spread evenly over the west band
set input_ports [concat [bus s_axis_tdata*] [bus s_axis_tkeep*] [bus s_axis_tid*] \
    s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready]
set m4_pitch [[$tech findLayer M4] getPitch]
set input_pitch [expr {$west_height / [llength $input_ports] / $m4_pitch * $m4_pitch}]
set input_start [on_track [expr {$input_centre - ([llength $input_ports] - 1) * $input_pitch / 2}] M4 y]
place_edge_pins $input_ports west M4 $input_start $input_pitch

write_db $::env(TOP_BUILD)/2_floorplan.odb
