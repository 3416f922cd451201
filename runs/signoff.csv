name,figure,value
iapetus_sf,bench_lookups_per_kcycle,939
iapetus_sf,bench_uncontended_latency_cycles,8
iapetus_sf,cell_area_um2,4249.75
iapetus_sf,core_area_um2,43012.3
iapetus_sf,die_area_um2,75282.7
iapetus_sf,excepted_endpoints,360
iapetus_sf,exceptions,14
iapetus_sf,hold_slack_ns,0.008221
iapetus_sf,max_delays_ns,1.176
iapetus_sf,period_ns,1.176
iapetus_sf,power_mw,140.416
iapetus_sf,setup_slack_ns,0.092278
iapetus_sf,synth_cells,21562
iapetus_sf,timed_endpoints,34931
iapetus_sf,wire_length_um,238821
sf_bank,bench_lookups_per_kcycle,939
sf_bank,bench_uncontended_latency_cycles,8
sf_bank,cell_area_um2,1420.28
sf_bank,core_area_um2,11736
sf_bank,die_area_um2,14874.2
sf_bank,excepted_endpoints,0
sf_bank,exceptions,1
sf_bank,hold_slack_ns,0.012447
sf_bank,period_ns,1.176
sf_bank,power_mw,29.6942
sf_bank,setup_slack_ns,0.148761
sf_bank,synth_cells,8396
sf_bank,timed_endpoints,9472
sf_bank,wire_length_um,120047
