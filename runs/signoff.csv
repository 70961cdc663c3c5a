name,figure,value
ddma_sep,bench_gate_cycles,512
ddma_sep,bench_lanes,8
ddma_sep,bench_latency_cycles,432
ddma_sep,cell_area_um2,2.04625e+06
ddma_sep,core_area_um2,4.745e+06
ddma_sep,die_area_um2,5.04316e+06
ddma_sep,excepted_endpoints,8086
ddma_sep,exceptions,19
ddma_sep,gate_latency_excess,-80
ddma_sep,gate_throughput,4096
ddma_sep,hold_slack_ns,0.096995
ddma_sep,max_delays_ns,108.75
ddma_sep,period_ns,6.25
ddma_sep,power_mw,182.438
ddma_sep,setup_slack_ns,0.239516
ddma_sep,synth_cells,103363
ddma_sep,timed_endpoints,111106
ddma_sep,wire_length_um,6.38661e+06
ddma_sep_2_0,bench_gate_cycles,512
ddma_sep_2_0,bench_lanes,8
ddma_sep_2_0,bench_latency_cycles,432
ddma_sep_2_0,cell_area_um2,1.95041e+06
ddma_sep_2_0,core_area_um2,4.745e+06
ddma_sep_2_0,die_area_um2,5.04316e+06
ddma_sep_2_0,excepted_endpoints,8110
ddma_sep_2_0,exceptions,19
ddma_sep_2_0,gate_latency_excess,-80
ddma_sep_2_0,gate_throughput,4096
ddma_sep_2_0,hold_slack_ns,0.080564
ddma_sep_2_0,max_delays_ns,108.75
ddma_sep_2_0,period_ns,6.25
ddma_sep_2_0,power_mw,157.926
ddma_sep_2_0,setup_slack_ns,0.635264
ddma_sep_2_0,synth_cells,90427
ddma_sep_2_0,timed_endpoints,111841
ddma_sep_2_0,wire_length_um,5.7516e+06
ddma_sep_2_1,bench_gate_cycles,512
ddma_sep_2_1,bench_lanes,8
ddma_sep_2_1,bench_latency_cycles,432
ddma_sep_2_1,cell_area_um2,2.03861e+06
ddma_sep_2_1,core_area_um2,4.745e+06
ddma_sep_2_1,die_area_um2,5.04316e+06
ddma_sep_2_1,excepted_endpoints,8110
ddma_sep_2_1,exceptions,19
ddma_sep_2_1,gate_latency_excess,-80
ddma_sep_2_1,gate_throughput,4096
ddma_sep_2_1,hold_slack_ns,0.076804
ddma_sep_2_1,max_delays_ns,108.75
ddma_sep_2_1,period_ns,6.25
ddma_sep_2_1,power_mw,157.314
ddma_sep_2_1,setup_slack_ns,0.25559
ddma_sep_2_1,synth_cells,90933
ddma_sep_2_1,timed_endpoints,111841
ddma_sep_2_1,wire_length_um,5.8778e+06
ddma_sep_2_3,bench_gate_cycles,512
ddma_sep_2_3,bench_lanes,8
ddma_sep_2_3,bench_latency_cycles,432
ddma_sep_2_3,cell_area_um2,2.02422e+06
ddma_sep_2_3,core_area_um2,4.745e+06
ddma_sep_2_3,die_area_um2,5.04316e+06
ddma_sep_2_3,excepted_endpoints,8078
ddma_sep_2_3,exceptions,19
ddma_sep_2_3,gate_latency_excess,-80
ddma_sep_2_3,gate_throughput,4096
ddma_sep_2_3,hold_slack_ns,0.089099
ddma_sep_2_3,max_delays_ns,108.75
ddma_sep_2_3,period_ns,6.25
ddma_sep_2_3,power_mw,158.066
ddma_sep_2_3,setup_slack_ns,0.44258
ddma_sep_2_3,synth_cells,91081
ddma_sep_2_3,timed_endpoints,111814
ddma_sep_2_3,wire_length_um,5.86503e+06
ddma_sep_2_4,bench_gate_cycles,512
ddma_sep_2_4,bench_lanes,8
ddma_sep_2_4,bench_latency_cycles,432
ddma_sep_2_4,cell_area_um2,2.02362e+06
ddma_sep_2_4,core_area_um2,4.745e+06
ddma_sep_2_4,die_area_um2,5.04316e+06
ddma_sep_2_4,excepted_endpoints,8078
ddma_sep_2_4,exceptions,19
ddma_sep_2_4,gate_latency_excess,-80
ddma_sep_2_4,gate_throughput,4096
ddma_sep_2_4,hold_slack_ns,0.06389
ddma_sep_2_4,max_delays_ns,108.75
ddma_sep_2_4,period_ns,6.25
ddma_sep_2_4,power_mw,158.081
ddma_sep_2_4,setup_slack_ns,0.538988
ddma_sep_2_4,synth_cells,91081
ddma_sep_2_4,timed_endpoints,111814
ddma_sep_2_4,wire_length_um,5.86643e+06
ddma_sep_eco1,bench_gate_cycles,512
ddma_sep_eco1,bench_lanes,8
ddma_sep_eco1,bench_latency_cycles,432
ddma_sep_eco1,cell_area_um2,2.04926e+06
ddma_sep_eco1,core_area_um2,4.745e+06
ddma_sep_eco1,die_area_um2,5.04316e+06
ddma_sep_eco1,excepted_endpoints,8100
ddma_sep_eco1,exceptions,19
ddma_sep_eco1,gate_latency_excess,-80
ddma_sep_eco1,gate_throughput,4096
ddma_sep_eco1,hold_slack_ns,0.075157
ddma_sep_eco1,max_delays_ns,108.75
ddma_sep_eco1,period_ns,6.25
ddma_sep_eco1,power_mw,182.65
ddma_sep_eco1,setup_slack_ns,0.239515
ddma_sep_eco1,synth_cells,103581
ddma_sep_eco1,timed_endpoints,111295
ddma_sep_eco1,wire_length_um,6.41522e+06
