# after routing, a met1 stub on the spare's new output net laid over the rail below the cell
set block [ord::get_db_block]
set met1 [[[ord::get_db] getTech] findLayer met1]
set box [[$block findInst spare_g0_inv_0] getBBox]
set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet spare_g0_inv_0_Y] getWire]
$encoder newPath $met1 ROUTED
$encoder addPoint [$box xMin] [$box yMin]
$encoder addPoint [$box xMax] [$box yMin]
$encoder end
puts "case: met1 stub over the rail on spare_g0_inv_0_Y"
