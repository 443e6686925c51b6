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
# Every channel is at most 12 um wide: the west and south rings, the spine and the row channels. The rows of lanes
# reach the north edge of the core, and the east column is followed by the strip for merge and the output register.
set channel [expr {12 * $dbu}]
set strip [expr {24 * $dbu}]
set rows [expr {([llength $lanes] + 1) / 2}]

# The core stays one row inside the die, so that the outer rails and their vias are inside it too.
set row_height [$site getHeight]
set margin $row_height
set west_ring [expr {$channel / $grid_x * $grid_x}]
set south_ring [expr {$channel / $grid_y * $grid_y}]
set row_pitch [expr {($lane_height + $channel) / $grid_y * $grid_y}]
set east_column [expr {($west_ring + $lane_width + $channel) / $grid_x * $grid_x}]
set core_width [expr {($east_column + $lane_width + $strip - 2 * $margin + $grid_x - 1) / $grid_x * $grid_x}]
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
    set x [expr {$column == 0 ? $west_ring : $east_column}]
    set y [expr {$south_ring + $row * $row_pitch}]
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] \
        -orientation [expr {$column == 0 ? "R0" : "MY"}] -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    dict set lane_boxes $column $row [$inst getBBox]
}

# Rows, cut around the lanes, and well taps
set halo 0.54
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# Channels as placed
set lane_right [[dict get $lane_boxes 0 0] xMax]
set east_left [[dict get $lane_boxes 1 0] xMin]
set east_right [[dict get $lane_boxes 1 0] xMax]
puts [format "die %.3f x %.3f um" [microns $die_width] [microns $die_height]]
puts [format "west ring %.3f um, spine %.3f um, east strip %.3f um, south ring %.3f um" \
    [microns [[dict get $lane_boxes 0 0] xMin]] [microns [expr {$east_left - $lane_right}]] \
    [microns [expr {$die_width - $east_right}]] [microns [[dict get $lane_boxes 0 0] yMin]]]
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

# Input stream: west edge, centred on the middle row channel, two M4 tracks apart
set middle [expr {$rows / 2}]
set channel_low [[dict get $lane_boxes 0 [expr {$middle - 1}]] yMax]
set channel_high [[dict get $lane_boxes 0 $middle] yMin]
set input_centre [expr {($channel_low + $channel_high) / 2}]
set input_ports [concat [bus s_axis_tdata*] [bus s_axis_tkeep*] [bus s_axis_tid*] \
    s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready]
set input_pitch [expr {2 * [[$tech findLayer M4] getPitch]}]
set input_start [on_track [expr {$input_centre - [llength $input_ports] * $input_pitch / 2}] M4 y]
place_edge_pins $input_ports west M4 $input_start $input_pitch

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

# South edge: clock at the southwest corner, then reset and JTAG, then scan spread under the lanes
set m5_pitch [[$tech findLayer M5] getPitch]
place_edge_pins {clk rst_n} south M5 [on_track $dbu M5 x] [expr {2 * $dbu / $m5_pitch * $m5_pitch}]
place_edge_pins {tck tms tdi tdo trst_n} south M5 [on_track [expr {6 * $dbu}] M5 x] [expr {$dbu / $m5_pitch * $m5_pitch}]
set scan_ports [list scan_en]
foreach input [bus scan_in*] output [bus scan_out*] {
    lappend scan_ports $input $output
}
set scan_start [expr {$west_ring + 4 * $dbu}]
set scan_pitch [expr {($die_width - $strip - $scan_start) / [llength $scan_ports] / $m5_pitch * $m5_pitch}]
place_edge_pins $scan_ports south M5 [on_track $scan_start M5 x] $scan_pitch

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

# The stream ports belong to the units beside them.
set unit_of {}
foreach port [$block getBTerms] {
    switch -glob [$port getName] {
        s_axis_* { dict set unit_of [$port getName] u_ingress }
        m_axis_* { dict set unit_of [$port getName] u_merge }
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
        dict set unit_of [$inst getName] $unit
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

# Global placement keeps a group inside the bounding box of its region, so each fence is one rectangle. ingress
# takes the middle row channel from the west edge, beside its pins and on the way to dispatch. Spread up and down
# the west ring instead, it sent hundreds of nets over the lanes at global route. dispatch takes the spine around
# the centre crossing, where the broadcast bus turns up and down.
set channel_width [expr {$channel_high - $channel_low}]
set ingress_end [expr {min($lane_right - $channel, \
    $margin + int([unit_area u_ingress] / $utilization / $channel_width))}]
fence u_ingress [list [list $margin $channel_low $ingress_end $channel_high]]

set spine_width [expr {$east_left - $lane_right}]
set dispatch_height [expr {int([unit_area u_dispatch] / $utilization / $spine_width)}]
fence u_dispatch [list [list $lane_right [expr {$input_centre - $dispatch_height / 2}] \
    $east_left [expr {$input_centre + $dispatch_height / 2}]]]

# A column at the strip's inner edge stays outside the fence, for the buffers of nets that merge shares with the
# lanes, which would otherwise be left on the lanes.
set free_column [expr {40 * $grid_x}]
fence u_merge [list [list [expr {$east_right + $free_column}] $margin [expr {$die_width - $margin}] \
    [expr {$die_height - $margin}]]]

write_db $::env(TOP_BUILD)/2_floorplan.odb
