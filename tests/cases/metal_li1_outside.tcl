# after routing, an li1 stub added to the spare's new output net beside the cell
set block [ord::get_db_block]
set li1 [[[ord::get_db] getTech] findLayer li1]
set box [[$block findInst spare_g0_inv_0] getBBox]
set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet spare_g0_inv_0_Y] getWire]
$encoder newPath $li1 ROUTED
$encoder addPoint [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 3000}]
$encoder addPoint [expr {[$box xMin] - 1000}] [expr {[$box yMin] - 3000}]
$encoder end
puts "case: li1 stub added to spare_g0_inv_0_Y"
