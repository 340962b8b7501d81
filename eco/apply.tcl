set ::clock_tree_built 1
set stage_input $::env(PFS_ECO_START)
source $::env(PFS_FLOW)/load.tcl
source $::env(PFS_FLOW)/slack.tcl
set start [clock seconds]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PFS_ECO_PATCH)

# start state
# every start cell's place is kept, to be compared after legalization
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "apply: [dict size $start_places] start cells"

# every net's pins, to find the nets that the patch touches
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}
set pins_before [net_pins]

# the database keeps the brackets of a flat name escaped, as the netlist writers and the
# extraction expect, so a new cell's name is escaped the same way
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc start_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "apply: no start net $name" }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a net's driver, or its port
proc driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} { return [centre [$driver getInst]] }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

# slack of the start nets that the patch taps
# a new gate that taps a net with little setup slack is placed at that net's driver, so that the
# net keeps a short branch
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set critical_ns 3.0
set critical [dict create]
foreach entry $eco_cells {
    foreach {pin source} [lindex $entry 2] {
        if {[lindex $source 0] ne "any"} continue
        foreach name [lindex $source 1] {
            if {[string match "1'b*" $name] || [dict exists $critical $name]} continue
            set driver [[start_net $name] getFirstOutput]
            if {$driver eq "NULL"} continue
            set pin_name [string cat [[$driver getInst] getName] / [[$driver getMTerm] getName]]
            set slack [get_property [get_pins $pin_name] slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $critical_ns} {
                dict set critical $name $slack
                puts [format "apply: %s has %.3f ns of setup slack" $name $slack]
            }
        }
    }
}

# new cells and nets
set new_cells {}
set patch_nets [dict create]
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "apply: no master $master_name" }
    set inst [odb::dbInst_create $block $master [db_name $name]]
    if {$inst eq "NULL"} { error "apply: cell $name exists already" }
    $inst setSourceType NETLIST
    lappend new_cells $inst
    foreach {pin source} $pins {
        if {[lindex $source 0] eq "net" && ![dict exists $patch_nets [lindex $source 1]]} {
            dict set patch_nets [lindex $source 1] [odb::dbNet_create $block [lindex $source 1]]
        }
    }
}
foreach entry $eco_reconnect {
    lassign $entry inst_name pin source
    if {[lindex $source 0] eq "net" && ![dict exists $patch_nets [lindex $source 1]]} {
        error "apply: $inst_name/$pin takes [lindex $source 1], which no new cell drives"
    }
}
puts "apply: [llength $new_cells] new cells, [dict size $patch_nets] new nets"

# places
# each new cell goes to the weighted mean of the cells that it connects to by a net of one copy.
# The drivers of its start inputs weigh most, then the new cells that drive it, then its loads, so
# that a start net that a new gate taps keeps a short branch, and the long wires fall on the new
# gates' own outputs, which have the cycle to themselves. Where a wanted function has several start
# copies, the one whose driver lies nearest is taken once the cells have a place, and the mean is
# taken again
proc is_output {entry pin} {
    set master [$::db findMaster [lindex $entry 1]]
    expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}
}

proc anchors {entry chosen} {
    lassign $entry name master_name pins
    set points {}
    foreach {pin source} $pins {
        lassign $source kind item
        switch $kind {
            net {
                foreach other $::eco_cells {
                    if {[lindex $other 0] eq $name} continue
                    foreach {other_pin other_source} [lindex $other 2] {
                        if {$other_source eq $source && [dict exists $::places [lindex $other 0]]} {
                            lappend points [dict get $::places [lindex $other 0]] [expr {[is_output $other $other_pin] ? 2 : 1}]
                        }
                    }
                }
                foreach reconnect $::eco_reconnect {
                    if {[lindex $reconnect 2] eq $source} {
                        lappend points [centre [$::block findInst [lindex $reconnect 0]]] 1
                    }
                }
            }
            any {
                set key "$name/$pin"
                if {[dict exists $chosen $key]} {
                    set place [driver_place [dict get $chosen $key]]
                } elseif {[llength $item] == 1} {
                    set place [driver_place [start_net [lindex $item 0]]]
                } else {
                    set place ""
                }
                if {$place ne ""} { lappend points $place 4 }
            }
        }
    }
    return $points
}

