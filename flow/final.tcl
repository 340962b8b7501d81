set ::clock_tree_built 1
set stage_input $::env(PFS_RESULTS)/eco.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/slack.tcl
set start [clock seconds]
set final $::env(PFS_RESULTS)/final
file mkdir $final

# fill cells
# metal density fill is left to the chip, whose fill must also keep out of the bands
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# checks
drt::check_drc -output_file $final/drc.rpt
set report [open $final/drc.rpt]
set markers [dict create]
foreach {line kind} [regexp -all -inline -line {^violation type: (.*)$} [read $report]] { dict incr markers $kind }
close $report
puts "final: [tcl::mathop::+ 0 {*}[dict values $markers]] DRC markers [join [lmap {kind count} $markers { string cat "$count $kind" }] {, }]"
set antennas [check_antennas -report_file $final/antennas.rpt]
puts "final: $antennas antenna violations"
check_power_grid -net VDD
check_power_grid -net VSS

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $final/pfs.odb
write_def $final/pfs.def
write_verilog $final/pfs.v

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scene_slack "final"
report_clock_latency -scenes func_slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes func_slow -group_path_count 3 -format end
report_checks -path_delay min -scenes func_fast -group_path_count 3 -format end
report_design_area

# scan enable
# scan_en is data in the shift mode, and its worst endpoints are reported at both corners
report_checks -path_delay max -scenes shift_slow -from [get_ports scan_en] -group_path_count 5 -format end
report_checks -path_delay min -scenes shift_fast -from [get_ports scan_en] -group_path_count 5 -format end

# limits on the constant nets
# the case analysis of the func mode hides the slew of the scan_en and test_mode trees, so they
# are reported with it lifted
foreach mode [dict keys $mode_sdc] {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
}
set_mode func
foreach scene {func_slow func_fast} {
    puts "final: limits with scan_en and test_mode free, $scene"
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
}
puts "final: done in [expr {[clock seconds] - $start}] s"
