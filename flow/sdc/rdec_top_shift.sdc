# Engine top, scan shift and capture
set clk_period 10000
set test_mode 1
set bist_mode 0
set scan_en free
source flow/sdc/rdec_top.sdc
