read_db $::env(PFS_CHECK_DB)
if {[info exists ::env(PFS_CHECK_CASE)] && $::env(PFS_CHECK_CASE) ne ""} {
    source $::env(PFS_CHECK_CASE)
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-24s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { expr {double($value) / $::micron} }

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# outline
set die [[$block getDieArea] ll]
set die_box [box_of [$block getDieArea]]
lassign $die_box die_x0 die_y0 die_x1 die_y1
set die_points [[$block getDieAreaPolygon] getPoints]
set inner_x [expr {($die_x0 + $die_x1) / 2}]
set inner_y [expr {($die_y0 + $die_y1) / 2}]
set notch [list $die_x0 $die_y0 $inner_x $inner_y]
set ratio [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
verdict outline [expr {[llength $die_points] == 6 && [lsearch -exact $die_points [list $inner_x $inner_y]] >= 0 && abs($ratio - 1.6) < 0.05}] \
    [format "%d corners, %.1f x %.1f um, ratio %.3f" [llength $die_points] [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]] $ratio]

# utilization on the L
# the core is the die's L drawn in by the core margins
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) - double($inner_x - $die_x0) * ($inner_y - $die_y0)}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$used / $core_area}]
verdict utilization [expr {$utilization >= 0.43 && $utilization <= 0.50}] \
    [format "%.1f%% of %.0f um2 (started at 44%%, at most 50%% after repair)" [expr {100 * $utilization}] [um [um $core_area]]]

# notch
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [box_of [$inst getBBox]] $notch]} { lappend intruders [$inst getName] }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps [box_of $shape] $notch]} { lappend intruders "[$net getName] strap" }
        }
    }
}
verdict notch [expr {![llength $intruders]}] "[llength $intruders] shapes or cells inside [lrange $intruders 0 3]"

# macros
set halo [expr {round(5.0 * $micron)}]
set grid [expr {[$tech getManufacturingGrid]}]
set tops {}
set misplaced {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend tops $y1
    set orientation [$inst getOrient]
    set upper [expr {$y0 > ($inner_y + $die_y1) / 2}]
    set allowed [expr {$upper ? {R0 MY} : {MX R180}}]
    if {$orientation ni $allowed} { lappend misplaced "[$inst getName] $orientation" }
    if {$x0 % $grid || $y0 % $grid} { lappend misplaced "[$inst getName] off grid" }
    set top_offset [expr {fmod([um $y1], 6.9)}]
    if {abs($top_offset - 1.5) > 0.01} { lappend misplaced "[$inst getName] top [um $y1]" }
    if {$x0 - $die_x0 < 50 * $micron || $die_x1 - $x1 < 50 * $micron} { lappend misplaced "[$inst getName] at the side edge" }
}
verdict macros [expr {[llength $macros] == 8 && ![llength $misplaced]}] "[llength $macros] macros [lrange $misplaced 0 3]"

# halos and side-pin gaps
set crowded {}
set narrow {}
foreach inst $macros {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        if {[overlaps [box_of [$other getBBox]] $keepout]} { lappend crowded "[$other getName] at [$inst getName]" }
    }
    set side [expr {[lindex [box_of [[$inst findITerm addr0[8]] getBBox]] 0] < ($x0 + $x1) / 2 ? "left" : "right"}]
    set reach [expr {$side eq "left" ? $x0 - $die_x0 : $die_x1 - $x1}]
    foreach other $macros {
        lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
        if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} continue
        if {$side eq "left" && $ox1 <= $x0} { set reach [expr {min($reach, $x0 - $ox1)}] }
        if {$side eq "right" && $ox0 >= $x1} { set reach [expr {min($reach, $ox0 - $x1)}] }
    }
    if {$reach < 100 * $micron} { lappend narrow "[$inst getName] [um $reach] um on the $side" }
}
verdict halos [expr {![llength $crowded]}] "[llength $crowded] cells within 5 um of a macro [lrange $crowded 0 2]"
verdict side_pin_gaps [expr {![llength $narrow]}] "port-0 side gaps under 100 um: [llength $narrow] [lrange $narrow 0 2]"

