# Top placement: timing-driven global placement, electrical repair and legalization

source flow/top/load.tcl
load_top $::env(TOP_BUILD)/2_pdn.odb flow

set block [ord::get_db_block]
file mkdir $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Scan flops SDFH may be sized; SDFL and the clock gates stay as mapped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# Global placement
global_placement -timing_driven -density 0.6

# Electrical and timing repair
# Timing repair only sizes and swaps cells, because its rebuffering stops on this design with RSZ-2008 (so does
# repair under set_max_fanout).
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,vt_swap" -skip_last_gasp

write_db $::env(TOP_BUILD)/3_place_global.odb

# Cells over the lanes
# The resizer puts repeaters along a net's straight path, over the lanes too. Each one left there moves to the
# nearest edge of its lane inside the core, into the channel, before legalization.
set core [$block getCoreArea]
set lane_boxes [lmap inst [$block getInsts] {expr {[$inst isBlock] ? [$inst getBBox] : [continue]}}]
set moved 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach lane $lane_boxes {
        if {$x + $width <= [$lane xMin] || $x >= [$lane xMax] || $y + $height <= [$lane yMin] || $y >= [$lane yMax]} continue
        set best {}
        foreach spot [list \
            [list [expr {[$lane xMin] - $width - 1000}] $y] [list [expr {[$lane xMax] + 1000}] $y] \
            [list $x [expr {[$lane yMin] - $height - 1000}]] [list $x [expr {[$lane yMax] + 1000}]]] {
            lassign $spot new_x new_y
            if {$new_x < [$core xMin] || $new_y < [$core yMin] ||
                $new_x + $width > [$core xMax] || $new_y + $height > [$core yMax]} continue
            set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $new_x $new_y]
            }
        }
        $inst setLocation {*}[lrange $best 1 2]
        incr moved
        break
    }
}
puts "cells moved off the lanes: $moved"

# Legalization
# The legalizer of this OpenROAD stops inside fences (DPL-0017), so the fences, which have served global
# placement, are dropped first. Legalization then moves cells by a fraction of a micron on average.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
detailed_placement
check_placement -verbose

write_db $::env(TOP_BUILD)/3_place.odb

# Congestion
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $::env(TOP_BUILD)/reports/3_place_congestion.rpt
