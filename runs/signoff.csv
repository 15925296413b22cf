name,figure,value
trk_part,bench_nco_load_cycles,28
trk_part,bench_sample_rate_msps,32.7362
trk_part,bench_virus_start_ns,3929
trk_part,cell_area_um2,634046
trk_part,core_area_um2,1.21435e+06
trk_part,die_area_um2,1.23443e+06
trk_part,excepted_endpoints,8560
trk_part,exceptions,8
trk_part,hold_slack_ns,0.143035
trk_part,max_delays_ns,47.6368
trk_part,multicycles,3
trk_part,period_ns,7.6368
trk_part,power_mw,31.7986
trk_part,setup_slack_ns,0
trk_part,synth_cells,32303
trk_part,timed_endpoints,31458
trk_part,wire_length_um,2.12024e+06
trk_top,bench_nco_load_cycles,28
trk_top,bench_sample_rate_msps,32.7362
trk_top,bench_virus_start_ns,50134
trk_top,cell_area_um2,617047
trk_top,core_area_um2,3.64771e+06
trk_top,die_area_um2,8.8051e+06
trk_top,excepted_endpoints,580
trk_top,exceptions,14
trk_top,hold_slack_ns,0.116872
trk_top,max_delays_ns,27.6368
trk_top,multicycles,3
trk_top,period_ns,7.6368
trk_top,power_mw,155.539
trk_top,setup_slack_ns,0
trk_top,synth_cells,26955
trk_top,timed_endpoints,33465
trk_top,wire_length_um,3.02357e+06
