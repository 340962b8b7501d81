#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# the kit's clear-area density deck on the final GDS, into the folder given second; a python script
# of tests/cases given as the third argument writes a spoiled copy of the GDS first
build=${1:-build/pfs}
root=${2:-$build/density}
case_file=${3:-}
deck=${PDK_ROOT:?PDK_ROOT must name the kit folder}/sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc
gds=$build/final/pfs.gds
[[ -s $deck ]] || { echo "density: no deck at $deck"; exit 1; }
[[ -s $gds ]] || { echo "density: no GDS at $gds"; exit 1; }
command -v klayout > /dev/null || { echo "density: klayout is not installed"; exit 1; }
rm -rf "$root"
mkdir -p "$root"
root=$(realpath "$root")

if [[ -n $case_file ]]; then
    "${PYTHON_EXE:-python3}" "$case_file" "$gds" "$root/pfs.gds" > "$root/case.log" 2>&1 \
        || { cat "$root/case.log"; echo "density: $case_file failed"; exit 1; }
    gds=$root/pfs.gds
fi

# the deck reads the block's boundary layer as the area of its ratios
status=0
timeout 1800 klayout -b -r "$deck" -rd input="$gds" -rd top_cell=pfs -rd report="$root/density.lyrdb" \
    > "$root/density.log" 2>&1 || status=$?
# the deck can print an error and still end with status 0
if grep -q '^ERROR' "$root/density.log" && ((status == 0)); then
    status=1
fi
if ((status)); then
    tail -20 "$root/density.log"
    echo "density: FAIL, the deck ended with status $status"
    exit 1
fi
[[ -s $root/density.lyrdb ]] || { echo "density: FAIL, the deck wrote no report"; exit 1; }
python3 tests/density_verdict.py "$root/density.log" "$root/density.lyrdb"
