# every spare group in the lower arm taken out, with its tie nets
set block [ord::get_db_block]
set notch_top [expr {[[$block getDieArea] yMax] / 2}]
set doomed [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> number] && [[$inst getBBox] yMax] < $notch_top} {
        dict set doomed $number 1
    }
}
set nets {}
foreach number [dict keys $doomed] {
    foreach suffix {lo hi} {
        set net [$block findNet spare_g${number}_$suffix]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
        lappend nets $net
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g([0-9]+)_} [$inst getName] -> number] || ![dict exists $doomed $number]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net $nets { odb::dbNet_destroy $net }
puts "case: [dict size $doomed] spare groups of the lower arm taken out"