# bands
set met4 [$tech findLayer met4]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $met4} continue
    if {[$box yMin] == $inner_y && [$box yMax] == $die_y1 && [$box getDX] == 25 * $micron} { lappend bands [box_of $box] }
}
set band_shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape getTechLayer] ne $met4} continue
            foreach band $bands {
                if {[overlaps [box_of $shape] $band]} { lappend band_shapes [$net getName] }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [$shape getTechLayer] ne $met4} continue
            foreach band $bands {
                if {[overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $band]} { lappend band_shapes [$net getName] }
            }
        }
    }
}
set between {}
set columns [lsort -integer -unique [lmap inst $macros { [$inst getBBox] xMin }]]
foreach band $bands {
    lassign $band bx0 by0 bx1 by1
    for {set i 0} {$i < 3} {incr i} {
        set left [lindex $columns $i]
        set right [lindex $columns [expr {$i + 1}]]
        set left_edge [expr {$left + 683100}]
        if {$bx0 >= $left_edge && $bx1 <= $right} { lappend between $i }
    }
}
verdict bands [expr {[llength $bands] == 2 && $between eq {0 1} && ![llength $band_shapes]}] \
    "[llength $bands] blocked bands between columns $between, [llength $band_shapes] met4 shapes inside"

# pins
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] { return [box_of [$bpin getBBox]] }
    return {}
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $name]
    if {$box eq {}} { lappend wrong "$name unplaced"; continue }
    lassign $box x0 y0 x1 y1
    if {[string match smp_* $name]} {
        if {$x0 != $inner_x || $y1 > $inner_y || $inner_y - $y0 > 200 * $micron} { lappend wrong $name }
    } elseif {$name in {sclk srst_n}} {
        if {$y0 != $inner_y || $x1 > $inner_x || $inner_x - $x0 > 100 * $micron} { lappend wrong $name }
    } elseif {[string match host_* $name] || $name in {hclk hrst_n}} {
        if {$x1 != $die_x1} { lappend wrong $name }
        lappend host_low $y0
    } else {
        if {$x1 != $die_x1} { lappend wrong $name }
        lappend test_high $y1
    }
}
if {[info exists host_low] && [info exists test_high] && [tcl::mathfunc::max {*}$test_high] >= [tcl::mathfunc::min {*}$host_low]} {
    lappend wrong "test pins not below the host link"
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced [lrange $wrong 0 4]"

# routing layers
set low [$tech findRoutingLayer [$block getMinRoutingLayer]]
set high [$tech findRoutingLayer [$block getMaxRoutingLayer]]
verdict routing_layers [expr {[$low getName] eq "met1" && [$high getName] eq "met4"}] "signals on [$low getName] to [$high getName]"

# scan flops
# a spare flop stays off the chains, with its clock pin on the low output of its group's tie cell,
# and its test pins tied like its other inputs
proc spare_flop {inst} {
    if {![regexp {^spare_g[0-9]+_} [$inst getName]]} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} { return 0 }
    expr {[string match *__conb_* [[[$driver getInst] getMaster] getName]] && [[$driver getMTerm] getName] eq "LO"}
}
set plain {}
set loose {}
set spare_flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {__s?e?df} $name] && [spare_flop $inst]} { incr spare_flops; continue }
    if {[regexp {__e?df} $name]} { lappend plain [$inst getName] }
    if {![regexp {__s(e)?df} $name]} continue
    set net [[$inst findITerm SCE] getNet]
    set inversions 0
    while {$net ne "NULL" && $net ne $scan_enable} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { set net "NULL"; break }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {__(clk)?(buf|inv)_} $master -> clock kind]} { set net "NULL"; break }
        if {$kind eq "inv"} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$inversions % 2} { set net "NULL" }
    if {$net eq "NULL"} { lappend loose [$inst getName] }
}
verdict scan_flops [expr {![llength $plain] && ![llength $loose]}] \
    "[llength $plain] plain flops, [llength $loose] scan flops not on scan_en, $spare_flops spare flops with the clock tied low"

