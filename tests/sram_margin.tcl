read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(PFS_SRAM_LIB)
read_verilog $::env(PFS_MARGIN_NETLIST)
link_design pfs
set mode $::env(PFS_MARGIN_MODE)

# slack at one data pin of each macro, setup (max) and hold (min)
proc slacks {} {
    set pins [get_pins -quiet -hierarchical *u_macro/din0\[0\]]
    if {[llength $pins] != 8} { error "sram margin: [llength $pins] macro pins din0\[0\], not 8" }
    set times {}
    foreach pin $pins {
        foreach kind {max min} {
            set paths [find_timing_paths -to $pin -path_delay $kind]
            if {![llength $paths]} { error "sram margin: no $kind path to [get_full_name $pin]" }
            dict set times [get_full_name $pin] $kind [get_property [lindex $paths 0] slack]
        }
    }
    return $times
}

# the constraints as written, then with the SRAMs' check derates set back to 1.0, which gives the
# checks as the view has them
read_sdc $::env(PFS_MARGIN_SDC)
set derated [slacks]
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_check 1.0 $sram_cells
set_timing_derate -late -cell_check 1.0 $sram_cells
set plain [slacks]

# each check must take at least 5 ps more of the slack than the view's value does
set failed 0
dict for {pin kinds} $plain {
    set setup [expr {[dict get $kinds max] - [dict get $derated $pin max]}]
    set hold [expr {[dict get $kinds min] - [dict get $derated $pin min]}]
    puts [format "sram margin %s %s: setup %+.4f ns, hold %+.4f ns" $mode $pin $setup $hold]
    if {$setup < 0.005 || $hold < 0.005} { set failed 1 }
}
puts "sram margin $mode: [expr {$failed ? {FAIL} : {pass}}]"
