set ::clock_tree_built 1
set stage_input $::env(PFS_RESULTS)/eco_placed.odb
source $::env(PFS_FLOW)/load.tcl
source $::env(PFS_FLOW)/clock_trunks.tcl
set start [clock seconds]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(PFS_RESULTS)/eco_nets.txt]
set eco_nets [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
set file [open $::env(PFS_RESULTS)/eco_cells.txt]
set new_cells [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
puts "route: [llength $eco_nets] nets to route, [llength $new_cells] new cells"

# wiring of the other nets, as a count and a checksum of each net's shapes
proc wiring_digest {skip} {
    set digest [dict create]
    foreach net [$::block getNets] {
        set name [$net getName]
        if {$name in $skip} continue
        set shapes [concat [clock_trunks::wire_shapes [$net getWire]] [clock_trunks::special_shapes $net]]
        set text [lmap shape $shapes { lreplace $shape 0 0 [[lindex $shape 0] getName] }]
        dict set digest $name [list [llength $shapes] [zlib crc32 $text]]
    }
    return $digest
}
set digest_before [wiring_digest $eco_nets]

# held wiring
# the router rips up and touches up neighbours of the nets that it routes, but never moves special
# wiring, so every other routed net is made special for the run, with its wiring copied as special
# wires, and restored after it
# a net with metal over a new cell's pins is left free as well, because held metal would shut the
# pins in; the router may then move it. Clock trunks are always held, since their double spacing
# is kept only by the blockages below
set micron [$block getDbUnitsPerMicron]
set margin [expr {round(1.5 * $micron)}]
set clear {}
foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    lappend clear [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc over_new_cells {x0 y0 x1 y1} {
    foreach box $::clear {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}
set pin_layers {li1 met1 met2}

set trunks [clock_trunks::trace $block]
set held {}
set copies {}
set released {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $eco_nets} continue
    set outline [$wire getBBox]
    if {![dict exists $trunks [$net getName]] && [over_new_cells [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} {
        set blocking 0
        foreach shape [clock_trunks::wire_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1
            if {[$layer getName] in $pin_layers && [over_new_cells $x0 $y0 $x1 $y1]} {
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
puts "route: [llength $held] other nets held as special wiring, [llength $released] left free beside new cells"

# trunk spacing
# a held trunk keeps only the layer's own spacing against new wires, so its double spacing is kept
# by a temporary blockage round each of its shapes on met3 and met4
set blockages {}
dict for {name unused} $trunks {
    if {$name in $eco_nets} continue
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
puts "route: [llength $blockages] temporary blockages round the clock trunks"

# incremental routes
# the settings are those of the global route stage of the release 1.1 flow
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
global_route -start_incremental
foreach name $eco_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
foreach copy $copies { odb::dbSWire_destroy $copy }
foreach net $held { $net clearSpecial }
puts "route: routed in [expr {[clock seconds] - $start}] s"

# checks
set digest_after [wiring_digest $eco_nets]
set changed {}
set moved {}
dict for {name value} $digest_before {
    if {[dict exists $digest_after $name] && [dict get $digest_after $name] eq $value} continue
    if {$name in $released} { lappend moved $name } else { lappend changed $name }
}
if {[llength $changed]} { error "route: wiring of [llength $changed] held nets changed: [lrange $changed 0 19]" }
puts "route: [llength $moved] of the [llength $released] free neighbours rerouted: $moved"
puts "route: wiring of [expr {[dict size $digest_before] - [llength $moved]}] other nets unchanged"

set unrouted {}
foreach name $eco_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "route: [llength $unrouted] nets left without wiring: $unrouted" }

set found [clock_trunks::check $block [clock_trunks::trace $block] [clock_trunks::bands $block]]
foreach item $found { puts "route: [lindex $item 2]" }
if {[llength $found]} { error "route: [llength $found] exceptions to the clock rule" }

set antennas [check_antennas -report_file $::env(PFS_RESULTS)/eco_route_antennas.rpt]
if {$antennas} { error "route: $antennas antenna violations" }

write_db $::env(PFS_RESULTS)/eco.odb
write_def $::env(PFS_RESULTS)/eco.def
puts "route: done in [expr {[clock seconds] - $start}] s"
