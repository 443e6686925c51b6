# Lane routing, second stage: the M5 tracks beside the macros' side edges closed, and the nets that used them routed
# again, every other wire kept
#
# Every macro's west edge lies 36 nm east of an M5 track (the macros stand at x = 864 nm + k * 48 nm, the M5 tracks at
# 12 nm + k * 48 nm), and every east edge 44 nm west of one. A via from M4 to M5 on the west track puts its M4 end 13 nm
# from the macro's M4 obstruction, which breaks the M4 spacing and end-of-line rules. The detailed router leaves such a
# via in place through its thirty iterations: the ninth layout's route ended with one at u_row1's west edge
# (result_value[30], y 38.016 um) and the tenth's with another (result_value[41], y 34.236 um), 2 violations each. The
# route stage's M3 strips do the same for the last M3 track. Here an M5 strip closes each side edge's M5 track that
# lies within 40 nm of the edge, from the edge to the track's centre line; the nets with M5 wires or vias on a closed
# track, and the nets at the route's markers, lose their wires and are routed again among the kept wires
# (flow/common/eco_route.tcl). The east tracks, at 44 nm, leave an M4 end 21 nm from the edge, which the rules allow,
# and stay open.

set lane_input 5_route
set lane_corners {ss}
source flow/lane/setup.tcl
source flow/common/eco_route.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_thread_count $::env(LANE_ROUTE_THREADS)
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20

# Closed tracks: one strip for each side edge whose nearest outside M5 track lies within the reach
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.040 * $dbu)}]
set m5 [$tech findLayer M5]
set half_width [expr {[$m5 getWidth] / 2}]
set grid [$block findTrackGrid $m5]
set tracks [$grid getGridX]
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west {}
    set east {}
    foreach x $tracks {
        if {$x < [$box xMin] && [$box xMin] - $x <= $reach} {
            set west $x
        }
        if {$x > [$box xMax] && $x - [$box xMax] <= $reach && $east eq ""} {
            set east $x
        }
    }
    if {$west ne ""} {
        lappend strips [list [$inst getName] west $west [$box xMin] [$box yMin] [$box yMax]]
    }
    if {$east ne ""} {
        lappend strips [list [$inst getName] east [$box xMax] $east [$box yMin] [$box yMax]]
    }
}
puts "M5 tracks closed beside side edges: [llength $strips]"
foreach strip $strips {
    lassign $strip name side x0 x1 y0 y1
    puts "  $name $side x [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um"
}

# Whether an M5 shape from x0 to x1 and y0 to y1 touches a strip, with the track's half width around it
proc on_strip {x0 x1 y0 y1} {
    global strips half_width
    foreach strip $strips {
        lassign $strip name side sx0 sx1 sy0 sy1
        if {$x1 + $half_width > $sx0 && $x0 - $half_width < $sx1 && max($y0, $y1) >= $sy0 && min($y0, $y1) <= $sy1} {
            return 1
        }
    }
    return 0
}

# Nets with an M5 wire or an M4-to-M5 or M5-to-M6 via on a closed track
proc strip_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set last {}
        set hit 0
        while {!$hit} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT} {
                set last {}
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {[[$decoder getLayer] getName] eq "M5"} {
                    if {$last ne ""} {
                        lassign $last lx ly
                        set hit [on_strip [expr {min($x, $lx)}] [expr {max($x, $lx)}] $y $ly]
                    } else {
                        set hit [on_strip $x $x $y $y]
                    }
                }
                set last [list $x $y]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA && $last ne ""} {
                set via [$decoder getTechVia]
                if {"M5" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
                    lassign $last x y
                    set hit [on_strip $x $x $y $y]
                }
            } elseif {$op == $odb::dbWireDecoder_VIA && $last ne ""} {
                set via [$decoder getVia]
                if {"M5" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} {
                    lassign $last x y
                    set hit [on_strip $x $x $y $y]
                }
            }
        }
        if {$hit} {
            lappend names [$net getName]
        }
    }
    return $names
}

set on_tracks [strip_nets]
lassign [marker_nets $lane_build/reports/5_route_drc.rpt] route_markers marked
puts "nets on the closed tracks: [llength $on_tracks] [lrange $on_tracks 0 19]"
puts "route stage: $route_markers markers on the nets [join $marked {, }]"

# Guides for the nets that are routed again
# Each net's pin is connected anew inside an incremental global route, so that the global router may route the net
# again around the closed tracks. On the tenth layout the one such net's guides came out as they were, past u_row1's
# north-west corner, and the detailed router found a way within them.
global_route -start_incremental
foreach strip $strips {
    lassign $strip name side x0 x1 y0 y1
    odb::dbObstruction_create $block $m5 $x0 $y0 $x1 $y1
}
set names [lsort -unique [concat $on_tracks $marked]]
foreach name $names {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
}
puts "nets routed again: [strip_wires $names] of [llength $names]"
global_route -end_incremental -congestion_report_file $lane_build/reports/5_edge_congestion.rpt

set markers [route_unwired $lane_build/reports/5_edge_drc.rpt 0 3]
check_antennas

set left [strip_nets]
set report [open $lane_build/reports/5_edge.rpt w]
puts $report "M5 tracks closed: [llength $strips]"
puts $report "nets on them before: [llength $on_tracks]; route stage markers: $route_markers"
puts $report "nets routed again: [llength $names]"
puts $report "router markers after: $markers"
puts $report "nets on the closed tracks after: [llength $left] $left"
close $report

set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}
if {[llength $left] > 0} {
    error "[llength $left] nets still on the closed tracks, first [lindex $left 0]"
}
write_db $lane_build/5_edge.odb
