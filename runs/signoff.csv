name,figure,value
jabiru_gmp,bench_mapper_latency_cycles,8
jabiru_gmp,bench_rx_gbps_rate_a,272
jabiru_gmp,bench_rx_gbps_rate_b,160
jabiru_gmp,bench_tx_gbps_rate_a,272
jabiru_gmp,bench_tx_gbps_rate_b,160
jabiru_gmp,cell_area_um2,24552.3
jabiru_gmp,core_area_um2,65184
jabiru_gmp,die_area_um2,67184.6
jabiru_gmp,excepted_endpoints,237258
jabiru_gmp,exceptions,26
jabiru_gmp,hold_slack_ns,0.000813
jabiru_gmp,max_delays_ns,22.652
jabiru_gmp,period_ns,0.941
jabiru_gmp,power_mw,166.837
jabiru_gmp,setup_slack_ns,0.002049
jabiru_gmp,synth_cells,144323
jabiru_gmp,timed_endpoints,230508
jabiru_gmp,wire_length_um,1.35289e+06
