name,figure,value
djembe_ptw,bench_hit_latency_max_cycles,5
djembe_ptw,bench_lookup_rate_pct,100
djembe_ptw,cell_area_um2,8718.69
djembe_ptw,core_area_um2,42896.7
djembe_ptw,die_area_um2,44743.1
djembe_ptw,excepted_endpoints,356
djembe_ptw,exceptions,8
djembe_ptw,hold_slack_ns,0.01256
djembe_ptw,max_delays_ns,11.111
djembe_ptw,period_ns,1.111
djembe_ptw,power_mw,83.7625
djembe_ptw,setup_slack_ns,0.069272
djembe_ptw,synth_cells,40753
djembe_ptw,timed_endpoints,57475
djembe_ptw,wire_length_um,493095
