# worst paths of one mode at one corner, on the sign-off's extracted parasitics, or on the
# placement's estimate with ideal clocks where no parasitics are named
set placed [expr {$::env(PFS_PATHS_SPEF) eq ""}]
set ::clock_tree_built [expr {!$placed}]
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $::env(PFS_THREADS)
set corner $::env(PFS_PATHS_CORNER)
set delay_type [expr {[string match ss* $corner] ? "max" : "min"}]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PFS_SRAM_LIB)
read_db $::env(PFS_PATHS_DB)
read_sdc $::env(PFS_PATHS_SDC)
if {$placed} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(PFS_PATHS_SPEF)
}

# paths from one port only, where one is named
set from {}
if {[info exists ::env(PFS_PATHS_FROM)]} { set from [list -from [get_ports $::env(PFS_PATHS_FROM)]] }
report_checks -path_delay $delay_type {*}$from -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {input_pin} -format full_clock_expanded -digits 3 > $::env(PFS_PATHS_REPORT)

# every endpoint below zero, one line each, for the counts by unit
report_checks -path_delay $delay_type {*}$from -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -format end -digits 3 > [file rootname $::env(PFS_PATHS_REPORT)]_ends.rpt
