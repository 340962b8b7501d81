name,figure,value
pfs,bench_cycles,44957
pfs,bench_dump_us,83.2
pfs,bench_samples_per_cycle,1
pfs,cell_area_um2,503676
pfs,core_area_um2,8.22389e+06
pfs,die_area_um2,8.35551e+06
pfs,excepted_endpoints,5628
pfs,exceptions,19
pfs,hold_slack_ns,0.134293
pfs,max_delays_ns,15
pfs,period_ns,10
pfs,power_mw,124.048
pfs,setup_slack_ns,1.09849
pfs,synth_cells,30864
pfs,timed_endpoints,46428
pfs,wire_length_um,1.84992e+06
