source [file join [file dirname [info script]] .. flow spare_mix.tcl]
set reach $spare_reach
set list_limit [expr {[info exists ::env(PFS_SPARE_LIST)] ? $::env(PFS_SPARE_LIST) : 10}]

proc unreadable {reason} {
    puts "spare reach: cannot check, $reason"
    exit 2
}

if {![info exists ::env(PFS_SPARE_DB)] || ![file readable $::env(PFS_SPARE_DB)]} {
    unreadable "no database at '[expr {[info exists ::env(PFS_SPARE_DB)] ? $::env(PFS_SPARE_DB) : {}}]'"
}
if {[catch {read_db $::env(PFS_SPARE_DB)} message]} { unreadable $message }
if {[info exists ::env(PFS_SPARE_CASE)] && $::env(PFS_SPARE_CASE) ne ""} {
    source $::env(PFS_SPARE_CASE)
}

set block [ord::get_db_block]
if {$block eq "NULL"} { unreadable "the database holds no block" }

# spares that a metal-only ECO has used, one instance a line
# a used spare keeps its master and place, but its pins have left the tie nets
set used {}
if {[info exists ::env(PFS_SPARE_USED)] && $::env(PFS_SPARE_USED) ne ""} {
    if {[catch {open $::env(PFS_SPARE_USED)} channel]} { unreadable "no list of used spares at '$::env(PFS_SPARE_USED)'" }
    set used [regexp -all -inline {\S+} [read $channel]]
    close $channel
    if {![llength $used]} { unreadable "the list of used spares '$::env(PFS_SPARE_USED)' is empty" }
}
set micron [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    puts [format "%-8s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { format %.1f [expr {double($value) / $::micron}] }

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare groups by name
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} { dict lappend groups $number $inst }
}
if {![dict size $groups]} {
    puts "spare reach: FAIL, no spare cell found"
    exit 1
}

# each group complete, unchanged and tied off
# the groups are numbered from 0 without a gap, every spare keeps its master and fixed place, every
# input is on its own group's low tie net, the diode is open and every output is open; the
# combinational spares, the diode and the tie cell are dont_touch, the flop not
set faults {}
set spare_cells 0
set centres {}
for {set number 0} {$number < [tcl::mathfunc::max {*}[dict keys $groups]]} {incr number} {
    if {![dict exists $groups $number]} { lappend faults "group $number missing" }
}
dict for {number members} $groups {
    set prefix spare_g$number
    set expected [dict create]
    foreach {name master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} { dict set expected ${prefix}_${name}_$index $master }
    }
    set found [dict create]
    foreach inst $members { dict set found [$inst getName] $inst }
    foreach name [dict keys $expected] {
        if {![dict exists $found $name]} { lappend faults "$name missing" }
    }
    foreach name [dict keys $found] {
        if {![dict exists $expected $name]} { lappend faults "$name not of the group's mix" }
    }
    set tie [expr {[dict exists $found ${prefix}_conb_0] ? [dict get $found ${prefix}_conb_0] : "NULL"}]
    set low [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm LO] getNet]}]
    set high [expr {$tie eq "NULL" ? "NULL" : [[$tie findITerm HI] getNet]}]
    set boxes {}
    dict for {name inst} $found {
        incr spare_cells
        set master [[$inst getMaster] getName]
        if {[dict exists $expected $name] && $master ne [dict get $expected $name]} { lappend faults "$name is $master" }
        if {![$inst isFixed]} { lappend faults "$name is [$inst getPlacementStatus], not fixed" }
        set flop [regexp {__s?df} $master]
        if {[$inst isDoNotTouch] == $flop} { lappend faults "$name [expr {$flop ? {is} : {is not}}] dont_touch" }
        if {$name in $used} {
            set moved 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && $net ne $low && $net ne $high} { incr moved }
            }
            if {!$moved} { lappend faults "$name listed as used, but every input is on a tie net" }
            lappend boxes [$inst getBBox]
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {$inst eq $tie} {
                if {$net eq "NULL" || [$net getName] ne "${prefix}_[string tolower $pin]"} { lappend faults "$name/$pin not on ${prefix}_[string tolower $pin]" }
            } elseif {[lindex [split $name _] 2] in $::spare_open} {
                if {$net ne "NULL"} { lappend faults "$name/$pin is on [$net getName], not open" }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL" || $net ne $low} { lappend faults "$name/$pin not tied to its group's low tie net" }
            } elseif {$net ne "NULL"} {
                lappend faults "$name/$pin drives [$net getName]"
            }
        }
        lappend boxes [$inst getBBox]
    }
    foreach net [list $low $high] {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[dict exists $found [[$iterm getInst] getName]]} continue
            lappend faults "[$net getName] reaches [[$iterm getInst] getName]"
        }
        if {[llength [$net getBTerms]]} { lappend faults "[$net getName] reaches a port" }
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $number]
}
foreach name $used {
    if {![regexp {^spare_g([0-9]+)_} $name -> number] || $name ni [lmap inst [dict get $groups $number] { $inst getName }]} {
        lappend faults "$name listed as used, but no such spare"
    }
}
set group_size [tcl::mathop::+ {*}[lmap {name master count} $spare_mix { set count }]]
verdict groups [expr {![llength $faults]}] "[dict size $groups] groups, $spare_cells spare cells ($group_size in a group),\
 [llength $used] used, [llength $faults] faults[expr {[llength $faults] ? ": " : ""}][join [lrange $faults 0 [expr {$list_limit - 1}]] {, }]"

