#!/usr/bin/env bash
# Runs the continuous-integration steps in order and prints one closing line.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL"
    fi
}

FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}
FUNCTION_JOBS=${FUNCTION_JOBS:-10}

# FUNCTION
# The simulations need none of the flow's results, so they run beside the
# flow steps below, and their output is printed once they end.
RELEASED_CONFIG=$(make -s print-SIGNOFF_CONFIG)
mkdir -p build/ci
signoff run "$RELEASED_CONFIG" --only "$FUNCTION_CHECKS" -j "$FUNCTION_JOBS" \
    --out build/ci/signoff-function >build/ci/function.log 2>&1 &
function_pid=$!

# LANE DESKEW WITH DELAYED GRAY BUSES
step deskew make deskew

# RESET CROSSINGS ON THE RTL
step reset-crossings make check-reset-crossings

# FLOW THROUGH PLACEMENT
step synthesis make synth
step floorplan make floorplan
step placement make place

# EQUIVALENCE OF THE PLACED NETLIST
step equivalence make equivalence-place

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
step early signoff run signoff/xcor.toml --early build/xcor/place.def -j 8 --out build/ci/signoff-early

# FLOORPLAN AND SCAN TARGETS
step floorplan-targets make check-floorplan-place

# FUNCTION, WHEN DONE
function_result() {
    local status=0
    wait "$function_pid" || status=$?
    cat build/ci/function.log
    return "$status"
}
step function function_result

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
