# spare cells
# groups of spare gates, each with a tie cell of its own, stand on a grid over the logic, so that
# a fault found after tape-out can be mended in the metal layers alone. They are placed fixed
# once the logic has its place, so that repair, legalization and the tree build around them.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] spare_mix.tcl]

# the longest distance from a logic cell to the centre of the nearest group is the reach of
# spare_mix.tcl; groups are spread to cover every cell within 15 um less, which leaves room for the
# cells that repair, legalization and the clock tree add or move later, and a grid point takes
# a window within half that distance
set reach $spare_reach
set cover [expr {round(($reach - 15.0) * $micron)}]
set pitch [expr {2 * $cover}]
set search [expr {$cover / 2}]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window [expr {72 * $site_width}]
set group_rows 3

# rows and what already stands in them
# each row keeps its segments and the intervals taken by fixed cells and hard blockages, and
# apart from them those of the soft blockages, which keep strips and boxes free for routing
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set first_row [tcl::mathfunc::min {*}[dict keys $segments]]
set taken [dict create]
set soft [dict create]
proc take {y0 y1 x0 x1 {kind taken}} {
    set y [expr {$::first_row + max(0, ($y0 - $::first_row + $::row_height - 1) / $::row_height) * $::row_height}]
    for {} {$y < $y1} {incr y $::row_height} {
        if {[dict exists $::segments $y]} { dict lappend ::$kind $y [list $x0 $x1] }
    }
}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [expr {[$box yMin] - $row_height + 1}] [$box yMax] [$box xMin] [$box xMax] [expr {[$blockage isSoft] ? "soft" : "taken"}]
}

# logic cells, binned at the cover distance
# tie cells are left out, since a tied pin is mended on the tie cell's other output, and so are the
# buffers and inverters that the layout adds, which carry a net and no logic and are known by a
# name that the synthesized netlist does not use. Global placement leaves some cells over a macro
# or its halo, which legalization then moves out, so such a cell counts at the nearest edge of the
# hard blockage it lies in.
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc outside {box} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keepout $::hard {
        lassign $keepout x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
    }
    list $x $y
}

set repeater_master {__(clk)?(buf|bufbuf|bufinv|inv|invlp|dlygate|dlymetal|dlybuf)[0-9a-z]*_[0-9]+$}
set synthesized_name {^_[0-9]+_$|[.$]}
set logic {}
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master getType] ne "CORE"} continue
    if {![dict exists $masters $master]} {
        dict set masters $master 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { dict set masters $master 1 }
        }
    }
    if {![dict get $masters $master]} continue
    if {![regexp $synthesized_name [$inst getName]] && [regexp $repeater_master [$master getName]]} continue
    lappend logic [list {*}[outside [$inst getBBox]] [$inst getName]]
}
if {![llength $logic]} { error "spares: no logic cell placed" }

# soft blockages
# legalization and repair move cells into the strips and boxes that global placement keeps free,
# as into gap 1-2 beside row 2, so the rows inside each soft blockage count as logic at points
# 20 um apart, every eighth row
set step [expr {round(20.0 * $micron)}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    dict for {y row_segments} $segments {
        if {($y - $first_row) % (8 * $row_height) || $y < [$box yMin] || $y + $row_height > [$box yMax]} continue
        foreach segment $row_segments {
            lassign $segment x0 x1
            set x0 [expr {max($x0, [$box xMin])}]
            set x1 [expr {min($x1, [$box xMax])}]
            for {set x [expr {$x0 + min($step, $x1 - $x0) / 2}]} {$x < $x1} {incr x $step} {
                lappend logic [list $x [expr {$y + $row_height / 2}] soft]
            }
        }
    }
}

proc bin_key {x y} { list [expr {$x / $::cover}] [expr {$y / $::cover}] }

proc near {bins x y} {
    lassign [bin_key $x $y] bx by
    set found {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {[dict exists $bins $key]} { lappend found {*}[dict get $bins $key] }
        }
    }
    return $found
}

set logic_bins [dict create]
foreach cell $logic { dict lappend logic_bins [bin_key {*}[lrange $cell 0 1]] $cell }

