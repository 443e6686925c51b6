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
scheme = "synchroniser"
from = ["u_tap.mode_q"]
to = ["u_test_sync.u_sync_bist_mode.stage1_q"]
modes = ["func"]
reason = "bist_mode, bit 1 of the TAP's mode register, can rise or fall in any cycle; two stages in clk, whose output the functional mode times in one cycle to the units' resets, the stream handshakes and every lane"

[[crossing]]
scheme = "static"
from = ["u_tap.mode_q"]
reason = "test_mode and bist_mode, one bit each of the TAP's mode register, each through its own two stages in clk; test_mode is set before a mode starts and held through it, and bist_mode through the BIST and shift modes, whose constraints hold the synchronizers constant, so the structure cannot be traced there"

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
    ["M9", 9.424, 14.565], ["M9", 9.424, 20.165], ["M9", 9.424, 59.365], ["M9", 9.424, 64.965],
    ["M9", 9.424, 70.565], ["M9", 9.424, 109.765], ["M9", 9.424, 115.365], ["M9", 9.424, 120.965],
    ["M9", 9.424, 160.165], ["M9", 9.424, 165.765], ["M9", 9.424, 171.365], ["M9", 9.424, 210.565],
    ["M9", 9.424, 216.165], ["M9", 9.424, 221.765], ["M9", 9.424, 260.965], ["M9", 9.424, 266.565],
    ["M9", 9.424, 272.165], ["M9", 9.424, 311.365], ["M9", 9.424, 316.965], ["M9", 9.424, 322.565],
    ["M9", 13.624, 14.565], ["M9", 13.624, 20.165], ["M9", 13.624, 59.365], ["M9", 13.624, 64.965],
    ["M9", 13.624, 70.565], ["M9", 13.624, 109.765], ["M9", 13.624, 115.365], ["M9", 13.624, 120.965],
    ["M9", 13.624, 160.165], ["M9", 13.624, 165.765], ["M9", 13.624, 171.365], ["M9", 13.624, 210.565],
    ["M9", 13.624, 216.165], ["M9", 13.624, 221.765], ["M9", 13.624, 260.965], ["M9", 13.624, 266.565],
    ["M9", 13.624, 272.165], ["M9", 13.624, 311.365], ["M9", 13.624, 316.965], ["M9", 13.624, 322.565],
    ["M9", 17.824, 14.565], ["M9", 17.824, 20.165], ["M9", 17.824, 59.365], ["M9", 17.824, 64.965],
    ["M9", 17.824, 70.565], ["M9", 17.824, 109.765], ["M9", 17.824, 115.365], ["M9", 17.824, 120.965],
    ["M9", 17.824, 160.165], ["M9", 17.824, 165.765], ["M9", 17.824, 171.365], ["M9", 17.824, 210.565],
    ["M9", 17.824, 216.165], ["M9", 17.824, 221.765], ["M9", 17.824, 260.965], ["M9", 17.824, 266.565],
    ["M9", 17.824, 272.165], ["M9", 17.824, 311.365], ["M9", 17.824, 316.965], ["M9", 17.824, 322.565],
    ["M9", 59.424, 14.565], ["M9", 59.424, 20.165], ["M9", 59.424, 59.365], ["M9", 59.424, 64.965],
    ["M9", 59.424, 70.565], ["M9", 59.424, 109.765], ["M9", 59.424, 115.365], ["M9", 59.424, 120.965],
    ["M9", 59.424, 160.165], ["M9", 59.424, 165.765], ["M9", 59.424, 171.365], ["M9", 59.424, 210.565],
    ["M9", 59.424, 216.165], ["M9", 59.424, 221.765], ["M9", 59.424, 260.965], ["M9", 59.424, 266.565],
    ["M9", 59.424, 272.165], ["M9", 59.424, 311.365], ["M9", 59.424, 316.965], ["M9", 59.424, 322.565],
    ["M9", 63.624, 14.565], ["M9", 63.624, 20.165], ["M9", 63.624, 59.365], ["M9", 63.624, 64.965],
    ["M9", 63.624, 70.565], ["M9", 63.624, 109.765], ["M9", 63.624, 115.365], ["M9", 63.624, 120.965],
    ["M9", 63.624, 160.165], ["M9", 63.624, 165.765], ["M9", 63.624, 171.365], ["M9", 63.624, 210.565],
    ["M9", 63.624, 216.165], ["M9", 63.624, 221.765], ["M9", 63.624, 260.965], ["M9", 63.624, 266.565],
    ["M9", 63.624, 272.165], ["M9", 63.624, 311.365], ["M9", 63.624, 316.965], ["M9", 63.624, 322.565],
    ["M9", 67.824, 14.565], ["M9", 67.824, 20.165], ["M9", 67.824, 59.365], ["M9", 67.824, 64.965],
    ["M9", 67.824, 70.565], ["M9", 67.824, 109.765], ["M9", 67.824, 115.365], ["M9", 67.824, 120.965],
    ["M9", 67.824, 160.165], ["M9", 67.824, 165.765], ["M9", 67.824, 171.365], ["M9", 67.824, 210.565],
    ["M9", 67.824, 216.165], ["M9", 67.824, 221.765], ["M9", 67.824, 260.965], ["M9", 67.824, 266.565],
    ["M9", 67.824, 272.165], ["M9", 67.824, 311.365], ["M9", 67.824, 316.965], ["M9", 67.824, 322.565],
    ["M9", 109.424, 14.565], ["M9", 109.424, 20.165], ["M9", 109.424, 59.365], ["M9", 109.424, 64.965],
    ["M9", 109.424, 70.565], ["M9", 109.424, 109.765], ["M9", 109.424, 115.365], ["M9", 109.424, 120.965],
    ["M9", 109.424, 160.165], ["M9", 109.424, 165.765], ["M9", 109.424, 171.365], ["M9", 109.424, 210.565],
    ["M9", 109.424, 216.165], ["M9", 109.424, 221.765], ["M9", 109.424, 260.965], ["M9", 109.424, 266.565],
    ["M9", 109.424, 272.165], ["M9", 109.424, 311.365], ["M9", 109.424, 316.965], ["M9", 109.424, 322.565],
    ["M9", 113.624, 14.565], ["M9", 113.624, 20.165], ["M9", 113.624, 59.365], ["M9", 113.624, 64.965],
    ["M9", 113.624, 70.565], ["M9", 113.624, 109.765], ["M9", 113.624, 115.365], ["M9", 113.624, 120.965],
    ["M9", 113.624, 160.165], ["M9", 113.624, 165.765], ["M9", 113.624, 171.365], ["M9", 113.624, 210.565],
    ["M9", 113.624, 216.165], ["M9", 113.624, 221.765], ["M9", 113.624, 260.965], ["M9", 113.624, 266.565],
    ["M9", 113.624, 272.165], ["M9", 113.624, 311.365], ["M9", 113.624, 316.965], ["M9", 113.624, 322.565],
    ["M9", 117.824, 14.565], ["M9", 117.824, 20.165], ["M9", 117.824, 59.365], ["M9", 117.824, 64.965],
    ["M9", 117.824, 70.565], ["M9", 117.824, 109.765], ["M9", 117.824, 115.365], ["M9", 117.824, 120.965],
    ["M9", 117.824, 160.165], ["M9", 117.824, 165.765], ["M9", 117.824, 171.365], ["M9", 117.824, 210.565],
    ["M9", 117.824, 216.165], ["M9", 117.824, 221.765], ["M9", 117.824, 260.965], ["M9", 117.824, 266.565],
    ["M9", 117.824, 272.165], ["M9", 117.824, 311.365], ["M9", 117.824, 316.965], ["M9", 117.824, 322.565],
    ["M9", 159.424, 14.565], ["M9", 159.424, 20.165], ["M9", 159.424, 59.365], ["M9", 159.424, 64.965],
    ["M9", 159.424, 70.565], ["M9", 159.424, 109.765], ["M9", 159.424, 115.365], ["M9", 159.424, 120.965],
    ["M9", 159.424, 160.165], ["M9", 159.424, 165.765], ["M9", 159.424, 171.365], ["M9", 159.424, 210.565],
    ["M9", 159.424, 216.165], ["M9", 159.424, 221.765], ["M9", 159.424, 260.965], ["M9", 159.424, 266.565],
    ["M9", 159.424, 272.165], ["M9", 159.424, 311.365], ["M9", 159.424, 316.965], ["M9", 159.424, 322.565],
    ["M9", 163.624, 14.565], ["M9", 163.624, 20.165], ["M9", 163.624, 59.365], ["M9", 163.624, 64.965],
    ["M9", 163.624, 70.565], ["M9", 163.624, 109.765], ["M9", 163.624, 115.365], ["M9", 163.624, 120.965],
    ["M9", 163.624, 160.165], ["M9", 163.624, 165.765], ["M9", 163.624, 171.365], ["M9", 163.624, 210.565],
    ["M9", 163.624, 216.165], ["M9", 163.624, 221.765], ["M9", 163.624, 260.965], ["M9", 163.624, 266.565],
    ["M9", 163.624, 272.165], ["M9", 163.624, 311.365], ["M9", 163.624, 316.965], ["M9", 163.624, 322.565],
    ["M9", 167.824, 14.565], ["M9", 167.824, 20.165], ["M9", 167.824, 59.365], ["M9", 167.824, 64.965],
    ["M9", 167.824, 70.565], ["M9", 167.824, 109.765], ["M9", 167.824, 115.365], ["M9", 167.824, 120.965],
    ["M9", 167.824, 160.165], ["M9", 167.824, 165.765], ["M9", 167.824, 171.365], ["M9", 167.824, 210.565],
    ["M9", 167.824, 216.165], ["M9", 167.824, 221.765], ["M9", 167.824, 260.965], ["M9", 167.824, 266.565],
    ["M9", 167.824, 272.165], ["M9", 167.824, 311.365], ["M9", 167.824, 316.965], ["M9", 167.824, 322.565],
    ["M9", 209.424, 14.565], ["M9", 209.424, 20.165], ["M9", 209.424, 59.365], ["M9", 209.424, 64.965],
    ["M9", 209.424, 70.565], ["M9", 209.424, 109.765], ["M9", 209.424, 115.365], ["M9", 209.424, 120.965],
    ["M9", 209.424, 160.165], ["M9", 209.424, 165.765], ["M9", 209.424, 171.365], ["M9", 209.424, 210.565],
    ["M9", 209.424, 216.165], ["M9", 209.424, 221.765], ["M9", 209.424, 260.965], ["M9", 209.424, 266.565],
    ["M9", 209.424, 272.165], ["M9", 209.424, 311.365], ["M9", 209.424, 316.965], ["M9", 209.424, 322.565],
    ["M9", 213.624, 14.565], ["M9", 213.624, 20.165], ["M9", 213.624, 59.365], ["M9", 213.624, 64.965],
    ["M9", 213.624, 70.565], ["M9", 213.624, 109.765], ["M9", 213.624, 115.365], ["M9", 213.624, 120.965],
    ["M9", 213.624, 160.165], ["M9", 213.624, 165.765], ["M9", 213.624, 171.365], ["M9", 213.624, 210.565],
    ["M9", 213.624, 216.165], ["M9", 213.624, 221.765], ["M9", 213.624, 260.965], ["M9", 213.624, 266.565],
    ["M9", 213.624, 272.165], ["M9", 213.624, 311.365], ["M9", 213.624, 316.965], ["M9", 213.624, 322.565],
    ["M9", 217.824, 14.565], ["M9", 217.824, 20.165], ["M9", 217.824, 59.365], ["M9", 217.824, 64.965],
    ["M9", 217.824, 70.565], ["M9", 217.824, 109.765], ["M9", 217.824, 115.365], ["M9", 217.824, 120.965],
    ["M9", 217.824, 160.165], ["M9", 217.824, 165.765], ["M9", 217.824, 171.365], ["M9", 217.824, 210.565],
    ["M9", 217.824, 216.165], ["M9", 217.824, 221.765], ["M9", 217.824, 260.965], ["M9", 217.824, 266.565],
    ["M9", 217.824, 272.165], ["M9", 217.824, 311.365], ["M9", 217.824, 316.965], ["M9", 217.824, 322.565],
    ["M9", 259.424, 14.565], ["M9", 259.424, 20.165], ["M9", 259.424, 59.365], ["M9", 259.424, 64.965],
    ["M9", 259.424, 70.565], ["M9", 259.424, 109.765], ["M9", 259.424, 115.365], ["M9", 259.424, 120.965],
    ["M9", 259.424, 160.165], ["M9", 259.424, 165.765], ["M9", 259.424, 171.365], ["M9", 259.424, 210.565],
    ["M9", 259.424, 216.165], ["M9", 259.424, 221.765], ["M9", 259.424, 260.965], ["M9", 259.424, 266.565],
    ["M9", 259.424, 272.165], ["M9", 259.424, 311.365], ["M9", 259.424, 316.965], ["M9", 259.424, 322.565],
    ["M9", 263.624, 14.565], ["M9", 263.624, 20.165], ["M9", 263.624, 59.365], ["M9", 263.624, 64.965],
    ["M9", 263.624, 70.565], ["M9", 263.624, 109.765], ["M9", 263.624, 115.365], ["M9", 263.624, 120.965],
    ["M9", 263.624, 160.165], ["M9", 263.624, 165.765], ["M9", 263.624, 171.365], ["M9", 263.624, 210.565],
    ["M9", 263.624, 216.165], ["M9", 263.624, 221.765], ["M9", 263.624, 260.965], ["M9", 263.624, 266.565],
    ["M9", 263.624, 272.165], ["M9", 263.624, 311.365], ["M9", 263.624, 316.965], ["M9", 263.624, 322.565],
    ["M9", 267.824, 14.565], ["M9", 267.824, 20.165], ["M9", 267.824, 59.365], ["M9", 267.824, 64.965],
    ["M9", 267.824, 70.565], ["M9", 267.824, 109.765], ["M9", 267.824, 115.365], ["M9", 267.824, 120.965],
    ["M9", 267.824, 160.165], ["M9", 267.824, 165.765], ["M9", 267.824, 171.365], ["M9", 267.824, 210.565],
    ["M9", 267.824, 216.165], ["M9", 267.824, 221.765], ["M9", 267.824, 260.965], ["M9", 267.824, 266.565],
    ["M9", 267.824, 272.165], ["M9", 267.824, 311.365], ["M9", 267.824, 316.965], ["M9", 267.824, 322.565],
    ["M9", 309.424, 14.565], ["M9", 309.424, 20.165], ["M9", 309.424, 59.365], ["M9", 309.424, 64.965],
    ["M9", 309.424, 70.565], ["M9", 309.424, 109.765], ["M9", 309.424, 115.365], ["M9", 309.424, 120.965],
    ["M9", 309.424, 160.165], ["M9", 309.424, 165.765], ["M9", 309.424, 171.365], ["M9", 309.424, 210.565],
    ["M9", 309.424, 216.165], ["M9", 309.424, 221.765], ["M9", 309.424, 260.965], ["M9", 309.424, 266.565],
    ["M9", 309.424, 272.165], ["M9", 309.424, 311.365], ["M9", 309.424, 316.965], ["M9", 309.424, 322.565],
    ["M9", 313.624, 14.565], ["M9", 313.624, 20.165], ["M9", 313.624, 59.365], ["M9", 313.624, 64.965],
    ["M9", 313.624, 70.565], ["M9", 313.624, 109.765], ["M9", 313.624, 115.365], ["M9", 313.624, 120.965],
    ["M9", 313.624, 160.165], ["M9", 313.624, 165.765], ["M9", 313.624, 171.365], ["M9", 313.624, 210.565],
    ["M9", 313.624, 216.165], ["M9", 313.624, 221.765], ["M9", 313.624, 260.965], ["M9", 313.624, 266.565],
    ["M9", 313.624, 272.165], ["M9", 313.624, 311.365], ["M9", 313.624, 316.965], ["M9", 313.624, 322.565],
    ["M9", 317.824, 14.565], ["M9", 317.824, 20.165], ["M9", 317.824, 59.365], ["M9", 317.824, 64.965],
    ["M9", 317.824, 70.565], ["M9", 317.824, 109.765], ["M9", 317.824, 115.365], ["M9", 317.824, 120.965],
    ["M9", 317.824, 160.165], ["M9", 317.824, 165.765], ["M9", 317.824, 171.365], ["M9", 317.824, 210.565],
    ["M9", 317.824, 216.165], ["M9", 317.824, 221.765], ["M9", 317.824, 260.965], ["M9", 317.824, 266.565],
    ["M9", 317.824, 272.165], ["M9", 317.824, 311.365], ["M9", 317.824, 316.965], ["M9", 317.824, 322.565],
    ["M9", 359.424, 14.565], ["M9", 359.424, 20.165], ["M9", 359.424, 59.365], ["M9", 359.424, 64.965],
    ["M9", 359.424, 70.565], ["M9", 359.424, 109.765], ["M9", 359.424, 115.365], ["M9", 359.424, 120.965],
    ["M9", 359.424, 160.165], ["M9", 359.424, 165.765], ["M9", 359.424, 171.365], ["M9", 359.424, 210.565],
    ["M9", 359.424, 216.165], ["M9", 359.424, 221.765], ["M9", 359.424, 260.965], ["M9", 359.424, 266.565],
    ["M9", 359.424, 272.165], ["M9", 359.424, 311.365], ["M9", 359.424, 316.965], ["M9", 359.424, 322.565],
    ["M9", 363.624, 14.565], ["M9", 363.624, 20.165], ["M9", 363.624, 59.365], ["M9", 363.624, 64.965],
    ["M9", 363.624, 70.565], ["M9", 363.624, 109.765], ["M9", 363.624, 115.365], ["M9", 363.624, 120.965],
    ["M9", 363.624, 160.165], ["M9", 363.624, 165.765], ["M9", 363.624, 171.365], ["M9", 363.624, 210.565],
    ["M9", 363.624, 216.165], ["M9", 363.624, 221.765], ["M9", 363.624, 260.965], ["M9", 363.624, 266.565],
    ["M9", 363.624, 272.165], ["M9", 363.624, 311.365], ["M9", 363.624, 316.965], ["M9", 363.624, 322.565],
    ["M9", 367.824, 14.565], ["M9", 367.824, 20.165], ["M9", 367.824, 59.365], ["M9", 367.824, 64.965],
    ["M9", 367.824, 70.565], ["M9", 367.824, 109.765], ["M9", 367.824, 115.365], ["M9", 367.824, 120.965],
    ["M9", 367.824, 160.165], ["M9", 367.824, 165.765], ["M9", 367.824, 171.365], ["M9", 367.824, 210.565],
    ["M9", 367.824, 216.165], ["M9", 367.824, 221.765], ["M9", 367.824, 260.965], ["M9", 367.824, 266.565],
    ["M9", 367.824, 272.165], ["M9", 367.824, 311.365], ["M9", 367.824, 316.965], ["M9", 367.824, 322.565],
    ["M9", 409.424, 14.565], ["M9", 409.424, 20.165], ["M9", 409.424, 59.365], ["M9", 409.424, 64.965],
    ["M9", 409.424, 70.565], ["M9", 409.424, 109.765], ["M9", 409.424, 115.365], ["M9", 409.424, 120.965],
    ["M9", 409.424, 160.165], ["M9", 409.424, 165.765], ["M9", 409.424, 171.365], ["M9", 409.424, 210.565],
    ["M9", 409.424, 216.165], ["M9", 409.424, 221.765], ["M9", 409.424, 260.965], ["M9", 409.424, 266.565],
    ["M9", 409.424, 272.165], ["M9", 409.424, 311.365], ["M9", 409.424, 316.965], ["M9", 409.424, 322.565],
    ["M9", 413.624, 14.565], ["M9", 413.624, 20.165], ["M9", 413.624, 59.365], ["M9", 413.624, 64.965],
    ["M9", 413.624, 70.565], ["M9", 413.624, 109.765], ["M9", 413.624, 115.365], ["M9", 413.624, 120.965],
    ["M9", 413.624, 160.165], ["M9", 413.624, 165.765], ["M9", 413.624, 171.365], ["M9", 413.624, 210.565],
    ["M9", 413.624, 216.165], ["M9", 413.624, 221.765], ["M9", 413.624, 260.965], ["M9", 413.624, 266.565],
    ["M9", 413.624, 272.165], ["M9", 413.624, 311.365], ["M9", 413.624, 316.965], ["M9", 413.624, 322.565],
    ["M9", 417.824, 14.565], ["M9", 417.824, 20.165], ["M9", 417.824, 59.365], ["M9", 417.824, 64.965],
    ["M9", 417.824, 70.565], ["M9", 417.824, 109.765], ["M9", 417.824, 115.365], ["M9", 417.824, 120.965],
    ["M9", 417.824, 160.165], ["M9", 417.824, 165.765], ["M9", 417.824, 171.365], ["M9", 417.824, 210.565],
    ["M9", 417.824, 216.165], ["M9", 417.824, 221.765], ["M9", 417.824, 260.965], ["M9", 417.824, 266.565],
    ["M9", 417.824, 272.165], ["M9", 417.824, 311.365], ["M9", 417.824, 316.965], ["M9", 417.824, 322.565],
]
sources.VSS = [
    ["M9", 34.424, 34.165], ["M9", 34.424, 39.765], ["M9", 34.424, 45.365], ["M9", 34.424, 84.565],
    ["M9", 34.424, 90.165], ["M9", 34.424, 95.765], ["M9", 34.424, 134.965], ["M9", 34.424, 140.565],
    ["M9", 34.424, 146.165], ["M9", 34.424, 185.365], ["M9", 34.424, 190.965], ["M9", 34.424, 196.565],
    ["M9", 34.424, 235.765], ["M9", 34.424, 241.365], ["M9", 34.424, 246.965], ["M9", 34.424, 286.165],
    ["M9", 34.424, 291.765], ["M9", 34.424, 297.365], ["M9", 38.624, 34.165], ["M9", 38.624, 39.765],
    ["M9", 38.624, 45.365], ["M9", 38.624, 84.565], ["M9", 38.624, 90.165], ["M9", 38.624, 95.765],
    ["M9", 38.624, 134.965], ["M9", 38.624, 140.565], ["M9", 38.624, 146.165], ["M9", 38.624, 185.365],
    ["M9", 38.624, 190.965], ["M9", 38.624, 196.565], ["M9", 38.624, 235.765], ["M9", 38.624, 241.365],
    ["M9", 38.624, 246.965], ["M9", 38.624, 286.165], ["M9", 38.624, 291.765], ["M9", 38.624, 297.365],
    ["M9", 42.824, 34.165], ["M9", 42.824, 39.765], ["M9", 42.824, 45.365], ["M9", 42.824, 84.565],
    ["M9", 42.824, 90.165], ["M9", 42.824, 95.765], ["M9", 42.824, 134.965], ["M9", 42.824, 140.565],
    ["M9", 42.824, 146.165], ["M9", 42.824, 185.365], ["M9", 42.824, 190.965], ["M9", 42.824, 196.565],
    ["M9", 42.824, 235.765], ["M9", 42.824, 241.365], ["M9", 42.824, 246.965], ["M9", 42.824, 286.165],
    ["M9", 42.824, 291.765], ["M9", 42.824, 297.365], ["M9", 84.424, 34.165], ["M9", 84.424, 39.765],
    ["M9", 84.424, 45.365], ["M9", 84.424, 84.565], ["M9", 84.424, 90.165], ["M9", 84.424, 95.765],
    ["M9", 84.424, 134.965], ["M9", 84.424, 140.565], ["M9", 84.424, 146.165], ["M9", 84.424, 185.365],
    ["M9", 84.424, 190.965], ["M9", 84.424, 196.565], ["M9", 84.424, 235.765], ["M9", 84.424, 241.365],
    ["M9", 84.424, 246.965], ["M9", 84.424, 286.165], ["M9", 84.424, 291.765], ["M9", 84.424, 297.365],
    ["M9", 88.624, 34.165], ["M9", 88.624, 39.765], ["M9", 88.624, 45.365], ["M9", 88.624, 84.565],
    ["M9", 88.624, 90.165], ["M9", 88.624, 95.765], ["M9", 88.624, 134.965], ["M9", 88.624, 140.565],
    ["M9", 88.624, 146.165], ["M9", 88.624, 185.365], ["M9", 88.624, 190.965], ["M9", 88.624, 196.565],
    ["M9", 88.624, 235.765], ["M9", 88.624, 241.365], ["M9", 88.624, 246.965], ["M9", 88.624, 286.165],
    ["M9", 88.624, 291.765], ["M9", 88.624, 297.365], ["M9", 92.824, 34.165], ["M9", 92.824, 39.765],
    ["M9", 92.824, 45.365], ["M9", 92.824, 84.565], ["M9", 92.824, 90.165], ["M9", 92.824, 95.765],
    ["M9", 92.824, 134.965], ["M9", 92.824, 140.565], ["M9", 92.824, 146.165], ["M9", 92.824, 185.365],
    ["M9", 92.824, 190.965], ["M9", 92.824, 196.565], ["M9", 92.824, 235.765], ["M9", 92.824, 241.365],
    ["M9", 92.824, 246.965], ["M9", 92.824, 286.165], ["M9", 92.824, 291.765], ["M9", 92.824, 297.365],
    ["M9", 134.424, 34.165], ["M9", 134.424, 39.765], ["M9", 134.424, 45.365], ["M9", 134.424, 84.565],
    ["M9", 134.424, 90.165], ["M9", 134.424, 95.765], ["M9", 134.424, 134.965], ["M9", 134.424, 140.565],
    ["M9", 134.424, 146.165], ["M9", 134.424, 185.365], ["M9", 134.424, 190.965], ["M9", 134.424, 196.565],
    ["M9", 134.424, 235.765], ["M9", 134.424, 241.365], ["M9", 134.424, 246.965], ["M9", 134.424, 286.165],
    ["M9", 134.424, 291.765], ["M9", 134.424, 297.365], ["M9", 138.624, 34.165], ["M9", 138.624, 39.765],
    ["M9", 138.624, 45.365], ["M9", 138.624, 84.565], ["M9", 138.624, 90.165], ["M9", 138.624, 95.765],
    ["M9", 138.624, 134.965], ["M9", 138.624, 140.565], ["M9", 138.624, 146.165], ["M9", 138.624, 185.365],
    ["M9", 138.624, 190.965], ["M9", 138.624, 196.565], ["M9", 138.624, 235.765], ["M9", 138.624, 241.365],
    ["M9", 138.624, 246.965], ["M9", 138.624, 286.165], ["M9", 138.624, 291.765], ["M9", 138.624, 297.365],
    ["M9", 142.824, 34.165], ["M9", 142.824, 39.765], ["M9", 142.824, 45.365], ["M9", 142.824, 84.565],
    ["M9", 142.824, 90.165], ["M9", 142.824, 95.765], ["M9", 142.824, 134.965], ["M9", 142.824, 140.565],
    ["M9", 142.824, 146.165], ["M9", 142.824, 185.365], ["M9", 142.824, 190.965], ["M9", 142.824, 196.565],
    ["M9", 142.824, 235.765], ["M9", 142.824, 241.365], ["M9", 142.824, 246.965], ["M9", 142.824, 286.165],
    ["M9", 142.824, 291.765], ["M9", 142.824, 297.365], ["M9", 184.424, 34.165], ["M9", 184.424, 39.765],
    ["M9", 184.424, 45.365], ["M9", 184.424, 84.565], ["M9", 184.424, 90.165], ["M9", 184.424, 95.765],
    ["M9", 184.424, 134.965], ["M9", 184.424, 140.565], ["M9", 184.424, 146.165], ["M9", 184.424, 185.365],
    ["M9", 184.424, 190.965], ["M9", 184.424, 196.565], ["M9", 184.424, 235.765], ["M9", 184.424, 241.365],
    ["M9", 184.424, 246.965], ["M9", 184.424, 286.165], ["M9", 184.424, 291.765], ["M9", 184.424, 297.365],
    ["M9", 188.624, 34.165], ["M9", 188.624, 39.765], ["M9", 188.624, 45.365], ["M9", 188.624, 84.565],
    ["M9", 188.624, 90.165], ["M9", 188.624, 95.765], ["M9", 188.624, 134.965], ["M9", 188.624, 140.565],
    ["M9", 188.624, 146.165], ["M9", 188.624, 185.365], ["M9", 188.624, 190.965], ["M9", 188.624, 196.565],
    ["M9", 188.624, 235.765], ["M9", 188.624, 241.365], ["M9", 188.624, 246.965], ["M9", 188.624, 286.165],
    ["M9", 188.624, 291.765], ["M9", 188.624, 297.365], ["M9", 192.824, 34.165], ["M9", 192.824, 39.765],
    ["M9", 192.824, 45.365], ["M9", 192.824, 84.565], ["M9", 192.824, 90.165], ["M9", 192.824, 95.765],
    ["M9", 192.824, 134.965], ["M9", 192.824, 140.565], ["M9", 192.824, 146.165], ["M9", 192.824, 185.365],
    ["M9", 192.824, 190.965], ["M9", 192.824, 196.565], ["M9", 192.824, 235.765], ["M9", 192.824, 241.365],
    ["M9", 192.824, 246.965], ["M9", 192.824, 286.165], ["M9", 192.824, 291.765], ["M9", 192.824, 297.365],
    ["M9", 234.424, 34.165], ["M9", 234.424, 39.765], ["M9", 234.424, 45.365], ["M9", 234.424, 84.565],
    ["M9", 234.424, 90.165], ["M9", 234.424, 95.765], ["M9", 234.424, 134.965], ["M9", 234.424, 140.565],
    ["M9", 234.424, 146.165], ["M9", 234.424, 185.365], ["M9", 234.424, 190.965], ["M9", 234.424, 196.565],
    ["M9", 234.424, 235.765], ["M9", 234.424, 241.365], ["M9", 234.424, 246.965], ["M9", 234.424, 286.165],
    ["M9", 234.424, 291.765], ["M9", 234.424, 297.365], ["M9", 238.624, 34.165], ["M9", 238.624, 39.765],
    ["M9", 238.624, 45.365], ["M9", 238.624, 84.565], ["M9", 238.624, 90.165], ["M9", 238.624, 95.765],
    ["M9", 238.624, 134.965], ["M9", 238.624, 140.565], ["M9", 238.624, 146.165], ["M9", 238.624, 185.365],
    ["M9", 238.624, 190.965], ["M9", 238.624, 196.565], ["M9", 238.624, 235.765], ["M9", 238.624, 241.365],
    ["M9", 238.624, 246.965], ["M9", 238.624, 286.165], ["M9", 238.624, 291.765], ["M9", 238.624, 297.365],
    ["M9", 242.824, 34.165], ["M9", 242.824, 39.765], ["M9", 242.824, 45.365], ["M9", 242.824, 84.565],
    ["M9", 242.824, 90.165], ["M9", 242.824, 95.765], ["M9", 242.824, 134.965], ["M9", 242.824, 140.565],
    ["M9", 242.824, 146.165], ["M9", 242.824, 185.365], ["M9", 242.824, 190.965], ["M9", 242.824, 196.565],
    ["M9", 242.824, 235.765], ["M9", 242.824, 241.365], ["M9", 242.824, 246.965], ["M9", 242.824, 286.165],
    ["M9", 242.824, 291.765], ["M9", 242.824, 297.365], ["M9", 284.424, 34.165], ["M9", 284.424, 39.765],
    ["M9", 284.424, 45.365], ["M9", 284.424, 84.565], ["M9", 284.424, 90.165], ["M9", 284.424, 95.765],
    ["M9", 284.424, 134.965], ["M9", 284.424, 140.565], ["M9", 284.424, 146.165], ["M9", 284.424, 185.365],
    ["M9", 284.424, 190.965], ["M9", 284.424, 196.565], ["M9", 284.424, 235.765], ["M9", 284.424, 241.365],
    ["M9", 284.424, 246.965], ["M9", 284.424, 286.165], ["M9", 284.424, 291.765], ["M9", 284.424, 297.365],
    ["M9", 288.624, 34.165], ["M9", 288.624, 39.765], ["M9", 288.624, 45.365], ["M9", 288.624, 84.565],
    ["M9", 288.624, 90.165], ["M9", 288.624, 95.765], ["M9", 288.624, 134.965], ["M9", 288.624, 140.565],
    ["M9", 288.624, 146.165], ["M9", 288.624, 185.365], ["M9", 288.624, 190.965], ["M9", 288.624, 196.565],
    ["M9", 288.624, 235.765], ["M9", 288.624, 241.365], ["M9", 288.624, 246.965], ["M9", 288.624, 286.165],
    ["M9", 288.624, 291.765], ["M9", 288.624, 297.365], ["M9", 292.824, 34.165], ["M9", 292.824, 39.765],
    ["M9", 292.824, 45.365], ["M9", 292.824, 84.565], ["M9", 292.824, 90.165], ["M9", 292.824, 95.765],
    ["M9", 292.824, 134.965], ["M9", 292.824, 140.565], ["M9", 292.824, 146.165], ["M9", 292.824, 185.365],
    ["M9", 292.824, 190.965], ["M9", 292.824, 196.565], ["M9", 292.824, 235.765], ["M9", 292.824, 241.365],
    ["M9", 292.824, 246.965], ["M9", 292.824, 286.165], ["M9", 292.824, 291.765], ["M9", 292.824, 297.365],
    ["M9", 334.424, 34.165], ["M9", 334.424, 39.765], ["M9", 334.424, 45.365], ["M9", 334.424, 84.565],
    ["M9", 334.424, 90.165], ["M9", 334.424, 95.765], ["M9", 334.424, 134.965], ["M9", 334.424, 140.565],
    ["M9", 334.424, 146.165], ["M9", 334.424, 185.365], ["M9", 334.424, 190.965], ["M9", 334.424, 196.565],
    ["M9", 334.424, 235.765], ["M9", 334.424, 241.365], ["M9", 334.424, 246.965], ["M9", 334.424, 286.165],
    ["M9", 334.424, 291.765], ["M9", 334.424, 297.365], ["M9", 338.624, 34.165], ["M9", 338.624, 39.765],
    ["M9", 338.624, 45.365], ["M9", 338.624, 84.565], ["M9", 338.624, 90.165], ["M9", 338.624, 95.765],
    ["M9", 338.624, 134.965], ["M9", 338.624, 140.565], ["M9", 338.624, 146.165], ["M9", 338.624, 185.365],
    ["M9", 338.624, 190.965], ["M9", 338.624, 196.565], ["M9", 338.624, 235.765], ["M9", 338.624, 241.365],
    ["M9", 338.624, 246.965], ["M9", 338.624, 286.165], ["M9", 338.624, 291.765], ["M9", 338.624, 297.365],
    ["M9", 342.824, 34.165], ["M9", 342.824, 39.765], ["M9", 342.824, 45.365], ["M9", 342.824, 84.565],
    ["M9", 342.824, 90.165], ["M9", 342.824, 95.765], ["M9", 342.824, 134.965], ["M9", 342.824, 140.565],
    ["M9", 342.824, 146.165], ["M9", 342.824, 185.365], ["M9", 342.824, 190.965], ["M9", 342.824, 196.565],
    ["M9", 342.824, 235.765], ["M9", 342.824, 241.365], ["M9", 342.824, 246.965], ["M9", 342.824, 286.165],
    ["M9", 342.824, 291.765], ["M9", 342.824, 297.365], ["M9", 384.424, 34.165], ["M9", 384.424, 39.765],
    ["M9", 384.424, 45.365], ["M9", 384.424, 84.565], ["M9", 384.424, 90.165], ["M9", 384.424, 95.765],
    ["M9", 384.424, 134.965], ["M9", 384.424, 140.565], ["M9", 384.424, 146.165], ["M9", 384.424, 185.365],
    ["M9", 384.424, 190.965], ["M9", 384.424, 196.565], ["M9", 384.424, 235.765], ["M9", 384.424, 241.365],
    ["M9", 384.424, 246.965], ["M9", 384.424, 286.165], ["M9", 384.424, 291.765], ["M9", 384.424, 297.365],
    ["M9", 388.624, 34.165], ["M9", 388.624, 39.765], ["M9", 388.624, 45.365], ["M9", 388.624, 84.565],
    ["M9", 388.624, 90.165], ["M9", 388.624, 95.765], ["M9", 388.624, 134.965], ["M9", 388.624, 140.565],
    ["M9", 388.624, 146.165], ["M9", 388.624, 185.365], ["M9", 388.624, 190.965], ["M9", 388.624, 196.565],
    ["M9", 388.624, 235.765], ["M9", 388.624, 241.365], ["M9", 388.624, 246.965], ["M9", 388.624, 286.165],
    ["M9", 388.624, 291.765], ["M9", 388.624, 297.365], ["M9", 392.824, 34.165], ["M9", 392.824, 39.765],
    ["M9", 392.824, 45.365], ["M9", 392.824, 84.565], ["M9", 392.824, 90.165], ["M9", 392.824, 95.765],
    ["M9", 392.824, 134.965], ["M9", 392.824, 140.565], ["M9", 392.824, 146.165], ["M9", 392.824, 185.365],
    ["M9", 392.824, 190.965], ["M9", 392.824, 196.565], ["M9", 392.824, 235.765], ["M9", 392.824, 241.365],
    ["M9", 392.824, 246.965], ["M9", 392.824, 286.165], ["M9", 392.824, 291.765], ["M9", 392.824, 297.365],
]
# End of bump feed points
