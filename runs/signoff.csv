name,figure,value
sic,bench_cycles_per_burst,1093
sic,bench_power_from_ns,405531
sic,bench_power_to_ns,840899
sic,bench_readout_beats_per_kcycle,947
sic,bench_residual_reduction_centibel,49
sic,cell_area_um2,636808
sic,core_area_um2,4.73462e+06
sic,die_area_um2,4.79839e+06
sic,excepted_endpoints,560
sic,exceptions,16
sic,hold_slack_ns,-1.3246
sic,max_delays_ns,12.207
sic,period_ns,12.207
sic,setup_slack_ns,-9.10287
sic,synth_cells,79897
sic,timed_endpoints,48729
sic,wire_length_um,4.85983e+06
