# Kit and lane views for the top's stages, slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TOP_LANE_LEF)

foreach lib {
    asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
} {
    read_liberty $lib_dir/$lib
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
}
