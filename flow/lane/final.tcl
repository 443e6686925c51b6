# Lane final stage: fill, database, DEF and netlist, extracted parasitics

set lane_input 5_vt
source flow/lane/setup.tcl
set block [ord::get_db_block]

# Corner blockages off
# The filler leaves a placement blockage empty, and the rows that end at two of them had no tap of their own: the
# fourth clean run's lane failed its well check at 9 places above the macros' corners. Nothing is placed after this.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Fill
# Plain fillers only, no decaps: a decap's M1 beside a routed pin can break spacing. Each
# threshold voltage needs its own, since a gap takes the implant of the cells around it.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Database, DEF for the GDS merge, netlist without the physical cells
# Both are written ahead of extraction, which drops the router's patches.
write_db $lane_build/6_final.odb
write_def $lane_build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $lane_build/6_final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $lane_build/6_final.spef
