set ::clock_tree_built 1
set stage_input $::env(PFS_RESULTS)/routed.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/slack.tcl
set start [clock seconds]
source $::env(PFS_TRUNK_LAYERS)

# hold on the routed database
# hold was repaired with 0.1 ns of margin at the tree and after global routing, and detailed
# routing takes some of it back, so the routed design is extracted and repaired again with the
# same margin at both corners and in both modes; the router then routes what changed, and the
# clock-trunk stage after this one checks the trunks
report_scene_slack "hold: routed"
repair_routed_timing -hold_margin 0.1 -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer met1 -top_routing_layer met4]
report_scene_slack "hold: repaired"

set antennas [check_antennas -report_file $::env(PFS_RESULTS)/hold_antennas.rpt]
if {$antennas} { error "hold: $antennas antenna violations after the repair" }

write_db $::env(PFS_RESULTS)/held.odb
write_def $::env(PFS_RESULTS)/held.def
puts "hold: done in [expr {[clock seconds] - $start}] s"
