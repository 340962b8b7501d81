set_thread_count $::env(PFS_THREADS)
set database $::env(PFS_POWER_DB)
set activity $::env(PFS_POWER_ACTIVITY)
set scope $::env(PFS_POWER_SCOPE)
set spef [expr {[info exists ::env(PFS_POWER_SPEF)] ? $::env(PFS_POWER_SPEF) : ""}]
set min_share 0.90

# inputs
# the activity file is checked first, so that a bad one is refused before any layout is built
foreach {kind path} [list activity $activity database $database] {
    if {![file isfile $path]} { error "power: no $kind file $path" }
    if {[file size $path] == 0} { error "power: $kind file $path is empty" }
}
if {$spef ne "" && (![file isfile $spef] || [file size $spef] == 0)} {
    error "power: no parasitics in $spef"
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $::env(PFS_SRAM_LIB)
read_db $database
read_sdc $::env(PFS_SDC)
set block [ord::get_db_block]

# parasitics
# nominal RC goes with the typical corner, as in the hand-off views
if {$spef ne ""} {
    read_spef $spef
} else {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    extract_parasitics -ext_model_file $rules -for_timing
}

# signal nets and their pins
set signal_nets 0
set expected 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    incr expected [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# nets without wires, such as unused macro outputs and ties, are the only ones left without parasitics
sta::redirect_string_begin
report_parasitic_annotation
set bare_report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $bare_report - bare]} {
    error "power: no count of the nets without parasitics"
}
puts "power: $bare drivers without parasitics, on $signal_nets signal nets"
if {$bare > 0.1 * $signal_nets} { error "power: $bare drivers without parasitics, on $signal_nets signal nets" }

# activity
# the simulator writes the nets of the netlist's scope and does not enter library cells, while
# read_saif matches names to pins only, so each net of the file is given here to every pin on it
set timescales {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
set path {}
set in_nets 0
set duration 0
set unit_ns 0
set entries {}
set line_number 0
set file [open $activity]
while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line eq ")"} {
        if {$in_nets} { set in_nets 0 } elseif {[llength $path]} { set path [lrange $path 0 end-1] }
        continue
    }
    if {[regexp {^\((\S+)((?: \((?:T0|T1|TX|TZ|TC|TB|IG|IK) \d+\))+)\)$} $line - name counts]} {
        if {$in_nets && [join $path /] eq $scope} {
            lappend entries [regsub -all {\\(.)} $name {\1}] [dict create {*}[regsub -all {[()]} $counts {}]]
        }
    } elseif {[regexp {^\(INSTANCE (?:\S+ )?(\S+)$} $line - name]} {
        lappend path [regsub -all {\\(.)} $name {\1}]
    } elseif {$line eq "(NET" || $line eq "(PORT"} {
        set in_nets 1
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line - duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line - count unit]} {
        set unit_ns [expr {$count * [dict get $timescales $unit]}]
    } elseif {![regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VERSION|VENDOR|DATE|DIVIDER)\M} $line]} {
        close $file
        error "power: $activity line $line_number not understood: $line"
    }
}
close $file
if {!$duration || !$unit_ns} { error "power: $activity gives no duration or time scale" }
if {![llength $entries]} { error "power: $activity has no nets under $scope" }
set window_ns [expr {$duration * $unit_ns}]

set annotated [dict create]
set missing 0
set unknown_nets 0
foreach {name counts} $entries {
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} {
        incr missing
        continue
    }
    set high [dict get $counts T1]
    set known [expr {[dict get $counts T0] + $high}]
    if {!$known} { incr unknown_nets }
    set duty [expr {$known ? double($high) / $known : 0.5}]
    set density [expr {[dict get $counts TC] / $window_ns}]
    set pins [sta::net_pins $net]
    set_power_activity -pins $pins -density $density -duty $duty
    foreach pin $pins { dict set annotated $pin 1 }
}

