name,figure,value
mimetite_rsp,bench_fft_end_ns,97624
mimetite_rsp,bench_fft_start_ns,63064
mimetite_rsp,bench_latency_cycles,7415
mimetite_rsp,cell_area_um2,889720
mimetite_rsp,core_area_um2,3.5023e+06
mimetite_rsp,die_area_um2,3.58824e+06
mimetite_rsp,excepted_endpoints,3658
mimetite_rsp,exceptions,52
mimetite_rsp,hold_slack_ns,0.032806
mimetite_rsp,max_delays_ns,67.5
mimetite_rsp,multicycles,3
mimetite_rsp,period_ns,7.5
mimetite_rsp,power_mw,66.7765
mimetite_rsp,setup_slack_ns,0.146895
mimetite_rsp,synth_cells,49250
mimetite_rsp,timed_endpoints,65540
mimetite_rsp,wire_length_um,3.15939e+06
