name,figure,value
ctb,bench_express_latency_cycles,3
ctb,bench_frame_cycles,1538
ctb,bench_full_end_ns,477917
ctb,bench_full_start_ns,108797
ctb,bench_idle_end_ns,539125
ctb,bench_idle_start_ns,519125
ctb,cell_area_um2,1.00211e+06
ctb,core_area_um2,3.67705e+06
ctb,die_area_um2,3.7624e+06
ctb,excepted_endpoints,12284
ctb,exceptions,19
ctb,hold_slack_ns,0.028459
ctb,max_delays_ns,55.999
ctb,period_ns,8
ctb,power_mw,22.0382
ctb,setup_slack_ns,0.225222
ctb,synth_cells,34363
ctb,timed_endpoints,45104
ctb,wire_length_um,3.39837e+06
