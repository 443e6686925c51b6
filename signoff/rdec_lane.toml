include = "signoff/rdec_lane.limits.toml"
design = "designs/rdec_lane.json"

[files]
synth = "build/rdec_lane/1_synth.v"
odb = "build/rdec_lane/6_final.odb"
gds = "build/rdec_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rdec_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/rdec_lane.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["flow/sdc/rdec_lane.sdc"]
vars = { MODE = "bist" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
