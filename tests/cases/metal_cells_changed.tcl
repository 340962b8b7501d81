# after routing, a fill cell taken out and another put in its place, a NAND resized and a NOR moved by a site
set block [ord::get_db_block]
set db [ord::get_db]
set picked [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach wanted {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__nand2_1 sky130_fd_sc_hd__nor2_1} {
        if {$master eq $wanted && ![dict exists $picked $wanted]} { dict set picked $wanted $inst }
    }
}
set filler [dict get $picked sky130_fd_sc_hd__fill_1]
set location [$filler getLocation]
set orient [$filler getOrient]
odb::dbInst_destroy $filler
set added [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__fill_1] case_fill]
$added setOrient $orient
$added setLocation {*}$location
$added setPlacementStatus PLACED
[dict get $picked sky130_fd_sc_hd__nand2_1] swapMaster [$db findMaster sky130_fd_sc_hd__nand2_2]
set moved [dict get $picked sky130_fd_sc_hd__nor2_1]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 460}] $y
puts "case: a fill cell replaced, a NAND resized and a NOR moved"
