set ::clock_tree_built 1
set platform $::env(FLOW_HOME)/platforms/sky130hd
set max_skew 0.6
set max_insertion 3.5
set max_utilization 0.50

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PFS_SRAM_LIB)
read_db $::env(PFS_CLOCK_DB)
if {[info exists ::env(PFS_CLOCK_CASE)] && $::env(PFS_CLOCK_CASE) ne ""} {
    source $::env(PFS_CLOCK_CASE)
}
read_sdc $::env(PFS_SDC)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set failures 0
proc verdict {name ok detail} {
    puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

# sinks at ss
# every flop and both clock pins of each macro count, and the clock gates are part of the tree;
# skew is taken between arrivals midway between early and late, so it holds the tree alone
# and not the on-chip variation derates, while insertion delay is the latest late arrival
proc arrivals_of {clock} {
    set ::flops 0
    set ::macro_pins 0
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {__s?dlclkp_} $master]} continue
        if {[string match sky130_sram_* $master]} { incr ::macro_pins } else { incr ::flops }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            puts "clock report: no $clock arrival at [get_full_name $pin]"
            exit 2
        }
        lappend arrivals [list [expr {($early + $late) / 2}] $early $late [get_full_name $pin]]
    }
    return $arrivals
}

# hclk has no limit of its own on skew and insertion, and is reported
set host [arrivals_of hclk]
if {!$flops} {
    puts "clock report: no flop on hclk"
    exit 2
}
set host_mid [lsort -real [lmap entry $host { lindex $entry 0 }]]
puts [format "hclk skew %.3f ns, insertion %.3f ns, over %d flops (no limit)" [expr {[lindex $host_mid end] - [lindex $host_mid 0]}] \
    [tcl::mathfunc::max {*}[lmap entry $host { lindex $entry 2 }]] $flops]

set arrivals [arrivals_of sclk]
if {$macro_pins != 16 || !$flops} {
    puts "clock report: $flops flops and $macro_pins macro clock pins on sclk, 16 macro pins expected"
    exit 2
}
set by_mid [lsort -real -index 0 $arrivals]
lassign [lindex $by_mid 0] first_mid - - first_pin
lassign [lindex $by_mid end] last_mid - - last_pin
set skew [expr {$last_mid - $first_mid}]
set latest [lindex [lsort -real -index 2 $arrivals] end]
set earliest [lindex [lsort -real -index 1 $arrivals] 0]
verdict sclk_skew [expr {$skew <= $max_skew}] [format "%.3f ns (limit %.1f), from %.3f at %s to %.3f at %s" \
    $skew $max_skew $first_mid $first_pin $last_mid $last_pin]
verdict sclk_insertion [expr {[lindex $latest 2] <= $max_insertion}] [format "%.3f ns (limit %.1f) at %s, over %d flops and %d macro clock pins" \
    [lindex $latest 2] $max_insertion [lindex $latest 3] $flops $macro_pins]
puts [format "with derates the arrivals spread from %.3f to %.3f ns" [lindex $earliest 1] [lindex $latest 2]]
set macro_arrivals {}
foreach entry $arrivals { if {[string match *u_macro/clk* [lindex $entry 3]]} { lappend macro_arrivals [lindex $entry 0] } }
puts [format "macro clock pins arrive from %.3f to %.3f ns" [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

# utilization on the L
# cells, taps and macros over the core, whose notch is the die's notch moved in by the core margins
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set inner {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x ni [list [$die xMin] [$die xMax]] && $y ni [list [$die yMin] [$die yMax]]} { lappend inner $x $y }
}
if {[llength $inner] != 2} {
    puts "clock report: the die is not an L"
    exit 2
}
lassign $inner inner_x inner_y
set core_area [expr {double([$core dx]) * [$core dy] - double($inner_x - [$die xMin]) * ($inner_y - [$die yMin])}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set micron [$block getDbUnitsPerMicron]
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization <= $max_utilization}] [format "%.1f%% of %.0f um2 (limit %.0f%%)" \
    [expr {100 * $utilization}] [expr {$core_area / $micron / $micron}] [expr {100 * $max_utilization}]]

if {$failures} {
    puts "clock report: $failures failed"
    exit 1
}
puts "clock report: all pass"
