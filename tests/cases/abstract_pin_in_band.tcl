# a second met4 shape of smp_valid in the middle of the first reserved band
set block [ord::get_db_block]
set met4 [[[ord::get_db] getTech] findLayer met4]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4 && [$box getDX] == 25000} { lappend bands [list [$box xMin] [$box yMin] [$box yMax]] }
}
lassign [lindex [lsort -integer -index 0 $bands] 0] x y0 y1
set pin [odb::dbBPin_create [$block findBTerm smp_valid]]
odb::dbBox_create $pin $met4 [expr {$x + 10000}] [expr {($y0 + $y1) / 2}] [expr {$x + 10600}] [expr {($y0 + $y1) / 2 + 600}]
$pin setPlacementStatus FIRM
