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
shr_135_eco,bench_cycles_per_event,2304
shr_135_eco,bench_fit_latency_cycles,25
shr_135_eco,bench_load_end_ns,339811
shr_135_eco,bench_load_start_ns,185795
shr_135_eco,cell_area_um2,726039
shr_135_eco,core_area_um2,2.64995e+06
shr_135_eco,die_area_um2,2.70076e+06
shr_135_eco,excepted_endpoints,15928
shr_135_eco,exceptions,15
shr_135_eco,hold_slack_ns,0.050468
shr_135_eco,max_delays_ns,7.4
shr_135_eco,period_ns,7.4
shr_135_eco,power_mw,45.0481
shr_135_eco,setup_slack_ns,0.186941
shr_135_eco,synth_cells,29265
shr_135_eco,timed_endpoints,36582
shr_135_eco,wire_length_um,2.36651e+06
shr_135_lp,bench_cycles_per_event,2304
shr_135_lp,bench_fit_latency_cycles,25
shr_135_lp,bench_load_end_ns,339811
shr_135_lp,bench_load_start_ns,185795
shr_135_lp,cell_area_um2,695108
shr_135_lp,core_area_um2,2.64995e+06
shr_135_lp,die_area_um2,2.70076e+06
shr_135_lp,excepted_endpoints,15040
shr_135_lp,exceptions,15
shr_135_lp,hold_slack_ns,0.047312
shr_135_lp,max_delays_ns,7.4
shr_135_lp,period_ns,7.4
shr_135_lp,power_mw,40.2772
shr_135_lp,setup_slack_ns,0.124605
shr_135_lp,synth_cells,28811
shr_135_lp,timed_endpoints,35417
shr_135_lp,wire_length_um,2.22125e+06
shr_135_metal_eco,bench_cycles_per_event,2304
shr_135_metal_eco,bench_fit_latency_cycles,25
shr_135_metal_eco,bench_load_end_ns,339811
shr_135_metal_eco,bench_load_start_ns,185795
shr_135_metal_eco,cell_area_um2,725517
shr_135_metal_eco,core_area_um2,2.64995e+06
shr_135_metal_eco,die_area_um2,2.70076e+06
shr_135_metal_eco,excepted_endpoints,15928
shr_135_metal_eco,exceptions,15
shr_135_metal_eco,hold_slack_ns,0.050215
shr_135_metal_eco,max_delays_ns,7.4
shr_135_metal_eco,period_ns,7.4
shr_135_metal_eco,power_mw,45.0483
shr_135_metal_eco,setup_slack_ns,0.186821
shr_135_metal_eco,synth_cells,29344
shr_135_metal_eco,timed_endpoints,36583
shr_135_metal_eco,wire_length_um,2.36645e+06
shr_150,bench_cycles_per_event,2304
shr_150,bench_fit_latency_cycles,26
shr_150,bench_load_end_ns,324405
shr_150,bench_load_start_ns,185784
shr_150,cell_area_um2,787626
shr_150,core_area_um2,2.86558e+06
shr_150,die_area_um2,2.91841e+06
shr_150,excepted_endpoints,16692
shr_150,exceptions,15
shr_150,hold_slack_ns,0.058328
shr_150,max_delays_ns,6.66
shr_150,period_ns,6.66
shr_150,power_mw,46.247
shr_150,setup_slack_ns,0.566178
shr_150,synth_cells,33011
shr_150,timed_endpoints,39850
shr_150,wire_length_um,2.77017e+06
shr_compact,bench_cycles_per_event,2304
shr_compact,bench_fit_latency_cycles,25
shr_compact,bench_load_end_ns,362921
shr_compact,bench_load_start_ns,185803
shr_compact,cell_area_um2,693202
shr_compact,core_area_um2,1.95025e+06
shr_compact,die_area_um2,1.99387e+06
shr_compact,excepted_endpoints,15040
shr_compact,exceptions,15
shr_compact,hold_slack_ns,0.067901
shr_compact,max_delays_ns,8.51
shr_compact,period_ns,8.51
shr_compact,power_mw,34.7428
shr_compact,setup_slack_ns,1.19153
shr_compact,synth_cells,28872
shr_compact,timed_endpoints,35417
shr_compact,wire_length_um,2.04615e+06
shr_eco,bench_cycles_per_event,2304
shr_eco,bench_fit_latency_cycles,25
shr_eco,bench_load_end_ns,362921
shr_eco,bench_load_start_ns,185803
shr_eco,cell_area_um2,727012
shr_eco,core_area_um2,2.64995e+06
shr_eco,die_area_um2,2.70076e+06
shr_eco,excepted_endpoints,15928
shr_eco,exceptions,15
shr_eco,hold_slack_ns,0.062526
shr_eco,max_delays_ns,8.51
shr_eco,period_ns,8.51
shr_eco,power_mw,39.2134
shr_eco,setup_slack_ns,1.13662
shr_eco,synth_cells,29327
shr_eco,timed_endpoints,36582
shr_eco,wire_length_um,2.44217e+06
shr_lp,bench_cycles_per_event,2304
shr_lp,bench_fit_latency_cycles,25
shr_lp,bench_load_end_ns,362921
shr_lp,bench_load_start_ns,185803
shr_lp,cell_area_um2,750592
shr_lp,core_area_um2,2.64995e+06
shr_lp,die_area_um2,2.70076e+06
shr_lp,excepted_endpoints,16162
shr_lp,exceptions,15
shr_lp,hold_slack_ns,0.027123
shr_lp,max_delays_ns,8.51
shr_lp,period_ns,8.51
shr_lp,power_mw,35.0035
shr_lp,setup_slack_ns,1.01131
shr_lp,synth_cells,31990
shr_lp,timed_endpoints,37935
shr_lp,wire_length_um,2.22489e+06
shr_metal_eco,bench_cycles_per_event,2304
shr_metal_eco,bench_fit_latency_cycles,25
shr_metal_eco,bench_load_end_ns,362921
shr_metal_eco,bench_load_start_ns,185803
shr_metal_eco,cell_area_um2,726489
shr_metal_eco,core_area_um2,2.64995e+06
shr_metal_eco,die_area_um2,2.70076e+06
shr_metal_eco,excepted_endpoints,15928
shr_metal_eco,exceptions,15
shr_metal_eco,hold_slack_ns,0.062592
shr_metal_eco,max_delays_ns,8.51
shr_metal_eco,period_ns,8.51
shr_metal_eco,power_mw,39.2134
shr_metal_eco,setup_slack_ns,1.13571
shr_metal_eco,synth_cells,29324
shr_metal_eco,timed_endpoints,36583
shr_metal_eco,wire_length_um,2.44202e+06
