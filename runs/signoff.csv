name,figure,value
rdec_lane,bench_cycles,9040
rdec_lane,bench_input_bytes_per_cycle,31.47
rdec_lane,bench_single_frame_bytes_per_cycle,7.973
rdec_lane,cell_area_um2,2805.28
rdec_lane,core_area_um2,11867.5
rdec_lane,die_area_um2,12174.5
rdec_lane,excepted_endpoints,0
rdec_lane,exceptions,5
rdec_lane,hold_slack_ns,-0.039209
rdec_lane,period_ns,1
rdec_lane,power_mw,25.8796
rdec_lane,setup_slack_ns,0.012137
rdec_lane,synth_cells,17965
rdec_lane,timed_endpoints,22143
rdec_lane,wire_length_um,169933
