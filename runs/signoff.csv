name,figure,value
pcs_lane,bench_line_rate_pct,100
pcs_lane,cell_area_um2,5818.88
pcs_lane,core_area_um2,11019.2
pcs_lane,die_area_um2,11477.4
pcs_lane,excepted_endpoints,314
pcs_lane,exceptions,20
pcs_lane,hold_slack_ns,0.012049
pcs_lane,max_delays_ns,1.241
pcs_lane,period_ns,0.941
pcs_lane,power_mw,16.5205
pcs_lane,setup_slack_ns,0.026147
pcs_lane,synth_cells,39571
pcs_lane,timed_endpoints,12520
pcs_lane,wire_length_um,186623
pcs_monitor,bench_line_rate_pct,100
pcs_monitor,cell_area_um2,8450.07
pcs_monitor,core_area_um2,246534
pcs_monitor,die_area_um2,249117
pcs_monitor,excepted_endpoints,766
pcs_monitor,exceptions,24
pcs_monitor,hold_slack_ns,-0.047674
pcs_monitor,max_delays_ns,2.941
pcs_monitor,period_ns,0.941
pcs_monitor,power_mw,213.558
pcs_monitor,setup_slack_ns,-0.035428
pcs_monitor,synth_cells,45570
pcs_monitor,timed_endpoints,40094
pcs_monitor,wire_length_um,1.14791e+06
