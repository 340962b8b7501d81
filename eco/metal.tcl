set ::clock_tree_built 1

# edit file
# it is read before the database, so that a statement that would change a cell is refused at once
set never {
    add "adds no cell" insert "adds no cell" create "adds no cell" buffer "adds no cell"
    move "moves no cell" place "moves no cell" flip "moves no cell"
    resize "resizes no cell" size "resizes no cell" swap "resizes no cell"
    remove "removes no cell" delete "removes no cell"
}
set masters [dict create]
set registers [dict create]
set spare_pins [dict create]
set spare_loads [dict create]
set diodes [dict create]
set spare ""
set line_number 0
set file [open $::env(PFS_METAL_EDIT)]
foreach line [split [read $file] \n] {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {![llength $words]} continue
    set where "metal: line $line_number"
    set verb [lindex $words 0]
    if {[dict exists $never $verb]} { error "$where: $verb: a metal-only ECO [dict get $never $verb]" }
    switch $verb {
        spare {
            if {[llength $words] != 3} { error "$where: a spare takes an instance and its master" }
            set spare [lindex $words 1]
            if {[dict exists $masters $spare]} { error "$where: spare $spare named twice" }
            dict set masters $spare [lindex $words 2]
            dict set spare_pins $spare {}
            dict set spare_loads $spare {}
        }
        pin {
            if {$spare eq ""} { error "$where: a pin before any spare" }
            lassign $words - pin kind source
            if {[llength $words] != 4 || $kind ni {net of tie}} { error "$where: a pin takes 'net NET', 'of INSTANCE/PIN' or 'tie lo|hi'" }
            if {$kind eq "tie" && $source ni {lo hi}} { error "$where: a tie is lo or hi" }
            if {[lsearch -exact -index 0 [dict get $spare_pins $spare] $pin] >= 0} { error "$where: pin $pin of $spare named twice" }
            dict lappend spare_pins $spare [list $pin $kind $source]
        }
        register {
            if {$spare eq ""} { error "$where: a register before any spare" }
            if {[llength $words] != 2} { error "$where: a register takes the name of the patched RTL's register" }
            if {![regexp {__s?df} [dict get $masters $spare]]} { error "$where: $spare is no flip-flop" }
            if {[dict exists $registers $spare]} { error "$where: register of $spare named twice" }
            dict set registers $spare [lindex $words 1]
        }
        diode {
            if {[llength $words] != 3} { error "$where: a diode takes a spare diode and the net that it protects" }
            lassign $words - name net
            if {[dict exists $diodes $name]} { error "$where: diode $name named twice" }
            dict set diodes $name $net
        }
        load {
            if {$spare eq ""} { error "$where: a load before any spare" }
            if {[llength $words] != 2 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1]]} { error "$where: a load is one INSTANCE/PIN" }
            dict for {other loads} $spare_loads {
                if {[lindex $words 1] in $loads} { error "$where: load [lindex $words 1] named twice" }
            }
            dict lappend spare_loads $spare [lindex $words 1]
        }
        default { error "$where: unknown statement $verb" }
    }
}
close $file
if {![dict size $masters]} { error "metal: the edit file names no spare" }
foreach name [dict keys $diodes] {
    if {[dict exists $masters $name]} { error "metal: $name is named as a spare and as a diode" }
}

set stage_input $::env(PFS_METAL_START)
source $::env(PFS_FLOW)/load.tcl
source $::env(PFS_FLOW)/slack.tcl
source $::env(PFS_FLOW)/clock_trunks.tcl
set start [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set micron [$block getDbUnitsPerMicron]
set out $::env(PFS_RESULTS)

# flat names keep their brackets escaped in the database
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    return $net
}

proc find_pin {text} {
    regexp {^(.+)/([^/]+)$} $text - inst_name pin
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { error "metal: no cell $inst_name, and a metal-only ECO adds no cell" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal: [[$inst getMaster] getName] has no pin $pin" }
    return $iterm
}

proc is_input {iterm} {
    set mterm [$iterm getMTerm]
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}}
}

