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
