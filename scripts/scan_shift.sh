#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

chains=13
netlist=${1:?netlist}
report=${2:?scan report}
work=${3:-build/checks/scan_shift}
seed=${SIM_SEED:-1}
kit_models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

give_up() {
    echo "scan-shift: $*"
    echo "scan-shift: 0 passed, $chains failed"
    exit 1
}

[ -s "$netlist" ] || give_up "no netlist at $netlist"
[ -s "$report" ] || give_up "no scan report at $report"
[ -d "$kit_models" ] || give_up "no cell models at $kit_models"
mkdir -p "$work"

# CHAIN LENGTHS
# The flow reports one line per chain: "scan chain  N:  LENGTH flops, FIRST ... LAST".
plusargs=()
for chain in $(seq 0 $((chains - 1))); do
    length=$(sed -n "s/^scan chain *$chain: *\([0-9]\+\) flops.*/\1/p" "$report" | tail -n 1)
    [ -n "$length" ] || give_up "chain $chain missing from $report"
    plusargs+=("+chain$chain=$length")
done

# FILES
cat >"$work/files.f" <<EOF
+define+FUNCTIONAL
+define+UNIT_DELAY=
$kit_models/primitives.v
$kit_models/sky130_fd_sc_hd.v
$PWD/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
$PWD/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
$(realpath "$netlist")
$PWD/tb/scan_shift_tb.sv
EOF

# RUN
log=$work/sim.log
rm -f "$log"
make -s -f tools/sim.mk sim-compiled SIM_FILES="$work/files.f" SIM_TOP=scan_shift_tb \
    SIM_DIR="$work" SIM_LOG="$log" SIM_SEED="$seed" SIM_PLUSARGS="${plusargs[*]}"
status=$?

grep -E '^chain +[0-9]+ ' "$log" 2>/dev/null
summary=$(grep -E '^scan-shift: [0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -n 1)
if [ -z "$summary" ]; then
    [ -f "$log" ] && tail -n 20 "$log"
    give_up "the simulation ended without a result (exit $status)"
fi
echo "$summary"
[ "$status" -eq 0 ] && [ "$summary" = "scan-shift: $chains passed, 0 failed" ]
