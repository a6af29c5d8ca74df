name,figure,value
meaux_rma,bench_atomics_per_1000_core_cycles,2000
meaux_rma,bench_fetch_hit_port_cycles,8
meaux_rma,bench_requests_per_1000_port_cycles,1000
meaux_rma,cell_area_um2,12352.8
meaux_rma,core_area_um2,84272.1
meaux_rma,die_area_um2,140598
meaux_rma,excepted_endpoints,214
meaux_rma,exceptions,10
meaux_rma,hold_slack_ns,0.003276
meaux_rma,max_delays_ns,1.111
meaux_rma,period_ns,1.111
meaux_rma,power_mw,120.883
meaux_rma,setup_slack_ns,-0.000197
meaux_rma,synth_cells,44461
meaux_rma,timed_endpoints,88073
meaux_rma,wire_length_um,2.04742e+06
rma_port,bench_atomics_per_1000_core_cycles,2000
rma_port,bench_fetch_hit_port_cycles,8
rma_port,bench_requests_per_1000_port_cycles,1000
rma_port,cell_area_um2,6019.31
rma_port,core_area_um2,9600.67
rma_port,die_area_um2,10028.6
rma_port,excepted_endpoints,166
rma_port,exceptions,9
rma_port,hold_slack_ns,0.002802
rma_port,max_delays_ns,1.111
rma_port,period_ns,1.111
rma_port,power_mw,4.07514
rma_port,setup_slack_ns,0.038356
rma_port,synth_cells,25297
rma_port,timed_endpoints,55461
rma_port,wire_length_um,198365
