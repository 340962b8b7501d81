name,figure,value
pfs,bench_cycles,44957
pfs,bench_dump_us,83.2
pfs,bench_samples_per_cycle,1
pfs,cell_area_um2,476852
pfs,core_area_um2,8.22389e+06
pfs,die_area_um2,8.35551e+06
pfs,excepted_endpoints,5628
pfs,exceptions,19
pfs,hold_slack_ns,0.146436
pfs,max_delays_ns,15
pfs,period_ns,10
pfs,power_mw,118.661
pfs,setup_slack_ns,1.06909
pfs,synth_cells,31194
pfs,timed_endpoints,45664
pfs,wire_length_um,1.80933e+06
pfs-eco,bench_cycles,35989
pfs-eco,bench_dump_us,83.558
pfs-eco,bench_samples_per_cycle,1
pfs-eco,cell_area_um2,459551
pfs-eco,core_area_um2,8.22389e+06
pfs-eco,die_area_um2,8.35551e+06
pfs-eco,excepted_endpoints,5604
pfs-eco,exceptions,15
pfs-eco,hold_slack_ns,0.079932
pfs-eco,max_delays_ns,12.8
pfs-eco,period_ns,12.8
pfs-eco,power_mw,120.678
pfs-eco,setup_slack_ns,0.567672
pfs-eco,synth_cells,28300
pfs-eco,timed_endpoints,45644
pfs-eco,wire_length_um,1.74152e+06
