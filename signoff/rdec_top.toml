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
    ["M9", 9.883, 13.755], ["M9", 9.883, 19.355], ["M9", 9.883, 58.555], ["M9", 9.883, 64.155],
    ["M9", 9.883, 69.755], ["M9", 9.883, 108.955], ["M9", 9.883, 114.555], ["M9", 9.883, 120.155],
    ["M9", 9.883, 159.355], ["M9", 9.883, 164.955], ["M9", 9.883, 170.555], ["M9", 9.883, 209.755],
    ["M9", 9.883, 215.355], ["M9", 9.883, 220.955], ["M9", 9.883, 260.155], ["M9", 9.883, 265.755],
    ["M9", 9.883, 271.355], ["M9", 9.883, 310.555], ["M9", 9.883, 316.155], ["M9", 9.883, 321.755],
    ["M9", 14.083, 13.755], ["M9", 14.083, 19.355], ["M9", 14.083, 58.555], ["M9", 14.083, 64.155],
    ["M9", 14.083, 69.755], ["M9", 14.083, 108.955], ["M9", 14.083, 114.555], ["M9", 14.083, 120.155],
    ["M9", 14.083, 159.355], ["M9", 14.083, 164.955], ["M9", 14.083, 170.555], ["M9", 14.083, 209.755],
    ["M9", 14.083, 215.355], ["M9", 14.083, 220.955], ["M9", 14.083, 260.155], ["M9", 14.083, 265.755],
    ["M9", 14.083, 271.355], ["M9", 14.083, 310.555], ["M9", 14.083, 316.155], ["M9", 14.083, 321.755],
    ["M9", 18.283, 13.755], ["M9", 18.283, 19.355], ["M9", 18.283, 58.555], ["M9", 18.283, 64.155],
    ["M9", 18.283, 69.755], ["M9", 18.283, 108.955], ["M9", 18.283, 114.555], ["M9", 18.283, 120.155],
    ["M9", 18.283, 159.355], ["M9", 18.283, 164.955], ["M9", 18.283, 170.555], ["M9", 18.283, 209.755],
    ["M9", 18.283, 215.355], ["M9", 18.283, 220.955], ["M9", 18.283, 260.155], ["M9", 18.283, 265.755],
    ["M9", 18.283, 271.355], ["M9", 18.283, 310.555], ["M9", 18.283, 316.155], ["M9", 18.283, 321.755],
    ["M9", 59.883, 13.755], ["M9", 59.883, 19.355], ["M9", 59.883, 58.555], ["M9", 59.883, 64.155],
    ["M9", 59.883, 69.755], ["M9", 59.883, 108.955], ["M9", 59.883, 114.555], ["M9", 59.883, 120.155],
    ["M9", 59.883, 159.355], ["M9", 59.883, 164.955], ["M9", 59.883, 170.555], ["M9", 59.883, 209.755],
    ["M9", 59.883, 215.355], ["M9", 59.883, 220.955], ["M9", 59.883, 260.155], ["M9", 59.883, 265.755],
    ["M9", 59.883, 271.355], ["M9", 59.883, 310.555], ["M9", 59.883, 316.155], ["M9", 59.883, 321.755],
    ["M9", 64.083, 13.755], ["M9", 64.083, 19.355], ["M9", 64.083, 58.555], ["M9", 64.083, 64.155],
    ["M9", 64.083, 69.755], ["M9", 64.083, 108.955], ["M9", 64.083, 114.555], ["M9", 64.083, 120.155],
    ["M9", 64.083, 159.355], ["M9", 64.083, 164.955], ["M9", 64.083, 170.555], ["M9", 64.083, 209.755],
    ["M9", 64.083, 215.355], ["M9", 64.083, 220.955], ["M9", 64.083, 260.155], ["M9", 64.083, 265.755],
    ["M9", 64.083, 271.355], ["M9", 64.083, 310.555], ["M9", 64.083, 316.155], ["M9", 64.083, 321.755],
    ["M9", 68.283, 13.755], ["M9", 68.283, 19.355], ["M9", 68.283, 58.555], ["M9", 68.283, 64.155],
    ["M9", 68.283, 69.755], ["M9", 68.283, 108.955], ["M9", 68.283, 114.555], ["M9", 68.283, 120.155],
    ["M9", 68.283, 159.355], ["M9", 68.283, 164.955], ["M9", 68.283, 170.555], ["M9", 68.283, 209.755],
    ["M9", 68.283, 215.355], ["M9", 68.283, 220.955], ["M9", 68.283, 260.155], ["M9", 68.283, 265.755],
    ["M9", 68.283, 271.355], ["M9", 68.283, 310.555], ["M9", 68.283, 316.155], ["M9", 68.283, 321.755],
    ["M9", 109.883, 13.755], ["M9", 109.883, 19.355], ["M9", 109.883, 58.555], ["M9", 109.883, 64.155],
    ["M9", 109.883, 69.755], ["M9", 109.883, 108.955], ["M9", 109.883, 114.555], ["M9", 109.883, 120.155],
    ["M9", 109.883, 159.355], ["M9", 109.883, 164.955], ["M9", 109.883, 170.555], ["M9", 109.883, 209.755],
    ["M9", 109.883, 215.355], ["M9", 109.883, 220.955], ["M9", 109.883, 260.155], ["M9", 109.883, 265.755],
    ["M9", 109.883, 271.355], ["M9", 109.883, 310.555], ["M9", 109.883, 316.155], ["M9", 109.883, 321.755],
    ["M9", 114.083, 13.755], ["M9", 114.083, 19.355], ["M9", 114.083, 58.555], ["M9", 114.083, 64.155],
    ["M9", 114.083, 69.755], ["M9", 114.083, 108.955], ["M9", 114.083, 114.555], ["M9", 114.083, 120.155],
    ["M9", 114.083, 159.355], ["M9", 114.083, 164.955], ["M9", 114.083, 170.555], ["M9", 114.083, 209.755],
    ["M9", 114.083, 215.355], ["M9", 114.083, 220.955], ["M9", 114.083, 260.155], ["M9", 114.083, 265.755],
    ["M9", 114.083, 271.355], ["M9", 114.083, 310.555], ["M9", 114.083, 316.155], ["M9", 114.083, 321.755],
    ["M9", 118.283, 13.755], ["M9", 118.283, 19.355], ["M9", 118.283, 58.555], ["M9", 118.283, 64.155],
    ["M9", 118.283, 69.755], ["M9", 118.283, 108.955], ["M9", 118.283, 114.555], ["M9", 118.283, 120.155],
    ["M9", 118.283, 159.355], ["M9", 118.283, 164.955], ["M9", 118.283, 170.555], ["M9", 118.283, 209.755],
    ["M9", 118.283, 215.355], ["M9", 118.283, 220.955], ["M9", 118.283, 260.155], ["M9", 118.283, 265.755],
    ["M9", 118.283, 271.355], ["M9", 118.283, 310.555], ["M9", 118.283, 316.155], ["M9", 118.283, 321.755],
    ["M9", 159.883, 13.755], ["M9", 159.883, 19.355], ["M9", 159.883, 58.555], ["M9", 159.883, 64.155],
    ["M9", 159.883, 69.755], ["M9", 159.883, 108.955], ["M9", 159.883, 114.555], ["M9", 159.883, 120.155],
    ["M9", 159.883, 159.355], ["M9", 159.883, 164.955], ["M9", 159.883, 170.555], ["M9", 159.883, 209.755],
    ["M9", 159.883, 215.355], ["M9", 159.883, 220.955], ["M9", 159.883, 260.155], ["M9", 159.883, 265.755],
    ["M9", 159.883, 271.355], ["M9", 159.883, 310.555], ["M9", 159.883, 316.155], ["M9", 159.883, 321.755],
    ["M9", 164.083, 13.755], ["M9", 164.083, 19.355], ["M9", 164.083, 58.555], ["M9", 164.083, 64.155],
    ["M9", 164.083, 69.755], ["M9", 164.083, 108.955], ["M9", 164.083, 114.555], ["M9", 164.083, 120.155],
    ["M9", 164.083, 159.355], ["M9", 164.083, 164.955], ["M9", 164.083, 170.555], ["M9", 164.083, 209.755],
    ["M9", 164.083, 215.355], ["M9", 164.083, 220.955], ["M9", 164.083, 260.155], ["M9", 164.083, 265.755],
    ["M9", 164.083, 271.355], ["M9", 164.083, 310.555], ["M9", 164.083, 316.155], ["M9", 164.083, 321.755],
    ["M9", 168.283, 13.755], ["M9", 168.283, 19.355], ["M9", 168.283, 58.555], ["M9", 168.283, 64.155],
    ["M9", 168.283, 69.755], ["M9", 168.283, 108.955], ["M9", 168.283, 114.555], ["M9", 168.283, 120.155],
    ["M9", 168.283, 159.355], ["M9", 168.283, 164.955], ["M9", 168.283, 170.555], ["M9", 168.283, 209.755],
    ["M9", 168.283, 215.355], ["M9", 168.283, 220.955], ["M9", 168.283, 260.155], ["M9", 168.283, 265.755],
    ["M9", 168.283, 271.355], ["M9", 168.283, 310.555], ["M9", 168.283, 316.155], ["M9", 168.283, 321.755],
    ["M9", 209.883, 13.755], ["M9", 209.883, 19.355], ["M9", 209.883, 58.555], ["M9", 209.883, 64.155],
    ["M9", 209.883, 69.755], ["M9", 209.883, 108.955], ["M9", 209.883, 114.555], ["M9", 209.883, 120.155],
    ["M9", 209.883, 159.355], ["M9", 209.883, 164.955], ["M9", 209.883, 170.555], ["M9", 209.883, 209.755],
    ["M9", 209.883, 215.355], ["M9", 209.883, 220.955], ["M9", 209.883, 260.155], ["M9", 209.883, 265.755],
    ["M9", 209.883, 271.355], ["M9", 209.883, 310.555], ["M9", 209.883, 316.155], ["M9", 209.883, 321.755],
    ["M9", 214.083, 13.755], ["M9", 214.083, 19.355], ["M9", 214.083, 58.555], ["M9", 214.083, 64.155],
    ["M9", 214.083, 69.755], ["M9", 214.083, 108.955], ["M9", 214.083, 114.555], ["M9", 214.083, 120.155],
    ["M9", 214.083, 159.355], ["M9", 214.083, 164.955], ["M9", 214.083, 170.555], ["M9", 214.083, 209.755],
    ["M9", 214.083, 215.355], ["M9", 214.083, 220.955], ["M9", 214.083, 260.155], ["M9", 214.083, 265.755],
    ["M9", 214.083, 271.355], ["M9", 214.083, 310.555], ["M9", 214.083, 316.155], ["M9", 214.083, 321.755],
    ["M9", 218.283, 13.755], ["M9", 218.283, 19.355], ["M9", 218.283, 58.555], ["M9", 218.283, 64.155],
    ["M9", 218.283, 69.755], ["M9", 218.283, 108.955], ["M9", 218.283, 114.555], ["M9", 218.283, 120.155],
    ["M9", 218.283, 159.355], ["M9", 218.283, 164.955], ["M9", 218.283, 170.555], ["M9", 218.283, 209.755],
    ["M9", 218.283, 215.355], ["M9", 218.283, 220.955], ["M9", 218.283, 260.155], ["M9", 218.283, 265.755],
    ["M9", 218.283, 271.355], ["M9", 218.283, 310.555], ["M9", 218.283, 316.155], ["M9", 218.283, 321.755],
    ["M9", 259.883, 13.755], ["M9", 259.883, 19.355], ["M9", 259.883, 58.555], ["M9", 259.883, 64.155],
    ["M9", 259.883, 69.755], ["M9", 259.883, 108.955], ["M9", 259.883, 114.555], ["M9", 259.883, 120.155],
    ["M9", 259.883, 159.355], ["M9", 259.883, 164.955], ["M9", 259.883, 170.555], ["M9", 259.883, 209.755],
    ["M9", 259.883, 215.355], ["M9", 259.883, 220.955], ["M9", 259.883, 260.155], ["M9", 259.883, 265.755],
    ["M9", 259.883, 271.355], ["M9", 259.883, 310.555], ["M9", 259.883, 316.155], ["M9", 259.883, 321.755],
    ["M9", 264.083, 13.755], ["M9", 264.083, 19.355], ["M9", 264.083, 58.555], ["M9", 264.083, 64.155],
    ["M9", 264.083, 69.755], ["M9", 264.083, 108.955], ["M9", 264.083, 114.555], ["M9", 264.083, 120.155],
    ["M9", 264.083, 159.355], ["M9", 264.083, 164.955], ["M9", 264.083, 170.555], ["M9", 264.083, 209.755],
    ["M9", 264.083, 215.355], ["M9", 264.083, 220.955], ["M9", 264.083, 260.155], ["M9", 264.083, 265.755],
    ["M9", 264.083, 271.355], ["M9", 264.083, 310.555], ["M9", 264.083, 316.155], ["M9", 264.083, 321.755],
    ["M9", 268.283, 13.755], ["M9", 268.283, 19.355], ["M9", 268.283, 58.555], ["M9", 268.283, 64.155],
    ["M9", 268.283, 69.755], ["M9", 268.283, 108.955], ["M9", 268.283, 114.555], ["M9", 268.283, 120.155],
    ["M9", 268.283, 159.355], ["M9", 268.283, 164.955], ["M9", 268.283, 170.555], ["M9", 268.283, 209.755],
    ["M9", 268.283, 215.355], ["M9", 268.283, 220.955], ["M9", 268.283, 260.155], ["M9", 268.283, 265.755],
    ["M9", 268.283, 271.355], ["M9", 268.283, 310.555], ["M9", 268.283, 316.155], ["M9", 268.283, 321.755],
    ["M9", 309.883, 13.755], ["M9", 309.883, 19.355], ["M9", 309.883, 58.555], ["M9", 309.883, 64.155],
    ["M9", 309.883, 69.755], ["M9", 309.883, 108.955], ["M9", 309.883, 114.555], ["M9", 309.883, 120.155],
    ["M9", 309.883, 159.355], ["M9", 309.883, 164.955], ["M9", 309.883, 170.555], ["M9", 309.883, 209.755],
    ["M9", 309.883, 215.355], ["M9", 309.883, 220.955], ["M9", 309.883, 260.155], ["M9", 309.883, 265.755],
    ["M9", 309.883, 271.355], ["M9", 309.883, 310.555], ["M9", 309.883, 316.155], ["M9", 309.883, 321.755],
    ["M9", 314.083, 13.755], ["M9", 314.083, 19.355], ["M9", 314.083, 58.555], ["M9", 314.083, 64.155],
    ["M9", 314.083, 69.755], ["M9", 314.083, 108.955], ["M9", 314.083, 114.555], ["M9", 314.083, 120.155],
    ["M9", 314.083, 159.355], ["M9", 314.083, 164.955], ["M9", 314.083, 170.555], ["M9", 314.083, 209.755],
    ["M9", 314.083, 215.355], ["M9", 314.083, 220.955], ["M9", 314.083, 260.155], ["M9", 314.083, 265.755],
    ["M9", 314.083, 271.355], ["M9", 314.083, 310.555], ["M9", 314.083, 316.155], ["M9", 314.083, 321.755],
    ["M9", 318.283, 13.755], ["M9", 318.283, 19.355], ["M9", 318.283, 58.555], ["M9", 318.283, 64.155],
    ["M9", 318.283, 69.755], ["M9", 318.283, 108.955], ["M9", 318.283, 114.555], ["M9", 318.283, 120.155],
    ["M9", 318.283, 159.355], ["M9", 318.283, 164.955], ["M9", 318.283, 170.555], ["M9", 318.283, 209.755],
    ["M9", 318.283, 215.355], ["M9", 318.283, 220.955], ["M9", 318.283, 260.155], ["M9", 318.283, 265.755],
    ["M9", 318.283, 271.355], ["M9", 318.283, 310.555], ["M9", 318.283, 316.155], ["M9", 318.283, 321.755],
    ["M9", 359.883, 13.755], ["M9", 359.883, 19.355], ["M9", 359.883, 58.555], ["M9", 359.883, 64.155],
    ["M9", 359.883, 69.755], ["M9", 359.883, 108.955], ["M9", 359.883, 114.555], ["M9", 359.883, 120.155],
    ["M9", 359.883, 159.355], ["M9", 359.883, 164.955], ["M9", 359.883, 170.555], ["M9", 359.883, 209.755],
    ["M9", 359.883, 215.355], ["M9", 359.883, 220.955], ["M9", 359.883, 260.155], ["M9", 359.883, 265.755],
    ["M9", 359.883, 271.355], ["M9", 359.883, 310.555], ["M9", 359.883, 316.155], ["M9", 359.883, 321.755],
    ["M9", 364.083, 13.755], ["M9", 364.083, 19.355], ["M9", 364.083, 58.555], ["M9", 364.083, 64.155],
    ["M9", 364.083, 69.755], ["M9", 364.083, 108.955], ["M9", 364.083, 114.555], ["M9", 364.083, 120.155],
    ["M9", 364.083, 159.355], ["M9", 364.083, 164.955], ["M9", 364.083, 170.555], ["M9", 364.083, 209.755],
    ["M9", 364.083, 215.355], ["M9", 364.083, 220.955], ["M9", 364.083, 260.155], ["M9", 364.083, 265.755],
    ["M9", 364.083, 271.355], ["M9", 364.083, 310.555], ["M9", 364.083, 316.155], ["M9", 364.083, 321.755],
    ["M9", 368.283, 13.755], ["M9", 368.283, 19.355], ["M9", 368.283, 58.555], ["M9", 368.283, 64.155],
    ["M9", 368.283, 69.755], ["M9", 368.283, 108.955], ["M9", 368.283, 114.555], ["M9", 368.283, 120.155],
    ["M9", 368.283, 159.355], ["M9", 368.283, 164.955], ["M9", 368.283, 170.555], ["M9", 368.283, 209.755],
    ["M9", 368.283, 215.355], ["M9", 368.283, 220.955], ["M9", 368.283, 260.155], ["M9", 368.283, 265.755],
    ["M9", 368.283, 271.355], ["M9", 368.283, 310.555], ["M9", 368.283, 316.155], ["M9", 368.283, 321.755],
    ["M9", 409.883, 13.755], ["M9", 409.883, 19.355], ["M9", 409.883, 58.555], ["M9", 409.883, 64.155],
    ["M9", 409.883, 69.755], ["M9", 409.883, 108.955], ["M9", 409.883, 114.555], ["M9", 409.883, 120.155],
    ["M9", 409.883, 159.355], ["M9", 409.883, 164.955], ["M9", 409.883, 170.555], ["M9", 409.883, 209.755],
    ["M9", 409.883, 215.355], ["M9", 409.883, 220.955], ["M9", 409.883, 260.155], ["M9", 409.883, 265.755],
    ["M9", 409.883, 271.355], ["M9", 409.883, 310.555], ["M9", 409.883, 316.155], ["M9", 409.883, 321.755],
    ["M9", 414.083, 13.755], ["M9", 414.083, 19.355], ["M9", 414.083, 58.555], ["M9", 414.083, 64.155],
    ["M9", 414.083, 69.755], ["M9", 414.083, 108.955], ["M9", 414.083, 114.555], ["M9", 414.083, 120.155],
    ["M9", 414.083, 159.355], ["M9", 414.083, 164.955], ["M9", 414.083, 170.555], ["M9", 414.083, 209.755],
    ["M9", 414.083, 215.355], ["M9", 414.083, 220.955], ["M9", 414.083, 260.155], ["M9", 414.083, 265.755],
    ["M9", 414.083, 271.355], ["M9", 414.083, 310.555], ["M9", 414.083, 316.155], ["M9", 414.083, 321.755],
    ["M9", 418.283, 13.755], ["M9", 418.283, 19.355], ["M9", 418.283, 58.555], ["M9", 418.283, 64.155],
    ["M9", 418.283, 69.755], ["M9", 418.283, 108.955], ["M9", 418.283, 114.555], ["M9", 418.283, 120.155],
    ["M9", 418.283, 159.355], ["M9", 418.283, 164.955], ["M9", 418.283, 170.555], ["M9", 418.283, 209.755],
    ["M9", 418.283, 215.355], ["M9", 418.283, 220.955], ["M9", 418.283, 260.155], ["M9", 418.283, 265.755],
    ["M9", 418.283, 271.355], ["M9", 418.283, 310.555], ["M9", 418.283, 316.155], ["M9", 418.283, 321.755],
]
sources.VSS = [
    ["M9", 34.883, 33.355], ["M9", 34.883, 38.955], ["M9", 34.883, 44.555], ["M9", 34.883, 83.755],
    ["M9", 34.883, 89.355], ["M9", 34.883, 94.955], ["M9", 34.883, 134.155], ["M9", 34.883, 139.755],
    ["M9", 34.883, 145.355], ["M9", 34.883, 184.555], ["M9", 34.883, 190.155], ["M9", 34.883, 195.755],
    ["M9", 34.883, 234.955], ["M9", 34.883, 240.555], ["M9", 34.883, 246.155], ["M9", 34.883, 285.355],
    ["M9", 34.883, 290.955], ["M9", 34.883, 296.555], ["M9", 39.083, 33.355], ["M9", 39.083, 38.955],
    ["M9", 39.083, 44.555], ["M9", 39.083, 83.755], ["M9", 39.083, 89.355], ["M9", 39.083, 94.955],
    ["M9", 39.083, 134.155], ["M9", 39.083, 139.755], ["M9", 39.083, 145.355], ["M9", 39.083, 184.555],
    ["M9", 39.083, 190.155], ["M9", 39.083, 195.755], ["M9", 39.083, 234.955], ["M9", 39.083, 240.555],
    ["M9", 39.083, 246.155], ["M9", 39.083, 285.355], ["M9", 39.083, 290.955], ["M9", 39.083, 296.555],
    ["M9", 43.283, 33.355], ["M9", 43.283, 38.955], ["M9", 43.283, 44.555], ["M9", 43.283, 83.755],
    ["M9", 43.283, 89.355], ["M9", 43.283, 94.955], ["M9", 43.283, 134.155], ["M9", 43.283, 139.755],
    ["M9", 43.283, 145.355], ["M9", 43.283, 184.555], ["M9", 43.283, 190.155], ["M9", 43.283, 195.755],
    ["M9", 43.283, 234.955], ["M9", 43.283, 240.555], ["M9", 43.283, 246.155], ["M9", 43.283, 285.355],
    ["M9", 43.283, 290.955], ["M9", 43.283, 296.555], ["M9", 84.883, 33.355], ["M9", 84.883, 38.955],
    ["M9", 84.883, 44.555], ["M9", 84.883, 83.755], ["M9", 84.883, 89.355], ["M9", 84.883, 94.955],
    ["M9", 84.883, 134.155], ["M9", 84.883, 139.755], ["M9", 84.883, 145.355], ["M9", 84.883, 184.555],
    ["M9", 84.883, 190.155], ["M9", 84.883, 195.755], ["M9", 84.883, 234.955], ["M9", 84.883, 240.555],
    ["M9", 84.883, 246.155], ["M9", 84.883, 285.355], ["M9", 84.883, 290.955], ["M9", 84.883, 296.555],
    ["M9", 89.083, 33.355], ["M9", 89.083, 38.955], ["M9", 89.083, 44.555], ["M9", 89.083, 83.755],
    ["M9", 89.083, 89.355], ["M9", 89.083, 94.955], ["M9", 89.083, 134.155], ["M9", 89.083, 139.755],
    ["M9", 89.083, 145.355], ["M9", 89.083, 184.555], ["M9", 89.083, 190.155], ["M9", 89.083, 195.755],
    ["M9", 89.083, 234.955], ["M9", 89.083, 240.555], ["M9", 89.083, 246.155], ["M9", 89.083, 285.355],
    ["M9", 89.083, 290.955], ["M9", 89.083, 296.555], ["M9", 93.283, 33.355], ["M9", 93.283, 38.955],
    ["M9", 93.283, 44.555], ["M9", 93.283, 83.755], ["M9", 93.283, 89.355], ["M9", 93.283, 94.955],
    ["M9", 93.283, 134.155], ["M9", 93.283, 139.755], ["M9", 93.283, 145.355], ["M9", 93.283, 184.555],
    ["M9", 93.283, 190.155], ["M9", 93.283, 195.755], ["M9", 93.283, 234.955], ["M9", 93.283, 240.555],
    ["M9", 93.283, 246.155], ["M9", 93.283, 285.355], ["M9", 93.283, 290.955], ["M9", 93.283, 296.555],
    ["M9", 134.883, 33.355], ["M9", 134.883, 38.955], ["M9", 134.883, 44.555], ["M9", 134.883, 83.755],
    ["M9", 134.883, 89.355], ["M9", 134.883, 94.955], ["M9", 134.883, 134.155], ["M9", 134.883, 139.755],
    ["M9", 134.883, 145.355], ["M9", 134.883, 184.555], ["M9", 134.883, 190.155], ["M9", 134.883, 195.755],
    ["M9", 134.883, 234.955], ["M9", 134.883, 240.555], ["M9", 134.883, 246.155], ["M9", 134.883, 285.355],
    ["M9", 134.883, 290.955], ["M9", 134.883, 296.555], ["M9", 139.083, 33.355], ["M9", 139.083, 38.955],
    ["M9", 139.083, 44.555], ["M9", 139.083, 83.755], ["M9", 139.083, 89.355], ["M9", 139.083, 94.955],
    ["M9", 139.083, 134.155], ["M9", 139.083, 139.755], ["M9", 139.083, 145.355], ["M9", 139.083, 184.555],
    ["M9", 139.083, 190.155], ["M9", 139.083, 195.755], ["M9", 139.083, 234.955], ["M9", 139.083, 240.555],
    ["M9", 139.083, 246.155], ["M9", 139.083, 285.355], ["M9", 139.083, 290.955], ["M9", 139.083, 296.555],
    ["M9", 143.283, 33.355], ["M9", 143.283, 38.955], ["M9", 143.283, 44.555], ["M9", 143.283, 83.755],
    ["M9", 143.283, 89.355], ["M9", 143.283, 94.955], ["M9", 143.283, 134.155], ["M9", 143.283, 139.755],
    ["M9", 143.283, 145.355], ["M9", 143.283, 184.555], ["M9", 143.283, 190.155], ["M9", 143.283, 195.755],
    ["M9", 143.283, 234.955], ["M9", 143.283, 240.555], ["M9", 143.283, 246.155], ["M9", 143.283, 285.355],
    ["M9", 143.283, 290.955], ["M9", 143.283, 296.555], ["M9", 184.883, 33.355], ["M9", 184.883, 38.955],
    ["M9", 184.883, 44.555], ["M9", 184.883, 83.755], ["M9", 184.883, 89.355], ["M9", 184.883, 94.955],
    ["M9", 184.883, 134.155], ["M9", 184.883, 139.755], ["M9", 184.883, 145.355], ["M9", 184.883, 184.555],
    ["M9", 184.883, 190.155], ["M9", 184.883, 195.755], ["M9", 184.883, 234.955], ["M9", 184.883, 240.555],
    ["M9", 184.883, 246.155], ["M9", 184.883, 285.355], ["M9", 184.883, 290.955], ["M9", 184.883, 296.555],
    ["M9", 189.083, 33.355], ["M9", 189.083, 38.955], ["M9", 189.083, 44.555], ["M9", 189.083, 83.755],
    ["M9", 189.083, 89.355], ["M9", 189.083, 94.955], ["M9", 189.083, 134.155], ["M9", 189.083, 139.755],
    ["M9", 189.083, 145.355], ["M9", 189.083, 184.555], ["M9", 189.083, 190.155], ["M9", 189.083, 195.755],
    ["M9", 189.083, 234.955], ["M9", 189.083, 240.555], ["M9", 189.083, 246.155], ["M9", 189.083, 285.355],
    ["M9", 189.083, 290.955], ["M9", 189.083, 296.555], ["M9", 193.283, 33.355], ["M9", 193.283, 38.955],
    ["M9", 193.283, 44.555], ["M9", 193.283, 83.755], ["M9", 193.283, 89.355], ["M9", 193.283, 94.955],
    ["M9", 193.283, 134.155], ["M9", 193.283, 139.755], ["M9", 193.283, 145.355], ["M9", 193.283, 184.555],
    ["M9", 193.283, 190.155], ["M9", 193.283, 195.755], ["M9", 193.283, 234.955], ["M9", 193.283, 240.555],
    ["M9", 193.283, 246.155], ["M9", 193.283, 285.355], ["M9", 193.283, 290.955], ["M9", 193.283, 296.555],
    ["M9", 234.883, 33.355], ["M9", 234.883, 38.955], ["M9", 234.883, 44.555], ["M9", 234.883, 83.755],
    ["M9", 234.883, 89.355], ["M9", 234.883, 94.955], ["M9", 234.883, 134.155], ["M9", 234.883, 139.755],
    ["M9", 234.883, 145.355], ["M9", 234.883, 184.555], ["M9", 234.883, 190.155], ["M9", 234.883, 195.755],
    ["M9", 234.883, 234.955], ["M9", 234.883, 240.555], ["M9", 234.883, 246.155], ["M9", 234.883, 285.355],
    ["M9", 234.883, 290.955], ["M9", 234.883, 296.555], ["M9", 239.083, 33.355], ["M9", 239.083, 38.955],
    ["M9", 239.083, 44.555], ["M9", 239.083, 83.755], ["M9", 239.083, 89.355], ["M9", 239.083, 94.955],
    ["M9", 239.083, 134.155], ["M9", 239.083, 139.755], ["M9", 239.083, 145.355], ["M9", 239.083, 184.555],
    ["M9", 239.083, 190.155], ["M9", 239.083, 195.755], ["M9", 239.083, 234.955], ["M9", 239.083, 240.555],
    ["M9", 239.083, 246.155], ["M9", 239.083, 285.355], ["M9", 239.083, 290.955], ["M9", 239.083, 296.555],
    ["M9", 243.283, 33.355], ["M9", 243.283, 38.955], ["M9", 243.283, 44.555], ["M9", 243.283, 83.755],
    ["M9", 243.283, 89.355], ["M9", 243.283, 94.955], ["M9", 243.283, 134.155], ["M9", 243.283, 139.755],
    ["M9", 243.283, 145.355], ["M9", 243.283, 184.555], ["M9", 243.283, 190.155], ["M9", 243.283, 195.755],
    ["M9", 243.283, 234.955], ["M9", 243.283, 240.555], ["M9", 243.283, 246.155], ["M9", 243.283, 285.355],
    ["M9", 243.283, 290.955], ["M9", 243.283, 296.555], ["M9", 284.883, 33.355], ["M9", 284.883, 38.955],
    ["M9", 284.883, 44.555], ["M9", 284.883, 83.755], ["M9", 284.883, 89.355], ["M9", 284.883, 94.955],
    ["M9", 284.883, 134.155], ["M9", 284.883, 139.755], ["M9", 284.883, 145.355], ["M9", 284.883, 184.555],
    ["M9", 284.883, 190.155], ["M9", 284.883, 195.755], ["M9", 284.883, 234.955], ["M9", 284.883, 240.555],
    ["M9", 284.883, 246.155], ["M9", 284.883, 285.355], ["M9", 284.883, 290.955], ["M9", 284.883, 296.555],
    ["M9", 289.083, 33.355], ["M9", 289.083, 38.955], ["M9", 289.083, 44.555], ["M9", 289.083, 83.755],
    ["M9", 289.083, 89.355], ["M9", 289.083, 94.955], ["M9", 289.083, 134.155], ["M9", 289.083, 139.755],
    ["M9", 289.083, 145.355], ["M9", 289.083, 184.555], ["M9", 289.083, 190.155], ["M9", 289.083, 195.755],
    ["M9", 289.083, 234.955], ["M9", 289.083, 240.555], ["M9", 289.083, 246.155], ["M9", 289.083, 285.355],
    ["M9", 289.083, 290.955], ["M9", 289.083, 296.555], ["M9", 293.283, 33.355], ["M9", 293.283, 38.955],
    ["M9", 293.283, 44.555], ["M9", 293.283, 83.755], ["M9", 293.283, 89.355], ["M9", 293.283, 94.955],
    ["M9", 293.283, 134.155], ["M9", 293.283, 139.755], ["M9", 293.283, 145.355], ["M9", 293.283, 184.555],
    ["M9", 293.283, 190.155], ["M9", 293.283, 195.755], ["M9", 293.283, 234.955], ["M9", 293.283, 240.555],
    ["M9", 293.283, 246.155], ["M9", 293.283, 285.355], ["M9", 293.283, 290.955], ["M9", 293.283, 296.555],
    ["M9", 334.883, 33.355], ["M9", 334.883, 38.955], ["M9", 334.883, 44.555], ["M9", 334.883, 83.755],
    ["M9", 334.883, 89.355], ["M9", 334.883, 94.955], ["M9", 334.883, 134.155], ["M9", 334.883, 139.755],
    ["M9", 334.883, 145.355], ["M9", 334.883, 184.555], ["M9", 334.883, 190.155], ["M9", 334.883, 195.755],
    ["M9", 334.883, 234.955], ["M9", 334.883, 240.555], ["M9", 334.883, 246.155], ["M9", 334.883, 285.355],
    ["M9", 334.883, 290.955], ["M9", 334.883, 296.555], ["M9", 339.083, 33.355], ["M9", 339.083, 38.955],
    ["M9", 339.083, 44.555], ["M9", 339.083, 83.755], ["M9", 339.083, 89.355], ["M9", 339.083, 94.955],
    ["M9", 339.083, 134.155], ["M9", 339.083, 139.755], ["M9", 339.083, 145.355], ["M9", 339.083, 184.555],
    ["M9", 339.083, 190.155], ["M9", 339.083, 195.755], ["M9", 339.083, 234.955], ["M9", 339.083, 240.555],
    ["M9", 339.083, 246.155], ["M9", 339.083, 285.355], ["M9", 339.083, 290.955], ["M9", 339.083, 296.555],
    ["M9", 343.283, 33.355], ["M9", 343.283, 38.955], ["M9", 343.283, 44.555], ["M9", 343.283, 83.755],
    ["M9", 343.283, 89.355], ["M9", 343.283, 94.955], ["M9", 343.283, 134.155], ["M9", 343.283, 139.755],
    ["M9", 343.283, 145.355], ["M9", 343.283, 184.555], ["M9", 343.283, 190.155], ["M9", 343.283, 195.755],
    ["M9", 343.283, 234.955], ["M9", 343.283, 240.555], ["M9", 343.283, 246.155], ["M9", 343.283, 285.355],
    ["M9", 343.283, 290.955], ["M9", 343.283, 296.555], ["M9", 384.883, 33.355], ["M9", 384.883, 38.955],
    ["M9", 384.883, 44.555], ["M9", 384.883, 83.755], ["M9", 384.883, 89.355], ["M9", 384.883, 94.955],
    ["M9", 384.883, 134.155], ["M9", 384.883, 139.755], ["M9", 384.883, 145.355], ["M9", 384.883, 184.555],
    ["M9", 384.883, 190.155], ["M9", 384.883, 195.755], ["M9", 384.883, 234.955], ["M9", 384.883, 240.555],
    ["M9", 384.883, 246.155], ["M9", 384.883, 285.355], ["M9", 384.883, 290.955], ["M9", 384.883, 296.555],
    ["M9", 389.083, 33.355], ["M9", 389.083, 38.955], ["M9", 389.083, 44.555], ["M9", 389.083, 83.755],
    ["M9", 389.083, 89.355], ["M9", 389.083, 94.955], ["M9", 389.083, 134.155], ["M9", 389.083, 139.755],
    ["M9", 389.083, 145.355], ["M9", 389.083, 184.555], ["M9", 389.083, 190.155], ["M9", 389.083, 195.755],
    ["M9", 389.083, 234.955], ["M9", 389.083, 240.555], ["M9", 389.083, 246.155], ["M9", 389.083, 285.355],
    ["M9", 389.083, 290.955], ["M9", 389.083, 296.555], ["M9", 393.283, 33.355], ["M9", 393.283, 38.955],
    ["M9", 393.283, 44.555], ["M9", 393.283, 83.755], ["M9", 393.283, 89.355], ["M9", 393.283, 94.955],
    ["M9", 393.283, 134.155], ["M9", 393.283, 139.755], ["M9", 393.283, 145.355], ["M9", 393.283, 184.555],
    ["M9", 393.283, 190.155], ["M9", 393.283, 195.755], ["M9", 393.283, 234.955], ["M9", 393.283, 240.555],
    ["M9", 393.283, 246.155], ["M9", 393.283, 285.355], ["M9", 393.283, 290.955], ["M9", 393.283, 296.555],
]
# End of bump feed points
