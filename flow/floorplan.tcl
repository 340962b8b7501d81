set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(PFS_THREADS)

# design
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PFS_SRAM_LEF)
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PFS_SRAM_LIB)
read_verilog $::env(PFS_NETLIST)
link_design pfs

# cell area with scan flops
# flops are counted at the area of their scan twins, which replace them after the floorplan
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    regsub {__(e?df)} [$master getName] {__s\1} twin_name
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && $twin_name ne [$master getName]} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $micron / $micron}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# core of the L
# taps take one site in every 28 um of row, and the notch is the lower-left quarter of the die's box
set utilization $::env(PFS_UTILIZATION)
set tap_share [expr {0.46 / 28.0}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set aspect 1.6
set margin_x 11.5
set margin_y 10.88
set low 1000.0
set high 6000.0
while {$high - $low > 0.01} {
    set width [expr {($low + $high) / 2.0}]
    set height [expr {$width / $aspect}]
    set area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - $width * $height / 4.0}]
    if {$area < $core_area} { set low $width } else { set high $width }
}
set derived_width [expr {2 * 6.9 * round($width / 2.0 / 6.9)}]
set derived_height [expr {2 * 2.72 * round($width / $aspect / 2.0 / 2.72)}]

# frozen outline
# the chip places the block by the outline of release 1.0, so a later netlist keeps that die
# and takes the utilization that results; the die that the netlist alone would give is reported
set half_width 1828.5
set half_height 1142.4
set die_width [expr {2 * $half_width}]
set die_height [expr {2 * $half_height}]
set die_polygon [list $half_width 0 $die_width 0 $die_width $die_height 0 $die_height 0 $half_height $half_width $half_height]
set core_polygon [list \
    [expr {$half_width + $margin_x}] $margin_y \
    [expr {$die_width - $margin_x}] $margin_y \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}] \
    $margin_x [expr {$die_height - $margin_y}] \
    $margin_x [expr {$half_height + $margin_y}] \
    [expr {$half_width + $margin_x}] [expr {$half_height + $margin_y}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core target %.0f um2, die %.2f x %.2f um (derived %.2f x %.2f um)" \
    $cell_area $macro_area $core_area $die_width $die_height $derived_width $derived_height]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site unithd
source $platform/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

# notch edge
# the polygon floorplan itself blocks every layer over exactly the notch, which the front-end
# block takes. The grid is laid over the core's bounding box, so a met4 strap would stand in the
# lower arm's margin just inside the notch's vertical edge and draw the met5 straps to within
# their spacing of the notch; met4 is blocked along that edge for one met5 spacing
set met5_spacing [expr {double([[[$db getTech] findLayer met5] getSpacing]) / $micron}]
odb::dbObstruction_create $block [[$db getTech] findLayer met4] \
    [expr {round($half_width * $micron)}] 0 \
    [expr {round(($half_width + $met5_spacing) * $micron)}] [expr {round($half_height * $micron)}]

source [file dirname [info script]]/macros.tcl
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo -row_min_width 14
source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/pdn.tcl

report_design_area
write_db $::env(PFS_RESULTS)/floorplan.odb
write_def $::env(PFS_RESULTS)/floorplan.def
