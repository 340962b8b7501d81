#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# spoiled inputs that need the routed final database: the metal-only ECO's refusals and checks,
# and the capture test on copies of the clock gates, which exist only after the tree stage
build=${1:-build/pfs}
: "${LAYOUT:?LAYOUT must name the layout command, as make final-cases sets it}"
[[ -s $build/final/pfs.odb && -s $build/final/pfs.v ]] || { echo "final cases: no final database in $build"; exit 1; }
root=$build/final_cases
rm -rf "$root"
source tests/case_verdicts.sh

# the metal-only ECO with an edit file of tests/cases and, for a check after routing, a case that
# spoils the routed result; the good edit, given as 'made', must write its database. A fifth
# argument starts the edit from another case's database
metal_case() {
    local name=$1 edit=$2 case_file=$3 expected=$4 start=${5:-$build/final/pfs.odb}
    local dir=$root/$name
    mkdir -p "$dir"
    if PFS_METAL_START=$start PFS_METAL_EDIT=$edit PFS_METAL_CASE=$case_file PFS_RESULTS=$dir PFS_FLOW=flow \
        $LAYOUT eco/metal.tcl > "$dir/metal.log" 2>&1; then
        if [[ $expected == made ]] && [[ -s $dir/final/pfs.def ]]; then
            verdict "$name" 1 "$(grep -m1 '^metal: wiring of' "$dir/metal.log")"
        else
            verdict "$name" 0 "the edit was made"
        fi
    elif [[ $expected == made ]]; then
        verdict "$name" 0 "the good edit was refused, see $dir/metal.log"
    elif grep -Eq "$expected" "$dir/metal.log"; then
        verdict "$name" 1 "$(grep -Eom1 "$expected" "$dir/metal.log")"
    else
        verdict "$name" 0 "the edit failed elsewhere, see $dir/metal.log"
    fi
}

# the capture test on a spoiled copy of the final netlist
capture_case() {
    local name=$1 case_file=$2 expected=$3
    local dir=$root/$name
    mkdir -p "$dir"
    if make scan-capture BUILD="$build" SIM_DIR="$dir" SCAN_NETLIST="$build/final/pfs.v" CASE="$case_file" > "$dir/make.log" 2>&1; then
        verdict "$name" 0 "make scan-capture passed"
    elif grep -Eq "$expected" "$dir/make.log"; then
        verdict "$name" 1 "$(grep -Eom1 "$expected" "$dir/make.log")"
    else
        verdict "$name" 0 "make scan-capture failed elsewhere, see $dir/make.log"
    fi
}

# the density deck on a spoiled copy of the GDS
density_case() {
    local name=$1 case_file=$2 expected=$3
    local dir=$root/$name
    mkdir -p "$dir"
    if make density BUILD="$build" DENSITY_DIR="$dir/density" CASE="$case_file" > "$dir/make.log" 2>&1; then
        verdict "$name" 0 "make density passed"
    elif grep -Eq "$expected" "$dir/make.log"; then
        verdict "$name" 1 "$(grep -Eom1 "$expected" "$dir/make.log")"
    else
        verdict "$name" 0 "make density failed elsewhere, see $dir/make.log"
    fi
}

# the clear order on a spoiled timing of the final database
clear_case() {
    local name=$1 case_file=$2 expected=$3
    local dir=$root/$name
    mkdir -p "$dir"
    if make clear-order BUILD="$build" CLEAR_DIR="$dir/clear_order" CASE="$case_file" > "$dir/make.log" 2>&1; then
        verdict "$name" 0 "make clear-order passed"
    elif grep -Eq "$expected" "$dir/make.log"; then
        verdict "$name" 1 "$(grep -Eom1 "$expected" "$dir/make.log")"
    else
        verdict "$name" 0 "make clear-order failed elsewhere, see $dir/make.log"
    fi
}

