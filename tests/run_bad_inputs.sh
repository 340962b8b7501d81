#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:-build/pfs}
: "${LAYOUT:?LAYOUT must name the layout command, as make bad-inputs sets it}"
root=$build/bad_inputs
rm -rf "$root"
source tests/case_verdicts.sh

# make place on a spoiled constraint file (.sed) or floorplan (.tcl), from the good floorplan
place_case() {
    local name=$1 case_file=$2 expected=$3
    local dir=$root/$name
    local sdc=constraints/pfs_func.sdc
    mkdir -p "$dir"
    cp "$build/synth.v" "$build/sram.lib" "$build/floorplan.odb" "$dir/"
    case $case_file in
        *.sed)
            sdc=$dir/pfs_func.sdc
            sed -f "$case_file" constraints/pfs_func.sdc > "$sdc"
            if cmp -s constraints/pfs_func.sdc "$sdc"; then
                verdict "$name" 0 "$case_file changes nothing"
                return
            fi
            ;;
        *.tcl)
            printf 'read_db %s\nsource %s\nwrite_db %s\n' "$dir/floorplan.odb" "$case_file" "$dir/floorplan.odb" > "$dir/spoil.tcl"
            $LAYOUT "$dir/spoil.tcl" > "$dir/spoil.log" 2>&1
            ;;
    esac
    if make place BUILD="$dir" FUNC_SDC="$sdc" -o "$dir/synth.v" -o "$dir/floorplan.odb" > "$dir/make.log" 2>&1; then
        verdict "$name" 0 "make place passed"
    elif grep -Eq "$expected" "$dir/place.log"; then
        verdict "$name" 1 "$(grep -Em1 "$expected" "$dir/place.log")"
    else
        verdict "$name" 0 "make place failed elsewhere, see $dir/make.log"
    fi
}

# make equivalence on a spoiled copy of the placed design
netlist_case() {
    local name=$1 case_file=$2
    local dir=$root/$name
    mkdir -p "$dir"
    cp "$build/placed.odb" "$build/sram.lib" "$dir/"
    cp -r "$build/stages" "$dir/"
    if make equivalence BUILD="$dir" CASE="$case_file" -o "$dir/placed.odb" > "$dir/make.log" 2>&1; then
        verdict "$name" 0 "make equivalence passed"
    elif [[ $(cat "$dir/equivalence/result" 2>/dev/null) == different ]]; then
        verdict "$name" 1 "netlist found different from the RTL"
    else
        verdict "$name" 0 "make equivalence failed without a difference, see $dir/make.log"
    fi
}

# the abstract written from a spoiled copy of the placed design
abstract_case() {
    local name=$1 case_file=$2 expected=$3
    local dir=$root/$name
    mkdir -p "$dir"
    printf 'set platform %s\nread_db %s\nsource %s\nsource flow/abstract.tcl\n' \
        "$FLOW_HOME/platforms/sky130hd" "$build/placed.odb" "$case_file" > "$dir/abstract.tcl"
    if PFS_HANDOFF=$dir $LAYOUT "$dir/abstract.tcl" > "$dir/abstract.log" 2>&1; then
        verdict "$name" 0 "the abstract was written"
    elif grep -Eq "$expected" "$dir/abstract.log"; then
        verdict "$name" 1 "$(grep -Eom1 "$expected" "$dir/abstract.log")"
    else
        verdict "$name" 0 "the abstract failed elsewhere, see $dir/abstract.log"
    fi
}

# one of the project's own checks on a spoiled copy, which must fail with the expected finding
own_check_case() {
    local name=$1 target=$2 case_file=$3 expected=$4
    local dir=$root/$name
    mkdir -p "$dir"
    if make "$target" BUILD="$build" CASE="$case_file" > "$dir/make.log" 2>&1; then
        verdict "$name" 0 "make $target passed"
    elif grep -Eq "$expected" "$dir/make.log"; then
        verdict "$name" 1 "$(grep -Eom1 "$expected" "$dir/make.log")"
    else
        verdict "$name" 0 "make $target failed elsewhere, see $dir/make.log"
    fi
}