# reach over the logic
# every placed cell that computes counts, and not the fill, tap and antenna cells, nor the tie
# cells, since a tied pin is mended on the tie cell's other output, nor the buffers and inverters
# that the layout adds (repair, hold, antenna and clock tree), which carry a net and no logic and
# are known by a name that the synthesized netlist does not use; distance is taken between cell
# centres and the centre of each group's outline, in x plus y
set repeater_master {__(clk)?(buf|bufbuf|bufinv|inv|invlp|dlygate|dlymetal|dlybuf)[0-9a-z]*_[0-9]+$}
set synthesized_name {^_[0-9]+_$|[.$]}
proc has_inputs {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { return 1 }
    }
    return 0
}
set bin [expr {round($reach * $micron)}]
set bins [dict create]
foreach entry $centres {
    lassign $entry x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $entry
}
set cells 0
set repeaters 0
set far_repeaters 0
set masters [dict create]
set far {}
set worst {-1 "" ""}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
    if {![dict exists $masters $master]} { dict set masters $master [has_inputs $master] }
    if {![dict get $masters $master]} continue
    set repeater [expr {![regexp $synthesized_name [$inst getName]] && [regexp $repeater_master [$master getName]]}]
    if {$repeater} { incr repeaters } else { incr cells }
    lassign [centre [$inst getBBox]] x y
    set candidates {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$x / $bin + $dx}] [expr {$y / $bin + $dy}]]
            if {[dict exists $bins $key]} { lappend candidates {*}[dict get $bins $key] }
        }
    }
    set best ""
    foreach pass {near all} {
        foreach entry $candidates {
            lassign $entry cx cy number
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $number] }
        }
        if {$best ne "" && [lindex $best 0] <= $bin} break
        set candidates $centres
    }
    lassign $best distance number
    if {$repeater} {
        if {$distance > $bin} { incr far_repeaters }
        continue
    }
    if {$distance > [lindex $worst 0]} { set worst [list $distance [$inst getName] $number] }
    if {$distance > $bin} { lappend far [list $distance [$inst getName] $number $x $y] }
}
if {!$cells} { unreadable "no placed logic cell" }
lassign $worst distance name number
puts "logic cells: $cells, worst distance [um $distance] um from $name to group $number (reach $reach um)"
puts "buffers and inverters of the layout, not counted: $repeaters, $far_repeaters of them beyond the reach"
puts "beyond the reach: [llength $far] cells"
foreach entry [lrange [lsort -integer -decreasing -index 0 $far] 0 [expr {$list_limit - 1}]] {
    lassign $entry far_distance far_name far_number x y
    puts "    $far_name at ([um $x] [um $y]), [um $far_distance] um from group $far_number"
}
if {[llength $far] > $list_limit} { puts "    ... [expr {[llength $far] - $list_limit}] more" }
verdict reach [expr {![llength $far]}] "[llength $far] of $cells logic cells farther than $reach um from a group, worst [um $distance] um"

if {$failures} {
    puts "spare reach: $failures failed"
    exit 1
}
puts "spare reach: all pass"
