name,figure,value
bodkin_dec,bench_cycles_per_basis,109
bodkin_dec,bench_latency_cycles,207
bodkin_dec,cell_area_um2,9191.06
bodkin_dec,core_area_um2,48614.6
bodkin_dec,die_area_um2,50577.4
bodkin_dec,excepted_endpoints,348
bodkin_dec,exceptions,26
bodkin_dec,hold_slack_ns,0.013408
bodkin_dec,max_delays_ns,1.111
bodkin_dec,period_ns,1.111
bodkin_dec,power_mw,105.249
bodkin_dec,setup_slack_ns,0.094945
bodkin_dec,synth_cells,51540
bodkin_dec,timed_endpoints,52568
bodkin_dec,wire_length_um,733686
bodkin_dec-1ghz,bench_cycles_per_basis,109
bodkin_dec-1ghz,bench_latency_cycles,207
bodkin_dec-1ghz,cell_area_um2,9048.93
bodkin_dec-1ghz,core_area_um2,48614.6
bodkin_dec-1ghz,die_area_um2,50577.4
bodkin_dec-1ghz,excepted_endpoints,348
bodkin_dec-1ghz,exceptions,26
bodkin_dec-1ghz,hold_slack_ns,0.007918
bodkin_dec-1ghz,max_delays_ns,1
bodkin_dec-1ghz,period_ns,1
bodkin_dec-1ghz,power_mw,116.461
bodkin_dec-1ghz,setup_slack_ns,0.061061
bodkin_dec-1ghz,synth_cells,49832
bodkin_dec-1ghz,timed_endpoints,52568
bodkin_dec-1ghz,wire_length_um,731196
bodkin_dec-b,bench_cycles_per_basis,109
bodkin_dec-b,bench_latency_cycles,190
bodkin_dec-b,cell_area_um2,9191.06
bodkin_dec-b,core_area_um2,48614.6
bodkin_dec-b,die_area_um2,50577.4
bodkin_dec-b,excepted_endpoints,348
bodkin_dec-b,exceptions,26
bodkin_dec-b,hold_slack_ns,0.013408
bodkin_dec-b,max_delays_ns,1.111
bodkin_dec-b,period_ns,1.111
bodkin_dec-b,power_mw,105.239
bodkin_dec-b,setup_slack_ns,0.095038
bodkin_dec-b,synth_cells,49240
bodkin_dec-b,timed_endpoints,52570
bodkin_dec-b,wire_length_um,734424
bodkin_dec-compact,bench_cycles_per_basis,109
bodkin_dec-compact,bench_latency_cycles,207
bodkin_dec-compact,cell_area_um2,9137.42
bodkin_dec-compact,core_area_um2,40157.3
bodkin_dec-compact,die_area_um2,41943
bodkin_dec-compact,excepted_endpoints,348
bodkin_dec-compact,exceptions,26
bodkin_dec-compact,hold_slack_ns,0.011046
bodkin_dec-compact,max_delays_ns,1.111
bodkin_dec-compact,period_ns,1.111
bodkin_dec-compact,power_mw,105.032
bodkin_dec-compact,setup_slack_ns,0.120367
bodkin_dec-compact,synth_cells,51540
bodkin_dec-compact,timed_endpoints,52568
bodkin_dec-compact,wire_length_um,704758
bodkin_dec-lp,bench_cycles_per_basis,109
bodkin_dec-lp,bench_latency_cycles,207
bodkin_dec-lp,cell_area_um2,9099.64
bodkin_dec-lp,core_area_um2,48614.6
bodkin_dec-lp,die_area_um2,50577.4
bodkin_dec-lp,excepted_endpoints,348
bodkin_dec-lp,exceptions,26
bodkin_dec-lp,hold_slack_ns,0.011302
bodkin_dec-lp,max_delays_ns,1.111
bodkin_dec-lp,period_ns,1.111
bodkin_dec-lp,power_mw,49.6014
bodkin_dec-lp,setup_slack_ns,0.119145
bodkin_dec-lp,synth_cells,49852
bodkin_dec-lp,timed_endpoints,52616
bodkin_dec-lp,wire_length_um,737466
bodkin_dec-lp-b,bench_cycles_per_basis,109
bodkin_dec-lp-b,bench_latency_cycles,190
bodkin_dec-lp-b,cell_area_um2,9099.64
bodkin_dec-lp-b,core_area_um2,48614.6
bodkin_dec-lp-b,die_area_um2,50577.4
bodkin_dec-lp-b,excepted_endpoints,348
bodkin_dec-lp-b,exceptions,26
bodkin_dec-lp-b,hold_slack_ns,0.011302
bodkin_dec-lp-b,max_delays_ns,1.111
bodkin_dec-lp-b,period_ns,1.111
bodkin_dec-lp-b,power_mw,49.5725
bodkin_dec-lp-b,setup_slack_ns,0.069893
bodkin_dec-lp-b,synth_cells,49849
bodkin_dec-lp-b,timed_endpoints,52618
bodkin_dec-lp-b,wire_length_um,738079
