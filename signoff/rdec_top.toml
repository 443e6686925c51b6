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
    ["M9", 8.024, 8.965], ["M9", 8.024, 14.565], ["M9", 8.024, 20.165], ["M9", 8.024, 109.765],
    ["M9", 8.024, 115.365], ["M9", 8.024, 120.965], ["M9", 8.024, 210.565], ["M9", 8.024, 216.165],
    ["M9", 8.024, 221.765], ["M9", 8.024, 311.365], ["M9", 8.024, 316.965], ["M9", 8.024, 322.565],
    ["M9", 10.824, 8.965], ["M9", 10.824, 14.565], ["M9", 10.824, 20.165], ["M9", 10.824, 109.765],
    ["M9", 10.824, 115.365], ["M9", 10.824, 120.965], ["M9", 10.824, 210.565], ["M9", 10.824, 216.165],
    ["M9", 10.824, 221.765], ["M9", 10.824, 311.365], ["M9", 10.824, 316.965], ["M9", 10.824, 322.565],
    ["M9", 13.624, 8.965], ["M9", 13.624, 14.565], ["M9", 13.624, 20.165], ["M9", 13.624, 109.765],
    ["M9", 13.624, 115.365], ["M9", 13.624, 120.965], ["M9", 13.624, 210.565], ["M9", 13.624, 216.165],
    ["M9", 13.624, 221.765], ["M9", 13.624, 311.365], ["M9", 13.624, 316.965], ["M9", 13.624, 322.565],
    ["M9", 16.424, 8.965], ["M9", 16.424, 14.565], ["M9", 16.424, 20.165], ["M9", 16.424, 109.765],
    ["M9", 16.424, 115.365], ["M9", 16.424, 120.965], ["M9", 16.424, 210.565], ["M9", 16.424, 216.165],
    ["M9", 16.424, 221.765], ["M9", 16.424, 311.365], ["M9", 16.424, 316.965], ["M9", 16.424, 322.565],
    ["M9", 19.224, 8.965], ["M9", 19.224, 14.565], ["M9", 19.224, 20.165], ["M9", 19.224, 109.765],
    ["M9", 19.224, 115.365], ["M9", 19.224, 120.965], ["M9", 19.224, 210.565], ["M9", 19.224, 216.165],
    ["M9", 19.224, 221.765], ["M9", 19.224, 311.365], ["M9", 19.224, 316.965], ["M9", 19.224, 322.565],
    ["M9", 58.024, 59.365], ["M9", 58.024, 64.965], ["M9", 58.024, 70.565], ["M9", 58.024, 160.165],
    ["M9", 58.024, 165.765], ["M9", 58.024, 171.365], ["M9", 58.024, 260.965], ["M9", 58.024, 266.565],
    ["M9", 58.024, 272.165], ["M9", 60.824, 59.365], ["M9", 60.824, 64.965], ["M9", 60.824, 70.565],
    ["M9", 60.824, 160.165], ["M9", 60.824, 165.765], ["M9", 60.824, 171.365], ["M9", 60.824, 260.965],
    ["M9", 60.824, 266.565], ["M9", 60.824, 272.165], ["M9", 63.624, 59.365], ["M9", 63.624, 64.965],
    ["M9", 63.624, 70.565], ["M9", 63.624, 160.165], ["M9", 63.624, 165.765], ["M9", 63.624, 171.365],
    ["M9", 63.624, 260.965], ["M9", 63.624, 266.565], ["M9", 63.624, 272.165], ["M9", 66.424, 59.365],
    ["M9", 66.424, 64.965], ["M9", 66.424, 70.565], ["M9", 66.424, 160.165], ["M9", 66.424, 165.765],
    ["M9", 66.424, 171.365], ["M9", 66.424, 260.965], ["M9", 66.424, 266.565], ["M9", 66.424, 272.165],
    ["M9", 69.224, 59.365], ["M9", 69.224, 64.965], ["M9", 69.224, 70.565], ["M9", 69.224, 160.165],
    ["M9", 69.224, 165.765], ["M9", 69.224, 171.365], ["M9", 69.224, 260.965], ["M9", 69.224, 266.565],
    ["M9", 69.224, 272.165], ["M9", 108.024, 8.965], ["M9", 108.024, 14.565], ["M9", 108.024, 20.165],
    ["M9", 108.024, 109.765], ["M9", 108.024, 115.365], ["M9", 108.024, 120.965], ["M9", 108.024, 210.565],
    ["M9", 108.024, 216.165], ["M9", 108.024, 221.765], ["M9", 108.024, 311.365], ["M9", 108.024, 316.965],
    ["M9", 108.024, 322.565], ["M9", 110.824, 8.965], ["M9", 110.824, 14.565], ["M9", 110.824, 20.165],
    ["M9", 110.824, 109.765], ["M9", 110.824, 115.365], ["M9", 110.824, 120.965], ["M9", 110.824, 210.565],
    ["M9", 110.824, 216.165], ["M9", 110.824, 221.765], ["M9", 110.824, 311.365], ["M9", 110.824, 316.965],
    ["M9", 110.824, 322.565], ["M9", 113.624, 8.965], ["M9", 113.624, 14.565], ["M9", 113.624, 20.165],
    ["M9", 113.624, 109.765], ["M9", 113.624, 115.365], ["M9", 113.624, 120.965], ["M9", 113.624, 210.565],
    ["M9", 113.624, 216.165], ["M9", 113.624, 221.765], ["M9", 113.624, 311.365], ["M9", 113.624, 316.965],
    ["M9", 113.624, 322.565], ["M9", 116.424, 8.965], ["M9", 116.424, 14.565], ["M9", 116.424, 20.165],
    ["M9", 116.424, 109.765], ["M9", 116.424, 115.365], ["M9", 116.424, 120.965], ["M9", 116.424, 210.565],
    ["M9", 116.424, 216.165], ["M9", 116.424, 221.765], ["M9", 116.424, 311.365], ["M9", 116.424, 316.965],
    ["M9", 116.424, 322.565], ["M9", 119.224, 8.965], ["M9", 119.224, 14.565], ["M9", 119.224, 20.165],
    ["M9", 119.224, 109.765], ["M9", 119.224, 115.365], ["M9", 119.224, 120.965], ["M9", 119.224, 210.565],
    ["M9", 119.224, 216.165], ["M9", 119.224, 221.765], ["M9", 119.224, 311.365], ["M9", 119.224, 316.965],
    ["M9", 119.224, 322.565], ["M9", 158.024, 59.365], ["M9", 158.024, 64.965], ["M9", 158.024, 70.565],
    ["M9", 158.024, 160.165], ["M9", 158.024, 165.765], ["M9", 158.024, 171.365], ["M9", 158.024, 260.965],
    ["M9", 158.024, 266.565], ["M9", 158.024, 272.165], ["M9", 160.824, 59.365], ["M9", 160.824, 64.965],
    ["M9", 160.824, 70.565], ["M9", 160.824, 160.165], ["M9", 160.824, 165.765], ["M9", 160.824, 171.365],
    ["M9", 160.824, 260.965], ["M9", 160.824, 266.565], ["M9", 160.824, 272.165], ["M9", 163.624, 59.365],
    ["M9", 163.624, 64.965], ["M9", 163.624, 70.565], ["M9", 163.624, 160.165], ["M9", 163.624, 165.765],
    ["M9", 163.624, 171.365], ["M9", 163.624, 260.965], ["M9", 163.624, 266.565], ["M9", 163.624, 272.165],
    ["M9", 166.424, 59.365], ["M9", 166.424, 64.965], ["M9", 166.424, 70.565], ["M9", 166.424, 160.165],
    ["M9", 166.424, 165.765], ["M9", 166.424, 171.365], ["M9", 166.424, 260.965], ["M9", 166.424, 266.565],
    ["M9", 166.424, 272.165], ["M9", 169.224, 59.365], ["M9", 169.224, 64.965], ["M9", 169.224, 70.565],
    ["M9", 169.224, 160.165], ["M9", 169.224, 165.765], ["M9", 169.224, 171.365], ["M9", 169.224, 260.965],
    ["M9", 169.224, 266.565], ["M9", 169.224, 272.165], ["M9", 208.024, 8.965], ["M9", 208.024, 14.565],
    ["M9", 208.024, 20.165], ["M9", 208.024, 109.765], ["M9", 208.024, 115.365], ["M9", 208.024, 120.965],
    ["M9", 208.024, 210.565], ["M9", 208.024, 216.165], ["M9", 208.024, 221.765], ["M9", 208.024, 311.365],
    ["M9", 208.024, 316.965], ["M9", 208.024, 322.565], ["M9", 210.824, 8.965], ["M9", 210.824, 14.565],
    ["M9", 210.824, 20.165], ["M9", 210.824, 109.765], ["M9", 210.824, 115.365], ["M9", 210.824, 120.965],
    ["M9", 210.824, 210.565], ["M9", 210.824, 216.165], ["M9", 210.824, 221.765], ["M9", 210.824, 311.365],
    ["M9", 210.824, 316.965], ["M9", 210.824, 322.565], ["M9", 213.624, 8.965], ["M9", 213.624, 14.565],
    ["M9", 213.624, 20.165], ["M9", 213.624, 109.765], ["M9", 213.624, 115.365], ["M9", 213.624, 120.965],
    ["M9", 213.624, 210.565], ["M9", 213.624, 216.165], ["M9", 213.624, 221.765], ["M9", 213.624, 311.365],
    ["M9", 213.624, 316.965], ["M9", 213.624, 322.565], ["M9", 216.424, 8.965], ["M9", 216.424, 14.565],
    ["M9", 216.424, 20.165], ["M9", 216.424, 109.765], ["M9", 216.424, 115.365], ["M9", 216.424, 120.965],
    ["M9", 216.424, 210.565], ["M9", 216.424, 216.165], ["M9", 216.424, 221.765], ["M9", 216.424, 311.365],
    ["M9", 216.424, 316.965], ["M9", 216.424, 322.565], ["M9", 219.224, 8.965], ["M9", 219.224, 14.565],
    ["M9", 219.224, 20.165], ["M9", 219.224, 109.765], ["M9", 219.224, 115.365], ["M9", 219.224, 120.965],
    ["M9", 219.224, 210.565], ["M9", 219.224, 216.165], ["M9", 219.224, 221.765], ["M9", 219.224, 311.365],
    ["M9", 219.224, 316.965], ["M9", 219.224, 322.565], ["M9", 258.024, 59.365], ["M9", 258.024, 64.965],
    ["M9", 258.024, 70.565], ["M9", 258.024, 160.165], ["M9", 258.024, 165.765], ["M9", 258.024, 171.365],
    ["M9", 258.024, 260.965], ["M9", 258.024, 266.565], ["M9", 258.024, 272.165], ["M9", 260.824, 59.365],
    ["M9", 260.824, 64.965], ["M9", 260.824, 70.565], ["M9", 260.824, 160.165], ["M9", 260.824, 165.765],
    ["M9", 260.824, 171.365], ["M9", 260.824, 260.965], ["M9", 260.824, 266.565], ["M9", 260.824, 272.165],
    ["M9", 263.624, 59.365], ["M9", 263.624, 64.965], ["M9", 263.624, 70.565], ["M9", 263.624, 160.165],
    ["M9", 263.624, 165.765], ["M9", 263.624, 171.365], ["M9", 263.624, 260.965], ["M9", 263.624, 266.565],
    ["M9", 263.624, 272.165], ["M9", 266.424, 59.365], ["M9", 266.424, 64.965], ["M9", 266.424, 70.565],
    ["M9", 266.424, 160.165], ["M9", 266.424, 165.765], ["M9", 266.424, 171.365], ["M9", 266.424, 260.965],
    ["M9", 266.424, 266.565], ["M9", 266.424, 272.165], ["M9", 269.224, 59.365], ["M9", 269.224, 64.965],
    ["M9", 269.224, 70.565], ["M9", 269.224, 160.165], ["M9", 269.224, 165.765], ["M9", 269.224, 171.365],
    ["M9", 269.224, 260.965], ["M9", 269.224, 266.565], ["M9", 269.224, 272.165], ["M9", 308.024, 8.965],
    ["M9", 308.024, 14.565], ["M9", 308.024, 20.165], ["M9", 308.024, 109.765], ["M9", 308.024, 115.365],
    ["M9", 308.024, 120.965], ["M9", 308.024, 210.565], ["M9", 308.024, 216.165], ["M9", 308.024, 221.765],
    ["M9", 308.024, 311.365], ["M9", 308.024, 316.965], ["M9", 308.024, 322.565], ["M9", 310.824, 8.965],
    ["M9", 310.824, 14.565], ["M9", 310.824, 20.165], ["M9", 310.824, 109.765], ["M9", 310.824, 115.365],
    ["M9", 310.824, 120.965], ["M9", 310.824, 210.565], ["M9", 310.824, 216.165], ["M9", 310.824, 221.765],
    ["M9", 310.824, 311.365], ["M9", 310.824, 316.965], ["M9", 310.824, 322.565], ["M9", 313.624, 8.965],
    ["M9", 313.624, 14.565], ["M9", 313.624, 20.165], ["M9", 313.624, 109.765], ["M9", 313.624, 115.365],
    ["M9", 313.624, 120.965], ["M9", 313.624, 210.565], ["M9", 313.624, 216.165], ["M9", 313.624, 221.765],
    ["M9", 313.624, 311.365], ["M9", 313.624, 316.965], ["M9", 313.624, 322.565], ["M9", 316.424, 8.965],
    ["M9", 316.424, 14.565], ["M9", 316.424, 20.165], ["M9", 316.424, 109.765], ["M9", 316.424, 115.365],
    ["M9", 316.424, 120.965], ["M9", 316.424, 210.565], ["M9", 316.424, 216.165], ["M9", 316.424, 221.765],
    ["M9", 316.424, 311.365], ["M9", 316.424, 316.965], ["M9", 316.424, 322.565], ["M9", 319.224, 8.965],
    ["M9", 319.224, 14.565], ["M9", 319.224, 20.165], ["M9", 319.224, 109.765], ["M9", 319.224, 115.365],
    ["M9", 319.224, 120.965], ["M9", 319.224, 210.565], ["M9", 319.224, 216.165], ["M9", 319.224, 221.765],
    ["M9", 319.224, 311.365], ["M9", 319.224, 316.965], ["M9", 319.224, 322.565], ["M9", 358.024, 59.365],
    ["M9", 358.024, 64.965], ["M9", 358.024, 70.565], ["M9", 358.024, 160.165], ["M9", 358.024, 165.765],
    ["M9", 358.024, 171.365], ["M9", 358.024, 260.965], ["M9", 358.024, 266.565], ["M9", 358.024, 272.165],
    ["M9", 360.824, 59.365], ["M9", 360.824, 64.965], ["M9", 360.824, 70.565], ["M9", 360.824, 160.165],
    ["M9", 360.824, 165.765], ["M9", 360.824, 171.365], ["M9", 360.824, 260.965], ["M9", 360.824, 266.565],
    ["M9", 360.824, 272.165], ["M9", 363.624, 59.365], ["M9", 363.624, 64.965], ["M9", 363.624, 70.565],
    ["M9", 363.624, 160.165], ["M9", 363.624, 165.765], ["M9", 363.624, 171.365], ["M9", 363.624, 260.965],
    ["M9", 363.624, 266.565], ["M9", 363.624, 272.165], ["M9", 366.424, 59.365], ["M9", 366.424, 64.965],
    ["M9", 366.424, 70.565], ["M9", 366.424, 160.165], ["M9", 366.424, 165.765], ["M9", 366.424, 171.365],
    ["M9", 366.424, 260.965], ["M9", 366.424, 266.565], ["M9", 366.424, 272.165], ["M9", 369.224, 59.365],
    ["M9", 369.224, 64.965], ["M9", 369.224, 70.565], ["M9", 369.224, 160.165], ["M9", 369.224, 165.765],
    ["M9", 369.224, 171.365], ["M9", 369.224, 260.965], ["M9", 369.224, 266.565], ["M9", 369.224, 272.165],
    ["M9", 408.024, 8.965], ["M9", 408.024, 14.565], ["M9", 408.024, 20.165], ["M9", 408.024, 109.765],
    ["M9", 408.024, 115.365], ["M9", 408.024, 120.965], ["M9", 408.024, 210.565], ["M9", 408.024, 216.165],
    ["M9", 408.024, 221.765], ["M9", 408.024, 311.365], ["M9", 408.024, 316.965], ["M9", 408.024, 322.565],
    ["M9", 410.824, 8.965], ["M9", 410.824, 14.565], ["M9", 410.824, 20.165], ["M9", 410.824, 109.765],
    ["M9", 410.824, 115.365], ["M9", 410.824, 120.965], ["M9", 410.824, 210.565], ["M9", 410.824, 216.165],
    ["M9", 410.824, 221.765], ["M9", 410.824, 311.365], ["M9", 410.824, 316.965], ["M9", 410.824, 322.565],
    ["M9", 413.624, 8.965], ["M9", 413.624, 14.565], ["M9", 413.624, 20.165], ["M9", 413.624, 109.765],
    ["M9", 413.624, 115.365], ["M9", 413.624, 120.965], ["M9", 413.624, 210.565], ["M9", 413.624, 216.165],
    ["M9", 413.624, 221.765], ["M9", 413.624, 311.365], ["M9", 413.624, 316.965], ["M9", 413.624, 322.565],
    ["M9", 416.424, 8.965], ["M9", 416.424, 14.565], ["M9", 416.424, 20.165], ["M9", 416.424, 109.765],
    ["M9", 416.424, 115.365], ["M9", 416.424, 120.965], ["M9", 416.424, 210.565], ["M9", 416.424, 216.165],
    ["M9", 416.424, 221.765], ["M9", 416.424, 311.365], ["M9", 416.424, 316.965], ["M9", 416.424, 322.565],
    ["M9", 419.224, 8.965], ["M9", 419.224, 14.565], ["M9", 419.224, 20.165], ["M9", 419.224, 109.765],
    ["M9", 419.224, 115.365], ["M9", 419.224, 120.965], ["M9", 419.224, 210.565], ["M9", 419.224, 216.165],
    ["M9", 419.224, 221.765], ["M9", 419.224, 311.365], ["M9", 419.224, 316.965], ["M9", 419.224, 322.565],
]
sources.VSS = [
    ["M9", 8.024, 56.565], ["M9", 8.024, 62.165], ["M9", 8.024, 67.765], ["M9", 8.024, 157.365],
    ["M9", 8.024, 162.965], ["M9", 8.024, 168.565], ["M9", 8.024, 258.165], ["M9", 8.024, 263.765],
    ["M9", 8.024, 269.365], ["M9", 10.824, 56.565], ["M9", 10.824, 62.165], ["M9", 10.824, 67.765],
    ["M9", 10.824, 157.365], ["M9", 10.824, 162.965], ["M9", 10.824, 168.565], ["M9", 10.824, 258.165],
    ["M9", 10.824, 263.765], ["M9", 10.824, 269.365], ["M9", 13.624, 56.565], ["M9", 13.624, 62.165],
    ["M9", 13.624, 67.765], ["M9", 13.624, 157.365], ["M9", 13.624, 162.965], ["M9", 13.624, 168.565],
    ["M9", 13.624, 258.165], ["M9", 13.624, 263.765], ["M9", 13.624, 269.365], ["M9", 16.424, 56.565],
    ["M9", 16.424, 62.165], ["M9", 16.424, 67.765], ["M9", 16.424, 157.365], ["M9", 16.424, 162.965],
    ["M9", 16.424, 168.565], ["M9", 16.424, 258.165], ["M9", 16.424, 263.765], ["M9", 16.424, 269.365],
    ["M9", 19.224, 56.565], ["M9", 19.224, 62.165], ["M9", 19.224, 67.765], ["M9", 19.224, 157.365],
    ["M9", 19.224, 162.965], ["M9", 19.224, 168.565], ["M9", 19.224, 258.165], ["M9", 19.224, 263.765],
    ["M9", 19.224, 269.365], ["M9", 58.024, 11.765], ["M9", 58.024, 17.365], ["M9", 58.024, 106.965],
    ["M9", 58.024, 112.565], ["M9", 58.024, 118.165], ["M9", 58.024, 207.765], ["M9", 58.024, 213.365],
    ["M9", 58.024, 218.965], ["M9", 58.024, 308.565], ["M9", 58.024, 314.165], ["M9", 58.024, 319.765],
    ["M9", 60.824, 11.765], ["M9", 60.824, 17.365], ["M9", 60.824, 106.965], ["M9", 60.824, 112.565],
    ["M9", 60.824, 118.165], ["M9", 60.824, 207.765], ["M9", 60.824, 213.365], ["M9", 60.824, 218.965],
    ["M9", 60.824, 308.565], ["M9", 60.824, 314.165], ["M9", 60.824, 319.765], ["M9", 63.624, 11.765],
    ["M9", 63.624, 17.365], ["M9", 63.624, 106.965], ["M9", 63.624, 112.565], ["M9", 63.624, 118.165],
    ["M9", 63.624, 207.765], ["M9", 63.624, 213.365], ["M9", 63.624, 218.965], ["M9", 63.624, 308.565],
    ["M9", 63.624, 314.165], ["M9", 63.624, 319.765], ["M9", 66.424, 11.765], ["M9", 66.424, 17.365],
    ["M9", 66.424, 106.965], ["M9", 66.424, 112.565], ["M9", 66.424, 118.165], ["M9", 66.424, 207.765],
    ["M9", 66.424, 213.365], ["M9", 66.424, 218.965], ["M9", 66.424, 308.565], ["M9", 66.424, 314.165],
    ["M9", 66.424, 319.765], ["M9", 69.224, 11.765], ["M9", 69.224, 17.365], ["M9", 69.224, 106.965],
    ["M9", 69.224, 112.565], ["M9", 69.224, 118.165], ["M9", 69.224, 207.765], ["M9", 69.224, 213.365],
    ["M9", 69.224, 218.965], ["M9", 69.224, 308.565], ["M9", 69.224, 314.165], ["M9", 69.224, 319.765],
    ["M9", 108.024, 56.565], ["M9", 108.024, 62.165], ["M9", 108.024, 67.765], ["M9", 108.024, 157.365],
    ["M9", 108.024, 162.965], ["M9", 108.024, 168.565], ["M9", 108.024, 258.165], ["M9", 108.024, 263.765],
    ["M9", 108.024, 269.365], ["M9", 110.824, 56.565], ["M9", 110.824, 62.165], ["M9", 110.824, 67.765],
    ["M9", 110.824, 157.365], ["M9", 110.824, 162.965], ["M9", 110.824, 168.565], ["M9", 110.824, 258.165],
    ["M9", 110.824, 263.765], ["M9", 110.824, 269.365], ["M9", 113.624, 56.565], ["M9", 113.624, 62.165],
    ["M9", 113.624, 67.765], ["M9", 113.624, 157.365], ["M9", 113.624, 162.965], ["M9", 113.624, 168.565],
    ["M9", 113.624, 258.165], ["M9", 113.624, 263.765], ["M9", 113.624, 269.365], ["M9", 116.424, 56.565],
    ["M9", 116.424, 62.165], ["M9", 116.424, 67.765], ["M9", 116.424, 157.365], ["M9", 116.424, 162.965],
    ["M9", 116.424, 168.565], ["M9", 116.424, 258.165], ["M9", 116.424, 263.765], ["M9", 116.424, 269.365],
    ["M9", 119.224, 56.565], ["M9", 119.224, 62.165], ["M9", 119.224, 67.765], ["M9", 119.224, 157.365],
    ["M9", 119.224, 162.965], ["M9", 119.224, 168.565], ["M9", 119.224, 258.165], ["M9", 119.224, 263.765],
    ["M9", 119.224, 269.365], ["M9", 158.024, 11.765], ["M9", 158.024, 17.365], ["M9", 158.024, 106.965],
    ["M9", 158.024, 112.565], ["M9", 158.024, 118.165], ["M9", 158.024, 207.765], ["M9", 158.024, 213.365],
    ["M9", 158.024, 218.965], ["M9", 158.024, 308.565], ["M9", 158.024, 314.165], ["M9", 158.024, 319.765],
    ["M9", 160.824, 11.765], ["M9", 160.824, 17.365], ["M9", 160.824, 106.965], ["M9", 160.824, 112.565],
    ["M9", 160.824, 118.165], ["M9", 160.824, 207.765], ["M9", 160.824, 213.365], ["M9", 160.824, 218.965],
    ["M9", 160.824, 308.565], ["M9", 160.824, 314.165], ["M9", 160.824, 319.765], ["M9", 163.624, 11.765],
    ["M9", 163.624, 17.365], ["M9", 163.624, 106.965], ["M9", 163.624, 112.565], ["M9", 163.624, 118.165],
    ["M9", 163.624, 207.765], ["M9", 163.624, 213.365], ["M9", 163.624, 218.965], ["M9", 163.624, 308.565],
    ["M9", 163.624, 314.165], ["M9", 163.624, 319.765], ["M9", 166.424, 11.765], ["M9", 166.424, 17.365],
    ["M9", 166.424, 106.965], ["M9", 166.424, 112.565], ["M9", 166.424, 118.165], ["M9", 166.424, 207.765],
    ["M9", 166.424, 213.365], ["M9", 166.424, 218.965], ["M9", 166.424, 308.565], ["M9", 166.424, 314.165],
    ["M9", 166.424, 319.765], ["M9", 169.224, 11.765], ["M9", 169.224, 17.365], ["M9", 169.224, 106.965],
    ["M9", 169.224, 112.565], ["M9", 169.224, 118.165], ["M9", 169.224, 207.765], ["M9", 169.224, 213.365],
    ["M9", 169.224, 218.965], ["M9", 169.224, 308.565], ["M9", 169.224, 314.165], ["M9", 169.224, 319.765],
    ["M9", 208.024, 56.565], ["M9", 208.024, 62.165], ["M9", 208.024, 67.765], ["M9", 208.024, 157.365],
    ["M9", 208.024, 162.965], ["M9", 208.024, 168.565], ["M9", 208.024, 258.165], ["M9", 208.024, 263.765],
    ["M9", 208.024, 269.365], ["M9", 210.824, 56.565], ["M9", 210.824, 62.165], ["M9", 210.824, 67.765],
    ["M9", 210.824, 157.365], ["M9", 210.824, 162.965], ["M9", 210.824, 168.565], ["M9", 210.824, 258.165],
    ["M9", 210.824, 263.765], ["M9", 210.824, 269.365], ["M9", 213.624, 56.565], ["M9", 213.624, 62.165],
    ["M9", 213.624, 67.765], ["M9", 213.624, 157.365], ["M9", 213.624, 162.965], ["M9", 213.624, 168.565],
    ["M9", 213.624, 258.165], ["M9", 213.624, 263.765], ["M9", 213.624, 269.365], ["M9", 216.424, 56.565],
    ["M9", 216.424, 62.165], ["M9", 216.424, 67.765], ["M9", 216.424, 157.365], ["M9", 216.424, 162.965],
    ["M9", 216.424, 168.565], ["M9", 216.424, 258.165], ["M9", 216.424, 263.765], ["M9", 216.424, 269.365],
    ["M9", 219.224, 56.565], ["M9", 219.224, 62.165], ["M9", 219.224, 67.765], ["M9", 219.224, 157.365],
    ["M9", 219.224, 162.965], ["M9", 219.224, 168.565], ["M9", 219.224, 258.165], ["M9", 219.224, 263.765],
    ["M9", 219.224, 269.365], ["M9", 258.024, 11.765], ["M9", 258.024, 17.365], ["M9", 258.024, 106.965],
    ["M9", 258.024, 112.565], ["M9", 258.024, 118.165], ["M9", 258.024, 207.765], ["M9", 258.024, 213.365],
    ["M9", 258.024, 218.965], ["M9", 258.024, 308.565], ["M9", 258.024, 314.165], ["M9", 258.024, 319.765],
    ["M9", 260.824, 11.765], ["M9", 260.824, 17.365], ["M9", 260.824, 106.965], ["M9", 260.824, 112.565],
    ["M9", 260.824, 118.165], ["M9", 260.824, 207.765], ["M9", 260.824, 213.365], ["M9", 260.824, 218.965],
    ["M9", 260.824, 308.565], ["M9", 260.824, 314.165], ["M9", 260.824, 319.765], ["M9", 263.624, 11.765],
    ["M9", 263.624, 17.365], ["M9", 263.624, 106.965], ["M9", 263.624, 112.565], ["M9", 263.624, 118.165],
    ["M9", 263.624, 207.765], ["M9", 263.624, 213.365], ["M9", 263.624, 218.965], ["M9", 263.624, 308.565],
    ["M9", 263.624, 314.165], ["M9", 263.624, 319.765], ["M9", 266.424, 11.765], ["M9", 266.424, 17.365],
    ["M9", 266.424, 106.965], ["M9", 266.424, 112.565], ["M9", 266.424, 118.165], ["M9", 266.424, 207.765],
    ["M9", 266.424, 213.365], ["M9", 266.424, 218.965], ["M9", 266.424, 308.565], ["M9", 266.424, 314.165],
    ["M9", 266.424, 319.765], ["M9", 269.224, 11.765], ["M9", 269.224, 17.365], ["M9", 269.224, 106.965],
    ["M9", 269.224, 112.565], ["M9", 269.224, 118.165], ["M9", 269.224, 207.765], ["M9", 269.224, 213.365],
    ["M9", 269.224, 218.965], ["M9", 269.224, 308.565], ["M9", 269.224, 314.165], ["M9", 269.224, 319.765],
    ["M9", 308.024, 56.565], ["M9", 308.024, 62.165], ["M9", 308.024, 67.765], ["M9", 308.024, 157.365],
    ["M9", 308.024, 162.965], ["M9", 308.024, 168.565], ["M9", 308.024, 258.165], ["M9", 308.024, 263.765],
    ["M9", 308.024, 269.365], ["M9", 310.824, 56.565], ["M9", 310.824, 62.165], ["M9", 310.824, 67.765],
    ["M9", 310.824, 157.365], ["M9", 310.824, 162.965], ["M9", 310.824, 168.565], ["M9", 310.824, 258.165],
    ["M9", 310.824, 263.765], ["M9", 310.824, 269.365], ["M9", 313.624, 56.565], ["M9", 313.624, 62.165],
    ["M9", 313.624, 67.765], ["M9", 313.624, 157.365], ["M9", 313.624, 162.965], ["M9", 313.624, 168.565],
    ["M9", 313.624, 258.165], ["M9", 313.624, 263.765], ["M9", 313.624, 269.365], ["M9", 316.424, 56.565],
    ["M9", 316.424, 62.165], ["M9", 316.424, 67.765], ["M9", 316.424, 157.365], ["M9", 316.424, 162.965],
    ["M9", 316.424, 168.565], ["M9", 316.424, 258.165], ["M9", 316.424, 263.765], ["M9", 316.424, 269.365],
    ["M9", 319.224, 56.565], ["M9", 319.224, 62.165], ["M9", 319.224, 67.765], ["M9", 319.224, 157.365],
    ["M9", 319.224, 162.965], ["M9", 319.224, 168.565], ["M9", 319.224, 258.165], ["M9", 319.224, 263.765],
    ["M9", 319.224, 269.365], ["M9", 358.024, 11.765], ["M9", 358.024, 17.365], ["M9", 358.024, 106.965],
    ["M9", 358.024, 112.565], ["M9", 358.024, 118.165], ["M9", 358.024, 207.765], ["M9", 358.024, 213.365],
    ["M9", 358.024, 218.965], ["M9", 358.024, 308.565], ["M9", 358.024, 314.165], ["M9", 358.024, 319.765],
    ["M9", 360.824, 11.765], ["M9", 360.824, 17.365], ["M9", 360.824, 106.965], ["M9", 360.824, 112.565],
    ["M9", 360.824, 118.165], ["M9", 360.824, 207.765], ["M9", 360.824, 213.365], ["M9", 360.824, 218.965],
    ["M9", 360.824, 308.565], ["M9", 360.824, 314.165], ["M9", 360.824, 319.765], ["M9", 363.624, 11.765],
    ["M9", 363.624, 17.365], ["M9", 363.624, 106.965], ["M9", 363.624, 112.565], ["M9", 363.624, 118.165],
    ["M9", 363.624, 207.765], ["M9", 363.624, 213.365], ["M9", 363.624, 218.965], ["M9", 363.624, 308.565],
    ["M9", 363.624, 314.165], ["M9", 363.624, 319.765], ["M9", 366.424, 11.765], ["M9", 366.424, 17.365],
    ["M9", 366.424, 106.965], ["M9", 366.424, 112.565], ["M9", 366.424, 118.165], ["M9", 366.424, 207.765],
    ["M9", 366.424, 213.365], ["M9", 366.424, 218.965], ["M9", 366.424, 308.565], ["M9", 366.424, 314.165],
    ["M9", 366.424, 319.765], ["M9", 369.224, 11.765], ["M9", 369.224, 17.365], ["M9", 369.224, 106.965],
    ["M9", 369.224, 112.565], ["M9", 369.224, 118.165], ["M9", 369.224, 207.765], ["M9", 369.224, 213.365],
    ["M9", 369.224, 218.965], ["M9", 369.224, 308.565], ["M9", 369.224, 314.165], ["M9", 369.224, 319.765],
    ["M9", 408.024, 56.565], ["M9", 408.024, 62.165], ["M9", 408.024, 67.765], ["M9", 408.024, 157.365],
    ["M9", 408.024, 162.965], ["M9", 408.024, 168.565], ["M9", 408.024, 258.165], ["M9", 408.024, 263.765],
    ["M9", 408.024, 269.365], ["M9", 410.824, 56.565], ["M9", 410.824, 62.165], ["M9", 410.824, 67.765],
    ["M9", 410.824, 157.365], ["M9", 410.824, 162.965], ["M9", 410.824, 168.565], ["M9", 410.824, 258.165],
    ["M9", 410.824, 263.765], ["M9", 410.824, 269.365], ["M9", 413.624, 56.565], ["M9", 413.624, 62.165],
    ["M9", 413.624, 67.765], ["M9", 413.624, 157.365], ["M9", 413.624, 162.965], ["M9", 413.624, 168.565],
    ["M9", 413.624, 258.165], ["M9", 413.624, 263.765], ["M9", 413.624, 269.365], ["M9", 416.424, 56.565],
    ["M9", 416.424, 62.165], ["M9", 416.424, 67.765], ["M9", 416.424, 157.365], ["M9", 416.424, 162.965],
    ["M9", 416.424, 168.565], ["M9", 416.424, 258.165], ["M9", 416.424, 263.765], ["M9", 416.424, 269.365],
    ["M9", 419.224, 56.565], ["M9", 419.224, 62.165], ["M9", 419.224, 67.765], ["M9", 419.224, 157.365],
    ["M9", 419.224, 162.965], ["M9", 419.224, 168.565], ["M9", 419.224, 258.165], ["M9", 419.224, 263.765],
    ["M9", 419.224, 269.365],
]
# End of bump feed points
