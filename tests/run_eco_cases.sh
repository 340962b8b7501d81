#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# spoiled inputs of the metal-only ECO's own reports, on the ECO's database: the spare check with
# the list of used spares, and the capture test with the spare flop's register name; make
# metal-cases runs it inside the ECO's make, whose settings the targets below inherit
build=${1:-build/eco}
[[ -s $build/final/pfs.odb && -s $build/final/pfs.v && -s $build/eco_cells.txt && -s $build/eco_registers.txt ]] \
    || { echo "eco cases: no metal-only ECO database in $build"; exit 1; }
root=$build/eco_cases
rm -rf "$root"
mkdir -p "$root"
source tests/case_verdicts.sh

# a make target on the ECO's build that must fail with the expected line
own_case() {
    local name=$1 expected=$2
    shift 2
    local dir=$root/$name
    mkdir -p "$dir"
    if make --no-print-directory "$@" BUILD="$build" SIM_DIR="$dir" > "$dir/make.log" 2>&1; then
        verdict "$name" 0 "make $1 passed"
    elif grep -Eq "$expected" "$dir/make.log"; then
        verdict "$name" 1 "$(grep -Eom1 "$expected" "$dir/make.log")"
    else
        verdict "$name" 0 "make $1 failed elsewhere, see $dir/make.log"
    fi
}

# the used spares without the last, which then is a spare that left its ties unlisted
head -n -1 "$build/eco_cells.txt" > "$root/used_short.txt"
printf 'spare_g0_and9_0\n' | cat "$build/eco_cells.txt" - > "$root/used_unknown.txt"

own_case spare_used_unlisted '^groups +FAIL .*(not tied to its group|drives)' spare-reach SPARE_USED="$root/used_short.txt"
own_case spare_used_unknown '^groups +FAIL .*listed as used, but no such spare' spare-reach SPARE_USED="$root/used_unknown.txt"
own_case spare_lower_arm_gone '^reach +FAIL .*' spare-reach SPARE_USED="$build/eco_cells.txt" CASE=tests/cases/spare_reach_lower_arm.tcl
own_case capture_register_unnamed '^scan-capture: FAIL, chains and synthesized flops differ: 1 only on the chains' \
    scan-capture SCAN_NETLIST="$build/final/pfs.v" SCAN_RENAMES=

finish "eco cases"