# share of annotated pins
# every pin on a signal net counts, ports among them
set share [expr {$expected ? double([dict size $annotated]) / $expected : 0.0}]
puts [format "power: %d nets read over %.1f us, %d not in the design, %d unknown for the whole window" \
    [expr {[llength $entries] / 2}] [expr {$window_ns / 1e3}] $missing $unknown_nets]
puts [format "power: activity on %d of %d pins (%.1f%%)" [dict size $annotated] $expected [expr {100 * $share}]]
if {$share < $min_share} {
    error [format "power: the activity annotates %.1f%% of the pins, under %.0f%%" \
        [expr {100 * $share}] [expr {100 * $min_share}]]
}
report_activity_annotation

# clock nets
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
proc on_clock {net} {
    expr {$net ne "NULL" && [dict exists $::clock_nets [$net getName]]}
}

# owner of each unnamed cell
# a cell whose name carries no hierarchy goes with the nearest named cell that it feeds, found
# backwards from every named cell without following clock nets
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first . $name] > 0} {
        dict set owner $name $name
        lappend queue $inst
    }
}
set named [llength $queue]
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set claim [dict get $owner [$inst getName]]
    foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [on_clock $net]} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[dict exists $owner [$source getName]]} continue
            dict set owner [$source getName] $claim
            lappend queue $source
        }
    }
}

# clock cells
# a tree cell goes with the unit of its named sinks where they are all of one unit, and is
# otherwise shared; the walk goes up from each sink and stops at a named cell such as a gate
set clock_units [dict create]
foreach inst [lrange $queue 0 [expr {$named - 1}]] {
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || ![on_clock [$term getNet]]} continue
        set net [$term getNet]
        while {$net ne "NULL"} {
            set source ""
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { set source [$driver getInst] }
            }
            if {$source eq "" || [string first . [$source getName]] > 0} break
            if {[dict exists $clock_units [$source getName] $unit]} break
            dict set clock_units [$source getName] $unit $name
            set net NULL
            foreach upper [$source getITerms] {
                if {[$upper isInputSignal] && [on_clock [$upper getNet]]} { set net [$upper getNet] }
            }
        }
    }
}
dict for {cell units} $clock_units {
    if {[dict size $units] == 1} { dict set owner $cell [lindex [dict values $units] 0] }
}

# power of every instance
# fill and tap cells have no timing view and no power; any other cell must have a view
set table $::env(PFS_POWER_TABLE)
file mkdir [file dirname $table]
set out [open $table.new w]
puts $out [join {instance cell internal_w switching_w leakage_w total_w clock_net owner} \t]
set totals {0 0 0 0}
set timed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set cell [$master getName]
    if {![dict exists $timed $cell]} {
        set found [expr {[get_lib_cells -quiet */$cell] ne ""}]
        if {!$found && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            close $out
            error "power: no timing view of $cell ($name)"
        }
        dict set timed $cell $found
    }
    set power {0 0 0 0}
    if {[dict get $timed $cell]} { set power [sta::instance_power [sta::find_instance $name]] }
    set totals [lmap sum $totals part $power { expr {$sum + $part} }]
    set on_clock 0
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [on_clock [$term getNet]]} { set on_clock 1 }
    }
    set claim [expr {[dict exists $owner $name] ? [dict get $owner $name] : "-"}]
    puts $out [join [list $name $cell {*}[lmap part $power { format %.6e $part }] $on_clock $claim] \t]
}
close $out
file rename -force $table.new $table

puts [format "power: window %.1f us, total %.3f mW (internal %.3f, switching %.3f, leakage %.6f)" \
    [expr {$window_ns / 1e3}] [expr {[lindex $totals 3] * 1e3}] [expr {[lindex $totals 0] * 1e3}] \
    [expr {[lindex $totals 1] * 1e3}] [expr {[lindex $totals 2] * 1e3}]]
report_power
