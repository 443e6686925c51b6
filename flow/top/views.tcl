# Top views for the chip: the timing model of one corner (TOP_CORNER), a session each, and the abstract
# with the slow corner
# With several corners loaded, every model would get the slow clock to output. The SDC leaves out the driving cell
# here, which write_timing_model would add to every arc.

set corner $::env(TOP_CORNER)
set top_corners [list $corner]
source flow/top/corners.tcl
read_db $::env(TOP_BUILD)/6_final.odb

# Constraints and parasitics of the routed top
set ::clock_tree_built 1
set ::top_timing_views 1
read_sdc flow/sdc/rdec_top_func.sdc
read_spef $::env(TOP_BUILD)/6_final.spef

set views $::env(TOP_BUILD)/views
file mkdir $views
write_timing_model -library_name rdec_top_$corner -cell_name rdec_top $views/rdec_top_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/rdec_top.lef
}
