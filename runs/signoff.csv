name,figure,value
trk_part,bench_nco_load_cycles,28
trk_part,bench_sample_rate_msps,32.7362
trk_part,bench_virus_start_ns,3929
trk_part,cell_area_um2,637009
trk_part,core_area_um2,1.21762e+06
trk_part,die_area_um2,1.23774e+06
trk_part,excepted_endpoints,376
trk_part,exceptions,8
trk_part,hold_slack_ns,0.147721
trk_part,max_delays_ns,7.6368
trk_part,multicycles,3
trk_part,period_ns,7.6368
trk_part,power_mw,32.6947
trk_part,setup_slack_ns,0
trk_part,synth_cells,32637
trk_part,timed_endpoints,31450
trk_part,wire_length_um,2.1354e+06
trk_top,bench_nco_load_cycles,28
trk_top,bench_sample_rate_msps,32.7362
trk_top,bench_virus_start_ns,50134
trk_top,cell_area_um2,623600
trk_top,core_area_um2,3.66122e+06
trk_top,die_area_um2,8.81865e+06
trk_top,excepted_endpoints,580
trk_top,exceptions,14
trk_top,hold_slack_ns,0.150247
trk_top,max_delays_ns,27.6368
trk_top,multicycles,3
trk_top,period_ns,7.6368
trk_top,power_mw,158.958
trk_top,setup_slack_ns,0
trk_top,synth_cells,27445
trk_top,timed_endpoints,33681
trk_top,wire_length_um,3.0689e+06
