# sample clock
create_clock -name sclk -period 10.0 [get_ports sclk]
set_clock_uncertainty -setup 0.4 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

# host clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# functional mode
# scan_en and test_mode are tied low by the tester in functional operation, so shift paths
# and the reset bypass of the synchronizers are left to the shift mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {hclk hrst_n scan_en test_mode scan_in[*]}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $host_inputs
set_load 0.030 $host_outputs
set scan_outputs [get_ports {scan_out[*]}]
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
# the chains are timed in the shift mode, and their ports keep the same budgets here against
# the clock of the flops that each reaches; a port that reaches no flop yet is counted on sclk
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
set sample_chain_inputs {}
set sample_chain_outputs {}
foreach port [get_ports {scan_in[*]}] {
    set clock [chain_clock $port in $host_pins]
    set chain [dict get $chain_arrival $clock]
    set_input_delay {*}$chain -max 10.0 $port
    set_input_delay {*}$chain -min 0.0 $port
    if {$clock eq "sclk"} { lappend sample_chain_inputs $port }
}
foreach port $scan_outputs {
    set clock [chain_clock $port out $host_pins]
    set chain [dict get $chain_arrival $clock]
    set_output_delay {*}$chain -max 10.0 $port
    set_output_delay {*}$chain -min 0.0 $port
    if {$clock eq "sclk"} { lappend sample_chain_outputs $port }
}

# the chains carry data only in the shift mode, where their ports are timed against 50 ns. Here
# scan_en is held low, so no flop's scan input is selected and the tester reads no scan_out; with
# sclk at 10.0 ns a budget of 10.0 ns would leave the ports of the sclk chains no time, so their
# setup checks are removed and the hold checks kept
set_false_path -setup -from $sample_chain_inputs
set_false_path -setup -to $sample_chain_outputs

# resets
# srst_n and hrst_n are asserted asynchronously and each is released through a
# synchronizer in both domains, so only a bound on their wire delay is kept
set reset_ports [get_ports {srst_n hrst_n}]
set_input_delay {*}$sample_clock 0.0 [get_ports srst_n]
set_input_delay {*}$host_clock 0.0 [get_ports hrst_n]
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock crossings
# the first stages of the reset clears' synchronizers are left out here and bounded below
set clear_pins [get_pins -of_objects [get_cells {u_sclear_sync.stage1* u_hclear_sync.stage1*}] -filter "lib_pin_name == D"]
set clear_names [lmap pin $clear_pins {get_full_name $pin}]

proc crossing_endpoints {launch capture skip} {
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
    foreach gate [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] {
        set gate_clocks [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks]
        if {[lsearch -exact [lmap clock $gate_clocks {get_name $clock}] $capture] >= 0} {
            dict set captured [get_full_name [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]] 1
        }
    }
    set found {}
    foreach pin $reached {
        set name [get_full_name $pin]
        if {[dict exists $captured $name] && [lsearch -exact $skip $name] < 0} { lappend found $pin }
    }
    if {![llength $found]} { error "no $launch to $capture crossing found" }
    return $found
}

# sclk and hclk are asynchronous, and every path between them ends at a synchronizer's
# first stage or at a register that a synchronized request or pointer qualifies, so each
# is bounded to one sclk period without regard to the trees and has no hold check
set host_to_sample [crossing_endpoints hclk sclk $clear_names]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to $host_to_sample
set_false_path -hold -from [get_clocks hclk] -to $host_to_sample

# the same bound holds the Gray pointers, the acknowledge and the profile words into hclk
set sample_to_host [crossing_endpoints sclk hclk $clear_names]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks sclk] -to $sample_to_host
set_false_path -hold -from [get_clocks sclk] -to $sample_to_host

# the host reset's clear keeps the same bound, from its reset synchronizer to sclk, because a bound
# to its pin would take the place of the clear-order checks below at that pin
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_hrst_sync.stage2*] -to [get_clocks sclk]
set_false_path -hold -from [get_cells u_hrst_sync.stage2*] -to [get_clocks sclk]

# the sample reset's clear, in the same way into hclk
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_srst_sync.stage2*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_srst_sync.stage2*] -to [get_clocks hclk]

# the write pointer may step on every sclk cycle, so its Gray bits are held to half an sclk
# period, which keeps any two of them that change on consecutive steps from reaching the first
# synchronizer stage in the wrong order
set gray_ends [get_pins -of_objects [get_cells {u_profile_fifo.u_write_sync.stage1[*]*}] -filter "lib_pin_name == D"]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks sclk] -to $gray_ends

# clear order
# a reset takes the other domain's copy of a pointer, count or toggle away through that domain's
# clear, which blocks the copy only if it reaches its synchronizer's first stage no later than the
# bits do. Each clear is checked here against the reset pins of the registers that drive the bits,
# so their reset-to-output delay is kept as margin. Both arrivals start at one edge of one reset
# synchronizer, so the margin gives back the setup uncertainty that the check adds from that clock
proc clear_ahead_of {clear bit_pattern uncertainty} {
    set bits [get_pins $bit_pattern]
    if {[info commands all_fanin] ne ""} {
        set starts [all_fanin -to $bits -startpoints_only -flat]
    } else {
        set starts [get_fanin -to $bits -startpoints_only]
    }
    set resets [get_pins -of_objects [get_cells -of_objects $starts] -filter "lib_pin_name == RESET_B"]
    if {[llength $resets] != [llength $starts]} { error "a register that drives $bit_pattern has no reset pin" }
    foreach reset $resets {
        set_data_check -fall_from $reset -rise_to [get_pins $clear] -setup [expr {-$uncertainty}]
        lappend ::clear_order_checks [get_pins $clear] $reset
    }
}
set ::clear_order_checks {}
clear_ahead_of {u_sclear_sync.stage1*/D} {u_profile_fifo.u_write_sync.stage1[*]*/D} 0.4
clear_ahead_of {u_hclear_sync.stage1*/D} {u_profile_fifo.u_read_sync.stage1[*]*/D u_config_cdc.u_status_sync.stage1[*]*/D u_config_cdc.u_request_sync.stage1*/D} 0.6
