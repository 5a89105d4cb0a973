name,figure,value
gme,bench_fit_end_ns,74609
gme,bench_fit_start_ns,43441
gme,bench_frame_latency_cycles,5060
gme,cell_area_um2,2.70904e+06
gme,core_area_um2,6.04863e+06
gme,die_area_um2,6.18606e+06
gme,die_aspect,3.99981
gme,excepted_endpoints,2274
gme,exceptions,18
gme,hold_slack_ns,0.06232
gme,max_delays_ns,7.692
gme,period_ns,7.692
gme,power_mw,319.969
gme,setup_slack_ns,0.216866
gme,synth_cells,121527
gme,timed_endpoints,169613
gme,wire_length_um,1.36894e+07
