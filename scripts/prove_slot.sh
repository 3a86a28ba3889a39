#!/usr/bin/env bash
# Proves that no frame parser fills its second context result slot, on the
# RTL of a tree, and that the proof finds a planted late result.
set -u
cd "$(dirname "$0")/.."

tree=${1:?tree}
work=${2:?work folder}
limit=${PROOF_SECONDS:-1800}
rm -rf "$work"
mkdir -p "$work/src" "$work/fault"

give_up() {
  echo "FAIL proof setup: $1"
  exit 1
}

# SOURCES
# The parsers, the context engine and its request registers, the register
# core and the lane read side of the tree, with the harnesses. The clock
# gate and the context banks are stubs: the gate passes every edge, and the
# banks read free data, which the property does not use.
for file in xcor_pkg.sv frame_parser.sv ctx_hold.sv ctx_peer_fifo.sv context_engine.sv \
  sync_bit.sv gray_sync.sv regs_core.sv lane_read_side.sv; do
  cp "$tree/rtl/$file" "$work/src/" || give_up "no $tree/rtl/$file"
done
cp formal/*.sv "$work/src/" || give_up "no harness in formal/"
cp "$work/src/context_engine.sv" "$work/fault/context_engine.sv"
patch -s -p1 -d "$work/fault" <formal/result_delay.patch || give_up "planted fault does not apply"

src=$(realpath "$work/src")
slot_files="$src/xcor_pkg.sv $src/stubs.sv $src/frame_parser.sv $src/ctx_hold.sv $src/ctx_peer_fifo.sv"

# PROOF TASKS
# $1 task, $2 mode, $3 engine, $4 top, $5 read_slang arguments, $6 files
write_task() {
  {
    echo "[options]"
    echo "mode $2"
    echo "vcd_sim on"
    [ "$2" = cover ] && echo "depth 80"
    echo
    echo "[engines]"
    echo "$3"
    echo
    echo "[script]"
    echo "read_slang --top $4 $5"
    echo "prep -top $4"
    echo
    echo "[files]"
    printf '%s\n' $6
  } >"$work/$1.sby"
}

slot_read="xcor_pkg.sv stubs.sv frame_parser.sv ctx_hold.sv ctx_peer_fifo.sv context_engine.sv slot_check.sv slot_harness.sv"
write_task side_a prove "abc pdr" slot_harness "-G SIDE=0 $slot_read" \
  "$slot_files $src/context_engine.sv $src/slot_check.sv $src/slot_harness.sv"
write_task side_b prove "abc pdr" slot_harness "-G SIDE=1 $slot_read" \
  "$slot_files $src/context_engine.sv $src/slot_check.sv $src/slot_harness.sv"
write_task planted prove "abc pdr" slot_harness "-G SIDE=1 $slot_read" \
  "$slot_files $(realpath "$work/fault/context_engine.sv") $src/slot_check.sv $src/slot_harness.sv"
ready_read="xcor_pkg.sv sync_bit.sv gray_sync.sv regs_core.sv lane_read_side.sv ready_harness.sv"
ready_files="$src/xcor_pkg.sv $src/sync_bit.sv $src/gray_sync.sv $src/regs_core.sv $src/lane_read_side.sv $src/ready_harness.sv"
write_task ready prove "abc pdr" ready_harness "$ready_read" "$ready_files"
write_task ready_reach cover "smtbmc yices" ready_harness "$ready_read" "$ready_files"

# RUNS
for task in side_a side_b planted ready ready_reach; do
  (cd "$work" && timeout "$limit" sby -f "$task.sby" >"$task.log" 2>&1; echo $? >"$task.rc") &
done
wait

# VERDICTS
# Each proof and the cover must pass, and the planted fault must end in a
# counterexample. A time-out, an error or an unknown answer fails.
status=0
verdict() {
  local task=$1 want=$2 what=$3 got
  got=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$task.log" | tail -n 1)
  if [ "$got" = "$want" ]; then
    echo "PASS $task: $what ($got)"
  else
    echo "FAIL $task: $what, expected $want, got ${got:-no verdict, exit $(cat "$work/$task.rc")}"
    status=1
  fi
}
verdict side_a PASS "second slot never filled on lanes 0 and 1"
verdict side_b PASS "second slot never filled on lanes 2 and 3"
verdict ready PASS "no lane word before the sweeps are done"
verdict ready_reach PASS "a lane word is reached"
verdict planted FAIL "results 4 cycles late fill a slot"
exit $status
