#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# every run of the bench on the RTL and on a copy whose fold parity leaves reset at 1, compared
# at the outputs; a sed script of tests/cases given as the second argument spoils the copy further
root=${1:-build/pfs}/parity_phase
case_file=${2:-}
rm -rf "$root"
mkdir -p "$root/rtl"

sed -f tests/cases/rtl_parity_starts_at_one.sed rtl/pfs_fold.sv > "$root/rtl/pfs_fold.sv"
if [ -n "$case_file" ]; then
    sed -i -f "$case_file" "$root/rtl/pfs_fold.sv"
fi
cmp -s rtl/pfs_fold.sv "$root/rtl/pfs_fold.sv" && { echo "the copy equals rtl/pfs_fold.sv"; exit 1; }

# builds, side by side
files=$(python3 -c "import json; design = json.load(open('design.json')); print(' '.join(design['files'] + design['bench']['files']))")
for copy in reference inverted; do
    sources=$files
    [ $copy = inverted ] && sources=${sources/rtl\/pfs_fold.sv/$root/rtl/pfs_fold.sv}
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module parity_phase_tb -Mdir "$root/$copy" $sources tests/proofs/clock_gate_model.sv \
        tests/parity_phase_tb.sv > "$root/$copy.build.log" 2>&1 &
done
for copy in reference inverted; do
    wait -n || { tail -20 "$root"/*.build.log; exit 1; }
done

# runs
status=0
runs=0
while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/+period_ns=[0-9.]*//; s/+//g; s/ *$//; s/ /,/g')
    for copy in reference inverted; do
        timeout 120 "$root/$copy/Vparity_phase_tb" $plusargs > "$root/$copy.$name.log" 2>&1 || true
    done
    reference=$(grep -h 'output signature' "$root/reference.$name.log" || true)
    inverted=$(grep -h 'output signature' "$root/inverted.$name.log" || true)
    if ! grep -qx 'BENCH PASS' "$root/reference.$name.log" || [ -z "$reference" ]; then
        echo "$name: the reference run gives no BENCH PASS and signature"
        status=1
    elif [ "$reference" != "$inverted" ]; then
        inverted=${inverted:-none}
        echo "$name: outputs differ (${reference##* }, ${inverted##* })"
        status=1
    else
        echo "$name: same outputs (${reference##* })"
    fi
    runs=$((runs + 1))
done < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

[ $runs -gt 0 ] || { echo "no bench runs"; exit 1; }
echo "parity-phase: $([ $status = 0 ] && echo pass || echo FAIL)"
exit $status