# edits
# each spare must be one of the base layout's spares, of the master named, with every input on its
# own group's tie nets and every output open
set trunks [clock_trunks::trace $block]
set plan {}
set output_nets {}
set touched [dict create]
dict for {name master} $masters {
    if {![regexp {^spare_g([0-9]+)_} $name - group]} { error "metal: $name is not a spare" }
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "metal: no spare $name, and a metal-only ECO adds no cell" }
    if {[[$inst getMaster] getName] ne $master} {
        error "metal: $name is [[$inst getMaster] getName], not $master, and a metal-only ECO resizes no cell"
    }
    set ties [list spare_g${group}_lo spare_g${group}_hi]
    set output ""
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[is_input $iterm]} {
            if {$net eq "NULL" || [$net getName] ni $ties} { error "metal: $name is not free, [$mterm getName] is not on its tie" }
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} { error "metal: $name is not free, [$mterm getName] drives [$net getName]" }
            if {$output ne ""} { error "metal: $name has more than one output" }
            set output [$mterm getName]
        }
    }
    if {$output eq ""} { error "metal: $name has no output" }
    if {![llength [dict get $spare_loads $name]]} { error "metal: spare $name is given no load" }
    set output_net "${name}_$output"
    if {[find_net $output_net] ne "NULL"} { error "metal: net $output_net exists already" }
    lappend output_nets $output_net

    set connections {}
    foreach entry [dict get $spare_pins $name] {
        lassign $entry pin kind source
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![is_input $iterm]} { error "metal: $master has no input $pin" }
        switch $kind {
            net {
                set net [find_net $source]
                if {$net eq "NULL"} { error "metal: no net $source" }
            }
            of {
                set net [[find_pin $source] getNet]
                if {$net eq "NULL"} {
                    if {[regexp {^(.+)/([^/]+)$} $source - other other_pin] && [dict exists $masters $other]} {
                        set net "${other}_$other_pin"
                        if {$net ni $output_nets} { error "metal: $source is taken before its spare is connected" }
                    } else {
                        error "metal: $source is on no net"
                    }
                }
            }
            tie { set net [find_net spare_g${group}_$source] }
        }
        dict set touched [[$iterm getNet] getName] 1
        lappend connections [list $iterm $net]
    }
    foreach text [dict get $spare_loads $name] {
        set iterm [find_pin $text]
        if {![is_input $iterm]} { error "metal: load $text is not an input" }
        if {[$iterm getInst] eq $inst} { error "metal: load $text is an input of its own spare" }
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "metal: load $text is on no net" }
        dict set touched [$net getName] 1
        lappend connections [list $iterm $output_net]
    }
    lappend plan [list $inst $output $connections]
}
foreach entry $plan {
    foreach connection [lindex $entry 2] {
        set net [lindex $connection 1]
        if {$net ni $output_nets} { dict set touched [$net getName] 1 }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "metal: $name is a supply net" }
    if {[dict exists $trunks $name]} { error "metal: $name is a clock trunk, which keeps its route" }
}

# diodes
# a diode joins only a net that the edit routes anyway, since every other net is held
set diode_plan {}
dict for {name net_name} $diodes {
    if {![regexp {^spare_g[0-9]+_} $name]} { error "metal: $name is not a spare diode" }
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "metal: no spare diode $name, and a metal-only ECO adds no cell" }
    set master [[$inst getMaster] getName]
    if {$master ne "sky130_fd_sc_hd__diode_2"} { error "metal: $name is $master, not a spare diode" }
    set net [[$inst findITerm DIODE] getNet]
    if {$net ne "NULL"} { error "metal: diode $name is not free, DIODE is on [$net getName]" }
    if {$net_name ni $output_nets} {
        set net [find_net $net_name]
        if {$net eq "NULL"} { error "metal: no net $net_name for the diode $name" }
        set net_name [$net getName]
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "metal: $net_name is a supply net, which takes no diode" }
        if {[dict exists $trunks $net_name]} { error "metal: $net_name is a clock trunk, which keeps its route and takes no diode" }
        if {![dict exists $touched $net_name]} { error "metal: $net_name is not routed by the edit, and a diode on it would reroute a held net" }
    }
    lappend diode_plan [list $inst $net_name]
}
set eco_nets [concat [dict keys $touched] $output_nets]
puts "metal: [llength $plan] spares, [llength $diode_plan] diodes, [llength $eco_nets] nets to route: $eco_nets"

