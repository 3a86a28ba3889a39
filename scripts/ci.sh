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

CONFIG=signoff/xcor.toml
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}

# FUNCTION
step function signoff run "$CONFIG" --only "$FUNCTION_CHECKS" -j 8 --out build/ci/signoff-function

# LANE DESKEW WITH DELAYED GRAY BUSES
step deskew make deskew

# FLOW THROUGH PLACEMENT
step synthesis make synth
step floorplan make floorplan
step placement make place

# EQUIVALENCE OF THE PLACED NETLIST
step equivalence make equivalence-place

# CONSTRAINTS AND TAPS ON THE PLACED DATABASE
step early signoff run "$CONFIG" --early build/xcor/place.def -j 8 --out build/ci/signoff-early

# FLOORPLAN AND SCAN TARGETS
# On the full flow's placement of the present RTL; the released patch keeps
# release 1.1's floorplan, which the release run checks.
step floorplan-targets make check-floorplan LAYOUT_STAGE=eco

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
