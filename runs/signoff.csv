name,figure,value
iapetus_sf,bench_lookups_per_kcycle,941
iapetus_sf,bench_uncontended_latency_cycles,8
iapetus_sf,cell_area_um2,4559.6
iapetus_sf,core_area_um2,43012.3
iapetus_sf,die_area_um2,75282.7
iapetus_sf,excepted_endpoints,384
iapetus_sf,exceptions,14
iapetus_sf,hold_slack_ns,0.01264
iapetus_sf,max_delays_ns,1.176
iapetus_sf,period_ns,1.176
iapetus_sf,power_mw,139.566
iapetus_sf,setup_slack_ns,0.078087
iapetus_sf,synth_cells,22111
iapetus_sf,timed_endpoints,34913
iapetus_sf,wire_length_um,254224
iapetus_sf_1g,bench_lookups_per_kcycle,943
iapetus_sf_1g,bench_uncontended_latency_cycles,8
iapetus_sf_1g,cell_area_um2,4590.89
iapetus_sf_1g,core_area_um2,43012.3
iapetus_sf_1g,die_area_um2,75282.7
iapetus_sf_1g,excepted_endpoints,384
iapetus_sf_1g,exceptions,14
iapetus_sf_1g,hold_slack_ns,0.008643
iapetus_sf_1g,max_delays_ns,1
iapetus_sf_1g,period_ns,1
iapetus_sf_1g,power_mw,159.625
iapetus_sf_1g,setup_slack_ns,0.065894
iapetus_sf_1g,synth_cells,22536
iapetus_sf_1g,timed_endpoints,34913
iapetus_sf_1g,wire_length_um,254779
iapetus_sf_lp,bench_lookups_per_kcycle,941
iapetus_sf_lp,bench_uncontended_latency_cycles,8
iapetus_sf_lp,cell_area_um2,4247.52
iapetus_sf_lp,core_area_um2,43012.3
iapetus_sf_lp,die_area_um2,75282.7
iapetus_sf_lp,excepted_endpoints,384
iapetus_sf_lp,exceptions,14
iapetus_sf_lp,hold_slack_ns,0.007933
iapetus_sf_lp,max_delays_ns,1.176
iapetus_sf_lp,period_ns,1.176
iapetus_sf_lp,power_mw,108.133
iapetus_sf_lp,setup_slack_ns,0.030067
iapetus_sf_lp,synth_cells,22385
iapetus_sf_lp,timed_endpoints,34913
iapetus_sf_lp,wire_length_um,275061
iapetus_sf_wide,bench_lookups_per_kcycle,941
iapetus_sf_wide,bench_uncontended_latency_cycles,8
iapetus_sf_wide,cell_area_um2,4247.52
iapetus_sf_wide,core_area_um2,43012.3
iapetus_sf_wide,die_area_um2,75282.7
iapetus_sf_wide,excepted_endpoints,384
iapetus_sf_wide,exceptions,14
iapetus_sf_wide,hold_slack_ns,0.007933
iapetus_sf_wide,max_delays_ns,1.176
iapetus_sf_wide,period_ns,1.176
iapetus_sf_wide,power_mw,97.5749
iapetus_sf_wide,setup_slack_ns,0.030067
iapetus_sf_wide,synth_cells,22385
iapetus_sf_wide,timed_endpoints,34913
iapetus_sf_wide,wire_length_um,275061
sf_bank,bench_lookups_per_kcycle,941
sf_bank,bench_uncontended_latency_cycles,8
sf_bank,cell_area_um2,1434.21
sf_bank,core_area_um2,11736
sf_bank,die_area_um2,14874.2
sf_bank,excepted_endpoints,0
sf_bank,exceptions,1
sf_bank,hold_slack_ns,0.015801
sf_bank,period_ns,1.176
sf_bank,power_mw,29.3777
sf_bank,setup_slack_ns,0.14876
sf_bank,synth_cells,8396
sf_bank,timed_endpoints,9472
sf_bank,wire_length_um,120194
sf_bank_1g,bench_lookups_per_kcycle,943
sf_bank_1g,bench_uncontended_latency_cycles,8
sf_bank_1g,cell_area_um2,1468.67
sf_bank_1g,core_area_um2,11736
sf_bank_1g,die_area_um2,14874.2
sf_bank_1g,excepted_endpoints,0
sf_bank_1g,exceptions,1
sf_bank_1g,hold_slack_ns,0.007939
sf_bank_1g,period_ns,1
sf_bank_1g,power_mw,33.5485
sf_bank_1g,setup_slack_ns,0.097694
sf_bank_1g,synth_cells,8512
sf_bank_1g,timed_endpoints,9472
sf_bank_1g,wire_length_um,123829
sf_bank_lp,bench_lookups_per_kcycle,941
sf_bank_lp,bench_uncontended_latency_cycles,8
sf_bank_lp,cell_area_um2,1351.45
sf_bank_lp,core_area_um2,11736
sf_bank_lp,die_area_um2,14874.2
sf_bank_lp,excepted_endpoints,0
sf_bank_lp,exceptions,1
sf_bank_lp,hold_slack_ns,0.015504
sf_bank_lp,period_ns,1.176
sf_bank_lp,power_mw,21.7949
sf_bank_lp,setup_slack_ns,0.078554
sf_bank_lp,synth_cells,8368
sf_bank_lp,timed_endpoints,9484
sf_bank_lp,wire_length_um,124804
sf_bank_wide,bench_lookups_per_kcycle,941
sf_bank_wide,bench_uncontended_latency_cycles,8
sf_bank_wide,cell_area_um2,1260.62
sf_bank_wide,core_area_um2,11736
sf_bank_wide,die_area_um2,14874.2
sf_bank_wide,excepted_endpoints,0
sf_bank_wide,exceptions,1
sf_bank_wide,hold_slack_ns,0.014272
sf_bank_wide,period_ns,1.176
sf_bank_wide,power_mw,19.1104
sf_bank_wide,setup_slack_ns,0.175786
sf_bank_wide,synth_cells,8067
sf_bank_wide,timed_endpoints,9160
sf_bank_wide,wire_length_um,94541.8
