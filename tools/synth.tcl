lassign $argv netlist sdc threads
set sources [lrange $argv 3 end]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set sram $::env(PFS_SRAM_LIB)

set_thread_count $threads

# libraries, slow corner first, macro last
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# scan twins stay free for the swap after the floorplan
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top pfs -parameter CHANNELS=$::env(PFS_CHANNELS) {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# layout margin
# the estimate of the layout that rates the paths here came out up to 0.6 ns short of the placed
# arithmetic paths at 10.0 ns, so each clock's setup uncertainty is raised by a margin, here only
set margin $::env(PFS_SYNTH_MARGIN)
set_clock_uncertainty -setup [expr {0.4 + $margin}] [get_clocks sclk]
set_clock_uncertainty -setup [expr {0.6 + $margin}] [get_clocks hclk]
set effort $::env(PFS_SYNTH_EFFORT)

# clock gates are instantiated in the text
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# stages folder guides the equivalence check
set stages [file dirname $netlist]/stages
file delete -force $stages
synthesize -effort $effort -stages $stages
report_results
stat
write_netlist -flat $netlist
