name,figure,value
meaux_rma,bench_atomics_per_1000_core_cycles,2000
meaux_rma,bench_fetch_hit_port_cycles,8
meaux_rma,bench_requests_per_1000_port_cycles,1000
meaux_rma,cell_area_um2,12348.5
meaux_rma,core_area_um2,116267
meaux_rma,die_area_um2,117048
meaux_rma,excepted_endpoints,218
meaux_rma,exceptions,10
meaux_rma,hold_slack_ns,0.003609
meaux_rma,max_delays_ns,1.111
meaux_rma,period_ns,1.111
meaux_rma,power_mw,119.84
meaux_rma,setup_slack_ns,0.005723
meaux_rma,synth_cells,44411
meaux_rma,timed_endpoints,88079
meaux_rma,wire_length_um,1.48694e+06
rma_port,bench_atomics_per_1000_core_cycles,2000
rma_port,bench_fetch_hit_port_cycles,8
rma_port,bench_requests_per_1000_port_cycles,1000
rma_port,cell_area_um2,6221.88
rma_port,core_area_um2,9915.38
rma_port,die_area_um2,10131.6
rma_port,excepted_endpoints,158
rma_port,exceptions,9
rma_port,hold_slack_ns,0.002139
rma_port,max_delays_ns,1.111
rma_port,period_ns,1.111
rma_port,power_mw,4.3475
rma_port,setup_slack_ns,0.038825
rma_port,synth_cells,25396
rma_port,timed_endpoints,55553
rma_port,wire_length_um,203949
