# clock units
# the tree builder's own clustering gave the gates with widely spread flip-flops trees of their
# own, reached them early or late by placement, and left the macros' gates driving a long wire
# to a pin on the far edge of the macro. Before the tree is built, every sink of a port's net is
# therefore made a unit of the same kind: a copy of a clock gate or a clock buffer, each driving
# at most unit_sinks flip-flops within unit_span, and a macro's gate gets a clock buffer half
# way to its pin. The tree builder then builds only the two ports' nets, down to the units.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set unit_sinks 32
set unit_span 200
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set unit_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set macro_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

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

# halves of equal count across the longer side, down to groups of at most unit_sinks within unit_span
proc units_of {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $::unit_sinks && $width + $height <= $::unit_span} { return [list $items] }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [units_of [lrange $sorted 0 [expr {$half - 1}]]] [units_of [lrange $sorted $half end]]
}

proc place_inst {inst x y} {
    $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc move_sinks {items net} {
    foreach item $items {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
    }
}

foreach clock {sclk hclk} {
    set port_net [$block findNet $clock]
    set flops {}
    set copies 0
    set macro_gates 0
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
            set buffer [odb::dbInst_create $block $macro_buffer "clock_${clock}_macro_[incr macro_gates]"]
            place_inst $buffer {*}[mean_place [list [list {} {*}[pin_place [$inst findITerm GCLK]]] [lindex $sinks 0]]]
            [$inst findITerm GCLK] disconnect
            set net [new_net "[$output getName]_gated"]
            [$inst findITerm GCLK] connect $net
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            continue
        }

        # other gates split by place, each copy at the mean place of its flip-flops
        set index 0
        foreach group [units_of $sinks] {
            if {$index} {
                set copy [odb::dbInst_create $block $gate_master "[$inst getName]_copy$index"]
                foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
                set net [new_net "[$output getName]_copy$index"]
                [$copy findITerm GCLK] connect $net
                move_sinks $group $net
                incr copies
            } else {
                set copy $inst
            }
            place_inst $copy {*}[mean_place $group]
            incr index
        }
    }

    # ungated flip-flops behind a buffer each group, one stage down as the gated ones are
    set groups 0
    foreach group [units_of $flops] {
        set buffer [odb::dbInst_create $block $unit_buffer "clock_${clock}_unit_[incr groups]"]
        place_inst $buffer {*}[mean_place $group]
        set net [new_net "[$buffer getName]_net"]
        [$buffer findITerm X] connect $net
        move_sinks $group $net
        [$buffer findITerm A] connect $port_net
    }
    puts "clock units: $clock, [llength $flops] ungated flip-flops in $groups groups, $copies gate copies, $macro_gates macro gates"
}
global_connect
