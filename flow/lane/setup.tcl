# Libraries, corners, the previous stage's database, parasitics and cell restrictions for every
# lane stage; the stage names its input database in lane_input first

set lane_build build/rdec_lane
set kit $::env(FLOW_HOME)/platforms/asap7

# Corners
# ss and ff by default; the view writer loads one corner a session.
if {![info exists lane_corners]} {
    set lane_corners {ss ff}
}
define_corners {*}$lane_corners
source $kit/liberty_suppressions.tcl

# The first library read sets the session's units, so the standard cells (ps) come first.
foreach corner $lane_corners {
    set tag [dict get {ss SS ff FF tt TT} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }

    # The SRAMs ship one typical view, used at every corner
    read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $kit/lib/NLDM/fakeram7_256x32.lib
}

read_db $lane_build/$lane_input.odb

# Wire parasitics
# The platform estimates clock wires at 51 ohm/um; the tree runs on M5, which has 19.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

# Cells the resizer may not use
# The platform's list, with the scan flops SDFH left free so that they can be sized, and
# DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
