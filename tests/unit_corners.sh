#!/bin/sh
# Datapath unit testbench on the arithmetic corners in tests/cases/datapath_corners,
# at two and three lanes, on the RTL in $RTL_DIR (default rtl).
set -u
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
rtl=${RTL_DIR:-rtl}
cases=tests/cases/datapath_corners
out=build/unit/corners
mkdir -p "$out"

# The committed cases must be what the model writes now.
python3 model/gen_datapath_corners.py --out "$out/model" > /dev/null || exit 1
if ! diff -r "$out/model" "$cases" > "$out/cases.diff"; then
    echo "FAIL $cases differs from what model/gen_datapath_corners.py writes:"
    head -20 "$out/cases.diff"
    exit 1
fi

list=$out/datapath.f
{
    tests/kit_models.sh
    for module in fbc_sram_1p_256x64 fbc_sram_1p_512x64 fbc_sram_2p_256x32 fbc_clock_gate \
                  fbc_sched fbc_lanes fbc_spatial fbc_canceller fbc_tracker fbc_gain; do
        echo "$rtl/$module.v"
    done
    echo tb/unit/datapath_tb.sv
} > "$list"

total_passed=0
total_failed=0
for corner in lms_step fir_sum; do
    for lanes in 2 3; do
        log=$out/${corner}_lanes$lanes.log
        tools/simulate.sh "$log" datapath_tb -f "$list" -GLANES=$lanes +case="$cases/$corner" +short_case
        grep '^FAIL ' "$log"
        result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
        if [ -z "$result" ]; then
            echo "$corner, LANES=$lanes: no result"
            tail -20 "$log"
            total_failed=$((total_failed + 1))
            continue
        fi
        echo "$corner, LANES=$lanes: $result"
        total_passed=$((total_passed + ${result%% passed*}))
        failed=${result#*passed, }
        total_failed=$((total_failed + ${failed%% failed}))
    done
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
