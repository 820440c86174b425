#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
LOG_DIR=$BUILD/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

# Run one step and keep its log
step() {
    local name=$1
    shift
    local start=$(date +%s)
    echo "ci: $name: $*"
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAIL ($(( $(date +%s) - start )) s), last lines of $LOG_DIR/$name.log:"
        tail -n 25 "$LOG_DIR/$name.log" | sed 's/^/    /'
    fi
}

# Judge a sign-off run by its verdict line
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" 2>&1 | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

# Check the tools
for tool in signoff make python3 tclsh openroad verilator; do
    command -v "$tool" >/dev/null || { echo "ci: missing tool $tool"; exit 1; }
done
make -s tools-check || { echo "ci: the in-house tools are missing, see tools/README.rst"; exit 1; }

# Queue steps for one background worker, which runs them in turn, and judge
# them when collected
background=()
queue_background() {
    background+=("$*")
}

start_background() {
    ( for entry in "${background[@]}"; do
        set -- $entry
        local name=$1
        shift
        local start=$(date +%s) status
        if "$@" > "$LOG_DIR/$name.log" 2>&1; then status=pass; else status=FAIL; fi
        echo "$status $(( $(date +%s) - start ))" > "$LOG_DIR/$name.status"
      done ) &
}

collect_background() {
    wait
    local entry name status seconds
    for entry in "${background[@]}"; do
        name=${entry%% *}
        read -r status seconds < "$LOG_DIR/$name.status" || status=FAIL
        if [ "$status" = pass ]; then
            passed=$((passed + 1))
            echo "ci: $name: pass ($seconds s, in the background)"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "ci: $name: FAIL (in the background), last lines of $LOG_DIR/$name.log:"
            tail -n 25 "$LOG_DIR/$name.log" | sed 's/^/    /'
        fi
    done
    background=()
}

signoff_function() {
    signoff run "$1" --only lock,design,bench,coverage,mutants --out "$2" -j 6 2>&1 | tail -n 40 | tee /dev/stderr \
        | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Function: lock, design, bench, coverage and mutants at each level, the
# merge bench, the register block's unit bench and the counter wrap flag's
# proof, beside the layouts
queue_background slice-function signoff_function signoff/csr_slice.toml "$BUILD/ci/slice-function"
queue_background top-function signoff_function signoff/csr_indexer.toml "$BUILD/ci/top-function"
queue_background merge-bench make THREADS=2 merge-bench
queue_background flag-unit-bench make THREADS=2 flag-unit-bench
queue_background flag-proof make THREADS=2 flag-proof
start_background

# Layout of the slice, as far as the flow goes
step slice-flow make THREADS="$THREADS" slice-ci
signoff_step slice-early signoff/csr_slice.toml --early "$BUILD/csr_slice/3_place.def" --out "$BUILD/ci/slice-early"
step slice-floorplan make slice-check-floorplan
step slice-equiv make THREADS="$THREADS" slice-equiv

# Layout of the top, as far as the flow goes
step top-flow make THREADS="$THREADS" top-ci
signoff_step top-early signoff/csr_indexer.toml --early "$BUILD/csr_indexer/3_place.def" --out "$BUILD/ci/top-early"
step top-floorplan make top-check-floorplan
step top-equiv make THREADS="$THREADS" top-final top-equiv

# Own checks and their bad inputs
step floorplan-selftest make check-floorplan-selftest
step gate-selftest make gate-selftest
step own-checks make check-scan-slice check-scan-top check-fourstate check-revision check-slvt added-cells
step own-selftest make check-selftest

collect_background

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
