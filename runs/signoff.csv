name,figure,value
meridian_acq,bench_readout_words_per_cycle,1
meridian_acq,bench_samples_per_cycle,32
meridian_acq,bench_trigger_latency_cycles,9
meridian_acq,cell_area_um2,630098
meridian_acq,core_area_um2,6.02854e+06
meridian_acq,die_area_um2,6.14705e+06
meridian_acq,excepted_endpoints,38826
meridian_acq,exceptions,24
meridian_acq,hold_slack_ns,0.053488
meridian_acq,max_delays_ns,61.428
meridian_acq,period_ns,11.428
meridian_acq,power_mw,202.96
meridian_acq,setup_slack_ns,1.54253
meridian_acq,synth_cells,40860
meridian_acq,timed_endpoints,85475
meridian_acq,wire_length_um,4.03829e+06
