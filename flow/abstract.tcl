# abstract view
# the obstructions follow the L, so the notch stays free for the front-end block, and met4
# leaves out the two bands, where the chip's control bus crosses the block
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
proc um {value} { format %.3f [expr {double($value) / $::micron}] }
proc rect {x0 y0 x1 y1} { return "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;" }

# outline
# the die is an L whose notch takes the lower-left corner; its inner corner is the one vertex
# that lies off the bounding box
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
set corners [[$block getDieAreaPolygon] getPoints]
set inner {}
foreach point $corners {
    lassign $point x y
    if {$x ni [list $die_x0 $die_x1] && $y ni [list $die_y0 $die_y1]} { lappend inner $x $y }
}
if {[llength $corners] != 6 || [llength $inner] != 2} { error "abstract: the die is not an L" }
lassign $inner inner_x inner_y
set lower_arm [list $inner_x $die_y0 $die_x1 $inner_y]
set upper_arm [list $die_x0 $inner_y $die_x1 $die_y1]
set margin [expr {[[$block getCoreArea] xMin] - $die_x0}]

# bands
set met4 [$tech findLayer met4]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4 && [$box yMin] == $inner_y && [$box yMax] == $die_y1} {
        lappend bands [list [$box xMin] [$box xMax]]
    }
}
if {[llength $bands] != 2} { error "abstract: [llength $bands] bands found, 2 expected" }
set bands [lsort -integer -index 0 $bands]

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# area of the region less the holes, as rectangles
# the region is cut into slabs at every edge, each slab keeps the runs that no hole covers,
# and runs of equal extent in neighbouring slabs are joined again
proc subtract {region holes} {
    set edges {}
    foreach box [concat $region $holes] { lappend edges [lindex $box 1] [lindex $box 3] }
    set edges [lsort -integer -unique $edges]
    set open [dict create]
    set result {}
    foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
        set runs {}
        foreach box $region {
            lassign $box x0 by0 x1 by1
            if {$by0 <= $y0 && $by1 >= $y1} { lappend runs [list $x0 $x1] }
        }
        foreach box $holes {
            lassign $box hx0 hy0 hx1 hy1
            if {$hy0 >= $y1 || $hy1 <= $y0} { continue }
            set kept {}
            foreach run $runs {
                lassign $run x0 x1
                if {$hx0 > $x0} { lappend kept [list $x0 [expr {min($x1, $hx0)}]] }
                if {$hx1 < $x1} { lappend kept [list [expr {max($x0, $hx1)}] $x1] }
            }
            set runs $kept
        }
        set next [dict create]
        foreach run $runs {
            set start [expr {[dict exists $open $run] ? [dict get $open $run] : $y0}]
            dict set next $run $start
        }
        dict for {run start} $open {
            if {![dict exists $next $run]} { lappend result [list [lindex $run 0] $start [lindex $run 1] $y0] }
        }
        set open $next
    }
    dict for {run start} $open { lappend result [list [lindex $run 0] $start [lindex $run 1] [lindex $edges end]] }
    return [lsort -integer -index 1 [lsort -integer -index 0 $result]]
}

set lef [open $::env(PFS_HANDOFF)/pfs.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO pfs"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN pfs 0 0 ;"
puts $lef "  SIZE [um [expr {$die_x1 - $die_x0}]] BY [um [expr {$die_y1 - $die_y0}]] ;"

# antenna areas of the cells' pins
set antenna [dict create]
proc antenna_area {key} {
    expr {[dict exists $::antenna $key] ? [dict get $::antenna $key] : 0.0}
}
set cell_lef [open $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach line [split [read $cell_lef] "\n"] {
    if {[regexp {^MACRO (\S+)} $line -> master]} { continue }
    if {[regexp {^\s+PIN (\S+)} $line -> pin]} { continue }
    if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
        dict set antenna $master/$pin/$kind [expr {[antenna_area $master/$pin/$kind] + $area}]
    }
}
close $cell_lef

# pins
# a signal pin carries the gate area of the cells that its net reaches and the diffusion area
# of its driver, so that the chip's antenna check sees them
set notch [list $die_x0 $die_y0 $inner_x $inner_y]
set openings [dict create]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    switch [$bterm getSigType] {
        POWER { set use POWER }
        GROUND { set use GROUND }
        default { set use [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}] }
    }
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    if {!$supply && $net ne "NULL"} {
        set gate 0.0
        set diffusion 0.0
        foreach iterm [$net getITerms] {
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            set gate [expr {$gate + [antenna_area $key/GATE]}]
            set diffusion [expr {$diffusion + [antenna_area $key/DIFF]}]
        }
        if {$gate > 0} { puts $lef [format "    ANTENNAGATEAREA %.4f ;" $gate] }
        if {$diffusion > 0} { puts $lef [format "    ANTENNADIFFAREA %.4f ;" $diffusion] }
    }
    set shapes 0
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$supply && [$layer getName] ne "met5"} { error "abstract: supply pin $name on [$layer getName]" }
            if {[overlaps $shape $notch]} { error "abstract: pin $name enters the notch" }
            if {$layer eq $met4} {
                foreach band $bands {
                    if {[overlaps $shape [list [lindex $band 0] $inner_y [lindex $band 1] $die_y1]]} {
                        error "abstract: pin $name enters a band"
                    }
                }
            }
            puts $lef "      LAYER [$layer getName] ;"
            puts $lef [rect {*}$shape]
            incr shapes

            # opening in the obstruction
            # a strap whose end lies within the core's margin of an edge is opened on to that edge,
            # so that the chip's own straps can be drawn in to meet it
            lassign $shape x0 y0 x1 y1
            set spacing [$layer getSpacing]
            set left_edge [expr {$y0 < $inner_y ? $inner_x : $die_x0}]
            if {$supply && $x0 - $left_edge <= $margin} { set x0 $left_edge }
            if {$supply && $die_x1 - $x1 <= $margin} { set x1 $die_x1 }
            dict lappend openings [$layer getName] [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
        }
        puts $lef "    END"
    }
    if {!$shapes} { error "abstract: pin $name has no shape" }
    puts $lef "  END $name"
}

# obstructions
# every layer is closed over the L but for its pins and their spacing, and met4 over the bands too
puts $lef "  OBS"
set upper_met4 {}
set left $die_x0
foreach band $bands {
    lappend upper_met4 [list $left $inner_y [lindex $band 0] $die_y1]
    set left [lindex $band 1]
}
lappend upper_met4 [list $left $inner_y $die_x1 $die_y1]
foreach layer {li1 met1 met2 met3 met4 met5} {
    set region [expr {$layer eq "met4" ? [concat [list $lower_arm] $upper_met4] : [list $lower_arm $upper_arm]}]
    set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
    puts $lef "    LAYER $layer ;"
    foreach box [subtract $region $holes] { puts $lef [rect {*}$box] }
}
puts $lef "  END"
puts $lef "END pfs"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "abstract: L with its inner corner at ([um $inner_x] [um $inner_y]), bands [lmap band $bands { lmap x $band { um $x } }]"
