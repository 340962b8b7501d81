set ::clock_tree_built 1
set stage_input $::env(PFS_RESULTS)/held.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clock_trunks.tcl
set start [clock seconds]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# trunks that break the clock rule
set trunks [clock_trunks::trace $block]
set bands [clock_trunks::bands $block]
if {[llength $bands] != 2} { error "eco: [llength $bands] reserved bands found, 2 expected" }
set found [clock_trunks::check $block $trunks $bands]
foreach item $found { puts "eco: [lindex $item 2]" }
set eco_nets [lsort -unique [lmap item $found { lindex $item 1 }]]
puts "eco: [llength $found] exceptions on [llength $eco_nets] trunk nets: $eco_nets"
if {![llength $eco_nets]} {
    write_db $::env(PFS_RESULTS)/eco.odb
    write_def $::env(PFS_RESULTS)/eco.def
    puts "eco: nothing to reroute"
    exit
}

# wiring of the other nets
# each net's wire and special wire shapes, and the placement, are reduced to a count and a
# checksum, compared after the reroute, because the router may rip up neighbours of the nets
# it routes
proc wiring_digest {block skip} {
    set digest [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {$name in $skip} continue
        set shapes [concat [clock_trunks::wire_shapes [$net getWire]] [clock_trunks::special_shapes $net]]
        set text [lmap shape $shapes { lreplace $shape 0 0 [[lindex $shape 0] getName] }]
        dict set digest $name [list [llength $shapes] [zlib crc32 $text]]
    }
    set places [lmap inst [$block getInsts] { list [$inst getName] {*}[$inst getLocation] [$inst getOrient] }]
    dict set digest "placement" [list [llength $places] [zlib crc32 $places]]
    return $digest
}
set digest_before [wiring_digest $block $eco_nets]

proc reroute_trunks {eco_nets spots} {
    global block tech micron bands start digest_before
    # temporary blockages
    # met4 in a ring round each macro keeps the trunks' double spacing from the macro's own
    # metal, which the router holds only against wires; met1 and met2 over the bands make a
    # trunk that reaches into a band take its vertical steps outside it
    set windows {}
    foreach name $eco_nets { lappend windows {*}[dict get $clock_trunks::pin_zones $name] }
    set ring [expr {2 * $micron}]
    set areas $spots
    foreach band $bands {
        lappend areas met1 $band met2 $band
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        lappend areas met4 [list [expr {$x0 - $ring}] [expr {$y0 - $ring}] $x0 [expr {$y1 + $ring}]]
        lappend areas met4 [list $x1 [expr {$y0 - $ring}] [expr {$x1 + $ring}] [expr {$y1 + $ring}]]
        lappend areas met4 [list $x0 [expr {$y0 - $ring}] $x1 $y0]
        lappend areas met4 [list $x0 $y1 $x1 [expr {$y1 + $ring}]]
    }
    set blockages {}
    foreach {layer box} $areas {
        foreach piece [clock_trunks::outside $box $windows] {
            lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$piece]
        }
    }
    puts "eco: [llength $blockages] temporary routing blockages"

    # held wiring
    # the router rips up a neighbour that a rerouted trunk crowds, whatever the neighbour's wire
    # type, and may touch up wires far from it, but never moves special wiring; so every other net
    # is made special for the reroute, with its wiring copied as special wires, and restored after it
    set held {}
    set copies {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [$net getName] in $eco_nets} continue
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
    puts "eco: [llength $held] other nets held as special wiring"

    # reroute
    # the global route settings are those of the global route stage
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3-met4 0.1
    global_route -start_incremental
    foreach name $eco_nets {
        odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    global_route -end_incremental

    # the router's count of violations left means nothing here, because each held net's special
    # copy lies over its own wire; the final stage checks the restored layout
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    foreach copy $copies { odb::dbSWire_destroy $copy }
    foreach net $held { $net clearSpecial }
    puts "eco: rerouted in [expr {[clock seconds] - $start}] s"

    # checks
    set digest_after [wiring_digest $block $eco_nets]
    set changed {}
    dict for {name value} $digest_before {
        if {$name in $eco_nets} continue
        if {![dict exists $digest_after $name] || [dict get $digest_after $name] ne $value} { lappend changed $name }
    }
    if {[llength $changed]} {
        error "eco: wiring of [llength $changed] other nets changed: [lrange $changed 0 19]"
    }
    puts "eco: wiring of [dict size $digest_before] other nets unchanged"
    return [clock_trunks::check $block [clock_trunks::trace $block] [clock_trunks::bands $block]]
}

# reroute passes
# each pass reroutes the trunk nets that break the rule; a spacing exception left by a pass
# marks its spot, which the next pass blocks on that layer outside the pin zones, so that the
# router takes the trunk another way
set spots {}
for {set pass 1} {1} {incr pass} {
    set found [reroute_trunks $eco_nets $spots]
    foreach item $found { puts "eco: pass $pass: [lindex $item 2]" }
    if {![llength $found]} break
    if {$pass == 5} { error "eco: [llength $found] exceptions to the clock rule remain after $pass passes" }
    set eco_nets [lsort -unique [concat $eco_nets [lmap item $found { lindex $item 1 }]]]
    foreach item $found {
        if {[lindex $item 0] ne "trunk_spacing"} continue
        lassign [lindex $item 3] layer box
        set margin [expr {2 * [$layer getSpacing]}]
        lassign $box x0 y0 x1 y1
        lappend spots [$layer getName] [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
}
puts "eco: rule met after $pass passes"

set antennas [check_antennas -report_file $::env(PFS_RESULTS)/eco_antennas.rpt]
if {$antennas} { error "eco: $antennas antenna violations" }

write_db $::env(PFS_RESULTS)/eco.odb
write_def $::env(PFS_RESULTS)/eco.def
puts "eco: done in [expr {[clock seconds] - $start}] s"
