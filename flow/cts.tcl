set stage_input $::env(PFS_RESULTS)/placed.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/slack.tcl
set start [clock seconds]

# clock trees
# the tree builder builds the two ports' nets down to the clock units, with a skew aim of half
# the specification's 0.6 ns, which leaves the rest to routing and extraction. The units restore
# the edge, so their inputs may take a slower one than the builder's default aim of about
# 0.16 ns, which had split the tree into two more levels; with the smaller buffers it was 12 to
# 15 levels deep, so it is built from the two largest
source [file dirname [info script]]/clock_tree.tcl
estimate_parasitics -placement
clock_tree_synthesis -clk_nets {sclk hclk} -max_skew 0.3 -max_slew 0.3 -apply_ndr none \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -root_buf sky130_fd_sc_hd__clkbuf_16
puts "cts: trees built [expr {[clock seconds] - $start}] s"

# port budgets against the tree
# the constraints place the port delays at the mean register arrival, which exists only now
set ::clock_tree_built 1
dict for {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
}
set_mode func
estimate_parasitics -placement
report_scene_slack "cts: before repair"

# repair at both corners
repair_design
repair_timing_host_margin
puts "cts: repair [expr {[clock seconds] - $start}] s"

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# clock trunks
source [file dirname [info script]]/clock_rules.tcl

# scan enable tree
# scan_en is data in the shift mode, so repair has built and timed its tree at both corners;
# its depth and widest fanout are reported, and a net that still drives a large share of the
# scan flops stops the run
set level [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set depth 0
set widest 0
set tree_cells 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")}]
        set widest [expr {max($widest, $loads)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![regexp {__(buf|inv|clkbuf|clkinv)_} [[[$iterm getInst] getMaster] getName]]} continue
            incr tree_cells
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set level $next
    incr depth
}
puts "cts: scan_en tree of $tree_cells buffers and inverters, $depth levels, widest fanout $widest"
if {$widest > 64} { error "cts: a scan_en net drives $widest pins" }

estimate_parasitics -placement
report_scene_slack "cts"
report_clock_latency -scenes func_slow
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
puts "cts: done in [expr {[clock seconds] - $start}] s"

write_db $::env(PFS_RESULTS)/cts.odb
write_def $::env(PFS_RESULTS)/cts.def
