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

# Clock domain crossings (rtl/top/rdec_test_sync.v, rtl/top/rdec_tap.v, rtl/top/rdec_reset_sync.v)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_reset_stage1", "u_reset_sync.u_reset_stage2"]
modes = ["func", "bist"]
reason = "the core reset asserts at once and releases through two stages in clk; in shift and capture test_mode bypasses them and the constraints time rst_n as a scan input"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_toggle"]
reason = "a BIST start toggles a bit in tck; two stages in clk and an edge detector make a one-cycle start pulse"

[[crossing]]
scheme = "static"
from = ["u_tap.mode_q"]
reason = "test_mode and bist_mode, one bit each of the TAP's mode register, set before a mode starts and held through it; each crosses through its own two stages in clk, which every mode's constraints hold constant, so the structure cannot be traced there"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask"]
to = ["u_test_sync.mask_q"]
reason = "the lane mask is written with the start toggle and holds while the toggle crosses; clk takes it at the synchronised start edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.bist_done"]
to = ["u_test_sync.u_sync_done.stage1_q"]
reason = "each lane's BIST done bit through two stages in tck"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.bist_done", "u_lane*.bist_fail", "u_lane*.bist_macro", "u_lane*.bist_addr"]
to = ["u_tap.dr_shift_q"]
reason = "a lane's status holds once its BIST is done, and the TAP's status capture takes it only where that lane's synchronised done bit selects it"

# In shift and capture the reset synchronizer is bypassed and the tester drives
# reset like a scan pin, so it gets the scan pins' budget there
[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_pct = [0, 40]
