name,figure,value
cgn_bank,bench_alloc_latency_cycles,12
cgn_bank,bench_alloc_rate_rows,0.5007
cgn_bank,bench_alloc_rate_subscriber,0.6275
cgn_bank,bench_check_rate,1
cgn_bank,bench_latency_bank_spread_cycles,0
cgn_bank,bench_verdict_latency_cycles,12
cgn_bank,cell_area_um2,3314.31
cgn_bank,core_area_um2,28923.9
cgn_bank,die_area_um2,29262.6
cgn_bank,excepted_endpoints,0
cgn_bank,exceptions,2
cgn_bank,hold_slack_ns,0.007487
cgn_bank,period_ns,1
cgn_bank,power_mw,55.6401
cgn_bank,setup_slack_ns,0.01537
cgn_bank,synth_cells,19154
cgn_bank,timed_endpoints,17798
cgn_bank,wire_length_um,296476
cgn_top,bench_alloc_latency_cycles,12
cgn_top,bench_alloc_rate_rows,0.5007
cgn_top,bench_alloc_rate_subscriber,0.6275
cgn_top,bench_check_rate,1
cgn_top,bench_latency_bank_spread_cycles,0
cgn_top,bench_verdict_latency_cycles,12
cgn_top,cell_area_um2,5225.06
cgn_top,core_area_um2,154828
cgn_top,die_area_um2,155163
cgn_top,excepted_endpoints,0
cgn_top,exceptions,2
cgn_top,hold_slack_ns,0.005504
cgn_top,period_ns,1
cgn_top,power_mw,246.996
cgn_top,setup_slack_ns,0.009717
cgn_top,synth_cells,22490
cgn_top,timed_endpoints,32754
cgn_top,wire_length_um,419908
cgn_top_eco1,bench_alloc_latency_cycles,12
cgn_top_eco1,bench_alloc_rate_rows,0.5007
cgn_top_eco1,bench_alloc_rate_subscriber,0.6275
cgn_top_eco1,bench_check_rate,1
cgn_top_eco1,bench_latency_bank_spread_cycles,0
cgn_top_eco1,bench_verdict_latency_cycles,12
cgn_top_eco1,cell_area_um2,5229.9
cgn_top_eco1,core_area_um2,154828
cgn_top_eco1,die_area_um2,155163
cgn_top_eco1,excepted_endpoints,0
cgn_top_eco1,exceptions,2
cgn_top_eco1,hold_slack_ns,0.005416
cgn_top_eco1,period_ns,1
cgn_top_eco1,power_mw,246.99
cgn_top_eco1,setup_slack_ns,0.009341
cgn_top_eco1,synth_cells,22806
cgn_top_eco1,timed_endpoints,32754
cgn_top_eco1,wire_length_um,421534
