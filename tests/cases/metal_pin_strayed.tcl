# after routing, group 1's first inverter moved from its tie low to its tie high
set block [ord::get_db_block]
set inst [$block findInst spare_g1_inv_0]
set high [$block findNet spare_g1_hi]
set low [$block findNet spare_g1_lo]
foreach object [list $inst $high $low] { $object setDoNotTouch 0 }
set pin [$inst findITerm A]
$pin disconnect
$pin connect $high
puts "case: spare_g1_inv_0/A moved to spare_g1_hi"
