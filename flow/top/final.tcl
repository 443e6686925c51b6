# Top final stage: fill, database, DEF and netlist, extracted parasitics, timing of each mode

set top_corners {ss ff tt}
source flow/top/corners.tcl
source flow/top/repair.tcl
load_top $::env(TOP_BUILD)/5_eco.odb ""
set block [ord::get_db_block]

# Fill
# Plain fillers only, no decaps: a decap's M1 beside a routed pin can break spacing. Each threshold voltage needs its
# own, since a gap takes the implant of the cells around it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Database, DEF for the GDS merge, netlist without the physical cells
# Both are written ahead of extraction, which drops the router's patches.
write_db $::env(TOP_BUILD)/6_final.odb
write_def $::env(TOP_BUILD)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(TOP_BUILD)/6_final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef

# Timing on the extracted parasitics and the clock tree as routed
set ::clock_tree_built 1
read_mode func
foreach corner $top_corners {
    read_spef -corner $corner $::env(TOP_BUILD)/6_final.spef
}
report_modes $::env(TOP_BUILD)/reports/6_final_timing.rpt
read_mode func
report_clock_latency -include_internal_latency -digits 1 > $::env(TOP_BUILD)/reports/6_final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Static drop of the grid, at SS with the mode's default activity
# The platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021), so they get the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
analyze_power_grid -net VDD -corner ss
analyze_power_grid -net VSS -corner ss
