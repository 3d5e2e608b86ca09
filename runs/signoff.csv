name,figure,value
ctb,bench_express_latency_cycles,3
ctb,bench_frame_cycles,1538
ctb,bench_full_end_ns,477917
ctb,bench_full_start_ns,108797
ctb,bench_idle_end_ns,539125
ctb,bench_idle_start_ns,519125
ctb,cell_area_um2,958731
ctb,core_area_um2,3.58578e+06
ctb,die_area_um2,3.67001e+06
ctb,excepted_endpoints,11830
ctb,exceptions,18
ctb,hold_slack_ns,0.040155
ctb,max_delays_ns,65.999
ctb,period_ns,8
ctb,power_mw,22.5402
ctb,setup_slack_ns,-0.054789
ctb,synth_cells,32331
ctb,timed_endpoints,43974
ctb,wire_length_um,3.28309e+06
