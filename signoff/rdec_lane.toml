include = "signoff/rdec_lane.limits.toml"
design = "designs/rdec_lane.json"

[files]
synth = "build/rdec_lane/1_synth.v"
odb = "build/rdec_lane/6_final.odb"
gds = "build/rdec_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rdec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rdec_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rdec_lane_bist.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# Lane port budgets, derived in the plan from the top's floorplan: every lane
# port is registered on both sides, and the top's registers sit up to about
# 200 um away across the spine, so each side of the boundary gets half a cycle
[[timing.port]]
name = ["scan_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
