# sample clock
create_clock -name sclk -period 50.0 [get_ports sclk]
set_clock_uncertainty -setup 0.4 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

# host clock
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# scan test
# the tester holds test_mode high through shift and capture, so both resets come straight from
# the pins; scan_en rises for each shift and falls for each capture, and opens every clock gate
# while it is high, so it is timed as data with the scan ports' budget below, at the scan flops
# and at the gates' test pins
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so their own delays and checks get twice the margin
# a hold check takes the early factor and a setup check the late one; the view's hold values are
# negative, so 0.90 brings them nearer zero and 1.10 lengthens the setup values
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 0.90 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# slew limit
# the SRAM view limits its address and mask pins to 0.04 ns, which no cell can drive, so the
# flow reads a copy without that limit and every pin, those included, is held to 0.5 ns here
set_max_transition 0.5 [current_design]

# drivers and loads
set sample_inputs [get_ports {smp_valid smp_data[*] smp_pol smp_pps}]
set host_inputs [get_ports {host_in_valid host_in_data[*] host_in_last host_out_ready}]
set host_outputs [get_ports {host_in_ready host_out_valid host_out_data[*] host_out_last}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {sclk srst_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $sample_inputs
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {hclk hrst_n test_mode}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $scan_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $host_inputs
set_load 0.030 $host_outputs
set_load 0.030 $scan_outputs

source /opt/signoff/sdc.tcl

# sample bus
set sample_clock [at_mean_arrival sclk]
set_input_delay {*}$sample_clock -max 5.1 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

# host link
set host_clock [at_mean_arrival hclk]
set_input_delay {*}$host_clock -max 9.0 $host_inputs
set_input_delay {*}$host_clock -min 0.0 $host_inputs
set_output_delay {*}$host_clock -max 10.0 $host_outputs
set_output_delay {*}$host_clock -min 0.0 $host_outputs

# scan chains
# a chain never mixes clocks, so each scan port is budgeted against the clock of the flops
# it reaches; a port that reaches no flop yet is counted on sclk
proc chain_clock {port direction host_pins} {
    if {$direction eq "in"} {
        set reached [expr {[info commands all_fanout] ne "" ? [all_fanout -from $port -endpoints_only -flat] : [get_fanout -from $port -endpoints_only]}]
    } else {
        set reached [expr {[info commands all_fanin] ne "" ? [all_fanin -to $port -startpoints_only -flat] : [get_fanin -to $port -startpoints_only]}]
    }
    foreach pin $reached {
        if {[dict exists $host_pins [get_full_name $pin]]} { return hclk }
    }
    return sclk
}
set host_pins {}
foreach pin [concat [all_registers -clock hclk -data_pins] [all_registers -clock hclk -clock_pins]] {
    dict set host_pins [get_full_name $pin] 1
}
set chain_arrival [dict create sclk $sample_clock hclk $host_clock]
foreach port [get_ports {scan_in[*]}] {
    set chain [dict get $chain_arrival [chain_clock $port in $host_pins]]
    set_input_delay {*}$chain -max 10.0 $port
    set_input_delay {*}$chain -min 0.0 $port
}
foreach port $scan_outputs {
    set chain [dict get $chain_arrival [chain_clock $port out $host_pins]]
    set_output_delay {*}$chain -max 10.0 $port
    set_output_delay {*}$chain -min 0.0 $port
}
set_input_delay {*}$sample_clock -max 10.0 [get_ports scan_en]
set_input_delay {*}$sample_clock -min 0.0 [get_ports scan_en]

# resets
# srst_n and hrst_n reach the flops straight from the pins in test mode, and the tester
# holds them steady through a shift, so only a bound on their wire delay is kept
set reset_ports [get_ports {srst_n hrst_n}]
set_input_delay {*}$sample_clock 0.0 [get_ports srst_n]
set_input_delay {*}$host_clock 0.0 [get_ports hrst_n]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock crossings
proc crossing_endpoints {launch capture} {
    set starts [all_registers -clock $launch -output_pins]
    if {[info commands all_fanout] ne ""} {
        set reached [all_fanout -from $starts -endpoints_only -flat]
    } else {
        set reached [get_fanout -from $starts -endpoints_only]
    }
    set captured {}
    foreach pin [concat [all_registers -clock $capture -data_pins] [all_registers -clock $capture -async_pins]] {
        dict set captured [get_full_name $pin] 1
    }
    set found {}
    foreach pin $reached {
        if {[dict exists $captured [get_full_name $pin]]} { lappend found $pin }
    }
    if {![llength $found]} { error "no $launch to $capture crossing found" }
    return $found
}

# sclk and hclk are asynchronous, and every path between them ends at a synchronizer's
# first stage or at a register that a synchronized request or pointer qualifies, so each
# is bounded to one sclk period without regard to the trees and has no hold check
set host_to_sample [crossing_endpoints hclk sclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to $host_to_sample
set_false_path -hold -from [get_clocks hclk] -to $host_to_sample

# the same bound holds the Gray pointers, the acknowledge and the profile words into hclk
set sample_to_host [crossing_endpoints sclk hclk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sclk] -to $sample_to_host
set_false_path -hold -from [get_clocks sclk] -to $sample_to_host

# the write pointer may step on every sclk cycle, so its Gray bits are held to half an sclk
# period, which keeps any two of them that change on consecutive steps from reaching the first
# synchronizer stage in the wrong order
set gray_ends [get_pins -of_objects [get_cells {u_profile_fifo.u_write_sync.stage1[*]*}] -filter "lib_pin_name == D"]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks sclk] -to $gray_ends
