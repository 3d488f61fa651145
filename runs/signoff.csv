name,figure,value
sbm,bench_affine128_cycles,255
sbm,bench_cu8x8_cycles,14.73
sbm,bench_header_latency_cycles,56
sbm,cell_area_um2,21439.5
sbm,core_area_um2,61815.7
sbm,die_area_um2,62917
sbm,excepted_endpoints,8
sbm,exceptions,7
sbm,hold_slack_ns,-0.04836
sbm,max_delays_ns,3.333
sbm,period_ns,1.111
sbm,power_mw,65.074
sbm,setup_slack_ns,-0.040828
sbm,synth_cells,144986
sbm,timed_endpoints,100267
sbm,wire_length_um,1.01457e+06
