name,figure,value
culcairn_scu,bench_build_cycles,2351
culcairn_scu,bench_eq_cycles,1721
culcairn_scu,bench_fold_latency,13
culcairn_scu,bench_lanes,1
culcairn_scu,bench_layer_cycles,12761
culcairn_scu,bench_layer_end_ns,18581.5
culcairn_scu,bench_layer_start_ns,5821.2
culcairn_scu,build_cycles_two_lanes,1175.5
culcairn_scu,cell_area_um2,11273.7
culcairn_scu,core_area_um2,60312.2
culcairn_scu,die_area_um2,61399.3
culcairn_scu,excepted_endpoints,1907
culcairn_scu,exceptions,10
culcairn_scu,hold_slack_ns,0.006573
culcairn_scu,layer_cycles_two_lanes,6380.5
culcairn_scu,max_delays_ns,1
culcairn_scu,period_ns,1
culcairn_scu,power_mw,97.1534
culcairn_scu,setup_slack_ns,0.013951
culcairn_scu,synth_cells,73723
culcairn_scu,timed_endpoints,51074
culcairn_scu,wire_length_um,630180
