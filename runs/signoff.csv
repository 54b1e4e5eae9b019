name,figure,value
buller_ioc,bench_cycles,9812
buller_ioc,bench_mixed_gbps,34
buller_ioc,bench_read_gbps,34
buller_ioc,bench_retried_gbps,34
buller_ioc,bench_write_gbps,34
buller_ioc,cell_area_um2,5470.58
buller_ioc,core_area_um2,17108.8
buller_ioc,die_area_um2,18291
buller_ioc,excepted_endpoints,156
buller_ioc,exceptions,5
buller_ioc,hold_slack_ns,0.01266
buller_ioc,max_delays_ns,0.941176
buller_ioc,period_ns,0.941176
buller_ioc,power_mw,109.674
buller_ioc,setup_slack_ns,0.029376
buller_ioc,synth_cells,29803
buller_ioc,timed_endpoints,39340
buller_ioc,wire_length_um,377090
buller_ioc_compact,bench_cycles,9812
buller_ioc_compact,bench_mixed_gbps,34
buller_ioc_compact,bench_read_gbps,34
buller_ioc_compact,bench_retried_gbps,34
buller_ioc_compact,bench_write_gbps,34
buller_ioc_compact,cell_area_um2,5617.6
buller_ioc_compact,core_area_um2,14874.9
buller_ioc_compact,die_area_um2,15978.8
buller_ioc_compact,excepted_endpoints,156
buller_ioc_compact,exceptions,5
buller_ioc_compact,hold_slack_ns,0.006125
buller_ioc_compact,max_delays_ns,0.941176
buller_ioc_compact,period_ns,0.941176
buller_ioc_compact,power_mw,109.503
buller_ioc_compact,setup_slack_ns,0.023894
buller_ioc_compact,synth_cells,29803
buller_ioc_compact,timed_endpoints,39340
buller_ioc_compact,wire_length_um,372607
buller_ioc_eco1,bench_cycles,9812
buller_ioc_eco1,bench_mixed_gbps,34
buller_ioc_eco1,bench_read_gbps,34
buller_ioc_eco1,bench_retried_gbps,34
buller_ioc_eco1,bench_write_gbps,34
buller_ioc_eco1,cell_area_um2,5405.39
buller_ioc_eco1,core_area_um2,17108.8
buller_ioc_eco1,die_area_um2,18291
buller_ioc_eco1,excepted_endpoints,156
buller_ioc_eco1,exceptions,5
buller_ioc_eco1,hold_slack_ns,0.001214
buller_ioc_eco1,max_delays_ns,0.941176
buller_ioc_eco1,period_ns,0.941176
buller_ioc_eco1,power_mw,109.234
buller_ioc_eco1,setup_slack_ns,0.03143
buller_ioc_eco1,synth_cells,29531
buller_ioc_eco1,timed_endpoints,39155
buller_ioc_eco1,wire_length_um,379536
buller_ioc_eco2,bench_cycles,9812
buller_ioc_eco2,bench_mixed_gbps,34
buller_ioc_eco2,bench_read_gbps,34
buller_ioc_eco2,bench_retried_gbps,34
buller_ioc_eco2,bench_write_gbps,34
buller_ioc_eco2,cell_area_um2,5406.29
buller_ioc_eco2,core_area_um2,17108.8
buller_ioc_eco2,die_area_um2,18291
buller_ioc_eco2,excepted_endpoints,156
buller_ioc_eco2,exceptions,5
buller_ioc_eco2,hold_slack_ns,0.001214
buller_ioc_eco2,max_delays_ns,0.941176
buller_ioc_eco2,period_ns,0.941176
buller_ioc_eco2,power_mw,109.236
buller_ioc_eco2,setup_slack_ns,0.031424
buller_ioc_eco2,synth_cells,29475
buller_ioc_eco2,timed_endpoints,39160
buller_ioc_eco2,wire_length_um,379623
buller_ioc_fast,bench_cycles,9824
buller_ioc_fast,bench_mixed_gbps,38.4
buller_ioc_fast,bench_read_gbps,38.4
buller_ioc_fast,bench_retried_gbps,38.4
buller_ioc_fast,bench_write_gbps,38.4
buller_ioc_fast,cell_area_um2,5622.35
buller_ioc_fast,core_area_um2,17108.8
buller_ioc_fast,die_area_um2,18291
buller_ioc_fast,excepted_endpoints,156
buller_ioc_fast,exceptions,5
buller_ioc_fast,hold_slack_ns,0.004422
buller_ioc_fast,max_delays_ns,0.833333
buller_ioc_fast,period_ns,0.833333
buller_ioc_fast,power_mw,123.064
buller_ioc_fast,setup_slack_ns,0.007355
buller_ioc_fast,synth_cells,29774
buller_ioc_fast,timed_endpoints,39340
buller_ioc_fast,wire_length_um,373270
buller_ioc_fast_eco1,bench_cycles,9824
buller_ioc_fast_eco1,bench_mixed_gbps,38.4
buller_ioc_fast_eco1,bench_read_gbps,38.4
buller_ioc_fast_eco1,bench_retried_gbps,38.4
buller_ioc_fast_eco1,bench_write_gbps,38.4
buller_ioc_fast_eco1,cell_area_um2,5559.09
buller_ioc_fast_eco1,core_area_um2,17108.8
buller_ioc_fast_eco1,die_area_um2,18291
buller_ioc_fast_eco1,excepted_endpoints,156
buller_ioc_fast_eco1,exceptions,5
buller_ioc_fast_eco1,hold_slack_ns,0.000109
buller_ioc_fast_eco1,max_delays_ns,0.833333
buller_ioc_fast_eco1,period_ns,0.833333
buller_ioc_fast_eco1,power_mw,122.76
buller_ioc_fast_eco1,setup_slack_ns,0.002303
buller_ioc_fast_eco1,synth_cells,29536
buller_ioc_fast_eco1,timed_endpoints,39157
buller_ioc_fast_eco1,wire_length_um,370722
