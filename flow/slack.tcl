# worst and total slack of each scene, setup and hold
proc report_scene_slack {stage} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        puts [format "%s: %-10s setup %7.3f ns (tns %9.3f)  hold %7.3f ns (tns %9.3f)" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
}

# timing repair with more hold margin on the host paths
# the host logic lies beside the mouth of gap 2-3, where detours after global routing ate its
# hold margin, so its hclk paths are repaired against 0.05 ns more hold uncertainty than the
# constraints give, and the constraints are read again afterwards
# the clear-order checks are taken out for the repair, because with one of them as the worst slack
# the repair takes back every step that moves a reset tree and leaves the other paths unrepaired
proc repair_timing_host_margin {} {
    foreach mode [dict keys $::mode_sdc] {
        set_mode $mode
        set_clock_uncertainty -hold 0.1 [get_clocks hclk]
    }
    set_mode func
    foreach {clear reset} $::clear_order_checks {
        unset_data_check -fall_from $reset -rise_to $clear -setup
    }
    repair_timing -setup_margin 0.1 -hold_margin 0.1
    dict for {mode sdc} $::mode_sdc {
        read_sdc -mode $mode $sdc
    }
    set_mode func
}