# make power on an activity file of tests/cases in place of the workload run's, which must be refused
power_case() {
    local name=$1 activity=$2 expected=$3
    local dir=$root/$name
    mkdir -p "$dir"
    if make power BUILD="$build" POWER_ACTIVITY="$activity" POWER_DIR="$dir" > "$dir/make.log" 2>&1; then
        verdict "$name" 0 "make power passed"
    elif grep -Eq "$expected" "$dir/make.log"; then
        verdict "$name" 1 "$(grep -Eom1 "$expected" "$dir/make.log")"
    else
        verdict "$name" 0 "make power failed elsewhere, see $dir/make.log"
    fi
}

# the ECO's patch on a netlist pair of tests/cases, which must be refused with the message given;
# the good pair, given 'made', must give a patch that adds its register
patch_case() {
    local name=$1 new=$2 expected=$3
    local dir=$root/$name
    mkdir -p "$dir"
    if python3 eco/patch.py tests/cases/eco_start.v "$new" "$dir/patch.tcl" --width 256 \
        --liberty "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib" > "$dir/patch.log" 2>&1; then
        if [[ $expected == made ]] && grep -q '^patch: added r2' "$dir/patch.log"; then
            verdict "$name" 1 "$(grep -m1 '^patch: [0-9]* registers' "$dir/patch.log")"
        else
            verdict "$name" 0 "the patch was made"
        fi
    elif [[ $expected == made ]]; then
        verdict "$name" 0 "the good pair was refused, see $dir/patch.log"
    elif grep -Eq "$expected" "$dir/patch.log"; then
        verdict "$name" 1 "$(grep -Em1 "$expected" "$dir/patch.log")"
    else
        verdict "$name" 0 "the patch failed elsewhere, see $dir/patch.log"
    fi
}

# the ECO's start, a DEF other than the release's, here release 1.2's final DEF by its SHA-256
release_1_2_def=a9504e9dcc02eeaf21569cb8f97a6761a53cffe6e3c1378d4054eeb39583c1ef
start_case() {
    local name=$1
    local dir=$root/$name
    mkdir -p "$dir/final"
    cp "$build/placed.def" "$dir/final/pfs.def"
    touch "$dir/final/pfs.odb"
    if make eco-start BUILD="$dir" ECO_START_SHA256=$release_1_2_def -o "$dir/final/pfs.odb" > "$dir/make.log" 2>&1; then
        verdict "$name" 0 "make eco-start passed"
    elif grep -q "the start DEF does not have SHA-256 $release_1_2_def" "$dir/make.log"; then
        verdict "$name" 1 "the start DEF does not have the given SHA-256"
    else
        verdict "$name" 0 "make eco-start failed elsewhere, see $dir/make.log"
    fi
}

