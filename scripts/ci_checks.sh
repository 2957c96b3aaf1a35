#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci_checks.sh   Checks run at every landing
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# CPU sets and thread counts. The flow and the scan simulation keep
# their own sets. Both sign-off runs take every CPU, each with as many
# jobs, at a lower priority: the flow's serial chain of steps then keeps
# its pace, and the longer run fills the machine once the rest is done.
FLOW_CPUS="${FLOW_CPUS:-0-3}"
SCAN_CPUS="${SCAN_CPUS:-4}"
BENCH_CPUS="${BENCH_CPUS:-$(taskset -cp $$ | sed 's/.*: //')}"
BENCH_JOBS="${BENCH_JOBS:-$(taskset -c "$BENCH_CPUS" nproc)}"
export TMPDIR=/tmp FLOW_CPUS SCAN_CPUS

LOGS=build/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"
start_all=$(date +%s)

# One step: its output goes to its own log, which is printed whole when
# it ends, so that steps running side by side do not interleave
step() {
    local name="$1"
    shift
    local file="$LOGS/$(echo "$name" | tr -c 'a-z0-9_\n' '_')"
    local start=$(date +%s)
    local verdict=FAIL
    "$@" > "$file.log" 2>&1 && verdict=pass
    printf '%s\t%s\n' "$verdict" "$name" > "$file.result"
    {
        flock 9
        echo "=== $name"
        cat "$file.log"
        echo "=== $name: $verdict ($(( $(date +%s) - start )) s)"
    } 9> "$LOGS/print.lock"
}

# ----------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------

# Bench, mutants and coverage of each level in one sign-off run, so that
# the bench runs once a level; both levels side by side
bench_lane() {
    local level="$1"
    step "bench, mutants and coverage $level" \
        nice -n 10 taskset -c "$BENCH_CPUS" make -s mutants-coverage-"$level" JOBS="$BENCH_JOBS"
}

# Documents, model, four-state run, RTL bench from random starts, and the
# scan shift once the partition is placed
scan_lane() {
    step "documents" taskset -c "$SCAN_CPUS" make -s check-docs
    step "model unit tests" taskset -c "$SCAN_CPUS" python3 -m unittest discover -s tests/model -t .
    step "cases up to date" taskset -c "$SCAN_CPUS" bash -c \
        'python3 model/gen_cases.py --out build/ci_cases >/dev/null && diff -r -q -x README.rst -x icarus12 -x overlap_pin_reset -x channels -x drc_cut tests/cases build/ci_cases'
    step "four-state run" make -s xcheck
    step "random starts" taskset -c "$SCAN_CPUS" make -s random-start JOBS="$(taskset -c "$SCAN_CPUS" nproc)"
    while [ ! -e "$LOGS/place_shp_sensor.result" ]; do sleep 5; done
    step "scan shift shp_sensor" make -s scan-sim-shp_sensor SCAN_STAGE=3_place
}

# Partition through global placement, its overlap table against the pin
# reset and its floorplan, the early constraint sign-off of both levels,
# then the DRC cut check on its test layouts
flow_lane() {
    step "place shp_sensor" taskset -c "$FLOW_CPUS" make -s place-shp_sensor
    step "overlap table shp_sensor" taskset -c "$FLOW_CPUS" make -s reset-tables
    step "floorplan shp_sensor" taskset -c "$FLOW_CPUS" make -s check-floorplan
    step "early both levels" taskset -c "$FLOW_CPUS" make -s early ABSTRACT_STAGE=3_place
    step "DRC cut check on its test layouts" taskset -c "$FLOW_CPUS" make -s drc-cut-case JOBS=4
}

bench_lane turbot_shp &
bench_lane shp_sensor &
scan_lane &
flow_lane &
wait

# ----------------------------------------------------------------------
# Tally
# ----------------------------------------------------------------------

passed=0
failed=0
failures=()
for result in "$LOGS"/*.result; do
    IFS=$'\t' read -r verdict name < "$result"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$name")
    fi
done

# A step that left no result counts as failed
steps=13
missing=$((steps - passed - failed))
if [ "$missing" -ne 0 ]; then
    failed=$((failed + missing))
    failures+=("$missing steps left no result")
fi

echo "CI time: $(( $(date +%s) - start_all )) s"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
