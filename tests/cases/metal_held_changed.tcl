# after routing, the wiring of a net far from the edit taken away
set block [ord::get_db_block]
odb::dbWire_destroy [[$block findNet {host_out_data[1]}] getWire]
puts "case: wiring of host_out_data\[1\] taken away"
