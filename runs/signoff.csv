name,figure,value
mimetite_rsp,bench_fft_end_ns,97624
mimetite_rsp,bench_fft_start_ns,63064
mimetite_rsp,bench_latency_cycles,7415
mimetite_rsp,cell_area_um2,887285
mimetite_rsp,core_area_um2,3.5023e+06
mimetite_rsp,die_area_um2,3.58824e+06
mimetite_rsp,excepted_endpoints,3463
mimetite_rsp,exceptions,47
mimetite_rsp,hold_slack_ns,0.039144
mimetite_rsp,max_delays_ns,67.5
mimetite_rsp,period_ns,7.5
mimetite_rsp,power_mw,99.5339
mimetite_rsp,setup_slack_ns,0.145119
mimetite_rsp,synth_cells,48968
mimetite_rsp,timed_endpoints,57616
mimetite_rsp,wire_length_um,3.14794e+06
