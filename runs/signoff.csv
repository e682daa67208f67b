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
pollux_thp_1ghz,bench_payload_mbps,3777.57
pollux_thp_1ghz,bench_sleep_from_ns,22340
pollux_thp_1ghz,bench_sleep_to_ns,52340
pollux_thp_1ghz,bench_steady_from_ns,11101.5
pollux_thp_1ghz,bench_steady_to_ns,27422
pollux_thp_1ghz,cell_area_um2,7018.17
pollux_thp_1ghz,core_area_um2,21999.2
pollux_thp_1ghz,die_area_um2,23326.1
pollux_thp_1ghz,excepted_endpoints,128
pollux_thp_1ghz,exceptions,14
pollux_thp_1ghz,hold_slack_ns,0.003675
pollux_thp_1ghz,max_delays_ns,11
pollux_thp_1ghz,period_ns,1
pollux_thp_1ghz,power_mw,50.0103
pollux_thp_1ghz,setup_slack_ns,0.033876
pollux_thp_1ghz,synth_cells,47496
pollux_thp_1ghz,timed_endpoints,26776
pollux_thp_1ghz,wire_length_um,218554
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
