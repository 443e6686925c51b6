# Kit and lane views for the top's stages, slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_LANE_LEF)

# The first library read sets the session's units, so the standard cells (ps) come first.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $::env(TOP_LANE_LIB)

# Design, constraints of one mode and wire parasitics
proc load_top {source {mode func}} {
    global platform
    if {[file extension $source] eq ".odb"} {
        read_db $source
    } else {
        read_verilog $source
        link_design rdec_top
    }
    read_sdc flow/sdc/rdec_top_$mode.sdc
    source $platform/setRC.tcl
    source flow/top/parasitics.tcl
}
