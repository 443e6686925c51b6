# Decode lane, memory BIST
set clk_period 1000
set test_mode 0
set bist_mode 1
set scan_en 0
source flow/sdc/rdec_lane.sdc
