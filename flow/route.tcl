set ::clock_tree_built 1
set stage_input $::env(PFS_RESULTS)/grt.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/slack.tcl
set start [clock seconds]

# trunk layers
# the clock layer range of the global routes leaves the router free to join nearby trunk
# pins on met1 and met2, so the trunks are held to met3 and met4 in the router's own terms
source $::env(PFS_TRUNK_LAYERS)

# macro sides
# the router keeps the trunks' double spacing from other wires but not from a macro's own
# metal, so a trunk could climb a macro's side on the track at its edge; met4 beside each side,
# which holds only met3 pins, is blocked for one spacing while routing
set block [ord::get_db_block]
set met4 [[[ord::get_db] getTech] findLayer met4]
set side [$met4 getSpacing]
set side_blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] - $side}]
    set y1 [expr {[$box yMax] + $side}]
    lappend side_blockages [odb::dbObstruction_create $block $met4 [expr {[$box xMin] - $side}] $y0 [$box xMin] $y1]
    lappend side_blockages [odb::dbObstruction_create $block $met4 [$box xMax] $y0 [expr {[$box xMax] + $side}] $y1]
}

# detailed route
# signals stay on met1 to met4, and met5 is left to the grid
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
    -output_drc $::env(PFS_RESULTS)/route_drc.rpt -verbose 1
puts "route: routed [expr {[clock seconds] - $start}] s"

# antennas left by the router
set antennas [check_antennas -report_file $::env(PFS_RESULTS)/route_antennas.rpt]
if {$antennas} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $::env(PFS_RESULTS)/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $::env(PFS_RESULTS)/route_antennas.rpt]
}
puts "route: $antennas antenna violations after [expr {[clock seconds] - $start}] s"

foreach blockage $side_blockages { odb::dbObstruction_destroy $blockage }

write_db $::env(PFS_RESULTS)/routed.odb
write_def $::env(PFS_RESULTS)/routed.def
puts "route: done in [expr {[clock seconds] - $start}] s"
