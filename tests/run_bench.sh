#!/bin/sh
# Builds the testbench once and runs every bench run from the repository root.
set -u

cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD=build/bench
PERIOD_NS=${PERIOD_NS:-8.51}
EXTRA_SOURCES=${EXTRA_SOURCES:-}

RUNS="
+test=workload
+test=reset_core
+test=reset_rx
+test=reset_tx
+test=reset_cfg
+test=clock_stop
+test=sup_stop
+test=stops4 +seed=1
+test=stops4 +seed=2
+test=refresh
+test=eig_read
+test=pkt
"

mkdir -p "$BUILD"
verilator --binary --timing -Wno-fatal --threads 1 --build-jobs 4 \
    --top-module jijiga_fbc_tb -Irtl +define+FUNCTIONAL \
    --Mdir "$BUILD" -o jijiga_fbc_tb \
    tb/fbc_ref_pkg.sv tb/jijiga_fbc_tb.sv rtl/*.v $EXTRA_SOURCES \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    "$SRAMS/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$SRAMS/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$SRAMS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$BUILD/build.log" 2>&1 || {
    tail -30 "$BUILD/build.log"
    echo "bench build failed"
    echo "0 passed, 12 failed"
    exit 1
}

passed=0
failed=0
total_start=$(date +%s.%N)
while read -r args; do
    [ -z "$args" ] && continue
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$BUILD/$(echo "$name" | tr '=,' '__').log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$BUILD/jijiga_fbc_tb" $args "+period_ns=$PERIOD_NS" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # Verilator's own report follows $finish
    last=$(sed '/^- .*: Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
        passed=$((passed + 1))
        result=PASS
    else
        failed=$((failed + 1))
        result=FAIL
    fi
    printf '%-24s %s %6.1f s\n' "$name" "$result" "$seconds"
    grep "^FIGURE" "$log" | sed 's/^/    /'
done <<RUNLIST
$RUNS
RUNLIST
printf 'total %.1f s of simulation\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
