name,figure,value
djembe_ptw,bench_hit_latency_max_cycles,5
djembe_ptw,bench_lookup_rate_pct,100
djembe_ptw,cell_area_um2,8643.83
djembe_ptw,core_area_um2,42896.7
djembe_ptw,die_area_um2,44743.1
djembe_ptw,excepted_endpoints,356
djembe_ptw,exceptions,8
djembe_ptw,hold_slack_ns,0.002945
djembe_ptw,max_delays_ns,11.111
djembe_ptw,period_ns,1.111
djembe_ptw,power_mw,83.8989
djembe_ptw,setup_slack_ns,0.053419
djembe_ptw,synth_cells,40753
djembe_ptw,timed_endpoints,57475
djembe_ptw,wire_length_um,494440
djembe_ptw_compact,bench_hit_latency_max_cycles,5
djembe_ptw_compact,bench_lookup_rate_pct,100
djembe_ptw_compact,cell_area_um2,8733.46
djembe_ptw_compact,core_area_um2,35876.9
djembe_ptw_compact,die_area_um2,37567.4
djembe_ptw_compact,excepted_endpoints,356
djembe_ptw_compact,exceptions,8
djembe_ptw_compact,hold_slack_ns,0.010876
djembe_ptw_compact,max_delays_ns,11.111
djembe_ptw_compact,period_ns,1.111
djembe_ptw_compact,power_mw,84.0986
djembe_ptw_compact,setup_slack_ns,0.036447
djembe_ptw_compact,synth_cells,40753
djembe_ptw_compact,timed_endpoints,57475
djembe_ptw_compact,wire_length_um,498882
djembe_ptw_eco1,bench_hit_latency_max_cycles,5
djembe_ptw_eco1,bench_lookup_rate_pct,100
djembe_ptw_eco1,cell_area_um2,8738.06
djembe_ptw_eco1,changed_cells,63
djembe_ptw_eco1,core_area_um2,42896.7
djembe_ptw_eco1,die_area_um2,44743.1
djembe_ptw_eco1,excepted_endpoints,356
djembe_ptw_eco1,exceptions,8
djembe_ptw_eco1,hold_slack_ns,0.004901
djembe_ptw_eco1,max_delays_ns,11.111
djembe_ptw_eco1,period_ns,1.111
djembe_ptw_eco1,power_mw,83.9004
djembe_ptw_eco1,setup_slack_ns,0.038077
djembe_ptw_eco1,synth_cells,40807
djembe_ptw_eco1,timed_endpoints,57487
djembe_ptw_eco1,wire_length_um,495912
djembe_ptw_eco2,bench_hit_latency_max_cycles,5
djembe_ptw_eco2,bench_lookup_rate_pct,100
djembe_ptw_eco2,cell_area_um2,8746.63
djembe_ptw_eco2,changed_cells,127
djembe_ptw_eco2,core_area_um2,42896.7
djembe_ptw_eco2,die_area_um2,44743.1
djembe_ptw_eco2,excepted_endpoints,356
djembe_ptw_eco2,exceptions,8
djembe_ptw_eco2,hold_slack_ns,0.004891
djembe_ptw_eco2,max_delays_ns,11.111
djembe_ptw_eco2,period_ns,1.111
djembe_ptw_eco2,power_mw,83.9327
djembe_ptw_eco2,setup_slack_ns,0.04609
djembe_ptw_eco2,synth_cells,40790
djembe_ptw_eco2,timed_endpoints,57571
djembe_ptw_eco2,wire_length_um,499478
djembe_ptw_g1000,bench_hit_latency_max_cycles,5
djembe_ptw_g1000,bench_lookup_rate_pct,100
djembe_ptw_g1000,cell_area_um2,8792.98
djembe_ptw_g1000,core_area_um2,42896.7
djembe_ptw_g1000,die_area_um2,44743.1
djembe_ptw_g1000,excepted_endpoints,356
djembe_ptw_g1000,exceptions,8
djembe_ptw_g1000,hold_slack_ns,0.005947
djembe_ptw_g1000,max_delays_ns,11
djembe_ptw_g1000,period_ns,1
djembe_ptw_g1000,power_mw,93.2035
djembe_ptw_g1000,setup_slack_ns,0.020357
djembe_ptw_g1000,synth_cells,40756
djembe_ptw_g1000,timed_endpoints,57487
djembe_ptw_g1000,wire_length_um,503410
