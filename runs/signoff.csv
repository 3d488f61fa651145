name,figure,value
sbm,bench_affine128_cycles,255
sbm,bench_cu8x8_cycles,14.73
sbm,bench_header_latency_cycles,56
sbm,cell_area_um2,21128.4
sbm,core_area_um2,61383.5
sbm,die_area_um2,62480.9
sbm,excepted_endpoints,8
sbm,exceptions,7
sbm,hold_slack_ns,0.000242
sbm,max_delays_ns,3.333
sbm,period_ns,1.111
sbm,power_mw,66.868
sbm,setup_slack_ns,0.012417
sbm,synth_cells,143586
sbm,timed_endpoints,99229
sbm,wire_length_um,1.10431e+06
