# Engine top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                      # ceiling: twice the top's own estimate of 15,000

[limits]
ir_drop_pct = 1.8                  # top share of 2.4% (3% at 1.25 x the measured load)

[routing]
top_layer = "M7"                   # top signals up to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# Core clock: 1.0 GHz in function and memory BIST, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# TAP clock: 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# Input stream, west edge: the host DMA takes 400 ps of the cycle
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Output stream, east edge: the row engine takes 500 ps of the cycle
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# JTAG and scan pins, south edge: 40% of their clock's period
[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "shift", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port: drive and load
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: 4 bytes a cycle for each of the 8 lanes
[[goal]]
figure = "bench_input_bytes_per_cycle"
min = 32.0

# Outline at RTL freeze: eight lanes, channels of at most 12 um, west and east strips (428.2 x 327.5 um),
# with about 1% for the last timing changes
[[goal]]
figure = "die_area_um2"
max = 141500
