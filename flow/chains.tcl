# scan chains
# the eight chains are shared between the domains in proportion to their flops, and each domain's
# flops are taken in a serpentine over 40 um strips of the placement. The first and last flop of
# each chain are the ones nearest its scan_in and scan_out pins, because the ports keep their
# budgets in the func mode too, where a chain end across the die missed setup by a long wire.
# No chain ends on a synchronizer's first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set strip [expr {40 * $micron}]

proc serpentine {cells strip} {
    set keyed {}
    foreach name $cells {
        set inst [$::block findInst $name]
        lassign [$inst getLocation] x y
        set band [expr {$y / $strip}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $name]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# a flop's domain is the clock port that its clock pin traces back to, through buffers,
# inverters and clock gates
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domains [dict create sclk {} hclk {}]
foreach inst [$block getInsts] {
    if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} { error "chains: [$inst getName] is clocked from '$root'" }
    dict lappend domains $root [$inst getName]
}
foreach clock {sclk hclk} {
    dict set domains $clock [serpentine [dict get $domains $clock] $strip]
}
set total [expr {[llength [dict get $domains sclk]] + [llength [dict get $domains hclk]]}]
set host_chains [expr {max(1, round(8.0 * [llength [dict get $domains hclk]] / $total))}]
set chain_counts [dict create sclk [expr {8 - $host_chains}] hclk $host_chains]

# the flop of a list nearest a pin, synchronizer stages left out
proc nearest_flop {flops pin_name} {
    set box [[lindex [[$::block findBTerm $pin_name] getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach name $flops {
        if {[regexp {\.stage[0-9]} $name]} continue
        lassign [[$::block findInst $name] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "chains: no flop for $pin_name" }
    return $best
}

set port 0
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
foreach clock {sclk hclk} {
    set flops [dict get $domains $clock]
    set count [dict get $chain_counts $clock]

    # chain ends beside the pins
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $count} {incr chain} {
        foreach {ends pin} [list heads "scan_in\[[expr {$port + $chain}]\]" tails "scan_out\[[expr {$port + $chain}]\]"] {
            set flop [nearest_flop $flops $pin]
            lappend $ends $flop
            set flops [lsearch -all -inline -exact -not $flops $flop]
        }
    }

    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set members [concat [lindex $heads $chain] \
            [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] [lindex $tails $chain]]

        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$port\]"]
            $scan_in connect $net
        }
        foreach name $members {
            set inst [$block findInst $name]
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
        }

        # the output was tied low in the netlist, so its tie is cut off and a buffer drives it
        set scan_out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
        foreach iterm [$scan_out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { incr used } }
            if {!$used} { odb::dbInst_destroy $tie }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $scan_out_net
        lassign [[$block findInst [lindex $members end]] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "chains: scan_in\[$port\] $clock [llength $members] flops"
        incr port
    }
}
global_connect
