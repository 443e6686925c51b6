# Kit and lane views at the slow and fast corners, for the top's stages from the clock tree on
# A stage may set top_corners first; the lane's views are read from TOP_LANE_VIEWS.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
suppress_message STA 1212
suppress_message STA 1111

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_LANE_VIEWS)/rdec_lane.lef

if {![info exists top_corners]} {
    set top_corners {ss ff}
}
define_corners {*}$top_corners
source $platform/liberty_suppressions.tcl

# The first library read sets the session's units, so the standard cells (ps) come first.
foreach corner $top_corners {
    set tag [dict get {ss SS ff FF tt TT} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $::env(TOP_LANE_VIEWS)/rdec_lane_$corner.lib
}

# Design, constraints of one mode (none for an empty mode) and wire parasitics
proc load_top {source {mode func}} {
    global platform
    read_db $source
    if {$mode ne ""} {
        read_sdc flow/sdc/rdec_top_$mode.sdc
    }
    source $platform/setRC.tcl
    source flow/top/parasitics.tcl
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
}
