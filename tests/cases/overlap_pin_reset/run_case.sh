#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_case.sh   Overlap table check on the case's overlap stage
# ----------------------------------------------------------------------
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
cd "$here/../../.."
work="${1:-build/cases/overlap_pin_reset}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" PDK_ROOT="${PDK_ROOT:-/opt/pdk}" TMPDIR=/tmp
rm -rf "$work"
mkdir -p "$work"

# The partition's files, with the case's overlap stage in place of its own
files=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("designs/shp_sensor.json"))["files"]))'); do
    [ "$file" = rtl/shp_overlap.sv ] && file="tests/cases/overlap_pin_reset/shp_overlap.sv"
    files+=("$file")
done
if ! printf '%s\n' "${files[@]}" | grep -qx tests/cases/overlap_pin_reset/shp_overlap.sv; then
    echo "FAIL: designs/shp_sensor.json lists no rtl/shp_overlap.sv to replace"
    exit 1
fi

# Synthesis as the flow runs it
if ! LEVEL=shp_sensor OUT_DIR="$work" RTL_FILES="${files[*]}" yosys -q -l "$work/synth.log" -c flow/synth.tcl; then
    echo "FAIL: synthesis of the case failed, see $work/synth.log"
    exit 1
fi

# The check must find both faults and exit 1: 0 passes a bad input, 2 did not run
python3 scripts/reset_timing.py --tables-netlist "$work/synth.v" --work "$work/sessions" \
    --report "$work/reset_tables.txt" > "$work/check.log" 2>&1
code=$?
grep -E "^(shp_sensor +slow|FAIL)" "$work/check.log"
if [ "$code" -ne 1 ]; then
    echo "FAIL: the check exited with $code on the case, 1 expected"
    exit 1
fi
if ! grep -qE "^FAIL  .* changes [1-9][0-9]* held table inputs" "$work/check.log" ||
   ! grep -qE "^FAIL  .* raises [1-9] table enables" "$work/check.log"; then
    echo "FAIL: the check did not report both a changed held input and a raised enable"
    exit 1
fi
echo "PASS"
