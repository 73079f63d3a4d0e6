name,figure,value
sic,bench_cycles_per_burst,1093
sic,bench_power_from_ns,405531
sic,bench_power_to_ns,840899
sic,bench_readout_beats_per_kcycle,947
sic,bench_residual_reduction_centibel,49
sic,cell_area_um2,701786
sic,core_area_um2,5.13601e+06
sic,die_area_um2,5.20241e+06
sic,excepted_endpoints,574
sic,exceptions,16
sic,hold_slack_ns,0.060516
sic,max_delays_ns,12.207
sic,period_ns,12.207
sic,power_mw,137.068
sic,setup_slack_ns,-0.032257
sic,synth_cells,80477
sic,timed_endpoints,49542
sic,wire_length_um,4.70583e+06
sic_b1,bench_cycles_per_burst,1093
sic_b1,bench_power_from_ns,405531
sic_b1,bench_power_to_ns,840899
sic_b1,bench_readout_beats_per_kcycle,947
sic_b1,bench_residual_reduction_centibel,49
sic_b1,cell_area_um2,701786
sic_b1,core_area_um2,5.13601e+06
sic_b1,die_area_um2,5.20241e+06
sic_b1,excepted_endpoints,574
sic_b1,exceptions,16
sic_b1,hold_slack_ns,0.060714
sic_b1,max_delays_ns,12.207
sic_b1,period_ns,12.207
sic_b1,power_mw,137.075
sic_b1,setup_slack_ns,-0.03279
sic_b1,synth_cells,80502
sic_b1,timed_endpoints,49572
sic_b1,wire_length_um,4.71721e+06
