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

# Drop analysis
# The grid is fed at its bumps, each pad at the crossings of its own rail's M9 and M8 straps beneath it, and not over
# the whole of its M9 pins (flow/top/pdn.tcl writes the points).
# Bump feed points: written by flow/top/bump_sources.py from build/rdec_top/bumps.csv
[power]
sources.VDD = [
    ["M9", 9.451, 14.565], ["M9", 9.451, 20.165], ["M9", 9.451, 59.365], ["M9", 9.451, 64.965],
    ["M9", 9.451, 70.565], ["M9", 9.451, 109.765], ["M9", 9.451, 115.365], ["M9", 9.451, 120.965],
    ["M9", 9.451, 160.165], ["M9", 9.451, 165.765], ["M9", 9.451, 171.365], ["M9", 9.451, 210.565],
    ["M9", 9.451, 216.165], ["M9", 9.451, 221.765], ["M9", 9.451, 260.965], ["M9", 9.451, 266.565],
    ["M9", 9.451, 272.165], ["M9", 9.451, 311.365], ["M9", 9.451, 316.965], ["M9", 9.451, 322.565],
    ["M9", 13.651, 14.565], ["M9", 13.651, 20.165], ["M9", 13.651, 59.365], ["M9", 13.651, 64.965],
    ["M9", 13.651, 70.565], ["M9", 13.651, 109.765], ["M9", 13.651, 115.365], ["M9", 13.651, 120.965],
    ["M9", 13.651, 160.165], ["M9", 13.651, 165.765], ["M9", 13.651, 171.365], ["M9", 13.651, 210.565],
    ["M9", 13.651, 216.165], ["M9", 13.651, 221.765], ["M9", 13.651, 260.965], ["M9", 13.651, 266.565],
    ["M9", 13.651, 272.165], ["M9", 13.651, 311.365], ["M9", 13.651, 316.965], ["M9", 13.651, 322.565],
    ["M9", 17.851, 14.565], ["M9", 17.851, 20.165], ["M9", 17.851, 59.365], ["M9", 17.851, 64.965],
    ["M9", 17.851, 70.565], ["M9", 17.851, 109.765], ["M9", 17.851, 115.365], ["M9", 17.851, 120.965],
    ["M9", 17.851, 160.165], ["M9", 17.851, 165.765], ["M9", 17.851, 171.365], ["M9", 17.851, 210.565],
    ["M9", 17.851, 216.165], ["M9", 17.851, 221.765], ["M9", 17.851, 260.965], ["M9", 17.851, 266.565],
    ["M9", 17.851, 272.165], ["M9", 17.851, 311.365], ["M9", 17.851, 316.965], ["M9", 17.851, 322.565],
    ["M9", 59.451, 14.565], ["M9", 59.451, 20.165], ["M9", 59.451, 59.365], ["M9", 59.451, 64.965],
    ["M9", 59.451, 70.565], ["M9", 59.451, 109.765], ["M9", 59.451, 115.365], ["M9", 59.451, 120.965],
    ["M9", 59.451, 160.165], ["M9", 59.451, 165.765], ["M9", 59.451, 171.365], ["M9", 59.451, 210.565],
    ["M9", 59.451, 216.165], ["M9", 59.451, 221.765], ["M9", 59.451, 260.965], ["M9", 59.451, 266.565],
    ["M9", 59.451, 272.165], ["M9", 59.451, 311.365], ["M9", 59.451, 316.965], ["M9", 59.451, 322.565],
    ["M9", 63.651, 14.565], ["M9", 63.651, 20.165], ["M9", 63.651, 59.365], ["M9", 63.651, 64.965],
    ["M9", 63.651, 70.565], ["M9", 63.651, 109.765], ["M9", 63.651, 115.365], ["M9", 63.651, 120.965],
    ["M9", 63.651, 160.165], ["M9", 63.651, 165.765], ["M9", 63.651, 171.365], ["M9", 63.651, 210.565],
    ["M9", 63.651, 216.165], ["M9", 63.651, 221.765], ["M9", 63.651, 260.965], ["M9", 63.651, 266.565],
    ["M9", 63.651, 272.165], ["M9", 63.651, 311.365], ["M9", 63.651, 316.965], ["M9", 63.651, 322.565],
    ["M9", 67.851, 14.565], ["M9", 67.851, 20.165], ["M9", 67.851, 59.365], ["M9", 67.851, 64.965],
    ["M9", 67.851, 70.565], ["M9", 67.851, 109.765], ["M9", 67.851, 115.365], ["M9", 67.851, 120.965],
    ["M9", 67.851, 160.165], ["M9", 67.851, 165.765], ["M9", 67.851, 171.365], ["M9", 67.851, 210.565],
    ["M9", 67.851, 216.165], ["M9", 67.851, 221.765], ["M9", 67.851, 260.965], ["M9", 67.851, 266.565],
    ["M9", 67.851, 272.165], ["M9", 67.851, 311.365], ["M9", 67.851, 316.965], ["M9", 67.851, 322.565],
    ["M9", 109.451, 14.565], ["M9", 109.451, 20.165], ["M9", 109.451, 59.365], ["M9", 109.451, 64.965],
    ["M9", 109.451, 70.565], ["M9", 109.451, 109.765], ["M9", 109.451, 115.365], ["M9", 109.451, 120.965],
    ["M9", 109.451, 160.165], ["M9", 109.451, 165.765], ["M9", 109.451, 171.365], ["M9", 109.451, 210.565],
    ["M9", 109.451, 216.165], ["M9", 109.451, 221.765], ["M9", 109.451, 260.965], ["M9", 109.451, 266.565],
    ["M9", 109.451, 272.165], ["M9", 109.451, 311.365], ["M9", 109.451, 316.965], ["M9", 109.451, 322.565],
    ["M9", 113.651, 14.565], ["M9", 113.651, 20.165], ["M9", 113.651, 59.365], ["M9", 113.651, 64.965],
    ["M9", 113.651, 70.565], ["M9", 113.651, 109.765], ["M9", 113.651, 115.365], ["M9", 113.651, 120.965],
    ["M9", 113.651, 160.165], ["M9", 113.651, 165.765], ["M9", 113.651, 171.365], ["M9", 113.651, 210.565],
    ["M9", 113.651, 216.165], ["M9", 113.651, 221.765], ["M9", 113.651, 260.965], ["M9", 113.651, 266.565],
    ["M9", 113.651, 272.165], ["M9", 113.651, 311.365], ["M9", 113.651, 316.965], ["M9", 113.651, 322.565],
    ["M9", 117.851, 14.565], ["M9", 117.851, 20.165], ["M9", 117.851, 59.365], ["M9", 117.851, 64.965],
    ["M9", 117.851, 70.565], ["M9", 117.851, 109.765], ["M9", 117.851, 115.365], ["M9", 117.851, 120.965],
    ["M9", 117.851, 160.165], ["M9", 117.851, 165.765], ["M9", 117.851, 171.365], ["M9", 117.851, 210.565],
    ["M9", 117.851, 216.165], ["M9", 117.851, 221.765], ["M9", 117.851, 260.965], ["M9", 117.851, 266.565],
    ["M9", 117.851, 272.165], ["M9", 117.851, 311.365], ["M9", 117.851, 316.965], ["M9", 117.851, 322.565],
    ["M9", 159.451, 14.565], ["M9", 159.451, 20.165], ["M9", 159.451, 59.365], ["M9", 159.451, 64.965],
    ["M9", 159.451, 70.565], ["M9", 159.451, 109.765], ["M9", 159.451, 115.365], ["M9", 159.451, 120.965],
    ["M9", 159.451, 160.165], ["M9", 159.451, 165.765], ["M9", 159.451, 171.365], ["M9", 159.451, 210.565],
    ["M9", 159.451, 216.165], ["M9", 159.451, 221.765], ["M9", 159.451, 260.965], ["M9", 159.451, 266.565],
    ["M9", 159.451, 272.165], ["M9", 159.451, 311.365], ["M9", 159.451, 316.965], ["M9", 159.451, 322.565],
    ["M9", 163.651, 14.565], ["M9", 163.651, 20.165], ["M9", 163.651, 59.365], ["M9", 163.651, 64.965],
    ["M9", 163.651, 70.565], ["M9", 163.651, 109.765], ["M9", 163.651, 115.365], ["M9", 163.651, 120.965],
    ["M9", 163.651, 160.165], ["M9", 163.651, 165.765], ["M9", 163.651, 171.365], ["M9", 163.651, 210.565],
    ["M9", 163.651, 216.165], ["M9", 163.651, 221.765], ["M9", 163.651, 260.965], ["M9", 163.651, 266.565],
    ["M9", 163.651, 272.165], ["M9", 163.651, 311.365], ["M9", 163.651, 316.965], ["M9", 163.651, 322.565],
    ["M9", 167.851, 14.565], ["M9", 167.851, 20.165], ["M9", 167.851, 59.365], ["M9", 167.851, 64.965],
    ["M9", 167.851, 70.565], ["M9", 167.851, 109.765], ["M9", 167.851, 115.365], ["M9", 167.851, 120.965],
    ["M9", 167.851, 160.165], ["M9", 167.851, 165.765], ["M9", 167.851, 171.365], ["M9", 167.851, 210.565],
    ["M9", 167.851, 216.165], ["M9", 167.851, 221.765], ["M9", 167.851, 260.965], ["M9", 167.851, 266.565],
    ["M9", 167.851, 272.165], ["M9", 167.851, 311.365], ["M9", 167.851, 316.965], ["M9", 167.851, 322.565],
    ["M9", 209.451, 14.565], ["M9", 209.451, 20.165], ["M9", 209.451, 59.365], ["M9", 209.451, 64.965],
    ["M9", 209.451, 70.565], ["M9", 209.451, 109.765], ["M9", 209.451, 115.365], ["M9", 209.451, 120.965],
    ["M9", 209.451, 160.165], ["M9", 209.451, 165.765], ["M9", 209.451, 171.365], ["M9", 209.451, 210.565],
    ["M9", 209.451, 216.165], ["M9", 209.451, 221.765], ["M9", 209.451, 260.965], ["M9", 209.451, 266.565],
    ["M9", 209.451, 272.165], ["M9", 209.451, 311.365], ["M9", 209.451, 316.965], ["M9", 209.451, 322.565],
    ["M9", 213.651, 14.565], ["M9", 213.651, 20.165], ["M9", 213.651, 59.365], ["M9", 213.651, 64.965],
    ["M9", 213.651, 70.565], ["M9", 213.651, 109.765], ["M9", 213.651, 115.365], ["M9", 213.651, 120.965],
    ["M9", 213.651, 160.165], ["M9", 213.651, 165.765], ["M9", 213.651, 171.365], ["M9", 213.651, 210.565],
    ["M9", 213.651, 216.165], ["M9", 213.651, 221.765], ["M9", 213.651, 260.965], ["M9", 213.651, 266.565],
    ["M9", 213.651, 272.165], ["M9", 213.651, 311.365], ["M9", 213.651, 316.965], ["M9", 213.651, 322.565],
    ["M9", 217.851, 14.565], ["M9", 217.851, 20.165], ["M9", 217.851, 59.365], ["M9", 217.851, 64.965],
    ["M9", 217.851, 70.565], ["M9", 217.851, 109.765], ["M9", 217.851, 115.365], ["M9", 217.851, 120.965],
    ["M9", 217.851, 160.165], ["M9", 217.851, 165.765], ["M9", 217.851, 171.365], ["M9", 217.851, 210.565],
    ["M9", 217.851, 216.165], ["M9", 217.851, 221.765], ["M9", 217.851, 260.965], ["M9", 217.851, 266.565],
    ["M9", 217.851, 272.165], ["M9", 217.851, 311.365], ["M9", 217.851, 316.965], ["M9", 217.851, 322.565],
    ["M9", 259.451, 14.565], ["M9", 259.451, 20.165], ["M9", 259.451, 59.365], ["M9", 259.451, 64.965],
    ["M9", 259.451, 70.565], ["M9", 259.451, 109.765], ["M9", 259.451, 115.365], ["M9", 259.451, 120.965],
    ["M9", 259.451, 160.165], ["M9", 259.451, 165.765], ["M9", 259.451, 171.365], ["M9", 259.451, 210.565],
    ["M9", 259.451, 216.165], ["M9", 259.451, 221.765], ["M9", 259.451, 260.965], ["M9", 259.451, 266.565],
    ["M9", 259.451, 272.165], ["M9", 259.451, 311.365], ["M9", 259.451, 316.965], ["M9", 259.451, 322.565],
    ["M9", 263.651, 14.565], ["M9", 263.651, 20.165], ["M9", 263.651, 59.365], ["M9", 263.651, 64.965],
    ["M9", 263.651, 70.565], ["M9", 263.651, 109.765], ["M9", 263.651, 115.365], ["M9", 263.651, 120.965],
    ["M9", 263.651, 160.165], ["M9", 263.651, 165.765], ["M9", 263.651, 171.365], ["M9", 263.651, 210.565],
    ["M9", 263.651, 216.165], ["M9", 263.651, 221.765], ["M9", 263.651, 260.965], ["M9", 263.651, 266.565],
    ["M9", 263.651, 272.165], ["M9", 263.651, 311.365], ["M9", 263.651, 316.965], ["M9", 263.651, 322.565],
    ["M9", 267.851, 14.565], ["M9", 267.851, 20.165], ["M9", 267.851, 59.365], ["M9", 267.851, 64.965],
    ["M9", 267.851, 70.565], ["M9", 267.851, 109.765], ["M9", 267.851, 115.365], ["M9", 267.851, 120.965],
    ["M9", 267.851, 160.165], ["M9", 267.851, 165.765], ["M9", 267.851, 171.365], ["M9", 267.851, 210.565],
    ["M9", 267.851, 216.165], ["M9", 267.851, 221.765], ["M9", 267.851, 260.965], ["M9", 267.851, 266.565],
    ["M9", 267.851, 272.165], ["M9", 267.851, 311.365], ["M9", 267.851, 316.965], ["M9", 267.851, 322.565],
    ["M9", 309.451, 14.565], ["M9", 309.451, 20.165], ["M9", 309.451, 59.365], ["M9", 309.451, 64.965],
    ["M9", 309.451, 70.565], ["M9", 309.451, 109.765], ["M9", 309.451, 115.365], ["M9", 309.451, 120.965],
    ["M9", 309.451, 160.165], ["M9", 309.451, 165.765], ["M9", 309.451, 171.365], ["M9", 309.451, 210.565],
    ["M9", 309.451, 216.165], ["M9", 309.451, 221.765], ["M9", 309.451, 260.965], ["M9", 309.451, 266.565],
    ["M9", 309.451, 272.165], ["M9", 309.451, 311.365], ["M9", 309.451, 316.965], ["M9", 309.451, 322.565],
    ["M9", 313.651, 14.565], ["M9", 313.651, 20.165], ["M9", 313.651, 59.365], ["M9", 313.651, 64.965],
    ["M9", 313.651, 70.565], ["M9", 313.651, 109.765], ["M9", 313.651, 115.365], ["M9", 313.651, 120.965],
    ["M9", 313.651, 160.165], ["M9", 313.651, 165.765], ["M9", 313.651, 171.365], ["M9", 313.651, 210.565],
    ["M9", 313.651, 216.165], ["M9", 313.651, 221.765], ["M9", 313.651, 260.965], ["M9", 313.651, 266.565],
    ["M9", 313.651, 272.165], ["M9", 313.651, 311.365], ["M9", 313.651, 316.965], ["M9", 313.651, 322.565],
    ["M9", 317.851, 14.565], ["M9", 317.851, 20.165], ["M9", 317.851, 59.365], ["M9", 317.851, 64.965],
    ["M9", 317.851, 70.565], ["M9", 317.851, 109.765], ["M9", 317.851, 115.365], ["M9", 317.851, 120.965],
    ["M9", 317.851, 160.165], ["M9", 317.851, 165.765], ["M9", 317.851, 171.365], ["M9", 317.851, 210.565],
    ["M9", 317.851, 216.165], ["M9", 317.851, 221.765], ["M9", 317.851, 260.965], ["M9", 317.851, 266.565],
    ["M9", 317.851, 272.165], ["M9", 317.851, 311.365], ["M9", 317.851, 316.965], ["M9", 317.851, 322.565],
    ["M9", 359.451, 14.565], ["M9", 359.451, 20.165], ["M9", 359.451, 59.365], ["M9", 359.451, 64.965],
    ["M9", 359.451, 70.565], ["M9", 359.451, 109.765], ["M9", 359.451, 115.365], ["M9", 359.451, 120.965],
    ["M9", 359.451, 160.165], ["M9", 359.451, 165.765], ["M9", 359.451, 171.365], ["M9", 359.451, 210.565],
    ["M9", 359.451, 216.165], ["M9", 359.451, 221.765], ["M9", 359.451, 260.965], ["M9", 359.451, 266.565],
    ["M9", 359.451, 272.165], ["M9", 359.451, 311.365], ["M9", 359.451, 316.965], ["M9", 359.451, 322.565],
    ["M9", 363.651, 14.565], ["M9", 363.651, 20.165], ["M9", 363.651, 59.365], ["M9", 363.651, 64.965],
    ["M9", 363.651, 70.565], ["M9", 363.651, 109.765], ["M9", 363.651, 115.365], ["M9", 363.651, 120.965],
    ["M9", 363.651, 160.165], ["M9", 363.651, 165.765], ["M9", 363.651, 171.365], ["M9", 363.651, 210.565],
    ["M9", 363.651, 216.165], ["M9", 363.651, 221.765], ["M9", 363.651, 260.965], ["M9", 363.651, 266.565],
    ["M9", 363.651, 272.165], ["M9", 363.651, 311.365], ["M9", 363.651, 316.965], ["M9", 363.651, 322.565],
    ["M9", 367.851, 14.565], ["M9", 367.851, 20.165], ["M9", 367.851, 59.365], ["M9", 367.851, 64.965],
    ["M9", 367.851, 70.565], ["M9", 367.851, 109.765], ["M9", 367.851, 115.365], ["M9", 367.851, 120.965],
    ["M9", 367.851, 160.165], ["M9", 367.851, 165.765], ["M9", 367.851, 171.365], ["M9", 367.851, 210.565],
    ["M9", 367.851, 216.165], ["M9", 367.851, 221.765], ["M9", 367.851, 260.965], ["M9", 367.851, 266.565],
    ["M9", 367.851, 272.165], ["M9", 367.851, 311.365], ["M9", 367.851, 316.965], ["M9", 367.851, 322.565],
    ["M9", 409.451, 14.565], ["M9", 409.451, 20.165], ["M9", 409.451, 59.365], ["M9", 409.451, 64.965],
    ["M9", 409.451, 70.565], ["M9", 409.451, 109.765], ["M9", 409.451, 115.365], ["M9", 409.451, 120.965],
    ["M9", 409.451, 160.165], ["M9", 409.451, 165.765], ["M9", 409.451, 171.365], ["M9", 409.451, 210.565],
    ["M9", 409.451, 216.165], ["M9", 409.451, 221.765], ["M9", 409.451, 260.965], ["M9", 409.451, 266.565],
    ["M9", 409.451, 272.165], ["M9", 409.451, 311.365], ["M9", 409.451, 316.965], ["M9", 409.451, 322.565],
    ["M9", 413.651, 14.565], ["M9", 413.651, 20.165], ["M9", 413.651, 59.365], ["M9", 413.651, 64.965],
    ["M9", 413.651, 70.565], ["M9", 413.651, 109.765], ["M9", 413.651, 115.365], ["M9", 413.651, 120.965],
    ["M9", 413.651, 160.165], ["M9", 413.651, 165.765], ["M9", 413.651, 171.365], ["M9", 413.651, 210.565],
    ["M9", 413.651, 216.165], ["M9", 413.651, 221.765], ["M9", 413.651, 260.965], ["M9", 413.651, 266.565],
    ["M9", 413.651, 272.165], ["M9", 413.651, 311.365], ["M9", 413.651, 316.965], ["M9", 413.651, 322.565],
    ["M9", 417.851, 14.565], ["M9", 417.851, 20.165], ["M9", 417.851, 59.365], ["M9", 417.851, 64.965],
    ["M9", 417.851, 70.565], ["M9", 417.851, 109.765], ["M9", 417.851, 115.365], ["M9", 417.851, 120.965],
    ["M9", 417.851, 160.165], ["M9", 417.851, 165.765], ["M9", 417.851, 171.365], ["M9", 417.851, 210.565],
    ["M9", 417.851, 216.165], ["M9", 417.851, 221.765], ["M9", 417.851, 260.965], ["M9", 417.851, 266.565],
    ["M9", 417.851, 272.165], ["M9", 417.851, 311.365], ["M9", 417.851, 316.965], ["M9", 417.851, 322.565],
]
sources.VSS = [
    ["M9", 34.451, 34.165], ["M9", 34.451, 39.765], ["M9", 34.451, 45.365], ["M9", 34.451, 84.565],
    ["M9", 34.451, 90.165], ["M9", 34.451, 95.765], ["M9", 34.451, 134.965], ["M9", 34.451, 140.565],
    ["M9", 34.451, 146.165], ["M9", 34.451, 185.365], ["M9", 34.451, 190.965], ["M9", 34.451, 196.565],
    ["M9", 34.451, 235.765], ["M9", 34.451, 241.365], ["M9", 34.451, 246.965], ["M9", 34.451, 286.165],
    ["M9", 34.451, 291.765], ["M9", 34.451, 297.365], ["M9", 38.651, 34.165], ["M9", 38.651, 39.765],
    ["M9", 38.651, 45.365], ["M9", 38.651, 84.565], ["M9", 38.651, 90.165], ["M9", 38.651, 95.765],
    ["M9", 38.651, 134.965], ["M9", 38.651, 140.565], ["M9", 38.651, 146.165], ["M9", 38.651, 185.365],
    ["M9", 38.651, 190.965], ["M9", 38.651, 196.565], ["M9", 38.651, 235.765], ["M9", 38.651, 241.365],
    ["M9", 38.651, 246.965], ["M9", 38.651, 286.165], ["M9", 38.651, 291.765], ["M9", 38.651, 297.365],
    ["M9", 42.851, 34.165], ["M9", 42.851, 39.765], ["M9", 42.851, 45.365], ["M9", 42.851, 84.565],
    ["M9", 42.851, 90.165], ["M9", 42.851, 95.765], ["M9", 42.851, 134.965], ["M9", 42.851, 140.565],
    ["M9", 42.851, 146.165], ["M9", 42.851, 185.365], ["M9", 42.851, 190.965], ["M9", 42.851, 196.565],
    ["M9", 42.851, 235.765], ["M9", 42.851, 241.365], ["M9", 42.851, 246.965], ["M9", 42.851, 286.165],
    ["M9", 42.851, 291.765], ["M9", 42.851, 297.365], ["M9", 84.451, 34.165], ["M9", 84.451, 39.765],
    ["M9", 84.451, 45.365], ["M9", 84.451, 84.565], ["M9", 84.451, 90.165], ["M9", 84.451, 95.765],
    ["M9", 84.451, 134.965], ["M9", 84.451, 140.565], ["M9", 84.451, 146.165], ["M9", 84.451, 185.365],
    ["M9", 84.451, 190.965], ["M9", 84.451, 196.565], ["M9", 84.451, 235.765], ["M9", 84.451, 241.365],
    ["M9", 84.451, 246.965], ["M9", 84.451, 286.165], ["M9", 84.451, 291.765], ["M9", 84.451, 297.365],
    ["M9", 88.651, 34.165], ["M9", 88.651, 39.765], ["M9", 88.651, 45.365], ["M9", 88.651, 84.565],
    ["M9", 88.651, 90.165], ["M9", 88.651, 95.765], ["M9", 88.651, 134.965], ["M9", 88.651, 140.565],
    ["M9", 88.651, 146.165], ["M9", 88.651, 185.365], ["M9", 88.651, 190.965], ["M9", 88.651, 196.565],
    ["M9", 88.651, 235.765], ["M9", 88.651, 241.365], ["M9", 88.651, 246.965], ["M9", 88.651, 286.165],
    ["M9", 88.651, 291.765], ["M9", 88.651, 297.365], ["M9", 92.851, 34.165], ["M9", 92.851, 39.765],
    ["M9", 92.851, 45.365], ["M9", 92.851, 84.565], ["M9", 92.851, 90.165], ["M9", 92.851, 95.765],
    ["M9", 92.851, 134.965], ["M9", 92.851, 140.565], ["M9", 92.851, 146.165], ["M9", 92.851, 185.365],
    ["M9", 92.851, 190.965], ["M9", 92.851, 196.565], ["M9", 92.851, 235.765], ["M9", 92.851, 241.365],
    ["M9", 92.851, 246.965], ["M9", 92.851, 286.165], ["M9", 92.851, 291.765], ["M9", 92.851, 297.365],
    ["M9", 134.451, 34.165], ["M9", 134.451, 39.765], ["M9", 134.451, 45.365], ["M9", 134.451, 84.565],
    ["M9", 134.451, 90.165], ["M9", 134.451, 95.765], ["M9", 134.451, 134.965], ["M9", 134.451, 140.565],
    ["M9", 134.451, 146.165], ["M9", 134.451, 185.365], ["M9", 134.451, 190.965], ["M9", 134.451, 196.565],
    ["M9", 134.451, 235.765], ["M9", 134.451, 241.365], ["M9", 134.451, 246.965], ["M9", 134.451, 286.165],
    ["M9", 134.451, 291.765], ["M9", 134.451, 297.365], ["M9", 138.651, 34.165], ["M9", 138.651, 39.765],
    ["M9", 138.651, 45.365], ["M9", 138.651, 84.565], ["M9", 138.651, 90.165], ["M9", 138.651, 95.765],
    ["M9", 138.651, 134.965], ["M9", 138.651, 140.565], ["M9", 138.651, 146.165], ["M9", 138.651, 185.365],
    ["M9", 138.651, 190.965], ["M9", 138.651, 196.565], ["M9", 138.651, 235.765], ["M9", 138.651, 241.365],
    ["M9", 138.651, 246.965], ["M9", 138.651, 286.165], ["M9", 138.651, 291.765], ["M9", 138.651, 297.365],
    ["M9", 142.851, 34.165], ["M9", 142.851, 39.765], ["M9", 142.851, 45.365], ["M9", 142.851, 84.565],
    ["M9", 142.851, 90.165], ["M9", 142.851, 95.765], ["M9", 142.851, 134.965], ["M9", 142.851, 140.565],
    ["M9", 142.851, 146.165], ["M9", 142.851, 185.365], ["M9", 142.851, 190.965], ["M9", 142.851, 196.565],
    ["M9", 142.851, 235.765], ["M9", 142.851, 241.365], ["M9", 142.851, 246.965], ["M9", 142.851, 286.165],
    ["M9", 142.851, 291.765], ["M9", 142.851, 297.365], ["M9", 184.451, 34.165], ["M9", 184.451, 39.765],
    ["M9", 184.451, 45.365], ["M9", 184.451, 84.565], ["M9", 184.451, 90.165], ["M9", 184.451, 95.765],
    ["M9", 184.451, 134.965], ["M9", 184.451, 140.565], ["M9", 184.451, 146.165], ["M9", 184.451, 185.365],
    ["M9", 184.451, 190.965], ["M9", 184.451, 196.565], ["M9", 184.451, 235.765], ["M9", 184.451, 241.365],
    ["M9", 184.451, 246.965], ["M9", 184.451, 286.165], ["M9", 184.451, 291.765], ["M9", 184.451, 297.365],
    ["M9", 188.651, 34.165], ["M9", 188.651, 39.765], ["M9", 188.651, 45.365], ["M9", 188.651, 84.565],
    ["M9", 188.651, 90.165], ["M9", 188.651, 95.765], ["M9", 188.651, 134.965], ["M9", 188.651, 140.565],
    ["M9", 188.651, 146.165], ["M9", 188.651, 185.365], ["M9", 188.651, 190.965], ["M9", 188.651, 196.565],
    ["M9", 188.651, 235.765], ["M9", 188.651, 241.365], ["M9", 188.651, 246.965], ["M9", 188.651, 286.165],
    ["M9", 188.651, 291.765], ["M9", 188.651, 297.365], ["M9", 192.851, 34.165], ["M9", 192.851, 39.765],
    ["M9", 192.851, 45.365], ["M9", 192.851, 84.565], ["M9", 192.851, 90.165], ["M9", 192.851, 95.765],
    ["M9", 192.851, 134.965], ["M9", 192.851, 140.565], ["M9", 192.851, 146.165], ["M9", 192.851, 185.365],
    ["M9", 192.851, 190.965], ["M9", 192.851, 196.565], ["M9", 192.851, 235.765], ["M9", 192.851, 241.365],
    ["M9", 192.851, 246.965], ["M9", 192.851, 286.165], ["M9", 192.851, 291.765], ["M9", 192.851, 297.365],
    ["M9", 234.451, 34.165], ["M9", 234.451, 39.765], ["M9", 234.451, 45.365], ["M9", 234.451, 84.565],
    ["M9", 234.451, 90.165], ["M9", 234.451, 95.765], ["M9", 234.451, 134.965], ["M9", 234.451, 140.565],
    ["M9", 234.451, 146.165], ["M9", 234.451, 185.365], ["M9", 234.451, 190.965], ["M9", 234.451, 196.565],
    ["M9", 234.451, 235.765], ["M9", 234.451, 241.365], ["M9", 234.451, 246.965], ["M9", 234.451, 286.165],
    ["M9", 234.451, 291.765], ["M9", 234.451, 297.365], ["M9", 238.651, 34.165], ["M9", 238.651, 39.765],
    ["M9", 238.651, 45.365], ["M9", 238.651, 84.565], ["M9", 238.651, 90.165], ["M9", 238.651, 95.765],
    ["M9", 238.651, 134.965], ["M9", 238.651, 140.565], ["M9", 238.651, 146.165], ["M9", 238.651, 185.365],
    ["M9", 238.651, 190.965], ["M9", 238.651, 196.565], ["M9", 238.651, 235.765], ["M9", 238.651, 241.365],
    ["M9", 238.651, 246.965], ["M9", 238.651, 286.165], ["M9", 238.651, 291.765], ["M9", 238.651, 297.365],
    ["M9", 242.851, 34.165], ["M9", 242.851, 39.765], ["M9", 242.851, 45.365], ["M9", 242.851, 84.565],
    ["M9", 242.851, 90.165], ["M9", 242.851, 95.765], ["M9", 242.851, 134.965], ["M9", 242.851, 140.565],
    ["M9", 242.851, 146.165], ["M9", 242.851, 185.365], ["M9", 242.851, 190.965], ["M9", 242.851, 196.565],
    ["M9", 242.851, 235.765], ["M9", 242.851, 241.365], ["M9", 242.851, 246.965], ["M9", 242.851, 286.165],
    ["M9", 242.851, 291.765], ["M9", 242.851, 297.365], ["M9", 284.451, 34.165], ["M9", 284.451, 39.765],
    ["M9", 284.451, 45.365], ["M9", 284.451, 84.565], ["M9", 284.451, 90.165], ["M9", 284.451, 95.765],
    ["M9", 284.451, 134.965], ["M9", 284.451, 140.565], ["M9", 284.451, 146.165], ["M9", 284.451, 185.365],
    ["M9", 284.451, 190.965], ["M9", 284.451, 196.565], ["M9", 284.451, 235.765], ["M9", 284.451, 241.365],
    ["M9", 284.451, 246.965], ["M9", 284.451, 286.165], ["M9", 284.451, 291.765], ["M9", 284.451, 297.365],
    ["M9", 288.651, 34.165], ["M9", 288.651, 39.765], ["M9", 288.651, 45.365], ["M9", 288.651, 84.565],
    ["M9", 288.651, 90.165], ["M9", 288.651, 95.765], ["M9", 288.651, 134.965], ["M9", 288.651, 140.565],
    ["M9", 288.651, 146.165], ["M9", 288.651, 185.365], ["M9", 288.651, 190.965], ["M9", 288.651, 196.565],
    ["M9", 288.651, 235.765], ["M9", 288.651, 241.365], ["M9", 288.651, 246.965], ["M9", 288.651, 286.165],
    ["M9", 288.651, 291.765], ["M9", 288.651, 297.365], ["M9", 292.851, 34.165], ["M9", 292.851, 39.765],
    ["M9", 292.851, 45.365], ["M9", 292.851, 84.565], ["M9", 292.851, 90.165], ["M9", 292.851, 95.765],
    ["M9", 292.851, 134.965], ["M9", 292.851, 140.565], ["M9", 292.851, 146.165], ["M9", 292.851, 185.365],
    ["M9", 292.851, 190.965], ["M9", 292.851, 196.565], ["M9", 292.851, 235.765], ["M9", 292.851, 241.365],
    ["M9", 292.851, 246.965], ["M9", 292.851, 286.165], ["M9", 292.851, 291.765], ["M9", 292.851, 297.365],
    ["M9", 334.451, 34.165], ["M9", 334.451, 39.765], ["M9", 334.451, 45.365], ["M9", 334.451, 84.565],
    ["M9", 334.451, 90.165], ["M9", 334.451, 95.765], ["M9", 334.451, 134.965], ["M9", 334.451, 140.565],
    ["M9", 334.451, 146.165], ["M9", 334.451, 185.365], ["M9", 334.451, 190.965], ["M9", 334.451, 196.565],
    ["M9", 334.451, 235.765], ["M9", 334.451, 241.365], ["M9", 334.451, 246.965], ["M9", 334.451, 286.165],
    ["M9", 334.451, 291.765], ["M9", 334.451, 297.365], ["M9", 338.651, 34.165], ["M9", 338.651, 39.765],
    ["M9", 338.651, 45.365], ["M9", 338.651, 84.565], ["M9", 338.651, 90.165], ["M9", 338.651, 95.765],
    ["M9", 338.651, 134.965], ["M9", 338.651, 140.565], ["M9", 338.651, 146.165], ["M9", 338.651, 185.365],
    ["M9", 338.651, 190.965], ["M9", 338.651, 196.565], ["M9", 338.651, 235.765], ["M9", 338.651, 241.365],
    ["M9", 338.651, 246.965], ["M9", 338.651, 286.165], ["M9", 338.651, 291.765], ["M9", 338.651, 297.365],
    ["M9", 342.851, 34.165], ["M9", 342.851, 39.765], ["M9", 342.851, 45.365], ["M9", 342.851, 84.565],
    ["M9", 342.851, 90.165], ["M9", 342.851, 95.765], ["M9", 342.851, 134.965], ["M9", 342.851, 140.565],
    ["M9", 342.851, 146.165], ["M9", 342.851, 185.365], ["M9", 342.851, 190.965], ["M9", 342.851, 196.565],
    ["M9", 342.851, 235.765], ["M9", 342.851, 241.365], ["M9", 342.851, 246.965], ["M9", 342.851, 286.165],
    ["M9", 342.851, 291.765], ["M9", 342.851, 297.365], ["M9", 384.451, 34.165], ["M9", 384.451, 39.765],
    ["M9", 384.451, 45.365], ["M9", 384.451, 84.565], ["M9", 384.451, 90.165], ["M9", 384.451, 95.765],
    ["M9", 384.451, 134.965], ["M9", 384.451, 140.565], ["M9", 384.451, 146.165], ["M9", 384.451, 185.365],
    ["M9", 384.451, 190.965], ["M9", 384.451, 196.565], ["M9", 384.451, 235.765], ["M9", 384.451, 241.365],
    ["M9", 384.451, 246.965], ["M9", 384.451, 286.165], ["M9", 384.451, 291.765], ["M9", 384.451, 297.365],
    ["M9", 388.651, 34.165], ["M9", 388.651, 39.765], ["M9", 388.651, 45.365], ["M9", 388.651, 84.565],
    ["M9", 388.651, 90.165], ["M9", 388.651, 95.765], ["M9", 388.651, 134.965], ["M9", 388.651, 140.565],
    ["M9", 388.651, 146.165], ["M9", 388.651, 185.365], ["M9", 388.651, 190.965], ["M9", 388.651, 196.565],
    ["M9", 388.651, 235.765], ["M9", 388.651, 241.365], ["M9", 388.651, 246.965], ["M9", 388.651, 286.165],
    ["M9", 388.651, 291.765], ["M9", 388.651, 297.365], ["M9", 392.851, 34.165], ["M9", 392.851, 39.765],
    ["M9", 392.851, 45.365], ["M9", 392.851, 84.565], ["M9", 392.851, 90.165], ["M9", 392.851, 95.765],
    ["M9", 392.851, 134.965], ["M9", 392.851, 140.565], ["M9", 392.851, 146.165], ["M9", 392.851, 185.365],
    ["M9", 392.851, 190.965], ["M9", 392.851, 196.565], ["M9", 392.851, 235.765], ["M9", 392.851, 241.365],
    ["M9", 392.851, 246.965], ["M9", 392.851, 286.165], ["M9", 392.851, 291.765], ["M9", 392.851, 297.365],
]
# End of bump feed points
