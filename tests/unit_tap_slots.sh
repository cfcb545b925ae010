#!/bin/sh
# Register-port tap writes in every phase of the interval against the LMS of a
# streaming subband, at two and three lanes, checked against the model.
set -u
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
rtl=${RTL_DIR:-rtl}
case=tests/cases/tap_slots
out=build/unit/tap_slots
mkdir -p "$out"

# The committed case must be what the generator writes now.
python3 model/gen_tap_slots.py --out "$out/model" > /dev/null || exit 1
if ! diff -r "$out/model" "$case" > "$out/case.diff"; then
    echo "FAIL $case differs from what model/gen_tap_slots.py writes:"
    head -20 "$out/case.diff"
    exit 1
fi

list=$out/tap_slots.f
{
    tests/kit_models.sh
    for unit in sram_1p_256x64 sram_1p_512x64 sram_2p_256x32 clock_gate sched lanes spatial canceller tracker gain; do
        echo "$rtl/fbc_$unit.v"
    done
    echo tb/unit/tap_slots_tb.sv
} > "$list"

total_passed=0
total_failed=0
for lanes in 2 3; do
    log=$out/run_lanes$lanes.log
    trace=$out/trace_lanes$lanes.txt
    rm -f "$trace"
    tools/simulate.sh "$log" tap_slots_tb -f "$list" -GLANES=$lanes +case="$case" +trace="$trace"
    grep -E '^(FAIL|taps[0-9] word)' "$log" | head -10
    bench=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$bench" ]; then
        tail -20 "$log"
        bench="0 passed, 1 failed"
    fi
    python3 model/check_tap_slots.py "$case/stimulus.txt" "$trace" > "$out/check_lanes$lanes.log" 2>&1
    grep -E '^(FAIL|writes landed)' "$out/check_lanes$lanes.log" | head -10
    model=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/check_lanes$lanes.log" | tail -1)
    if [ -z "$model" ]; then
        tail -20 "$out/check_lanes$lanes.log"
        model="0 passed, 1 failed"
    fi
    echo "LANES=$lanes: testbench $bench; model $model"
    for result in "$bench" "$model"; do
        total_passed=$((total_passed + ${result%% passed*}))
        failed=${result#*passed, }
        total_failed=$((total_failed + ${failed%% failed}))
    done
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
