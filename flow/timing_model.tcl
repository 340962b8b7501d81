set ::clock_tree_built 1
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $::env(PFS_THREADS)
set mode $::env(PFS_MODEL_MODE)
set corner $::env(PFS_MODEL_CORNER)
set name [expr {$mode eq "func" ? "pfs_$corner" : "pfs_${mode}_$corner"}]

# one corner only
# with two corners loaded the fast model would take the slow clock-to-output times
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PFS_SRAM_LIB)
read_db $::env(PFS_RESULTS)/final/pfs.odb
read_sdc $::env(PFS_MODEL_SDC)
read_spef $::env(PFS_MODEL_SPEF)

write_timing_model -library_name $name -cell_name pfs $::env(PFS_HANDOFF)/$name.lib
puts "timing model: $name.lib, $mode mode, parasitics [file tail $::env(PFS_MODEL_SPEF)]"