set places [dict create]
set chosen [dict create]
for {set round 0} {$round < 12} {incr round} {
    foreach entry $eco_cells {
        set points [anchors $entry $chosen]
        set tapped {}
        foreach {pin source} [lindex $entry 2] {
            if {[lindex $source 0] ne "any"} continue
            set key "[lindex $entry 0]/$pin"
            set names [expr {[dict exists $chosen $key] ? [list [[dict get $chosen $key] getName]] : [lindex $source 1]}]
            if {[llength $names] == 1 && [dict exists $critical [lindex $names 0]]} {
                lappend tapped [driver_place [start_net [lindex $names 0]]] 1
            }
        }
        if {[llength $tapped]} { set points $tapped }
        if {![llength $points]} continue
        set x 0
        set y 0
        set weights 0
        foreach {point weight} $points {
            set x [expr {$x + $weight * [lindex $point 0]}]
            set y [expr {$y + $weight * [lindex $point 1]}]
            incr weights $weight
        }
        dict set places [lindex $entry 0] [list [expr {$x / $weights}] [expr {$y / $weights}]]
    }
    if {$round == 5} {
        foreach entry $eco_cells {
            lassign $entry name master_name pins
            foreach {pin source} $pins {
                if {[lindex $source 0] ne "any"} continue
                set best ""
                foreach candidate [lindex $source 1] {
                    if {[string match "1'b*" $candidate]} continue
                    set net [start_net $candidate]
                    set place [driver_place $net]
                    if {$place eq ""} continue
                    set gap [distance $place [dict get $places $name]]
                    if {$best eq "" || $gap < $best_gap} {
                        set best $net
                        set best_gap $gap
                    }
                }
                if {$best eq ""} { error "apply: no start net serves $name/$pin" }
                dict set chosen "$name/$pin" $best
            }
        }
    }
}
foreach entry $eco_cells {
    if {![dict exists $places [lindex $entry 0]]} { error "apply: no place found for [lindex $entry 0]" }
}

# connections
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set inst [$block findInst [db_name $name]]
    foreach {pin source} $pins {
        lassign $source kind item
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "apply: $master_name has no pin $pin" }
        switch $kind {
            net { $iterm connect [dict get $patch_nets $item] }
            any { $iterm connect [dict get $chosen "$name/$pin"] }
            clock {}
            default { error "apply: $name/$pin: unknown source $source" }
        }
    }
}
foreach entry $eco_reconnect {
    lassign $entry inst_name pin source
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $patch_nets [lindex $source 1]]
    puts "apply: $inst_name/$pin moved from [$old getName] to [lindex $source 1]"
}

# clock
# a new flip-flop takes the clock leaf of the nearest start flip-flop whose clock comes from the
# same port through buffers alone, and so through no clock gate
# a clock pin's port, traced back through buffers and, where gates may be passed, clock gates
proc clock_root {net {through_gates 0}} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$through_gates && [regexp {__s?dlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {![regexp {__sdf} [[$inst getMaster] getName]]} continue
    lappend flops $inst [centre $inst]
}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    if {![dict exists $pins CLK]} continue
    set port [lindex [dict get $pins CLK] 1]
    set place [dict get $places $name]
    set best ""
    foreach {inst point} $flops {
        set gap [distance $point $place]
        if {$best ne "" && $gap >= $best_gap} continue
        set net [[$inst findITerm CLK] getNet]
        if {[clock_root $net] ne $port} continue
        set best $inst
        set best_gap $gap
    }
    if {$best eq ""} { error "apply: no start flip-flop on $port near $name" }
    set leaf [[$best findITerm CLK] getNet]
    [[$block findInst [db_name $name]] findITerm CLK] connect $leaf
    puts "apply: $name clocked from [$leaf getName], beside [$best getName]"
}

