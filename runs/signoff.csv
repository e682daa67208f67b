name,figure,value
pollux_thp,bench_payload_mbps,3022.06
pollux_thp,bench_sleep_from_ns,27816.4
pollux_thp,bench_sleep_to_ns,65316.2
pollux_thp,bench_steady_from_ns,13831.9
pollux_thp,bench_steady_to_ns,34232.5
pollux_thp,cell_area_um2,7011.26
pollux_thp,core_area_um2,21999.2
pollux_thp,die_area_um2,23326.1
pollux_thp,excepted_endpoints,128
pollux_thp,exceptions,14
pollux_thp,hold_slack_ns,0.011811
pollux_thp,max_delays_ns,11.25
pollux_thp,period_ns,1.25
pollux_thp,power_mw,39.6796
pollux_thp,setup_slack_ns,0.062956
pollux_thp,synth_cells,47496
pollux_thp,timed_endpoints,26776
pollux_thp,wire_length_um,216946
pollux_thp_metal1,bench_payload_mbps,3022.06
pollux_thp_metal1,bench_sleep_from_ns,27816.4
pollux_thp_metal1,bench_sleep_to_ns,65316.2
pollux_thp_metal1,bench_steady_from_ns,13831.9
pollux_thp_metal1,bench_steady_to_ns,34232.5
pollux_thp_metal1,cell_area_um2,7011.26
pollux_thp_metal1,core_area_um2,21999.2
pollux_thp_metal1,die_area_um2,23326.1
pollux_thp_metal1,excepted_endpoints,128
pollux_thp_metal1,exceptions,14
pollux_thp_metal1,hold_slack_ns,0.011812
pollux_thp_metal1,max_delays_ns,11.25
pollux_thp_metal1,period_ns,1.25
pollux_thp_metal1,power_mw,39.6799
pollux_thp_metal1,setup_slack_ns,0.062952
pollux_thp_metal1,synth_cells,47910
pollux_thp_metal1,timed_endpoints,26776
pollux_thp_metal1,wire_length_um,217250
