name,figure,value
shr,bench_cycles_per_event,2304
shr,bench_fit_latency_cycles,25
shr,bench_load_end_ns,383601
shr,bench_load_start_ns,206482
shr,cell_area_um2,718448
shr,core_area_um2,2.64995e+06
shr,die_area_um2,2.70076e+06
shr,excepted_endpoints,15912
shr,exceptions,15
shr,hold_slack_ns,0.059057
shr,max_delays_ns,8.51
shr,period_ns,8.51
shr,power_mw,39.1379
shr,setup_slack_ns,1.14809
shr,synth_cells,29249
shr,timed_endpoints,36670
shr,wire_length_um,2.39892e+06
shr_135,bench_cycles_per_event,2304
shr_135,bench_fit_latency_cycles,25
shr_135,bench_load_end_ns,339811
shr_135,bench_load_start_ns,185795
shr_135,cell_area_um2,716693
shr_135,core_area_um2,2.64995e+06
shr_135,die_area_um2,2.70076e+06
shr_135,excepted_endpoints,15912
shr_135,exceptions,15
shr_135,hold_slack_ns,0.068607
shr_135,max_delays_ns,7.4
shr_135,period_ns,7.4
shr_135,power_mw,44.927
shr_135,setup_slack_ns,0.190193
shr_135,synth_cells,29186
shr_135,timed_endpoints,36670
shr_135,wire_length_um,2.31377e+06
