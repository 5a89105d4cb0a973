name,figure,value
gme,bench_fit_end_ns,109300
gme,bench_fit_start_ns,43441
gme,bench_frame_latency_cycles,9570
gme,cell_area_um2,2.72727e+06
gme,core_area_um2,6.04863e+06
gme,die_area_um2,6.18606e+06
gme,die_aspect,3.99981
gme,excepted_endpoints,2258
gme,exceptions,18
gme,hold_slack_ns,0.090193
gme,max_delays_ns,7.692
gme,period_ns,7.692
gme,power_mw,326.801
gme,setup_slack_ns,0.153225
gme,synth_cells,121595
gme,timed_endpoints,169653
gme,wire_length_um,1.47999e+07
