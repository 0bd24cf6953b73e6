name,figure,value
amla_rre,bench_job_cycles,2917
amla_rre,bench_offset_latency_cycles,15
amla_rre,cell_area_um2,8637.95
amla_rre,core_area_um2,42842.5
amla_rre,die_area_um2,45070.1
amla_rre,excepted_endpoints,308
amla_rre,exceptions,14
amla_rre,hold_slack_ns,0.010009
amla_rre,max_delays_ns,0.943
amla_rre,period_ns,0.943
amla_rre,power_mw,117.132
amla_rre,setup_slack_ns,0.005175
amla_rre,synth_cells,55648
amla_rre,timed_endpoints,35904
amla_rre,wire_length_um,620071
