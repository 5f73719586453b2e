name,figure,value
shr,bench_cycles_per_event,2304
shr,bench_fit_latency_cycles,25
shr,bench_load_end_ns,383601
shr,bench_load_start_ns,206482
shr,cell_area_um2,706832
shr,core_area_um2,2.64995e+06
shr,die_area_um2,2.70076e+06
shr,excepted_endpoints,15858
shr,exceptions,15
shr,hold_slack_ns,0.05013
shr,max_delays_ns,8.51
shr,period_ns,8.51
shr,power_mw,39.0411
shr,setup_slack_ns,0.659079
shr,synth_cells,30702
shr,timed_endpoints,36546
shr,wire_length_um,2.27588e+06