# clock gates and test_mode
# every clock gate's test pin must follow scan_en, and test_mode must reach nothing but the select
# of the two reset synchronizers' multiplexers
proc buffered_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {![regexp {__(clk)?(buf|inv)_} [[[$driver getInst] getMaster] getName] -> clock kind]} break
        if {$kind eq "inv"} { incr inversions }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    list $net [expr {$inversions % 2}]
}
set gates 0
set loose_gates {}
foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    incr gates
    if {[buffered_source [[$inst findITerm SCE] getNet]] ne [list $scan_enable 0]} { lappend loose_gates [$inst getName] }
}
set pending [list [[$block findBTerm test_mode] getNet]]
set stray {}
set selected {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_} $master]} {
            foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] } }
            continue
        }
        set sources {}
        if {[regexp {__mux2i?_} $master] && [[$iterm getMTerm] getName] eq "S"} {
            foreach pin {A0 A1} {
                lassign [buffered_source [[$inst findITerm $pin] getNet]] source inversions
                set driver [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
                if {$driver ne "NULL"} {
                    lappend sources [[$driver getInst] getName]/[[$driver getMTerm] getName]
                } elseif {$source ne "NULL" && [llength [$source getBTerms]]} {
                    lappend sources [[lindex [$source getBTerms] 0] getName]
                }
            }
        }
        set domain [expr {[llength $sources] == 2 && [regexp {^([sh])rst_n u_\1rst_sync\.stage2[^/]*/Q$} [join [lsort $sources]] -> letter] ? $letter : ""}]
        if {$domain eq "" || $domain in $selected} {
            lappend stray "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            lappend selected $domain
        }
    }
}
verdict test_pins [expr {$gates && ![llength $loose_gates] && ![llength $stray] && [lsort $selected] eq {h s}}] \
    "$gates clock gates, [llength $loose_gates] with the test pin off scan_en [lrange $loose_gates 0 1],\
 [llength $stray] other pins on test_mode [lrange $stray 0 1], resets selected by test_mode: [lsort $selected]"

# chains
# each chain is followed from its scan_in through buffers, inverters and flops to its scan_out
proc chain_step {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
            if {[regexp {__(clk)?(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] } }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
        }
    }
    return {}
}
set chained 0
set broken {}
for {set port 0} {$port < 8} {incr port} {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set last ""
    set step [expr {$net eq "NULL" ? {} : [chain_step $net]}]
    while {[lindex $step 0] eq "flop"} {
        set last [lindex $step 1]
        incr chained
        set step [chain_step [[$last findITerm Q] getNet]]
    }
    if {$step ne [list port "scan_out\[$port\]"]} { lappend broken "chain $port" }
    if {$last ne "" && [string match *stage1* [$last getName]]} { lappend broken "chain $port ends on [$last getName]" }
}
set scan_count 0
foreach inst [$block getInsts] { if {[regexp {__s(e)?df} [[$inst getMaster] getName]] && ![spare_flop $inst]} { incr scan_count } }
verdict chains [expr {![llength $broken] && $chained == $scan_count}] "$chained of $scan_count scan flops on 8 chains [lrange $broken 0 2]"

# padding
set padded_masters {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] { if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signal_pins } }
        if {$signal_pins >= 5 && [string match CORE* [$master getType]]} { dict set padded_masters [$master getName] 1 }
    }
}
set site [expr {round(0.46 * $micron)}]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    dict lappend rows $y0 [list $x0 $x1 [dict exists $padded_masters [[$inst getMaster] getName]] [$inst getName]]
}
set tight {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] ax0 ax1 apad aname
        lassign [lindex $cells $i] bx0 bx1 bpad bname
        if {($apad || $bpad) && $bx0 - $ax1 < $site} { lappend tight "$aname $bname" }
    }
}
verdict padding [expr {![llength $tight]}] "[llength $tight] padded cells without a free site beside them [lrange $tight 0 1]"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all pass"