# start state
# every cell's master, place and status, the supply wiring, every other net's wiring and pins, and
# the router's markers, to be compared after routing
proc cell_digest {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

# special wiring of every net, met5 and via4 of every wire, fill and blockages
proc supply_digest {} {
    set digest [dict create]
    foreach net [$::block getNets] {
        set items {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    lappend items [list [$via getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                } else {
                    lappend items [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
                }
            }
        }
        foreach shape [clock_trunks::wire_shapes [$net getWire]] {
            if {[[lindex $shape 0] getName] eq "met5"} { lappend items [lreplace $shape 0 0 met5] }
        }
        if {[llength $items]} { dict set digest [$net getName] [list [llength $items] [zlib crc32 $items]] }
    }
    set items {}
    foreach fill [$::block getFills] {
        set rect [odb::Rect]
        $fill getRect $rect
        lappend items [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    dict set digest "fill" [list [llength $items] [zlib crc32 $items]]
    set items {}
    foreach obstruction [$::block getObstructions] {
        set box [$obstruction getBBox]
        lappend items [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set digest "blockages" [list [llength $items] [zlib crc32 $items]]
    return $digest
}

proc wiring_digest {skip} {
    set digest [dict create]
    foreach net [$::block getNets] {
        set name [$net getName]
        if {$name in $skip || [$net getSigType] in {POWER GROUND}} continue
        set shapes [concat [clock_trunks::wire_shapes [$net getWire]] [clock_trunks::special_shapes $net]]
        set text [lmap shape $shapes { lreplace $shape 0 0 [[lindex $shape 0] getName] }]
        dict set digest $name [list [llength $shapes] [zlib crc32 $text]]
    }
    return $digest
}

proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins [$net getName] [lsort [concat [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }] [lmap bterm [$net getBTerms] { $bterm getName }]]]
    }
    return $pins
}

# li1 of a net's wiring outside the li1 of its own pins; a via's landing inside a pin leaves the
# li1 mask as the cells draw it
proc li1_outside {nets} {
    set li1 [$::tech findLayer li1]
    set outside {}
    foreach name $nets {
        set net [$::block findNet $name]
        set pins {}
        foreach iterm [$net getITerms] {
            set transform [[$iterm getInst] getTransform]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $li1} continue
                    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    $transform apply $rect
                    lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        foreach shape [clock_trunks::wire_shapes [$net getWire]] {
            if {[lindex $shape 0] ne $li1} continue
            if {[llength [clock_trunks::outside [lrange $shape 1 4] $pins]]} {
                lappend outside "$name ([join [lmap value [lrange $shape 1 4] { format %.3f [expr {double($value) / $::micron}] }]])"
            }
        }
    }
    return $outside
}

proc markers {file} {
    drt::check_drc -output_file $file
    set channel [open $file]
    set found [regexp -all -inline {violation type: [^\n]*\n[^\n]*\n[^\n]*} [read $channel]]
    close $channel
    return [lsort $found]
}

set cells_before [cell_digest]
set supply_before [supply_digest]
set wiring_before [wiring_digest $eco_nets]
set pins_before [net_pins]
set markers_before [markers $out/metal_drc_start.rpt]
set li1_before [li1_outside [dict keys $touched]]
puts "metal: [dict size $cells_before] cells, [llength $markers_before] router markers at the start"

# held wiring
# the router rips up and touches up neighbours of the nets that it routes, but never moves special
# wiring, so every other routed net is made special for the run, with its wiring copied as special
# wires, and restored after it. A net with metal on the lower layers over a connected spare is left
# free, because held metal would shut in the spare's open output; the router may then move it.
# Clock trunks are always held.
set margin [expr {round(1.5 * $micron)}]
set clear {}
foreach entry [concat $plan $diode_plan] {
    set box [[lindex $entry 0] getBBox]
    lappend clear [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc over_spares {x0 y0 x1 y1} {
    foreach box $::clear {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

set held {}
set copies {}
set released {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $eco_nets} continue
    set outline [$wire getBBox]
    if {![dict exists $trunks [$net getName]] && [over_spares [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} {
        set blocking 0
        foreach shape [clock_trunks::wire_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1
            if {[$layer getName] in {li1 met1 met2} && [over_spares $x0 $y0 $x1 $y1]} {
                set blocking 1
                break
            }
        }
        if {$blocking} {
            lappend released [$net getName]
            continue
        }
    }
    set copy [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {![$shape isVia]} {
                odb::dbSBox_create $copy [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set outline [$via getBBox]
            odb::dbSBox_create $copy $via [expr {[$shape xMin] - [$outline xMin]}] [expr {[$shape yMin] - [$outline yMin]}] NONE
        }
    }
    $net setSpecial
    lappend held $net
    lappend copies $copy
}
puts "metal: [llength $held] other nets held as special wiring, [llength $released] left free beside the spares"

# trunk spacing
# a held trunk keeps only the layer's own spacing against new wires, so its double spacing is kept
# by a temporary blockage round each of its shapes on met3 and met4
set blockages {}
dict for {name unused} $trunks {
    set rule [[$block findNet $name] getNonDefaultRule]
    foreach shape [clock_trunks::wire_shapes [[$block findNet $name] getWire]] {
        lassign $shape layer x0 y0 x1 y1
        if {[$layer getName] ni {met3 met4}} continue
        set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
        set spacing [expr {$layer_rule eq "NULL" ? 2 * [$layer getSpacing] : [$layer_rule getSpacing]}]
        lappend blockages [odb::dbObstruction_create $block $layer [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
            [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
}
puts "metal: [llength $blockages] temporary blockages round the clock trunks"

# connections and routes
# the settings are those of the global route stage; dont_touch is lifted from the spares, their
# tie nets and any other cell or net that an edit touches while its pins move, and set again
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
global_route -start_incremental

set kept {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} { lappend kept $net; $net setDoNotTouch 0 }
}
foreach entry $plan {
    lassign $entry inst output connections
    foreach object [concat [list $inst] [lmap connection $connections { [lindex $connection 0] getInst }]] {
        if {[$object isDoNotTouch]} { lappend kept $object; $object setDoNotTouch 0 }
    }
    [$inst findITerm $output] connect [odb::dbNet_create $block "[$inst getName]_$output"]
}
foreach entry $plan {
    foreach connection [lindex $entry 2] {
        lassign $connection iterm target
        if {$target in $output_nets} { set target [$block findNet $target] }
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $target
        puts "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from [$old getName] to [$target getName]"
    }
}
foreach entry $diode_plan {
    lassign $entry inst name
    if {[$inst isDoNotTouch]} { lappend kept $inst; $inst setDoNotTouch 0 }
    [$inst findITerm DIODE] connect [$block findNet $name]
    puts "metal: [$inst getName]/DIODE joins $name"
}
foreach object $kept { $object setDoNotTouch 1 }

foreach name $eco_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# the router's count of violations means nothing here, because each held net's special copy lies
# over its own wire; the markers are compared below on the restored layout
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
foreach copy $copies { odb::dbSWire_destroy $copy }
foreach net $held { $net clearSpecial }
puts "metal: routed in [expr {[clock seconds] - $start}] s"

if {[info exists ::env(PFS_METAL_CASE)] && $::env(PFS_METAL_CASE) ne ""} {
    source $::env(PFS_METAL_CASE)
}

# checks
# every finding is printed before the run stops
set faults 0
proc fault {text} {
    puts "metal: $text"
    incr ::faults
}

set cells_after [cell_digest]
set changes [dict create added {} removed {} resized {} moved {}]
dict for {name value} $cells_before {
    if {![dict exists $cells_after $name]} {
        dict lappend changes removed $name
    } elseif {[lindex [dict get $cells_after $name] 0] ne [lindex $value 0]} {
        dict lappend changes resized $name
    } elseif {[lrange [dict get $cells_after $name] 1 end] ne [lrange $value 1 end]} {
        dict lappend changes moved $name
    }
}
dict for {name value} $cells_after {
    if {![dict exists $cells_before $name]} { dict lappend changes added $name }
}
if {[llength [concat {*}[dict values $changes]]]} {
    fault "cells changed: [join [lmap {kind names} $changes { string cat [llength $names] " $kind " [lrange $names 0 4] }] {, }]"
} else {
    puts "metal: [dict size $cells_after] cells, none added, removed, resized or moved"
}

set supply_after [supply_digest]
set changed {}
foreach name [lsort -unique [concat [dict keys $supply_before] [dict keys $supply_after]]] {
    set before [expr {[dict exists $supply_before $name] ? [dict get $supply_before $name] : {}}]
    set after [expr {[dict exists $supply_after $name] ? [dict get $supply_after $name] : {}}]
    if {$before ne $after} { lappend changed "$name ([lindex $before 0] shapes, now [lindex $after 0])" }
}
if {[llength $changed]} {
    fault "supply wiring changed: [join $changed {, }]"
} else {
    set shapes [tcl::mathop::+ {*}[lmap value [dict values $supply_after] { lindex $value 0 }]]
    puts "metal: special wiring, met5, via4, fill and blockages unchanged, $shapes shapes"
}

set wiring_after [wiring_digest $eco_nets]
set changed {}
set moved {}
dict for {name value} $wiring_before {
    if {[dict exists $wiring_after $name] && [dict get $wiring_after $name] eq $value} continue
    if {$name in $released} { lappend moved $name } else { lappend changed $name }
}
if {[llength $changed]} { fault "wiring of [llength $changed] held nets changed: [lrange $changed 0 19]" }
puts "metal: [llength $moved] of the [llength $released] free neighbours rerouted: $moved"
puts "metal: wiring of [expr {[dict size $wiring_before] - [llength $changed] - [llength $moved]}] other nets unchanged"

set pins_after [net_pins]
set repinned {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend repinned $name }
}
foreach name [dict keys $pins_before] {
    if {![dict exists $pins_after $name]} { lappend repinned $name }
}
set stray {}
foreach name $repinned {
    if {$name ni $eco_nets} { lappend stray $name }
}
if {[llength $stray]} { fault "pins changed on [llength $stray] nets that the edit does not touch: [lrange $stray 0 9]" }

set unrouted {}
foreach name $eco_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { fault "[llength $unrouted] nets left without wiring: $unrouted" }

set li1_after [li1_outside $eco_nets]
if {[llength $li1_before] || [llength $li1_after]} {
    fault "li1 outside the pins of its net, at the start: [lrange $li1_before 0 4], after routing: [lrange $li1_after 0 4]"
} else {
    puts "metal: li1 of the touched nets lies inside their pins, at the start and after routing"
}

set found [clock_trunks::check $block [clock_trunks::trace $block] [clock_trunks::bands $block]]
foreach item $found { fault [lindex $item 2] }

# antennas
# a violation is mended by a spare diode on the net or by a nearer spare, never by repair, which
# would add cells
set antennas [check_antennas -report_file $out/metal_antennas.rpt]
if {$antennas} {
    fault "$antennas antenna violations"
} else {
    puts "metal: no antenna violations, [llength $diode_plan] spare diodes connected"
}

set markers_after [markers $out/metal_drc.rpt]
set new_markers {}
foreach marker $markers_after {
    if {[lsearch -exact -sorted $markers_before $marker] < 0} { lappend new_markers [string map {\n { } \t {}} $marker] }
}
if {[llength $new_markers]} {
    fault "[llength $new_markers] new router markers: [lrange $new_markers 0 4]"
} else {
    puts "metal: [llength $markers_after] router markers, none new"
}

if {$faults} { error "metal: $faults checks failed" }

file mkdir $out/final
write_db $out/final/pfs.odb
write_def $out/final/pfs.def
write_verilog $out/final/pfs.v
set file [open $out/eco_nets.txt w]
puts $file [join $eco_nets \n]
close $file
set file [open $out/eco_cells.txt w]
puts $file [join [lmap entry [concat $plan $diode_plan] { [lindex $entry 0] getName }] \n]
close $file
set file [open $out/eco_registers.txt w]
dict for {name register} $registers { puts $file "$name $register" }
close $file

# routed timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scene_slack "metal"
foreach entry $plan {
    set inst [lindex $entry 0]
    set pin [get_pins [string cat [$inst getName] / [lindex $entry 1]]]
    foreach {scene type} {func_slow max func_fast min} {
        set paths [find_timing_paths -through $pin -path_delay $type -scenes $scene -group_path_count 1]
        set slack [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "untimed"}]
        puts "metal: [$inst getName] $scene [expr {$type eq "max" ? "setup" : "hold"}] $slack ns"
    }
}
puts "metal: done in [expr {[clock seconds] - $start}] s"
