# Lane views for the top: the timing model of one corner (LANE_CORNER), a session each, and the
# abstract with the slow corner
# With several corners loaded, every model would get the slow clock to output. The SDC leaves out
# the driving cell here, which write_timing_model would add to every arc.

set corner $::env(LANE_CORNER)
set lane_corners [list $corner]
set lane_input $::env(LANE_STAGE)
source flow/lane/setup.tcl

# Clocks and parasitics of the stage
# Port arcs count from the built tree, and a routed stage brings its extracted parasitics.
if {$lane_input ne "3_place"} {
    set ::clock_tree_built 1
}
set ::lane_timing_views 1
read_sdc flow/sdc/rdec_lane_func.sdc
if {[file exists $lane_build/$lane_input.spef]} {
    read_spef $lane_build/$lane_input.spef
} else {
    estimate_parasitics -placement
}

# Output folder, the lane's views folder unless LANE_VIEWS_DIR names another
set views $lane_build/views
if {[info exists ::env(LANE_VIEWS_DIR)]} {
    set views $::env(LANE_VIEWS_DIR)
}
file mkdir $views
write_timing_model -library_name rdec_lane_$corner -cell_name rdec_lane $views/rdec_lane_$corner.lib
if {$corner eq "ss"} {
    # Keep-out over the whole outline
    # Bloated alone, the obstruction ends at the lane's outermost shapes, 0.32 um inside its west edge and 0.07 and
    # 0.34 um inside its south and north edges, and the top's routers and grid used those strips beside the lane's own
    # metal. An obstruction over the die on every layer that the lane uses closes them, so the top needs no keep-out of
    # its own. It is not written to the lane's database.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/rdec_lane.lef
}
