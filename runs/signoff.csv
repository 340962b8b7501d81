name,figure,value
pfs,bench_cycles,44957
pfs,bench_dump_us,83.2
pfs,bench_samples_per_cycle,1
pfs,cell_area_um2,473901
pfs,core_area_um2,8.22389e+06
pfs,die_area_um2,8.35551e+06
pfs,excepted_endpoints,5628
pfs,exceptions,19
pfs,hold_slack_ns,0.149526
pfs,max_delays_ns,15
pfs,period_ns,10
pfs,power_mw,118.198
pfs,setup_slack_ns,1.31957
pfs,synth_cells,30864
pfs,timed_endpoints,45831
pfs,wire_length_um,1.83147e+06