# scan
# a new flip-flop follows the nearest start scan flip-flop of its domain whose output feeds the next
# one's scan input directly, and takes over that input; it shares the neighbour's scan enable
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set inst [$block findInst [db_name $name]]
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} continue
    set place [dict get $places $name]
    set domain [clock_root [[$inst findITerm CLK] getNet] 1]
    set best ""
    foreach {candidate point} $flops {
        set gap [distance $point $place]
        if {$best ne "" && $gap >= $best_gap} continue
        if {[clock_root [[$candidate findITerm CLK] getNet] 1] ne $domain} continue
        set output [[$candidate findITerm Q] getNet]
        set next ""
        foreach iterm [$output getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { set next $iterm }
        }
        if {$next eq ""} continue
        set best $candidate
        set best_gap $gap
        set best_next $next
    }
    if {$best eq ""} { error "apply: no scan neighbour near $name" }
    $scan_in connect [[$best findITerm Q] getNet]
    $best_next disconnect
    $best_next connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
    puts "apply: $name stitched after [$best getName], before [[$best_next getInst] getName]"
}

# legalization
# start cells are locked, so that only the new cells take free sites, and every start cell's place
# is compared afterwards
proc legalize {} {
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_places [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} continue
        $inst setPlacementStatus [lindex [dict get $::start_places $name] 3]
    }
    check_placement -verbose
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_places $name]} continue
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange [dict get $::start_places $name] 0 2]} {
            lappend moved $name
        }
    }
    if {[llength $moved]} { error "apply: [llength $moved] start cells moved: [lrange $moved 0 9]" }
}

foreach inst $new_cells {
    lassign [dict get $places [string map {\\ {}} [$inst getName]]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
legalize

set micron [$block getDbUnitsPerMicron]
foreach inst $new_cells {
    set wanted [dict get $places [string map {\\ {}} [$inst getName]]]
    puts [format "apply: %s %s at %.2f %.2f, %.2f um from its mean" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [centre $inst] { expr {double($value) / $micron} }] \
        [expr {double([distance [centre $inst] $wanted]) / $micron}]]
}
global_connect

# repair of the new nets
# start cells and untouched start nets are kept from the repair, which then buffers only the new
# nets and the start nets that the patch touched
set touched_before_repair [dict create]
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set touched_before_repair $name 1 }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_before_repair [$net getName]]} { $net setDoNotTouch 1 }
}
# worst setup at ss and hold at ff through the new cells, on estimated parasitics
proc new_cell_slack {stage} {
    foreach {scene type} {func_slow max func_fast min} {
        set worst ""
        foreach inst $::new_cells {
            set output [$inst getFirstOutput]
            if {$output eq "NULL"} continue
            set pin [get_pins [string cat [$inst getName] / [[$output getMTerm] getName]]]
            foreach path [find_timing_paths -through $pin -path_delay $type -scenes $scene -group_path_count 1] {
                set slack [expr {[$path slack] * 1e9}]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
        }
        puts [format "apply: %s, new cells, %s %s slack %.3f ns" $stage $scene [expr {$type eq "max" ? "setup" : "hold"}] $worst]
    }
}

estimate_parasitics -placement
new_cell_slack "before repair"
set cells_before [llength [$block getInsts]]
repair_design
puts "apply: repair added [expr {[llength [$block getInsts]] - $cells_before}] buffers"
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} { $inst setDoNotTouch 0 }
    if {![dict exists $start_places [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} { lappend new_cells $inst }
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
legalize
global_connect
estimate_parasitics -placement
new_cell_slack "after repair"
report_scene_slack "apply: placed"

# touched nets
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { lappend touched $name }
}
set file [open $::env(PFS_RESULTS)/eco_nets.txt w]
puts $file [join $touched \n]
close $file
puts "apply: [llength $touched] nets touched"
set file [open $::env(PFS_RESULTS)/eco_cells.txt w]
puts $file [join [lmap inst $new_cells { $inst getName }] \n]
close $file

write_db $::env(PFS_RESULTS)/eco_placed.odb
puts "apply: done in [expr {[clock seconds] - $start}] s"
