name,figure,value
pfs,bench_cycles,35989
pfs,bench_dump_us,83.558
pfs,bench_samples_per_cycle,1
pfs,cell_area_um2,430950
pfs,core_area_um2,8.22389e+06
pfs,die_area_um2,8.35551e+06
pfs,excepted_endpoints,5560
pfs,exceptions,15
pfs,hold_slack_ns,0.10881
pfs,max_delays_ns,12.8
pfs,period_ns,12.8
pfs,power_mw,145.794
pfs,setup_slack_ns,0.727781
pfs,synth_cells,26015
pfs,timed_endpoints,45342
pfs,wire_length_um,1.53922e+06
