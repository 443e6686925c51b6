include = "signoff/rdec_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rdec_top/1_synth.v"
odb = "build/rdec_top/6_final.odb"
gds = "build/rdec_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rdec_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rdec_top_bist.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "rdec_lane"
lef = "build/rdec_lane/views/rdec_lane.lef"
gds = "build/rdec_lane/6_final.gds"
lib = { slow = "build/rdec_lane/views/rdec_lane_ss.lib", typical = "build/rdec_lane/views/rdec_lane_tt.lib", fast = "build/rdec_lane/views/rdec_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# The specification puts a lockup latch wherever a chain crosses between partitions or clock branches (its Test
# section); the scan stage inserts them as scan_lockup_<chain>_<piece> (flow/top/stitch.tcl)
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, open while clk is low, where a chain leaves a lane or steps between clock branches"

[[extra_bench]]
top = "rdec_top_tb"
files = ["tb/rdec_top_tb.sv", "tb/rdec_fault_macros.v"]
plusargs = ["+test=bist_fault +faults=1", "+test=bist_fault +faults=2"]

# In shift and capture the reset synchronizer is bypassed and the tester drives
# reset like a scan pin, so it gets the scan pins' budget there
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0, 40]
