# Decode lane, functional mode
set clk_period 1000
set test_mode 0
set bist_mode free
set scan_en 0
source flow/sdc/rdec_lane.sdc
