# Top placement: timing-driven global placement, electrical repair and legalization

source flow/top/load.tcl
source flow/top/repair.tcl
load_top $::env(TOP_BUILD)/2_pdn.odb flow

set block [ord::get_db_block]
file mkdir $::env(TOP_BUILD)/reports
set_routing_layers -signal M2-M7 -clock M4-M7
# Scan flops SDFH may be sized; SDFL and the clock gates stay as mapped.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}

# Global placement
# The placer spreads cells only until no bin is denser than its target, so at a target of 0.6 it packed the merge,
# 37% of its 44 um strip after synthesis, into the middle of the strip at 60% and left both ends nearly empty; the tree
# and the repairs then took the middle to 65 to 83% (y 50 to 240 um) after the global route, and the detailed route did
# not converge there. The target is now the west band's utilization (floorplan.tcl), so that band is placed as full as
# before; lower targets with a taller band spread the dispatch and the ingress as well
# (runs/2026-12-25-top-merge-density.rst).
global_placement -timing_driven -density 0.5

# Electrical and timing repair
# Timing repair only sizes and swaps cells, because its rebuffering stops on this design with RSZ-2008 (so does
# repair under set_max_fanout).
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -sequence "unbuffer,sizeup,swap,vt_swap" -skip_last_gasp

# Lane outputs
# With ideal clocks the timer takes the lane view's clock-tree arc as ideal latency and subtracts it from the lane's
# output arcs, so the paths out of the lanes look about 250 ps better than they will once the tree is built. They get
# a second pass with that arc put back as latency on the lanes' clock pins, as the placed gate reads them. That
# latency also delays the lanes' capture, so the paths into the lanes are left to the first pass.
set view [open $::env(TOP_LANE_LIB)]
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $view] -> tree_path]} {
    error "no max_clock_tree_path in the lane view"
}
close $view
set_clock_latency $tree_path [get_pins u_lane*/clk]
repair_timing -setup -sequence "unbuffer,sizeup,swap,vt_swap" -skip_last_gasp
unset_clock_latency [get_pins u_lane*/clk]

write_db $::env(TOP_BUILD)/3_place_global.odb

# Legalization
# The legalizer of this OpenROAD stops inside fences (DPL-0017), so the fences, which have served global
# placement, are dropped first. Legalization then moves cells by a fraction of a micron on average.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
legalize

# Repair after the moves
# The resizer's repeaters on the dispatch's broadcast stand over the lanes, and moving them to the lanes' edges left
# stages of 80 to 140 ps on the paths to u_lane0 and to the merge (-106.7 ps at this target), so the paths are sized
# again, and badly placed repeaters removed, on the legal placement. The placed gate then read +0.7 ps.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -sequence "unbuffer,sizeup,swap,vt_swap" -skip_last_gasp
detailed_placement
check_placement -verbose

write_db $::env(TOP_BUILD)/3_place.odb

# Congestion
# With the routing stage's layers: M8 without capacity lets the global router cross the lanes on M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_global_routing_layer_adjustment M8 1.0
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $::env(TOP_BUILD)/reports/3_place_congestion.rpt
