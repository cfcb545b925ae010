#!/bin/sh
# Runs every run of the top-level testbench in the simulator, from the
# repository root, at the kept two lanes and at three. A run passes when its
# last line is BENCH PASS.
set -u
cd "$(dirname "$0")/.."
rtl="${RTL_DIR:-rtl}"

build=build/bench
mkdir -p "$build"
# The bench instantiates the design with its own parameters, as the
# sign-off wants, so the three-lane runs use a copy made here that sets LANES.
sed 's/^\( *\)jijiga_fbc dut (/\1jijiga_fbc #(.LANES(3)) dut (/' tb/jijiga_fbc_tb.sv > "$build/jijiga_fbc_tb_lanes3.sv"
grep -q 'LANES(3)' "$build/jijiga_fbc_tb_lanes3.sv" || { echo "no design instance found in the bench"; exit 1; }
for lanes in 2 3; do
    bench=tb/jijiga_fbc_tb.sv
    [ "$lanes" -eq 2 ] || bench=$build/jijiga_fbc_tb_lanes3.sv
    {
        tests/kit_models.sh
        echo tb/fbc_ref_pkg.sv
        echo "$bench"
        ls "$rtl"/*.v
    } > "$build/files_lanes$lanes.f"
done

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

passed=0
failed=0
for lanes in 2 3; do
echo "$RUNS" | while read -r args; do
    [ -z "$args" ] && continue
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    [ "$lanes" -eq 2 ] || name="$name,lanes=$lanes"
    log="$build/$(echo "$name" | tr '=,' '__').log"
    # shellcheck disable=SC2086
    tools/simulate.sh "$log" jijiga_fbc_tb -f "$build/files_lanes$lanes.f" $args +period_ns=8.51
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|BENCH ERROR" "$log"; then
        echo "$name PASS"
        grep "^FIGURE" "$log" | sed 's/^/    /'
    else
        echo "$name FAIL: $(grep -m1 'BENCH ERROR' "$log" | cut -c1-200)"
    fi
done
done > "$build/summary.txt"
cat "$build/summary.txt"
passed=$(grep -c " PASS$" "$build/summary.txt")
failed=$(grep -c " FAIL" "$build/summary.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 24 ]
