set ::clock_tree_built 1
set stage_input $::env(PFS_RESULTS)/final/pfs.odb
source [file dirname [info script]]/load.tcl
set handoff $::env(PFS_HANDOFF)

# netlist
# fill and tap cells are left out, because they carry no logic and have no timing view
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $handoff/pfs.v

# constraints of each mode, as the tree has set them
foreach mode {func shift} {
    write_sdc -mode $mode $handoff/pfs_$mode.sdc
}

source [file dirname [info script]]/abstract.tcl

# parasitics
# one file for each set of the kit's extraction rules: maximum RC goes with the slow corner,
# minimum with the fast one and nominal with the typical, as in the sign-off
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach rc {max nom min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $handoff/pfs_rc$rc.spef
}
