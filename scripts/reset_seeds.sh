#!/usr/bin/env bash
# Runs one bench run over a range of seeds and counts the failing ones.
set -u
cd "$(dirname "$0")/.."

bench_design=$1
rtl_design=$2
test=${SEED_TEST:-reset_pclk}
first=${SEED_FIRST:-1}
last=${SEED_LAST:-100}
jobs=${SEED_JOBS:-4}
work=${WORK_DIR:-build/checks/seeds}
mkdir -p "$work"
rm -f "$work"/seed*.log "$work/summary.txt"

# FILES
# Cell and memory models, the RTL of rtl_design, then the bench of
# bench_design. The delayed gray_sync model is left out: it belongs to the
# deskew bench and would replace the RTL's.
bench_tree=$(dirname "$(realpath "$bench_design")")
{
  for model in "$bench_tree"/tb/models/*.sv; do
    [ "$(basename "$model")" = gray_sync_delayed.sv ] || echo "$model"
  done
  jq -r '.files[]' "$rtl_design"
  jq -r '.bench.files[]' "$bench_design"
} >"$work/files.f"
top=$(jq -r '.bench.top' "$bench_design")
while read -r file; do
  [ -f "$file" ] || { echo "missing source $file"; exit 1; }
done <"$work/files.f"

# RUNS
run_seed() {
  make -s -f tools/sim.mk sim-four-state SIM_FILES="$work/files.f" SIM_TOP="$top" \
    SIM_DIR="$work/seed$1" SIM_LOG="$work/seed$1.log" SIM_SEED="$1" SIM_THREADS=1 \
    SIM_PLUSARGS="+test=$test +seed=$1" >/dev/null 2>&1
  if grep -q '^BENCH PASS' "$work/seed$1.log"; then
    echo "seed $1 pass"
  else
    echo "seed $1 FAIL: $(grep -m 1 -E ' ERROR |^ERROR|^%Error' "$work/seed$1.log")"
  fi
}
export -f run_seed
export work top test
seq "$first" "$last" | xargs -P "$jobs" -I {} bash -c 'run_seed {}' | sort -k 2 -n >"$work/summary.txt"

# SUMMARY
runs=$(wc -l <"$work/summary.txt")
failed=$(grep -c FAIL "$work/summary.txt")
grep FAIL "$work/summary.txt"
echo "$test seeds $first to $last, bench $bench_design, RTL $rtl_design: $((runs - failed)) of $runs pass"
[ "$runs" -eq $((last - first + 1)) ] && [ "$failed" -eq 0 ]
