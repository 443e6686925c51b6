include = "signoff/rdec_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rdec_top/1_synth.v"
odb = "build/rdec_top/6_final.odb"
gds = "build/rdec_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rdec_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/rdec_top.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["flow/sdc/rdec_top.sdc"]
vars = { MODE = "bist" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rdec_lane"
lef = "build/rdec_lane/views/rdec_lane.lef"
gds = "build/rdec_lane/6_final.gds"
lib = { slow = "build/rdec_lane/views/rdec_lane_slow.lib", typical = "build/rdec_lane/views/rdec_lane_typical.lib", fast = "build/rdec_lane/views/rdec_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[extra_bench]]
top = "rdec_top_tb"
files = ["tb/rdec_top_tb.sv", "tb/rdec_fault_macros.v"]
plusargs = ["+test=bist_fault +faults=1", "+test=bist_fault +faults=2"]
