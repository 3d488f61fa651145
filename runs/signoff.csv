name,figure,value
sbm,bench_affine128_cycles,255
sbm,bench_cu8x8_cycles,14.73
sbm,bench_header_latency_cycles,56
sbm,bench_sbtmvp128_cycles,255
sbm,cell_area_um2,21702.5
sbm,core_area_um2,61383.5
sbm,die_area_um2,62480.9
sbm,excepted_endpoints,8
sbm,exceptions,7
sbm,hold_slack_ns,0.003776
sbm,max_delays_ns,3.333
sbm,period_ns,1.111
sbm,power_mw,67.5242
sbm,setup_slack_ns,0.00721
sbm,synth_cells,144970
sbm,timed_endpoints,102741
sbm,wire_length_um,1.12222e+06
