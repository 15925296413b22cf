name,figure,value
trk_part,bench_nco_load_cycles,28
trk_part,bench_sample_rate_msps,32.7362
trk_part,bench_virus_start_ns,50134
trk_part,cell_area_um2,753845
trk_part,core_area_um2,1.36756e+06
trk_part,die_area_um2,1.38924e+06
trk_part,excepted_endpoints,4016
trk_part,exceptions,8
trk_part,hold_slack_ns,0.099124
trk_part,max_delays_ns,47.6368
trk_part,multicycles,3
trk_part,period_ns,7.6368
trk_part,power_mw,36.8511
trk_part,setup_slack_ns,0.452864
trk_part,synth_cells,32297
trk_part,timed_endpoints,33650
trk_part,wire_length_um,2.20109e+06
trk_top,bench_nco_load_cycles,28
trk_top,bench_sample_rate_msps,32.7362
trk_top,bench_virus_start_ns,50134
trk_top,cell_area_um2,879832
trk_top,core_area_um2,4.27634e+06
trk_top,die_area_um2,1.00686e+07
trk_top,excepted_endpoints,580
trk_top,exceptions,14
trk_top,hold_slack_ns,0.128275
trk_top,max_delays_ns,27.6368
trk_top,multicycles,3
trk_top,period_ns,7.6368
trk_top,power_mw,195.768
trk_top,setup_slack_ns,0.520224
trk_top,synth_cells,38354
trk_top,timed_endpoints,37184
trk_top,wire_length_um,3.42545e+06
