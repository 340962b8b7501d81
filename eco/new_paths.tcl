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
    if {$output eq "NULL"} {
        puts $report [format "%-40s %-30s %9s" $name [[$inst getMaster] getName] "no output"]
        continue
    }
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

# lengths of a wire's segments, vias left out
proc segment_lengths {wire} {
    set lengths {}
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    set path [odb::dbWirePath]
    set segment [odb::dbWirePathShape]
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {[$shape isVia]} continue
            lappend lengths [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        }
    }
    return $lengths
}

# each net that the ECO routed: driver, loads, routed length and the worst path through it
if {[info exists ::env(PFS_ECO_NETS)]} {
    set file [open $::env(PFS_ECO_NETS)]
    set nets [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set table [open $::env(PFS_NETS_REPORT) w]
    puts $table "net,driver,loads,length_um,slack_ns,endpoint"
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
        if {$net eq "NULL"} { error "new paths: no net $name in the database" }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set text "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} { set driver $text } else { lappend loads $text }
        }
        set length 0
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [segment_lengths $wire] { incr length $shape }
        }
        set paths {}
        if {$driver ne ""} {
            set paths [find_timing_paths -through [get_pins [string map {\\ {}} $driver]] -path_delay $delay_type -group_path_count 1]
        }
        set slack [expr {[llength $paths] ? [format %.3f [expr {[[lindex $paths 0] slack] * 1e9}]] : "untimed"}]
        set endpoint [expr {[llength $paths] ? [get_full_name [[lindex $paths 0] pin]] : ""}]
        puts $table [format "%s,%s,%s,%.1f,%s,%s" $name $driver [join $loads " "] [expr {double($length) / $micron}] $slack $endpoint]
    }
    close $table
    puts "new paths: [llength $nets] nets listed in $::env(PFS_NETS_REPORT)"
}
