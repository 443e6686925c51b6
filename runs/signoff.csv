name,figure,value
rdec_lane,bench_cycles,9035
rdec_lane,bench_input_bytes_per_cycle,32
rdec_lane,bench_input_bytes_per_cycle_random,31.772
rdec_lane,bench_single_frame_bytes_per_cycle,7.952
rdec_lane,cell_area_um2,2893.65
rdec_lane,core_area_um2,11884.2
rdec_lane,die_area_um2,12191.2
rdec_lane,excepted_endpoints,0
rdec_lane,exceptions,5
rdec_lane,hold_slack_ns,0.007628
rdec_lane,period_ns,1
rdec_lane,power_mw,26.0392
rdec_lane,setup_slack_ns,0.007186
rdec_lane,synth_cells,17980
rdec_lane,timed_endpoints,22353
rdec_lane,wire_length_um,192960
rdec_top,bench_cycles,9035
rdec_top,bench_input_bytes_per_cycle,32
rdec_top,bench_input_bytes_per_cycle_random,31.772
rdec_top,bench_single_frame_bytes_per_cycle,7.952
rdec_top,cell_area_um2,10015.1
rdec_top,core_area_um2,140212
rdec_top,die_area_um2,140620
rdec_top,excepted_endpoints,954
rdec_top,exceptions,11
rdec_top,hold_slack_ns,0.008211
rdec_top,max_delays_ns,1
rdec_top,multicycles,19
rdec_top,period_ns,1
rdec_top,power_mw,245.223
rdec_top,setup_slack_ns,-0.001078
rdec_top,synth_cells,42334
rdec_top,timed_endpoints,119232
rdec_top,wire_length_um,1.06109e+06
