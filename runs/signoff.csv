name,figure,value
meridian_acq,bench_readout_words_per_cycle,1
meridian_acq,bench_samples_per_cycle,32
meridian_acq,bench_trigger_latency_cycles,9
meridian_acq,cell_area_um2,645768
meridian_acq,core_area_um2,6.02854e+06
meridian_acq,die_area_um2,6.14705e+06
meridian_acq,excepted_endpoints,38846
meridian_acq,exceptions,24
meridian_acq,hold_slack_ns,0.063522
meridian_acq,max_delays_ns,61.428
meridian_acq,period_ns,11.428
meridian_acq,power_mw,204.587
meridian_acq,setup_slack_ns,2.40302
meridian_acq,synth_cells,41351
meridian_acq,timed_endpoints,85904
meridian_acq,wire_length_um,3.96381e+06
meridian_acq_3g2,bench_readout_words_per_cycle,1
meridian_acq_3g2,bench_samples_per_cycle,32
meridian_acq_3g2,bench_trigger_latency_cycles,9
meridian_acq_3g2,cell_area_um2,645768
meridian_acq_3g2,core_area_um2,6.02854e+06
meridian_acq_3g2,die_area_um2,6.14705e+06
meridian_acq_3g2,excepted_endpoints,38846
meridian_acq_3g2,exceptions,24
meridian_acq_3g2,hold_slack_ns,0.063522
meridian_acq_3g2,max_delays_ns,60
meridian_acq_3g2,period_ns,10
meridian_acq_3g2,power_mw,221.921
meridian_acq_3g2,setup_slack_ns,0.975021
meridian_acq_3g2,synth_cells,41351
meridian_acq_3g2,timed_endpoints,85904
meridian_acq_3g2,wire_length_um,3.96381e+06
meridian_acq_eco_deskew_quiet,bench_readout_words_per_cycle,1
meridian_acq_eco_deskew_quiet,bench_samples_per_cycle,32
meridian_acq_eco_deskew_quiet,bench_trigger_latency_cycles,9
meridian_acq_eco_deskew_quiet,cell_area_um2,645768
meridian_acq_eco_deskew_quiet,core_area_um2,6.02854e+06
meridian_acq_eco_deskew_quiet,die_area_um2,6.14705e+06
meridian_acq_eco_deskew_quiet,excepted_endpoints,38864
meridian_acq_eco_deskew_quiet,exceptions,24
meridian_acq_eco_deskew_quiet,hold_slack_ns,0.063522
meridian_acq_eco_deskew_quiet,max_delays_ns,61.428
meridian_acq_eco_deskew_quiet,period_ns,11.428
meridian_acq_eco_deskew_quiet,power_mw,204.588
meridian_acq_eco_deskew_quiet,setup_slack_ns,2.4015
meridian_acq_eco_deskew_quiet,synth_cells,41197
meridian_acq_eco_deskew_quiet,timed_endpoints,85922
meridian_acq_eco_deskew_quiet,wire_length_um,3.97089e+06
meridian_acq_eco_deskew_quiet_3g2,bench_readout_words_per_cycle,1
meridian_acq_eco_deskew_quiet_3g2,bench_samples_per_cycle,32
meridian_acq_eco_deskew_quiet_3g2,bench_trigger_latency_cycles,9
meridian_acq_eco_deskew_quiet_3g2,cell_area_um2,645768
meridian_acq_eco_deskew_quiet_3g2,core_area_um2,6.02854e+06
meridian_acq_eco_deskew_quiet_3g2,die_area_um2,6.14705e+06
meridian_acq_eco_deskew_quiet_3g2,excepted_endpoints,38864
meridian_acq_eco_deskew_quiet_3g2,exceptions,24
meridian_acq_eco_deskew_quiet_3g2,hold_slack_ns,0.063522
meridian_acq_eco_deskew_quiet_3g2,max_delays_ns,60
meridian_acq_eco_deskew_quiet_3g2,period_ns,10
meridian_acq_eco_deskew_quiet_3g2,power_mw,221.923
meridian_acq_eco_deskew_quiet_3g2,setup_slack_ns,0.973499
meridian_acq_eco_deskew_quiet_3g2,synth_cells,41197
meridian_acq_eco_deskew_quiet_3g2,timed_endpoints,85922
meridian_acq_eco_deskew_quiet_3g2,wire_length_um,3.97089e+06
meridian_acq_eco_lane_hold,bench_readout_words_per_cycle,1
meridian_acq_eco_lane_hold,bench_samples_per_cycle,32
meridian_acq_eco_lane_hold,bench_trigger_latency_cycles,9
meridian_acq_eco_lane_hold,cell_area_um2,645768
meridian_acq_eco_lane_hold,core_area_um2,6.02854e+06
meridian_acq_eco_lane_hold,die_area_um2,6.14705e+06
meridian_acq_eco_lane_hold,excepted_endpoints,38864
meridian_acq_eco_lane_hold,exceptions,24
meridian_acq_eco_lane_hold,hold_slack_ns,0.063522
meridian_acq_eco_lane_hold,max_delays_ns,61.428
meridian_acq_eco_lane_hold,period_ns,11.428
meridian_acq_eco_lane_hold,power_mw,204.577
meridian_acq_eco_lane_hold,setup_slack_ns,2.40292
meridian_acq_eco_lane_hold,synth_cells,41254
meridian_acq_eco_lane_hold,timed_endpoints,85922
meridian_acq_eco_lane_hold,wire_length_um,3.96676e+06
meridian_acq_eco_lane_hold_3g2,bench_readout_words_per_cycle,1
meridian_acq_eco_lane_hold_3g2,bench_samples_per_cycle,32
meridian_acq_eco_lane_hold_3g2,bench_trigger_latency_cycles,9
meridian_acq_eco_lane_hold_3g2,cell_area_um2,645768
meridian_acq_eco_lane_hold_3g2,core_area_um2,6.02854e+06
meridian_acq_eco_lane_hold_3g2,die_area_um2,6.14705e+06
meridian_acq_eco_lane_hold_3g2,excepted_endpoints,38864
meridian_acq_eco_lane_hold_3g2,exceptions,24
meridian_acq_eco_lane_hold_3g2,hold_slack_ns,0.063522
meridian_acq_eco_lane_hold_3g2,max_delays_ns,60
meridian_acq_eco_lane_hold_3g2,period_ns,10
meridian_acq_eco_lane_hold_3g2,power_mw,221.91
meridian_acq_eco_lane_hold_3g2,setup_slack_ns,0.974925
meridian_acq_eco_lane_hold_3g2,synth_cells,41254
meridian_acq_eco_lane_hold_3g2,timed_endpoints,85922
meridian_acq_eco_lane_hold_3g2,wire_length_um,3.96676e+06
meridian_acq_eco_level_crossed,bench_readout_words_per_cycle,1
meridian_acq_eco_level_crossed,bench_samples_per_cycle,32
meridian_acq_eco_level_crossed,bench_trigger_latency_cycles,9
meridian_acq_eco_level_crossed,cell_area_um2,645768
meridian_acq_eco_level_crossed,core_area_um2,6.02854e+06
meridian_acq_eco_level_crossed,die_area_um2,6.14705e+06
meridian_acq_eco_level_crossed,excepted_endpoints,38864
meridian_acq_eco_level_crossed,exceptions,24
meridian_acq_eco_level_crossed,hold_slack_ns,0.063522
meridian_acq_eco_level_crossed,max_delays_ns,61.428
meridian_acq_eco_level_crossed,period_ns,11.428
meridian_acq_eco_level_crossed,power_mw,204.589
meridian_acq_eco_level_crossed,setup_slack_ns,2.40297
meridian_acq_eco_level_crossed,synth_cells,41327
meridian_acq_eco_level_crossed,timed_endpoints,85922
meridian_acq_eco_level_crossed,wire_length_um,3.96632e+06
meridian_acq_eco_level_crossed_3g2,bench_readout_words_per_cycle,1
meridian_acq_eco_level_crossed_3g2,bench_samples_per_cycle,32
meridian_acq_eco_level_crossed_3g2,bench_trigger_latency_cycles,9
meridian_acq_eco_level_crossed_3g2,cell_area_um2,645768
meridian_acq_eco_level_crossed_3g2,core_area_um2,6.02854e+06
meridian_acq_eco_level_crossed_3g2,die_area_um2,6.14705e+06
meridian_acq_eco_level_crossed_3g2,excepted_endpoints,38864
meridian_acq_eco_level_crossed_3g2,exceptions,24
meridian_acq_eco_level_crossed_3g2,hold_slack_ns,0.063522
meridian_acq_eco_level_crossed_3g2,max_delays_ns,60
meridian_acq_eco_level_crossed_3g2,period_ns,10
meridian_acq_eco_level_crossed_3g2,power_mw,221.923
meridian_acq_eco_level_crossed_3g2,setup_slack_ns,0.974975
meridian_acq_eco_level_crossed_3g2,synth_cells,41327
meridian_acq_eco_level_crossed_3g2,timed_endpoints,85922
meridian_acq_eco_level_crossed_3g2,wire_length_um,3.96632e+06
