# Top placement: timing-driven global placement, electrical repair and legalization

source flow/top/load.tcl
load_top $::env(TOP_BUILD)/2_pdn.odb

set block [ord::get_db_block]
file mkdir $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Global placement
global_placement -timing_driven -density 0.6

# Electrical repair
estimate_parasitics -placement
repair_design

# Region membership of new buffers
# The resizer's buffers join no region, and legalization would push those placed inside a fence out of it. Each
# one joins the region that it was placed in.
set adopted 0
foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [$inst isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $region addInst $inst
                incr adopted
                break
            }
        }
        if {[$inst getRegion] ne "NULL"} break
    }
}
puts "buffers placed into regions: $adopted"

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_BUILD)/3_place.odb

# Congestion
global_route -allow_congestion -congestion_report_file $::env(TOP_BUILD)/reports/3_place_congestion.rpt
