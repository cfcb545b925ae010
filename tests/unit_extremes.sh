#!/bin/sh
# Datapath unit testbench on the full-scale case of tests/cases/datapath_extremes, at two and three lanes.
set -u
cd "$(dirname "$0")/.."

rtl="${RTL_DIR:-rtl}"
out=build/unit/extremes
case=tests/cases/datapath_extremes
mkdir -p "$out"
for name in stimulus expected_tx expected_gain expected_leak expected_mem; do
    [ -f "$case/$name.txt" ] || { echo "missing $case/$name.txt"; echo "0 passed, 1 failed"; exit 1; }
done

{
    tests/kit_models.sh
    for unit in sram_1p_256x64 sram_1p_512x64 sram_2p_256x32 clock_gate sched lanes spatial canceller tracker gain; do
        echo "$rtl/fbc_$unit.v"
    done
    echo tb/unit/datapath_tb.sv
} > "$out/datapath.f"

total_passed=0
total_failed=0
for lanes in 2 3; do
    log=$out/run_lanes$lanes.log
    tools/simulate.sh "$log" datapath_tb -f "$out/datapath.f" -GLANES=$lanes +case="$case"
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$result" ]; then
        tail -20 "$log"
        echo "LANES=$lanes: no result line"
        total_failed=$((total_failed + 1))
        continue
    fi
    grep '^FAIL' "$log" | head -8
    echo "LANES=$lanes: $result"
    total_passed=$((total_passed + ${result%% passed*}))
    failed=${result#*passed, }
    total_failed=$((total_failed + ${failed%% failed}))
done
echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
