name,figure,value
pfs,bench_cycles,44957
pfs,bench_dump_us,83.2
pfs,bench_samples_per_cycle,1
pfs,cell_area_um2,508348
pfs,core_area_um2,8.22389e+06
pfs,die_area_um2,8.35551e+06
pfs,excepted_endpoints,5680
pfs,exceptions,23
pfs,hold_slack_ns,0.133507
pfs,max_delays_ns,15
pfs,period_ns,10
pfs,power_mw,125.036
pfs,setup_slack_ns,0.267423
pfs,synth_cells,30913
pfs,timed_endpoints,46760
pfs,wire_length_um,1.9137e+06
pfs-eco,bench_cycles,44957
pfs-eco,bench_dump_us,83.2
pfs-eco,bench_samples_per_cycle,1
pfs-eco,cell_area_um2,503676
pfs-eco,core_area_um2,8.22389e+06
pfs-eco,die_area_um2,8.35551e+06
pfs-eco,excepted_endpoints,5630
pfs-eco,exceptions,19
pfs-eco,hold_slack_ns,0.134293
pfs-eco,max_delays_ns,15
pfs-eco,period_ns,10
pfs-eco,power_mw,124.064
pfs-eco,setup_slack_ns,1.09846
pfs-eco,synth_cells,31051
pfs-eco,timed_endpoints,46435
pfs-eco,wire_length_um,1.85157e+06
