#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

[ $# -gt 0 ] || { echo "usage: $0 NETLIST..."; exit 2; }
work=${WORK_DIR:-build/checks/reset_xcheck}
seed=${SIM_SEED:-1}
kit_models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

passed=0
failed=0
for netlist in "$@"; do
    name=$(basename "$netlist" .v)
    run=$work/$name
    log=$run/sim.log
    echo "=== $netlist"
    if [ ! -s "$netlist" ] || [ ! -d "$kit_models" ]; then
        echo "no netlist at $netlist or no cell models at $kit_models: FAIL"
        failed=$((failed + 1))
        continue
    fi
    mkdir -p "$run"
    rm -f "$log"

    # FILES
    cat >"$run/files.f" <<EOF
+define+FUNCTIONAL
+define+UNIT_DELAY=
$kit_models/primitives.v
$kit_models/sky130_fd_sc_hd.v
$PWD/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
$PWD/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
$(realpath "$netlist")
$PWD/tb/reset_xcheck_tb.sv
EOF

    # RUN
    make -s -f tools/sim.mk sim-four-state SIM_FILES="$run/files.f" SIM_TOP=reset_xcheck_tb \
        SIM_DIR="$run" SIM_LOG="$log" SIM_SEED="$seed"
    status=$?

    # BENCH LINES
    grep -E ' (is unknown|read |write |core_ready)|^ *[0-9]+ samples|^register accesses:' "$log" 2>/dev/null
    summary=$(grep -E '^outputs: [0-9]+ passed, [0-9]+ failed$' "$log" 2>/dev/null | tail -n 1)
    if [ "$status" -eq 0 ] && [[ "$summary" == "outputs: "*" passed, 0 failed" ]]; then
        echo "$netlist: pass"
        passed=$((passed + 1))
    else
        [ -z "$summary" ] && [ -f "$log" ] && tail -n 20 "$log"
        echo "$netlist: FAIL (exit $status)"
        failed=$((failed + 1))
    fi
done

echo "reset-xcheck: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
