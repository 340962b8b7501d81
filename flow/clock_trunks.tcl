namespace eval clock_trunks {
    variable reach_um 3
    variable bin_um 10
}

proc clock_trunks::unreadable {reason} {
    return -code error -errorcode {PFS UNREADABLE} $reason
}

proc clock_trunks::um {value} {
    variable micron
    format %.3f [expr {double($value) / $micron}]
}

proc clock_trunks::gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $ax1, $ax0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $ay1, $ay0 - $by1))}]
    expr {hypot($dx, $dy)}
}

proc clock_trunks::overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# every shape of a wire, a via as one box on each of its layers
proc clock_trunks::wire_shapes {wire} {
    set shapes {}
    if {$wire eq "NULL"} { return $shapes }
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {![$shape isVia]} {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set outline [$via getBBox]
            set x [expr {[$shape xMin] - [$outline xMin]}]
            set y [expr {[$shape yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] 1]
            }
        }
    }
    return $shapes
}

proc clock_trunks::special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                lappend shapes [list [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} { set via [$sbox getBlockVia] }
            set outline [$via getBBox]
            set x [expr {[$sbox xMin] - [$outline xMin]}]
            set y [expr {[$sbox yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                lappend shapes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
    }
    return $shapes
}

# metal of a master on one layer, placed
proc clock_trunks::master_shapes {inst layer} {
    set shapes {}
    set transform [$inst getTransform]
    set boxes {}
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
    }
    lappend boxes {*}[[$inst getMaster] getObstructions]
    foreach box $boxes {
        if {[$box getTechLayer] ne $layer} continue
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $shapes
}

# reserved bands
# the bands are the 25 um met4 blockages that run from the notch's top edge to the die's top
proc clock_trunks::bands {block} {
    set micron [$block getDbUnitsPerMicron]
    set met4 [[[ord::get_db] getTech] findLayer met4]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $met4 || [$box getDX] != 25 * $micron || [$box yMax] != [$die yMax]} continue
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $bands
}

# clock network
# each clock pin of a flop, clock gate or macro is traced back through buffers, inverters
# and clock gates to its port; a net that feeds such a cell lies above the leaf buffers
proc clock_trunks::drives_a_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}

proc clock_trunks::trace {block} {
    set repeater {^sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]+s)_[0-9]+$}
    set gate {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$}
    set sinks 0
    set traced [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[regexp $gate $master]} continue
            incr sinks
            while {$net ne "NULL" && ![dict exists $traced [$net getName]]} {
                dict set traced [$net getName] 1
                if {[llength [$net getBTerms]]} break
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 1} break
                    unreadable "clock net [$net getName] has no driver"
                }
                set driver_master [[[$driver getInst] getMaster] getName]
                if {[regexp $repeater $driver_master]} {
                    set input A
                } elseif {[regexp $gate $driver_master]} {
                    set input CLK
                } elseif {[regexp {^sky130_fd_sc_hd__conb_1$} $driver_master]} {
                    break
                } else {
                    unreadable "clock net [$net getName] is driven by $driver_master, which is neither a buffer nor a clock gate"
                }
                set net [[[$driver getInst] findITerm $input] getNet]
            }
        }
    }

    # a buffer whose output drives nothing is an antenna load, not a stage of the tree
    set trunks [dict create]
    dict for {name unused} $traced {
        foreach iterm [[$block findNet $name] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {![drives_a_net [$iterm getInst]]} continue
            if {([regexp $repeater $master] && $pin eq "A") || ([regexp $gate $master] && $pin eq "CLK")} {
                dict set trunks $name 1
            }
        }
    }
    if {!$sinks || ![dict size $trunks]} { unreadable "no clock tree found ($sinks clock pins)" }
    return $trunks
}

# pieces of a box outside a set of zones, the box cut by each zone in turn
proc clock_trunks::outside {box zones} {
    set left [list $box]
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        set rest {}
        foreach piece $left {
            lassign $piece x0 y0 x1 y1
            if {$x1 <= $zx0 || $x0 >= $zx1 || $y1 <= $zy0 || $y0 >= $zy1} {
                lappend rest $piece
                continue
            }
            if {$x0 < $zx0} { lappend rest [list $x0 $y0 $zx0 $y1] }
            if {$x1 > $zx1} { lappend rest [list $zx1 $y0 $x1 $y1] }
            set cx0 [expr {max($x0, $zx0)}]
            set cx1 [expr {min($x1, $zx1)}]
            if {$y0 < $zy0} { lappend rest [list $cx0 $y0 $cx1 $zy0] }
            if {$y1 > $zy1} { lappend rest [list $cx0 $zy1 $cx1 $y1] }
        }
        set left $rest
        if {![llength $left]} break
    }
    return $left
}

# a box is in the pin zones when they cover it together
proc clock_trunks::in_pin_zone {name box} {
    variable pin_zones
    expr {![llength [outside $box [dict get $pin_zones $name]]]}
}

