# macro field
# a column holds one Stokes pair, so the lane index comes before the half in every macro's name
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} { error "macros: [llength $macros] found, 8 expected" }

set sram [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set sram_width [expr {double([$sram getWidth]) / $micron}]
set sram_height [expr {double([$sram getHeight]) / $micron}]
set halo 5.0

# rows
# top edges sit 1.5 um above a line of the 6.9 um grid, where the router reaches the
# top-edge pins; a strip of at least 14 um of tapped rows stays above row 1 and below row 2
set strip 22.0
set row1_top [expr {6.9 * floor(($die_height - $margin_y - $strip - 1.5) / 6.9) + 1.5}]
set row1_y [expr {$row1_top - $sram_height}]
set row2_top [expr {6.9 * ceil(($half_height + $margin_y + $strip + $sram_height - 1.5) / 6.9) + 1.5}]
set row2_y [expr {$row2_top - $sram_height}]
set channel [expr {$row1_y - $row2_top}]

# columns
# gaps in sites, weighted: left edge, shared side-pin gap 0/1, band gap 1/2, shared side-pin gap 2/3, right edge
set free_sites [expr {floor(($die_width - 2 * $margin_x - 4 * $sram_width) / 0.46)}]
set weights {1.0 3.0 2.0 3.0 1.5}
set weight_sum [tcl::mathop::+ {*}$weights]
set gaps [lmap weight $weights { expr {0.46 * floor($free_sites * $weight / $weight_sum)} }]
set column_x {}
set x $margin_x
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$x + [lindex $gaps $column]}]
    lappend column_x $x
    set x [expr {$x + $sram_width}]
}

# orientations
# columns 0 and 2 are mirrored so that their port-0 side pins face those of columns 1 and 3,
# except column 2's row-2 macro, whose port-0 pins and clk0 gate face gap 1-2 and the inner
# corner; facing the mouth of gap 2-3 they gave the clock tree 3.44 ns of insertion delay
set orientations {{MY R180} {R0 MX} {MY MX} {R0 MX}}
foreach name $macros index {0 1 2 3 4 5 6 7} {
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    set x [lindex $column_x $column]
    set y [expr {$row == 0 ? $row1_y : $row2_y}]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orientations $column $row] -exact
    [$block findInst $name] setPlacementStatus FIRM
}
puts [format "macros: rows at %.3f and %.3f um, channel %.2f um, gaps %s um" $row1_y $row2_y $channel $gaps]

# halos
foreach name $macros {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
        [expr {double([$box xMin]) / $micron - $halo}] [expr {double([$box yMin]) / $micron - $halo}] \
        [expr {double([$box xMax]) / $micron + $halo}] [expr {double([$box yMax]) / $micron + $halo}]]
}

# gap 2-3 beside column 3
# the detector bus turns out of gap 2-3 into the fold channel at the top corner of the row-2
# macro of column 3, and the lower arm's nets enter the gap at its bottom corner; global routing
# ran over capacity beside both, so a strip beside each is kept free of cells in global placement
set corner_strip 15.0
set corner_height 60.0
set strip_right [expr {[lindex $column_x 3] - $halo}]
set strip_left [expr {$strip_right - $corner_strip}]
set corner_strips [list \
    [list $strip_left [expr {$row2_top - $corner_height}] $strip_right $row2_top] \
    [list $strip_left $row2_y $strip_right [expr {$row2_y + $corner_height}]]]
foreach region $corner_strips { create_blockage -region $region -soft }
puts "macros: cells kept out of $corner_strips in global placement"

# reserved bands
# the host control bus crosses the block on met4 here, so met4 is blocked from the top
# edge down to the notch, the grid's straps included; cells may sit below
set band_width 25.0
set bands {}
foreach left {0 1} {
    set gap_left [expr {[lindex $column_x $left] + $sram_width}]
    set gap_right [lindex $column_x [expr {$left + 1}]]
    set band_x [expr {0.92 * round((($gap_left + $gap_right) / 2.0 - $band_width / 2.0) / 0.92)}]
    lappend bands [list $band_x $half_height [expr {$band_x + $band_width}] $die_height]
    odb::dbObstruction_create $block [[$db getTech] findLayer met4] \
        [expr {round($band_x * $micron)}] [expr {round($half_height * $micron)}] \
        [expr {round(($band_x + $band_width) * $micron)}] [expr {round($die_height * $micron)}]
}
puts "bands: $bands"

# band gap
# beside row 2, gap 1-2 holds band 2, which takes met4 from its middle, and the side pins of
# column 2's row-2 macro; the placer would fill it with the logic at the inner corner, and global
# routing would then overflow at its foot, so global placement is kept out
set gap_left [expr {[lindex $column_x 1] + $sram_width + $halo}]
set gap_right [expr {[lindex $column_x 2] - $halo}]
create_blockage -region [list $gap_left $row2_y $gap_right $row2_top] -soft

# mouth of gap 2-3 beside column 2
# vertical routes out of the gap turn into the channel beside the top corner of column 2's row-2
# macro; global routing ran over capacity there, so a strip beside that corner and a box of the
# channel above it are kept free of cells
set column2_right [expr {[lindex $column_x 2] + $sram_width}]
set mouth_regions [list \
    [list [expr {$column2_right + $halo}] [expr {$row2_top - $corner_height}] [expr {$column2_right + $halo + $corner_strip}] $row2_top] \
    [list [expr {$column2_right - 30}] [expr {$row2_top + $halo}] [expr {$column2_right + $halo + 30}] [expr {$row2_top + $halo + 50}]]]
foreach region $mouth_regions { create_blockage -region $region -soft }
puts "macros: cells kept out of $mouth_regions in global placement"

# upper channel over column 2
# the fold's control, the sub-integration counters and the predictor's outputs meet under row 1
# of column 2 and gap 1-2, where global routing ran over its horizontal capacity on met1 and met3
# while the channel's lower half stayed light; the cells there are held to half density, so that
# their horizontal nets spread down the channel
set upper_band 110.0
set upper_region [list [expr {[lindex $column_x 1] + $sram_width + $halo}] [expr {$row1_y - $halo - $upper_band}] \
    [expr {$column2_right + $halo}] [expr {$row1_y - $halo}]]
create_blockage -region $upper_region -max_density 50
puts "macros: cells held to 50% density in $upper_region"
