# the wire into u_sclear_sync's first stage takes 3 ns, so that the clear reaches it after the write pointer
set pin [get_pins {u_sclear_sync.stage1$_DFF_PP0_/D}]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 3.0