# logic area in each row, in slices of ten sites
set slice [expr {10 * $site_width}]
set crowd [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    set row_y [expr {$first_row + round(double([$box yMin] - $first_row) / $row_height) * $row_height}]
    set area [expr {double([$box dx]) * [$box dy] / $micron / $micron}]
    dict incr crowd [list $row_y [expr {([$box xMin] + [$box xMax]) / 2 / $slice}]] [expr {round($area)}]
}

proc crowding {x0 y} {
    set sum 0
    for {set row 0} {$row < $::group_rows} {incr row} {
        set row_y [expr {$y + $row * $::row_height}]
        for {set index [expr {$x0 / $::slice}]} {$index <= ($x0 + $::window) / $::slice} {incr index} {
            set key [list $row_y $index]
            if {[dict exists $::crowd $key]} { incr sum [dict get $::crowd $key] }
        }
    }
    return $sum
}

# free intervals of a row inside a window
proc free_in {y x0 x1 soft_free} {
    set free {}
    foreach segment [dict get $::segments $y] {
        lassign $segment s0 s1
        set a [expr {max($x0, $s0)}]
        set b [expr {min($x1, $s1)}]
        if {$a < $b} { lappend free [list $a $b $s0] }
    }
    set used [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    if {!$soft_free && [dict exists $::soft $y]} { lappend used {*}[dict get $::soft $y] }
    foreach interval $used {
        lassign $interval u0 u1
        if {$u1 <= $x0 || $u0 >= $x1} continue
        set next {}
        foreach piece $free {
            lassign $piece a b origin
            if {$u1 <= $a || $u0 >= $b} { lappend next $piece; continue }
            if {$u0 > $a} { lappend next [list $a $u0 $origin] }
            if {$u1 < $b} { lappend next [list $u1 $b $origin] }
        }
        set free $next
    }
    return $free
}

# a group packed into a window of consecutive rows, biggest cells first; the tie cell and the
# flop keep one free site on each side, as their padding asks
proc pack_group {x0 y soft_free} {
    set x1 [expr {$x0 + $::window}]
    set pending {}
    foreach {name master count} $::spare_mix {
        set width [[$::db findMaster $master] getWidth]
        set pad [expr {$name in {conb sdfrtp} ? $::site_width : 0}]
        for {set index 0} {$index < $count} {incr index} { lappend pending [list $name $index $master $width $pad] }
    }
    set placed {}
    for {set row 0} {$row < $::group_rows && [llength $pending]} {incr row} {
        set row_y [expr {$y + $row * $::row_height}]
        if {![dict exists $::segments $row_y]} break
        set free [free_in $row_y $x0 $x1 $soft_free]
        set left {}
        foreach cell $pending {
            lassign $cell name index master width pad
            set fitted 0
            for {set i 0} {$i < [llength $free]} {incr i} {
                lassign [lindex $free $i] a b origin
                set start [expr {$origin + (($a - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
                if {$start + $width + 2 * $pad > $b} continue
                set orient [lindex [lsearch -inline -index 0 [dict get $::segments $row_y] $origin] 2]
                lappend placed [list $name $index $master [expr {$start + $pad}] $row_y $orient $width $pad]
                lset free $i [list [expr {$start + $width + 2 * $pad}] $b $origin]
                set fitted 1
                break
            }
            if {!$fitted} { lappend left $cell }
        }
        set pending $left
    }
    if {[llength $pending]} { return {} }
    return $placed
}

# a legal window within a distance of a point
# windows are tried from the cheapest, where a micron from the point weighs as much as a square
# micron of logic that legalization would have to move out of the window
proc fit_group {x y limit {soft_free 0}} {
    set candidates {}
    dict for {row_y -} $::segments {
        set dy [expr {abs($row_y - $y)}]
        if {$dy <= $limit} { lappend candidates [list $dy $row_y] }
    }
    set steps {}
    foreach candidate $candidates {
        lassign $candidate dy row_y
        for {set dx 0} {$dx <= $limit - $dy} {incr dx $::slice} {
            foreach x0 [lsort -unique [list [expr {$x - $::window / 2 + $dx}] [expr {$x - $::window / 2 - $dx}]]] {
                lappend steps [list [expr {double($dx + $dy) / $::micron + [crowding $x0 $row_y]}] $x0 $row_y]
            }
        }
    }
    foreach step [lsort -real -index 0 $steps] {
        lassign $step - x0 row_y
        set placed [pack_group $x0 $row_y $soft_free]
        if {[llength $placed]} { return $placed }
    }
    return {}
}

set groups {}
set centres [dict create]
proc add_group {placed} {
    set xs {}
    set ys {}
    foreach cell $placed {
        lassign $cell name index master x y orient width pad
        lappend xs $x [expr {$x + $width}]
        lappend ys $y [expr {$y + $::row_height}]
        dict lappend ::taken $y [list [expr {$x - $pad}] [expr {$x + $width + $pad}]]
    }
    set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    lappend ::groups [list $centre $placed]
    dict lappend ::centres [bin_key {*}$centre] $centre
}

proc covered {x y} {
    foreach centre [near $::centres $x $y] {
        lassign $centre cx cy
        if {abs($cx - $x) + abs($cy - $y) <= $::cover} { return 1 }
    }
    return 0
}

# grid
# a centred square lattice, whose points lie at most half its pitch from any place; a point
# that has no logic cell within the cover distance gets no group
set core [$block getCoreArea]
for {set j 0} {[$core yMin] + $j * $pitch / 2 <= [$core yMax]} {incr j} {
    set y [expr {[$core yMin] + $j * $pitch / 2}]
    for {set x [expr {[$core xMin] + ($j % 2) * $pitch / 2}]} {$x <= [$core xMax]} {incr x $pitch} {
        set wanted 0
        foreach cell [near $logic_bins $x $y] {
            lassign $cell cx cy
            if {abs($cx - $x) + abs($cy - $y) <= $cover} { set wanted 1; break }
        }
        if {!$wanted} continue
        set placed [fit_group $x $y $search]
        if {[llength $placed]} { add_group $placed }
    }
}
set grid_groups [llength $groups]

# cells the grid leaves uncovered
# a cell inside a soft blockage gets a group inside it, since groups moved out of gap 1-2 beside
# row 2 crowded the strip at the inner corner, where the root of the sclk tree stands. Elsewhere,
# where a lattice point had no room, as beside macros and in narrow gaps, a group is added at the
# middle of the uncovered cells around the first one left, or failing that near that cell, and
# inside a soft blockage only where no free row lies near.
proc in_soft {x y} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage isSoft] && $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

foreach cell $logic {
    lassign $cell x y name
    if {[covered $x $y]} continue
    set around {}
    foreach other [near $logic_bins $x $y] {
        lassign $other ox oy
        if {abs($ox - $x) + abs($oy - $y) <= $cover && ![covered $ox $oy]} { lappend around $other }
    }
    set mid_x [expr {[tcl::mathop::+ {*}[lmap other $around { lindex $other 0 }]] / [llength $around]}]
    set mid_y [expr {[tcl::mathop::+ {*}[lmap other $around { lindex $other 1 }]] / [llength $around]}]
    set placed [fit_group $mid_x $mid_y $search [in_soft $x $y]]
    if {[llength $placed]} { add_group $placed }
    if {![covered $x $y]} {
        set placed [fit_group $x $y $cover]
        if {[llength $placed]} { add_group $placed }
    }
    if {![covered $x $y]} {
        set placed [fit_group $x $y $search 1]
        if {[llength $placed]} { add_group $placed }
    }
    if {![covered $x $y]} {
        error "spares: no room for a group within [expr {double($cover) / $micron}] um of $name at ($x $y)"
    }
}

# instances
# each group's inputs hang on its own tie cell; the combinational spares, the tie cell and its nets
# are kept from repair, and the flop is left free because the tree builder stops at a dont_touch flop
set number 0
set cells 0
foreach group [lsort -integer -index {0 1} [lsort -integer -index {0 0} $groups]] {
    lassign $group centre placed
    set prefix spare_g$number
    foreach cell $placed {
        lassign $cell name index master x y orient
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${name}_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$name eq "conb"} { set tie $inst }
        incr cells
    }
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    foreach inst [lmap cell $placed { $block findInst ${prefix}_[lindex $cell 0]_[lindex $cell 1] }] {
        if {$inst eq $tie} continue
        if {[lindex [split [$inst getName] _] 2] in $spare_open} { $inst setDoNotTouch 1; continue }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect $low
        }
        if {![regexp {__s?df} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr number
}
global_connect
puts "spares: $number groups of [expr {$cells / $number}] cells, $cells cells, $grid_groups on the grid\
 and [expr {$number - $grid_groups}] added, every logic cell within [expr {double($cover) / $micron}] um of a group"