metal_case metal_good tests/cases/metal_spare_pair.txt '' made
metal_case metal_adds tests/cases/metal_edit_adds.txt '' 'metal: line [0-9]+: add: a metal-only ECO adds no cell'
metal_case metal_moves tests/cases/metal_edit_moves.txt '' 'metal: line [0-9]+: move: a metal-only ECO moves no cell'
metal_case metal_removes tests/cases/metal_edit_removes.txt '' 'metal: line [0-9]+: remove: a metal-only ECO removes no cell'
metal_case metal_resizes tests/cases/metal_edit_resizes.txt '' 'metal: spare_g0_inv_0 is [^ ]+, not [^ ]+, and a metal-only ECO resizes no cell'
metal_case metal_cells_changed tests/cases/metal_spare_pair.txt tests/cases/metal_cells_changed.tcl '^metal: cells changed: 1 added [^,]*, 1 removed [^,]*, 1 resized [^,]*, 1 moved .*'
metal_case metal_supply_changed tests/cases/metal_spare_pair.txt tests/cases/metal_supply_changed.tcl '^metal: supply wiring changed: VDD .*'
metal_case metal_held_changed tests/cases/metal_spare_pair.txt tests/cases/metal_held_changed.tcl '^metal: wiring of 1 held nets changed: .*'
metal_case metal_pin_strayed tests/cases/metal_spare_pair.txt tests/cases/metal_pin_strayed.tcl '^metal: pins changed on 2 nets that the edit does not touch: .*'
metal_case metal_net_unrouted tests/cases/metal_spare_pair.txt tests/cases/metal_net_unrouted.tcl '^metal: 1 nets left without wiring: spare_g0_inv_0_Y'
metal_case metal_li1_outside tests/cases/metal_spare_pair.txt tests/cases/metal_li1_outside.tcl '^metal: li1 outside the pins of its net.*'
metal_case metal_marker_added tests/cases/metal_spare_pair.txt tests/cases/metal_marker_added.tcl '^metal: [0-9]+ new router markers: .*'
metal_case metal_good_diode tests/cases/metal_spare_pair_diode.txt '' made
metal_case metal_diode_words tests/cases/metal_diode_words.txt '' 'metal: line [0-9]+: a diode takes a spare diode and the net that it protects'
metal_case metal_diode_twice tests/cases/metal_diode_twice.txt '' 'metal: line [0-9]+: diode spare_g0_diode_0 named twice'
metal_case metal_diode_as_spare tests/cases/metal_diode_as_spare.txt '' 'metal: spare_g0_diode_0 is named as a spare and as a diode'
metal_case metal_diode_not_spare tests/cases/metal_diode_not_spare.txt '' 'metal: ANTENNA_1 is not a spare diode'
metal_case metal_diode_missing tests/cases/metal_diode_missing.txt '' 'metal: no spare diode spare_g0_diode_1, and a metal-only ECO adds no cell'
metal_case metal_diode_not_diode tests/cases/metal_diode_not_diode.txt '' 'metal: spare_g0_inv_2 is sky130_fd_sc_hd__inv_4, not a spare diode'
metal_case metal_diode_used tests/cases/metal_diode_used.txt '' 'metal: diode spare_g0_diode_0 is not free, DIODE is on spare_g0_inv_0_Y' \
    "$root/metal_good_diode/final/pfs.odb"
metal_case metal_diode_no_net tests/cases/metal_diode_no_net.txt '' 'metal: no net spare_g0_inv_0_A for the diode spare_g0_diode_0'
metal_case metal_diode_supply tests/cases/metal_diode_supply.txt '' 'metal: VDD is a supply net, which takes no diode'
metal_case metal_diode_trunk tests/cases/metal_diode_trunk.txt '' 'metal: clknet_0_sclk is a clock trunk, which keeps its route and takes no diode'
metal_case metal_diode_untouched tests/cases/metal_diode_untouched.txt '' 'metal: smp_valid is not routed by the edit, and a diode on it would reroute a held net'
capture_case capture_copies_open tests/cases/scan_capture_copies_open.sed '^scan-capture: FAIL, .*case [a-z0-9_]+ has [0-9]+ wrong flops and [0-9]+ wrong clock pins'

clear_case clear_order_sclear_late tests/cases/clear_order_sclear_late.tcl '^clear order ss_100C_1v60: FAIL, 1 clears not ahead$'
density_case density_met2_sheet tests/cases/gds_met2_sheet.py '^density: m2: clear-area density 0\.0000 below 0\.4$'

finish "final cases"
