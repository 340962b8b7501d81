set ::clock_tree_built 1
set stage_input $::env(PFS_RESULTS)/final/pfs.odb
source [file dirname [info script]]/load.tcl
set handoff $::env(PFS_HANDOFF)

# netlist
# fill and tap cells are left out, because they carry no logic and have no timing view
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $handoff/pfs.v

# spare cells
# each spare with its master, its place as the DEF gives it (the lower-left corner of its outline
# in um and the orientation) and whether a mend has used it
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares [list [$inst getName] $inst] }
}
if {![llength $spares]} { error "handoff: no spare cell in the final database" }
set table [open $handoff/pfs_spares.csv w]
puts $table "instance,cell,x_um,y_um,orientation,state"
foreach entry [lsort -dictionary -index 0 $spares] {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    # a spare is free while every pin is open or on its own group's tie nets
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    set state free
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} continue
        if {[$net getName] ni [list ${group}_lo ${group}_hi]} { set state used }
    }
    puts $table [format "%s,%s,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] [dict get $def_orient [$inst getOrient]] $state]
}
close $table
puts "handoff: [llength $spares] spare cells listed"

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
