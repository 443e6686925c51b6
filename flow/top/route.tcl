# Top routing: global route, repair on its parasitics, antennas, detailed route

source flow/top/corners.tcl
source flow/top/repair.tcl
load_top $::env(TOP_BUILD)/4_cts.odb ""
set block [ord::get_db_block]
set ::clock_tree_built 1
read_mode flow

# Layers
# Signals on M2 to M7, with M1 for pin access only; M8 and M9 carry the grid, and the clock stays on M4 to M7. The
# detailed router keeps the layers that it starts with at pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
pin_access

# The global router takes the layer above a block's obstruction as half blocked over the block, and wholly blocked
# when that layer is the top routing layer. The lanes' abstract obstructs M1 to M6, so with M7 on top no net could
# cross a lane, and each one that went from one row channel to the next overflowed M3 over the lane. The global
# router therefore gets M8 too, with no capacity. With 0.25 on every layer the first global route still overflowed
# 1,376 after 30 iterations, most of it in the east strip.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
set_global_routing_layer_adjustment M8 1.0

# Global route
# Without -allow_congestion the router stops on overflow, and the stage with it.
global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $::env(TOP_BUILD)/reports/5_route_congestion.rpt

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_modes 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing

# Supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(TOP_BUILD)/5_grt.odb

# Timing at global route, the gate for the detailed route
# The detailed route of the top takes hours, so it starts only when every mode closes setup at SS and hold at FF
# within the gate.
report_modes $::env(TOP_BUILD)/reports/5_grt_timing.rpt
set report [open $::env(TOP_BUILD)/reports/5_grt_timing.rpt]
set misses {}
foreach line [split [read $report] \n] {
    if {[regexp {^(\S+)\s+(\S+)\s+setup\s+(\S+) ps.*hold\s+(\S+) ps} $line -> mode corner setup hold]} {
        if {($corner eq "ss" && $setup < -20.0) || ($corner eq "ff" && $hold < -5.0)} {
            lappend misses "$mode $corner setup $setup hold $hold"
        }
    }
}
close $report
read_mode flow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
if {[llength $misses]} {
    error "timing at global route misses the gate (setup -20 ps at SS, hold -5 ps at FF): [join $misses {; }]"
}

# Antennas
repair_antennas
check_antennas

# Detailed route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -verbose 1 \
    -output_drc $::env(TOP_BUILD)/reports/5_route_drc.rpt -drc_report_iter_step 5
check_antennas
report_design_area

write_db $::env(TOP_BUILD)/5_route.odb
