#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_checks.sh   Checks run at every landing
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${JOBS:-12}"
export TMPDIR=/tmp
passed=0
failed=0
failures=()
start_all=$(date +%s)

step() {
    local name="$1"
    shift
    local start=$(date +%s)
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($(( $(date +%s) - start )) s)"
    fi
}

# Model
step "model unit tests"        python3 -m unittest discover -s tests/model -t .
step "cases up to date"        bash -c 'python3 model/gen_cases.py --out build/ci_cases >/dev/null && diff -r -q -x README.rst tests/cases build/ci_cases'

# Bench and mutants through the sign-off command
step "bench and mutants shp_sensor"   make -s mutants-shp_sensor JOBS="$JOBS"
step "bench and mutants turbot_shp"   make -s mutants-turbot_shp JOBS="$JOBS"
step "coverage shp_sensor"     make -s coverage-shp_sensor JOBS="$JOBS"
step "coverage turbot_shp"     make -s coverage-turbot_shp JOBS="$JOBS"
step "four-state run"          make -s xcheck

# Partition through global placement
step "place shp_sensor"        make -s place-shp_sensor
step "floorplan shp_sensor"    make -s check-floorplan
step "scan shift shp_sensor"   make -s scan-sim-shp_sensor SCAN_STAGE=3_place
step "early both levels"       make -s early ABSTRACT_STAGE=3_place

echo "CI time: $(( $(date +%s) - start_all )) s"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
