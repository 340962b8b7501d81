# worst path through each new cell of the ECO at one corner, on the sign-off's extracted parasitics
set ::clock_tree_built 1
set_thread_count $::env(PFS_THREADS)
set corner $::env(PFS_PATHS_CORNER)
set delay_type [expr {[string match ss* $corner] ? "max" : "min"}]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PFS_SRAM_LIB)
read_db $::env(PFS_PATHS_DB)
read_spef $::env(PFS_PATHS_SPEF)
read_sdc $::env(PFS_PATHS_SDC)

set file [open $::env(PFS_ECO_CELLS)]
set cells [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
if {![llength $cells]} { error "new paths: no new cells listed in $::env(PFS_ECO_CELLS)" }

set report [open $::env(PFS_PATHS_REPORT) w]
set worst ""
foreach name $cells {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "new paths: no cell $name in the database" }
    set output [$inst getFirstOutput]
    set pin [get_pins [string cat $name / [[$output getMTerm] getName]]]
    set paths [find_timing_paths -through $pin -path_delay $delay_type -group_path_count 1]
    if {![llength $paths]} {
        puts $report [format "%-40s %-30s %9s" $name [[$inst getMaster] getName] "unclocked"]
        continue
    }
    set path [lindex $paths 0]
    # the path object gives seconds
    set slack [expr {[$path slack] * 1e9}]
    puts $report [format "%-40s %-30s %9.3f %s" $name [[$inst getMaster] getName] $slack [get_full_name [$path pin]]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
close $report
puts [format "new paths: %s %s worst %.3f ns through %d new cells" $corner $delay_type $worst [llength $cells]]
