# worst paths of one mode at one corner, on the sign-off's extracted parasitics
set ::clock_tree_built 1
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $::env(PFS_THREADS)
set corner $::env(PFS_PATHS_CORNER)
set delay_type [expr {[string match ss* $corner] ? "max" : "min"}]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PFS_SRAM_LIB)
read_db $::env(PFS_PATHS_DB)
read_spef $::env(PFS_PATHS_SPEF)
read_sdc $::env(PFS_PATHS_SDC)

# paths from one port only, where one is named
set from {}
if {[info exists ::env(PFS_PATHS_FROM)]} { set from [list -from [get_ports $::env(PFS_PATHS_FROM)]] }
report_checks -path_delay $delay_type {*}$from -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {input_pin} -format full_clock_expanded -digits 3 > $::env(PFS_PATHS_REPORT)
