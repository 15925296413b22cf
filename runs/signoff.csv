name,figure,value
trk_part,bench_nco_load_cycles,28
trk_part,bench_sample_rate_msps,32.7362
trk_part,bench_virus_start_ns,50134
trk_part,cell_area_um2,748995
trk_part,core_area_um2,1.36126e+06
trk_part,die_area_um2,1.38289e+06
trk_part,excepted_endpoints,3896
trk_part,exceptions,8
trk_part,hold_slack_ns,0.071819
trk_part,max_delays_ns,47.6368
trk_part,multicycles,3
trk_part,period_ns,7.6368
trk_part,power_mw,37.264
trk_part,setup_slack_ns,0.381704
trk_part,synth_cells,32160
trk_part,timed_endpoints,33270
trk_part,wire_length_um,2.15979e+06
trk_top,bench_nco_load_cycles,28
trk_top,bench_sample_rate_msps,32.7362
trk_top,bench_virus_start_ns,50134
trk_top,cell_area_um2,879374
trk_top,core_area_um2,4.26725e+06
trk_top,die_area_um2,1.00336e+07
trk_top,excepted_endpoints,580
trk_top,exceptions,14
trk_top,hold_slack_ns,0.144795
trk_top,max_delays_ns,27.6368
trk_top,multicycles,3
trk_top,period_ns,7.6368
trk_top,power_mw,197.075
trk_top,setup_slack_ns,0.414443
trk_top,synth_cells,38354
trk_top,timed_endpoints,37184
trk_top,wire_length_um,3.50166e+06
