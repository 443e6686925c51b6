# Netlist and estimated SPEF of a placed or clock-tree database, for the flat checks before routing
# EARLY_LEVEL (lane or top), EARLY_DB and EARLY_OUT (path without extension) name them.

set level $::env(EARLY_LEVEL)
set out $::env(EARLY_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7

# Slow corner, as the flow's own stages load it
source $kit/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeram7_256x32.lib
read_db $::env(EARLY_DB)

# Wire parasitics as each level's stages estimate them
source $kit/setRC.tcl
if {$level eq "lane"} {
    set_wire_rc -clock -layer M5
}

# Netlist without the physical cells, as the final stage writes it
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
            lappend physical [$master getName]
        }
    }
}
file mkdir [file dirname $out]
write_verilog -remove_cells $physical $out.v
estimate_parasitics -placement -spef_file $out.spef
