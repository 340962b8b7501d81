set corner $::env(PFS_CLEAR_CORNER)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PFS_SRAM_LIB)
read_db $::env(PFS_CLEAR_DB)
set sta_preset_clear_arcs_enabled 1

# the reset pins' paths with no exception, since the constraints keep no hold check from them and
# end their crossings at the first stages; only the difference of two arrivals from one pin counts
create_clock -name sclk -period 10.0 [get_ports sclk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_propagated_clock [all_clocks]
set_input_delay -clock sclk 0.0 [get_ports srst_n]
set_input_delay -clock hclk 0.0 [get_ports hrst_n]

# functional operation, whose constraints keep the order; in test mode each reset synchronizer's
# output follows its pin. With test_mode free, the latest clear through the synchronizer was paired
# with the earliest bits through the test-mode path, an order that no mode has
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(PFS_CLEAR_SPEF)
if {$::env(PFS_CLEAR_CASE) ne ""} {
    source $::env(PFS_CLEAR_CASE)
}

# arrival of the latest (max) or earliest (min) path from a reset pin at the data pins of a first stage
proc arrival {port pattern kind} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} { error "clear order: no pin matches $pattern" }
    set times {}
    foreach pin $pins {
        set paths [find_timing_paths -from [get_ports $port] -to $pin -path_delay $kind]
        if {![llength $paths]} { error "clear order: no $kind path from $port to [get_full_name $pin]" }
        foreach path $paths { lappend times [get_property $path arrival] }
    }
    return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}]
}

# each clear must reach its synchronizer's first stage before the earliest bit that it blocks
set order {
    srst_n {u_sclear_sync.stage1$_DFF_PP0_/D} {u_profile_fifo.u_write_sync.stage1[*]$_DFF_PP0_/D}
    hrst_n {u_hclear_sync.stage1$_DFF_PP0_/D} {u_profile_fifo.u_read_sync.stage1[*]$_DFF_PP0_/D}
    hrst_n {u_hclear_sync.stage1$_DFF_PP0_/D} {u_config_cdc.u_status_sync.stage1[*]$_DFF_PP0_/D}
    hrst_n {u_hclear_sync.stage1$_DFF_PP0_/D} {u_config_cdc.u_request_sync.stage1$_DFF_PP0_/D}
}
set failed 0
foreach {port clear bits} $order {
    set clear_time [arrival $port $clear max]
    set bits_time [arrival $port $bits min]
    set lead [expr {$bits_time - $clear_time}]
    set verdict [expr {$lead > 0.0 ? "pass" : "FAIL"}]
    if {$lead <= 0.0} { incr failed }
    puts [format "clear order %s: %-7s %-40s latest %6.3f ns, %-52s earliest %6.3f ns, lead %6.3f ns %s" \
        $corner $port [lindex [split $clear /] 0] $clear_time [lindex [split $bits /] 0] $bits_time $lead $verdict]
}
puts "clear order $corner: [expr {$failed ? "FAIL, $failed clears not ahead" : "pass"}]"
if {$failed} { exit 1 }
