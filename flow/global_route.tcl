set ::clock_tree_built 1
set stage_input $::env(PFS_RESULTS)/cts.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/slack.tcl
set start [clock seconds]

# layers
# met1 and met2 lose most of their capacity to rails and pin access, and the channels between
# the macros take met3 and met4; these cuts suit a flat block with SRAMs
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

# global route
global_route -congestion_report_file $::env(PFS_RESULTS)/congestion.rpt -verbose
puts "grt: routed [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_scene_slack "grt: routed"

# repair on the global routes
# the routes are updated in one incremental session around the repair and the legalization
global_route -start_incremental
repair_design
repair_timing_host_margin

# port buffers
# each port that switches meets a buffer or inverter first, and repair may have taken the
# placement's buffer away where the port's path had slack
set repeater {__(buf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s)_[0-9]+$}
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && ![regexp $repeater $master]} { set bare 1 }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp $repeater $master]} { set bare 1 }
    }
    if {!$bare} continue
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell sky130_fd_sc_hd__buf_4 \
        -buffer_name port_buffer -net_name port_net
    incr port_buffers
}
puts "grt: $port_buffers ports buffered"

# constant nets
# test_mode is held constant in both modes and scan_en in the func mode, so repair would leave
# their nets as they are there; the case analysis is lifted while their slew and load are
# repaired, then read again, and the margins leave room for the extraction at sign-off
foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
repair_design -slew_margin 20 -cap_margin 10
dict for {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
}
set_mode func

detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slack "grt: repaired"
puts "grt: repaired [expr {[clock seconds] - $start}] s"

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas
puts "grt: antennas [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_scene_slack "grt"

# judgement before detailed routing
# overflow is read from the congestion report, which lists each gcell edge over its adjusted
# capacity; an edge can lack a track while its usage summed over the layers is within its
# capacity, so the tracks lacking are taken from the congestion of each edge
# a run that misses setup or hold here is stopped, because routing only adds delay
set overflow 0
set edges 0
set report [open $::env(PFS_RESULTS)/congestion.rpt]
foreach {all lacking} [regexp -all -inline {capacity:\d+ usage:\d+ congestion:(\d+)} [read $report]] {
    incr overflow $lacking
    incr edges
}
close $report
puts "grt: overflow $overflow tracks on $edges gcell edges over their adjusted capacity"
foreach scene {func_slow func_fast shift_slow shift_fast} {
    foreach side {max min} {
        if {[worst_slack -$side -scene $scene] < 0} { error "grt: $scene misses [expr {$side eq "max" ? "setup" : "hold"}] at global route" }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes func_slow -group_path_count 3 -format end
report_checks -path_delay min -scenes func_fast -group_path_count 3 -format end
puts "grt: done in [expr {[clock seconds] - $start}] s"

write_db $::env(PFS_RESULTS)/grt.odb
write_def $::env(PFS_RESULTS)/grt.def