# rule 1, trunk layers and spacing
# the rule allows the via stacks and landing pads that reach the cell pins on any layer and at
# the default spacing, so metal that lies within 3 um of a pin of its own net is not held to it;
# at double spacing a trunk's first free met3 track can lie three tracks from the pin
proc clock_trunks::check {block trunks bands {visit {}}} {
    variable reach_um
    variable bin_um
    variable micron [$block getDbUnitsPerMicron]
    variable met3 [[[ord::get_db] getTech] findLayer met3]
    variable met4 [[[ord::get_db] getTech] findLayer met4]
    variable bin_size [expr {$bin_um * $micron}]
    variable pin_zones [dict create]
    variable trunk_shapes {}
    variable trunk_length [dict create]
    variable bins [dict create]
    variable too_close [dict create]
    variable found {}
    set reach [expr {$reach_um * $micron}]

    dict for {name unused} $trunks {
        set net [$block findNet $name]
        set rule [$net getNonDefaultRule]
        set spacing [dict create]
        foreach layer [list $met3 $met4] {
            set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
            if {$layer_rule eq "NULL" || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
                lappend found [list trunk_spacing $name "$name has no double-spacing rule on [$layer getName]"]
                dict set spacing $layer [expr {2 * [$layer getSpacing]}]
            } else {
                dict set spacing $layer [$layer_rule getSpacing]
            }
        }
        set zones {}
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
        foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { lappend pins {*}[$bpin getBoxes] } }
        foreach pin $pins {
            lappend zones [list [expr {[$pin xMin] - $reach}] [expr {[$pin yMin] - $reach}] \
                [expr {[$pin xMax] + $reach}] [expr {[$pin yMax] + $reach}]]
        }
        dict set pin_zones $name $zones
        set shapes [wire_shapes [$net getWire]]
        if {![llength $shapes]} { lappend found [list trunk_layers $name "$name is not routed"] }
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1 is_via
            set box [list $x0 $y0 $x1 $y1]
            if {!$is_via} { dict incr trunk_length [$layer getName] [expr {max($x1 - $x0, $y1 - $y0)}] }
            if {[in_pin_zone $name $box]} continue
            if {$layer ne $met3 && $layer ne $met4} {
                if {!$is_via} {
                    lappend found [list trunk_layers $name "$name [$layer getName] wire at ([um $x0] [um $y0]) ([um $x1] [um $y1])"]
                }
                continue
            }
            set index [llength $trunk_shapes]
            lappend trunk_shapes [list $name $layer $box [dict get $spacing $layer]]
            for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
                for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                    dict lappend bins "$layer,$bx,$by" $index
                }
            }
        }
    }

    # metal near the trunks
    # every shape of the block passes through examine, and visit, when given, sees it too
    foreach net [$block getNets] {
        set name [$net getName]
        foreach shape [wire_shapes [$net getWire]] {
            examine $visit $name [lindex $shape 0] [lrange $shape 1 4]
        }
        foreach shape [special_shapes $net] {
            examine $visit $name [lindex $shape 0] [lrange $shape 1 4]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    examine $visit "pin [$bterm getName]" [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set near_band 0
        foreach band $bands { if {[overlaps $outline $band]} { set near_band 1 } }
        if {![[$inst getMaster] isBlock] && !$near_band} continue
        foreach layer [list $met3 $met4] {
            foreach shape [master_shapes $inst $layer] { examine $visit [$inst getName] $layer $shape }
        }
    }
    foreach fill [$block getFills] {
        set rect [odb::Rect]
        $fill getRect $rect
        examine $visit fill [$fill getTechLayer] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    dict for {index owner} $too_close {
        lassign [lindex $trunk_shapes $index] name layer box
        lassign $box x0 y0 x1 y1
        lappend found [list trunk_spacing $name "$name [$layer getName] at ([um $x0] [um $y0]) ([um $x1] [um $y1]) closer than its rule to $owner" \
            [list $layer $box]]
    }
    return $found
}

proc clock_trunks::examine {visit owner layer box} {
    variable met3
    variable met4
    if {$layer eq $met3 || $layer eq $met4} { compare $owner $layer $box }
    if {[llength $visit]} { {*}$visit $owner $layer $box }
}

proc clock_trunks::compare {owner layer box} {
    variable bin_size
    variable bins
    variable trunk_shapes
    variable too_close
    lassign $box x0 y0 x1 y1
    set margin [expr {2 * [$layer getSpacing]}]
    for {set bx [expr {($x0 - $margin) / $bin_size}]} {$bx <= ($x1 + $margin) / $bin_size} {incr bx} {
        for {set by [expr {($y0 - $margin) / $bin_size}]} {$by <= ($y1 + $margin) / $bin_size} {incr by} {
            if {![dict exists $bins "$layer,$bx,$by"]} continue
            foreach index [dict get $bins "$layer,$bx,$by"] {
                lassign [lindex $trunk_shapes $index] name trunk_layer trunk_box spacing
                if {$name eq $owner || [dict exists $too_close $index]} continue
                if {[gap $box $trunk_box] >= $spacing} continue
                # where the two meet, within a pin zone of the trunk, the default spacing holds
                lassign $trunk_box tx0 ty0 tx1 ty1
                set meeting [list [expr {max($x0, $tx0 - $spacing)}] [expr {max($y0, $ty0 - $spacing)}] \
                    [expr {min($x1, $tx1 + $spacing)}] [expr {min($y1, $ty1 + $spacing)}]]
                if {![in_pin_zone $name $meeting]} { dict set too_close $index $owner }
            }
        }
    }
}
