# after routing, the wiring of the spare's new output net taken away
set block [ord::get_db_block]
odb::dbWire_destroy [[$block findNet spare_g0_inv_0_Y] getWire]
puts "case: wiring of spare_g0_inv_0_Y taken away"
