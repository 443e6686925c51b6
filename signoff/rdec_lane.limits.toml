# Decode lane partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the lane's estimate of 24,000

[limits]
ir_drop_pct = 0.6                  # lane share of 2.4% (3% at 1.25 x the measured load)

[routing]
top_layer = "M5"                   # lane signals on M1 to M5
top_supply_layer = "M6"            # lane grid up to M6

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

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: 52% starting utilization at about 2.5:1 (172.4 x 68.9 um core), with
# about 1% for the last timing changes
[[goal]]
figure = "die_area_um2"
max = 12300
