set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $::env(PFS_THREADS)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PFS_SRAM_LIB)
read_db $::env(PFS_RESULTS)/floorplan.odb
source $platform/setRC.tcl
source [file dirname [info script]]/padding.tcl

# first placement and scan chains
# the chains are stitched by location before the constraints are read, so that each scan
# port is budgeted against the clock of its own chain
set start [clock seconds]
# another start of the placer, for a study of how the tree follows the placement
set seed [expr {[info exists ::env(PFS_PLACE_SEED)] && $::env(PFS_PLACE_SEED) ne "" ? [list -random_seed $::env(PFS_PLACE_SEED)] : {}}]
global_placement -density 0.60 {*}$seed
source [file dirname [info script]]/chains.tcl

# constraints that match nothing
# read_sdc only warns where a query finds no object, so its messages are kept and any
# warning among them stops the run
utl::teeStringBegin
read_sdc $::env(PFS_SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^(\[WARNING [A-Z]+-[0-9]+\]|Warning:)} $sdc_messages]
if {$unmatched} { error "place: $unmatched warnings while reading the constraints" }

# global placement
global_placement -timing_driven -incremental -density 0.60
puts "place: global placement [expr {[clock seconds] - $start}] s"

# density limits serve global placement only, because legalization and its check count every
# tap under one as misplaced
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
source [file dirname [info script]]/spares.tcl

# electrical repair
estimate_parasitics -placement
repair_design
puts "place: repair [expr {[clock seconds] - $start}] s"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# every endpoint timed and every register clocked
set report $::env(PFS_RESULTS)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
set channel [open $report]
set findings [read $channel]
close $channel
# the spare flops' clock pins are tied off until an ECO connects one, so a list of unclocked
# pins that holds nothing else is not counted
regsub -line {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.\n(  spare_g[0-9]+_sdfrtp_[0-9]+/CLK\n)+(?!  )} \
    "$findings\n" {} findings
set gaps [regexp -all -line {^Warning: There (is|are) [0-9]+} $findings]
if {$gaps} { error "place: $gaps kinds of unconstrained or unclocked pins, see $report" }
puts "place: placed in [expr {[clock seconds] - $start}] s"

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -format end

write_db $::env(PFS_RESULTS)/placed.odb
write_def $::env(PFS_RESULTS)/placed.def
