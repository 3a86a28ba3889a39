#!/usr/bin/env bash
# Runs the lane deskew bench with delayed Gray buses and holds its figures to the buffer budget.
set -u
cd "$(dirname "$0")/.."

work=${WORK_DIR:-build/checks/deskew}
tree=$(realpath "${SOURCE_TREE:-.}")
seed=${SIM_SEED:-1}
log=$work/sim.log
mkdir -p "$work"
rm -f "$log"

# FILES
# From SOURCE_TREE, a tree with rtl/ and tb/. The bench model of
# gray_sync stands in for the wrapper and delays every bit.
cat >"$work/files.f" <<EOF
$tree/rtl/xcor_pkg.sv
$tree/rtl/clock_gate.sv
$tree/rtl/sync_bit.sv
$tree/tb/models/gray_sync_delayed.sv
$tree/rtl/reset_sync.sv
$tree/rtl/timebase.sv
$tree/rtl/lane_write_side.sv
$tree/rtl/lane_read_side.sv
$tree/rtl/lane_frontend.sv
$tree/tb/models/sky130_fd_sc_hd__sdlclkp_1.sv
$tree/tb/lane_deskew_tb.sv
EOF

# RUN
# Extra arguments go to the bench as plusargs.
make -s -f tools/sim.mk sim-four-state SIM_FILES="$work/files.f" SIM_TOP=lane_deskew_tb \
    SIM_DIR="$work" SIM_LOG="$log" SIM_SEED="$seed" SIM_PLUSARGS="+seed=$seed $*"
status=$?

# LIMITS
passed=0
failed=0
limit() {
    local name=$1 relation=$2 bound=$3 value verdict
    value=$(sed -n "s/^FIGURE $name \([-0-9.]*\)$/\1/p" "$log" 2>/dev/null | tail -n 1)
    if [ -z "$value" ]; then
        verdict=FAIL
        value=missing
    elif awk -v v="$value" -v b="$bound" -v r="$relation" \
        'BEGIN { exit !((r == "<=" && v <= b) || (r == ">=" && v >= b)) }'; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    echo "$verdict $name $value (limit $relation $bound)"
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

for rate in 0ppm plus100ppm minus100ppm; do
    limit "full_offset_spread_cycles_$rate" "<=" 1
    limit "full_offset_drops_$rate" "<=" 0
done
limit deskew_spread_cycles "<=" 0
limit deskew_arrival_spread_cycles "<=" 1
limit lane_dropped_words "<=" 0
limit lane_drop_pulses "<=" 0
limit lane_late_words "<=" 0
limit timestamp_lag_min_cycles ">=" 1.49
limit timestamp_lag_max_cycles "<=" 3.14

# The delays must reach the 8 ns bound without passing it, and the settling
# window must have taken some samples as lost.
limit gray_delay_max_ns "<=" 8.0
limit gray_delay_max_ns ">=" 7.99
limit gray_skew_max_ns "<=" 1.5
limit gray_lost_samples ">=" 1

# VERDICT
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log" 2>/dev/null)" != "BENCH PASS" ]; then
    [ -f "$log" ] && grep -E 'BENCH|Error|error' "$log" | tail -n 5
    echo "FAIL simulation (exit $status, log $log)"
    failed=$((failed + 1))
fi
echo "deskew: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
