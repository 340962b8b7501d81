# clock units
# the tree builder's own clustering gave the gates with widely spread flip-flops trees of their
# own, reached them early or late by placement, and left the macros' gates driving a long wire
# to a pin on the far edge of the macro. Before the tree is built, every sink of a port's net is
# therefore made a unit of the same two stages: a copy of a clock gate or a clkbuf_16 head for
# at most unit_sinks flip-flops within unit_span, then clkbuf_16 drivers for at most
# driver_sinks within driver_span each, which hold the clock slew at the flip-flops. A macro's
# gate gets a clkbuf_16 beside it to drive the long wire to the pin. The tree builder then
# builds only the two ports' nets, down to the units.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set unit_sinks 64
set unit_span 250
set driver_sinks 24
set driver_span 150
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc pin_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc mean_place {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 2 }]] / $count}]
    list $x $y
}

# halves of equal count across the longer side, down to groups of at most count within span
proc groups_of {items count span} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $count && $width + $height <= $span} { return [list $items] }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [groups_of [lrange $sorted 0 [expr {$half - 1}]] $count $span] [groups_of [lrange $sorted $half end] $count $span]
}

# the reserved met4 bands
# a unit's input is on a clock trunk, which may run on met3 and met4 only, and under a band
# it has met3 alone; units that stood in or beside a band left clock-rule exceptions that
# the trunk reroute could not clear, so each unit stands at least band_margin clear of them
source [file join [file dirname [info script]] clock_trunks.tcl]
set band_margin 10.0
set band_spans [lmap band [clock_trunks::bands $block] { list [expr {[lindex $band 0] / double($micron) - $band_margin}] \
    [expr {[lindex $band 2] / double($micron) + $band_margin}] }]

proc place_inst {inst x y} {
    foreach span $::band_spans {
        lassign $span x0 x1
        if {$x > $x0 && $x < $x1} { set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}] }
    }
    $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# clkbuf_16 drivers at the mean place of their sinks, between a unit's first stage and them
proc add_drivers {clock stage_pin items} {
    foreach group [groups_of $items $::driver_sinks $::driver_span] {
        set driver [odb::dbInst_create $::block $::clock_buffer "clock_${clock}_driver_[incr ::drivers]"]
        place_inst $driver {*}[mean_place $group]
        set net [new_net "[$driver getName]_net"]
        [$driver findITerm X] connect $net
        move_sinks $group $net
        [$driver findITerm A] connect [$stage_pin getNet]
    }
}

proc move_sinks {items net} {
    foreach item $items {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
    }
}

set drivers 0
foreach clock {sclk hclk} {
    set port_net [$block findNet $clock]
    set flops {}
    set copies 0
    set macro_gates 0
    set first_driver $drivers
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
            lappend flops [list $iterm {*}[pin_place $iterm]]
            continue
        }
        set output [[$inst findITerm GCLK] getNet]
        set sinks [lmap sink [$output getITerms] { expr {[$sink isInputSignal] ? [list $sink {*}[pin_place $sink]] : [continue]} }]
        if {![llength $sinks]} continue
        $inst swapMaster $gate_master

        # a macro's gate stays where the placer put it, among the logic of its enable
        if {[[[[lindex $sinks 0 0] getInst] getMaster] isBlock]} {
            set buffer [odb::dbInst_create $block $clock_buffer "clock_${clock}_macro_[incr macro_gates]"]
            place_inst $buffer {*}[pin_place [$inst findITerm GCLK]]
            [$inst findITerm GCLK] disconnect
            set net [new_net "[$output getName]_gated"]
            [$inst findITerm GCLK] connect $net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            continue
        }

        # other gates split by place, each copy at the mean place of its flip-flops
        set index 0
        foreach group [groups_of $sinks $unit_sinks $unit_span] {
            if {$index} {
                set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
                foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
                [$copy findITerm GCLK] connect [new_net "[$output getName]_copy$index"]
                incr copies
            } else {
                set copy $inst
            }
            place_inst $copy {*}[mean_place $group]
            add_drivers $clock [$copy findITerm GCLK] $group
            incr index
        }
    }

    # ungated flip-flops the same way behind a head
    set groups 0
    foreach group [groups_of $flops $unit_sinks $unit_span] {
        set head [odb::dbInst_create $block $clock_buffer "clock_${clock}_head_[incr groups]"]
        place_inst $head {*}[mean_place $group]
        [$head findITerm A] connect $port_net
        [$head findITerm X] connect [new_net "[$head getName]_net"]
        add_drivers $clock [$head findITerm X] $group
    }
    puts "clock units: $clock, [llength $flops] ungated flip-flops in $groups groups, $copies gate copies, $macro_gates macro gates, [expr {$drivers - $first_driver}] drivers"
}
global_connect