place_case unconstrained_endpoint tests/cases/sdc_output_delay_dropped.sed 'unconstrained or unclocked pins'
place_case unmatched_constraint tests/cases/sdc_port_misspelled.sed 'warnings while reading the constraints'
place_case illegal_macro tests/cases/macro_in_notch.tcl '^\[ERROR DPL-'
place_case unconnected_supply tests/cases/macro_supply_cut.tcl '^\[ERROR PSM-'
netlist_case netlist_changed tests/cases/netlist_gate_swapped.tcl
abstract_case abstract_pin_in_band tests/cases/abstract_pin_in_band.tcl 'abstract: pin smp_valid enters a band'
own_check_case check_band_strap check tests/cases/band_strap.tcl '^bands +FAIL.*'
own_check_case check_notch_cell check tests/cases/notch_cell.tcl '^notch +FAIL.*'
own_check_case check_macro_turned check tests/cases/macro_turned.tcl '^macros +FAIL.*'
own_check_case check_chain_cut check tests/cases/chain_cut.tcl '^chains +FAIL.*'
own_check_case check_gate_on_test_mode check tests/cases/clock_gate_on_test_mode.tcl '^test_pins +FAIL.*'
SPARE_AT=placed own_check_case spare_reach_lower_arm spare-reach tests/cases/spare_reach_lower_arm.tcl '^reach +FAIL.*'
own_check_case scan_link_cut scan-shift tests/cases/netlist_scan_link_cut.sed '[0-9]+ of 8 chains do not reproduce their input'
own_check_case gates_on_test_mode scan-capture tests/cases/scan_capture_gates_on_test_mode.sed '^scan-capture: FAIL, .*case [a-z0-9_]+ has [0-9]+ wrong flops and [0-9]+ wrong clock pins'
own_check_case xcheck_last_without_reset xcheck tests/cases/rtl_last_without_reset.sed '^[a-z]+_first(_start[0-9]+)?: outputs differ from the four-state run'
own_check_case sram_margin_hold_eased sram-margin tests/cases/sdc_sram_hold_eased.sed '^sram margin (func|shift): FAIL'
own_check_case xcheck_checks_before_reset xcheck tests/cases/rtl_checks_before_reset.sed 'rtl/pfs_fold_lane.sv:[0-9]+'
own_check_case bench_8_twiddle bench-8 tests/cases/rtl_twiddle_c8_conjugated.sed '^bench-8: FAIL, missed: workload.*'
own_check_case bench_8_first_start bench-8 tests/cases/rtl_first_start_late.sed '^bench-8: FAIL, missed: golden_then_arm_zero early_arm_then_clear_start$'
own_check_case bench_8_store_wraps bench-8 tests/cases/rtl_store_wraps_early.sed '^bench-8: FAIL, missed: workload golden_then_arm_zero gaps_then_trailer_status alternation_then_scan_test commit arm_count_then_lost_request srst hrst reset_requests status_then_clamp backpressure_then_phase_edge early_arm_then_clear_start$'
own_check_case zero_count_wraps zero-count tests/cases/rtl_zero_count_wraps.sed 'zero_saturation: the bench gives BENCH FAIL.*'
own_check_case bench_8_phase_bit_stuck bench-8 tests/cases/rtl_phase_bit_stuck.sed '^bench-8: FAIL, missed: backpressure_then_phase_edge$'
own_check_case bench_8_diff2_word_open bench-8 tests/cases/rtl_diff2_word_open.sed '^bench-8: FAIL, missed: backpressure_then_phase_edge$'
own_check_case bench_8_sclear_two_samples bench-8 tests/cases/rtl_sclear_two_samples.sed '^bench-8: FAIL, missed: srst reset_requests$'
own_check_case bench_8_srst_sync_test_open bench-8 tests/cases/rtl_srst_sync_test_open.sed '^bench-8: FAIL, missed: srst$'
own_check_case bench_8_clk0_gate_open bench-8 tests/cases/rtl_clk0_gate_open.sed '^bench-8: FAIL, missed: workload golden_then_arm_zero gaps_then_trailer_status alternation_then_scan_test commit arm_count_then_lost_request srst hrst reset_requests status_then_clamp backpressure_then_phase_edge early_arm_then_clear_start$'
own_check_case bench_8_diff3_bit_lost bench-8 tests/cases/rtl_diff3_bit_lost.sed '^bench-8: FAIL, missed: backpressure_then_phase_edge$'
own_check_case bench_8_fold_seen_low_cleared bench-8 tests/cases/rtl_fold_seen_low_cleared.sed '^bench-8: FAIL, missed: arm_count_then_lost_request hrst status_then_clamp early_arm_then_clear_start$'
own_check_case bench_8_scale_copy_dropped bench-8 tests/cases/rtl_scale_copy_dropped.sed '^bench-8: FAIL, missed: srst$'
own_check_case bench_8_status_packet_not_closed bench-8 tests/cases/rtl_status_packet_not_closed.sed '^bench-8: FAIL, missed: reset_requests status_then_clamp$'
own_check_case bench_8_kept_status_counter_high bench-8 tests/cases/rtl_kept_status_counter_high.sed 'status spectrum counter [0-9]+ outside [0-9]+ to [0-9]+'
own_check_case bench_8_output_clear_late bench-8 tests/cases/rtl_output_clear_late.sed 'reset_requests: .*, [0-9]+ truncated packets that no srst_n explains'
own_check_case fold_flag_at_top fold-bounds tests/cases/rtl_fold_flag_at_top.sed 'fold_bounds: the bench gives BENCH FAIL.*'
SYNC_TESTS=commit SYNC_SEEDS=1 SYNC_WINDOWS=2.0 SYNC_MISSES= own_check_case sync_random_fifo_binary sync-random \
    tests/cases/rtl_fifo_pointers_binary.sed '^sync-random: missed: commit_p10.0_w2.0_s1 commit_p12.8_w2.0_s1$'
patch_case eco_patch_good tests/cases/eco_new.v made
patch_case eco_output_changed tests/cases/eco_new_output.v 'output y changes its function'
patch_case eco_port_added tests/cases/eco_new_port.v 'port d of the new netlist is missing from the start'
start_case eco_start_other
power_case power_activity_empty tests/cases/activity_empty.saif 'power: activity file [^ ]+ is empty'

finish "bad inputs"
