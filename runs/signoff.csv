name,figure,value
jabiru_gmp,bench_mapper_latency_cycles,8
jabiru_gmp,bench_rx_gbps_rate_a,272
jabiru_gmp,bench_rx_gbps_rate_b,160
jabiru_gmp,bench_tx_gbps_rate_a,272
jabiru_gmp,bench_tx_gbps_rate_b,160
jabiru_gmp,cell_area_um2,24103.7
jabiru_gmp,core_area_um2,64743.6
jabiru_gmp,die_area_um2,66736.7
jabiru_gmp,excepted_endpoints,234724
jabiru_gmp,exceptions,26
jabiru_gmp,hold_slack_ns,0.001076
jabiru_gmp,max_delays_ns,22.652
jabiru_gmp,period_ns,0.941
jabiru_gmp,power_mw,165.767
jabiru_gmp,setup_slack_ns,0.002306
jabiru_gmp,synth_cells,140488
jabiru_gmp,timed_endpoints,228653
jabiru_gmp,wire_length_um,1.28815e+06
