name,figure,value
djembe_ptw,bench_hit_latency_max_cycles,5
djembe_ptw,bench_lookup_rate_pct,100
djembe_ptw,cell_area_um2,8664.17
djembe_ptw,core_area_um2,42896.7
djembe_ptw,die_area_um2,44743.1
djembe_ptw,excepted_endpoints,356
djembe_ptw,exceptions,8
djembe_ptw,hold_slack_ns,0.004175
djembe_ptw,max_delays_ns,11.111
djembe_ptw,period_ns,1.111
djembe_ptw,power_mw,83.8011
djembe_ptw,setup_slack_ns,0.031243
djembe_ptw,synth_cells,41829
djembe_ptw,timed_endpoints,57483
djembe_ptw,wire_length_um,490435
djembe_ptw_compact,bench_hit_latency_max_cycles,5
djembe_ptw_compact,bench_lookup_rate_pct,100
djembe_ptw_compact,cell_area_um2,8701.59
djembe_ptw_compact,core_area_um2,35876.9
djembe_ptw_compact,die_area_um2,37567.4
djembe_ptw_compact,excepted_endpoints,356
djembe_ptw_compact,exceptions,8
djembe_ptw_compact,hold_slack_ns,0.00251
djembe_ptw_compact,max_delays_ns,11.111
djembe_ptw_compact,period_ns,1.111
djembe_ptw_compact,power_mw,83.9508
djembe_ptw_compact,setup_slack_ns,0.036098
djembe_ptw_compact,synth_cells,41829
djembe_ptw_compact,timed_endpoints,57483
djembe_ptw_compact,wire_length_um,477586
djembe_ptw_eco1,bench_hit_latency_max_cycles,5
djembe_ptw_eco1,bench_lookup_rate_pct,100
djembe_ptw_eco1,cell_area_um2,8675.65
djembe_ptw_eco1,changed_cells,92
djembe_ptw_eco1,core_area_um2,42896.7
djembe_ptw_eco1,die_area_um2,44743.1
djembe_ptw_eco1,excepted_endpoints,356
djembe_ptw_eco1,exceptions,8
djembe_ptw_eco1,hold_slack_ns,0.00422
djembe_ptw_eco1,max_delays_ns,11.111
djembe_ptw_eco1,period_ns,1.111
djembe_ptw_eco1,power_mw,83.8269
djembe_ptw_eco1,setup_slack_ns,0.032998
djembe_ptw_eco1,synth_cells,40898
djembe_ptw_eco1,timed_endpoints,57495
djembe_ptw_eco1,wire_length_um,493077
djembe_ptw_eco2,bench_hit_latency_max_cycles,5
djembe_ptw_eco2,bench_lookup_rate_pct,100
djembe_ptw_eco2,cell_area_um2,8682.83
djembe_ptw_eco2,changed_cells,148
djembe_ptw_eco2,core_area_um2,42896.7
djembe_ptw_eco2,die_area_um2,44743.1
djembe_ptw_eco2,excepted_endpoints,356
djembe_ptw_eco2,exceptions,8
djembe_ptw_eco2,hold_slack_ns,0.00418
djembe_ptw_eco2,max_delays_ns,11.111
djembe_ptw_eco2,period_ns,1.111
djembe_ptw_eco2,power_mw,83.8272
djembe_ptw_eco2,setup_slack_ns,0.032998
djembe_ptw_eco2,synth_cells,40873
djembe_ptw_eco2,timed_endpoints,57579
djembe_ptw_eco2,wire_length_um,495979
djembe_ptw_g1000,bench_hit_latency_max_cycles,5
djembe_ptw_g1000,bench_lookup_rate_pct,100
djembe_ptw_g1000,cell_area_um2,8723.05
djembe_ptw_g1000,core_area_um2,42896.7
djembe_ptw_g1000,die_area_um2,44743.1
djembe_ptw_g1000,excepted_endpoints,356
djembe_ptw_g1000,exceptions,8
djembe_ptw_g1000,hold_slack_ns,0.003594
djembe_ptw_g1000,max_delays_ns,11
djembe_ptw_g1000,period_ns,1
djembe_ptw_g1000,power_mw,93.0801
djembe_ptw_g1000,setup_slack_ns,0.076968
djembe_ptw_g1000,synth_cells,41115
djembe_ptw_g1000,timed_endpoints,57491
djembe_ptw_g1000,wire_length_um,494626
