name,figure,value
ctb,bench_express_latency_cycles,3
ctb,bench_frame_cycles,1538
ctb,bench_full_end_ns,477917
ctb,bench_full_start_ns,108797
ctb,bench_idle_end_ns,539125
ctb,bench_idle_start_ns,519125
ctb,cell_area_um2,1.03429e+06
ctb,core_area_um2,3.67705e+06
ctb,die_area_um2,3.7624e+06
ctb,excepted_endpoints,12320
ctb,exceptions,19
ctb,hold_slack_ns,0.064649
ctb,max_delays_ns,55.999
ctb,period_ns,8
ctb,power_mw,20.1956
ctb,setup_slack_ns,0.23522
ctb,synth_cells,34805
ctb,timed_endpoints,45522
ctb,wire_length_um,3.39594e+06
ctb_eco1,bench_express_latency_cycles,3
ctb_eco1,bench_frame_cycles,1538
ctb_eco1,bench_full_end_ns,477917
ctb_eco1,bench_full_start_ns,108797
ctb_eco1,bench_idle_end_ns,539125
ctb_eco1,bench_idle_start_ns,519125
ctb_eco1,cell_area_um2,1.01449e+06
ctb_eco1,core_area_um2,3.67705e+06
ctb_eco1,die_area_um2,3.7624e+06
ctb_eco1,excepted_endpoints,12290
ctb_eco1,exceptions,19
ctb_eco1,hold_slack_ns,0.051154
ctb_eco1,max_delays_ns,55.999
ctb_eco1,period_ns,8
ctb_eco1,power_mw,21.0913
ctb_eco1,setup_slack_ns,0.194918
ctb_eco1,synth_cells,34474
ctb_eco1,timed_endpoints,45107
ctb_eco1,wire_length_um,3.40357e+06
