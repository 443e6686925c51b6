# Engine top, layout flow: the functional clock with scan_en left free
# Placement and repair read this mode, so that the scan enable net is buffered and the shift
# paths get hold repair; the sign-off modes then hold scan_en by case analysis.
set clk_period 1000
set test_mode 0
set bist_mode free
set scan_en free
source flow/sdc/rdec_top.sdc

# scan_en switches only in test, where clk runs at 10 ns for shift and capture, so its paths
# get ten cycles here as they have in the shift mode
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
