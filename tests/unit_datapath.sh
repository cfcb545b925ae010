#!/bin/sh
# Unit test of the datapath against model/datapath.py, at two and three lanes.
set -u
cd "$(dirname "$0")/.."
rtl="${RTL_DIR:-rtl}"

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
out=build/unit
mkdir -p "$out"

# UNIT_CASE runs an existing case folder instead of a fresh one from the model
case="${UNIT_CASE:-$out/case}"
[ -n "${UNIT_CASE:-}" ] || python3 model/datapath.py --out "$case" || exit 1

status=0
total_passed=0
total_failed=0
list=$out/datapath.f
{
    tests/kit_models.sh
    echo "$rtl"/fbc_sram_1p_256x64.v
    echo "$rtl"/fbc_sram_1p_512x64.v
    echo "$rtl"/fbc_sram_2p_256x32.v
    echo "$rtl"/fbc_clock_gate.v
    echo "$rtl"/fbc_sched.v
    echo "$rtl"/fbc_lanes.v
    echo "$rtl"/fbc_spatial.v
    echo "$rtl"/fbc_canceller.v
    echo "$rtl"/fbc_tracker.v
    echo "$rtl"/fbc_gain.v
    echo tb/unit/datapath_tb.sv
} > "$list"
for lanes in 2 3; do
    echo "LANES=$lanes"
    tools/simulate.sh "$out/run_lanes$lanes.log" datapath_tb -f "$list" -GLANES=$lanes +case="$case"
    grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run_lanes$lanes.log" | tail -1
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run_lanes$lanes.log" | tail -1)
    if [ -z "$result" ]; then
        status=1
        total_failed=$((total_failed + 1))
        continue
    fi
    total_passed=$((total_passed + $(echo "$result" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$result" | cut -d' ' -f3)))
done
[ "$total_failed" -eq 0 ] || status=1
echo "$total_passed passed, $total_failed failed"
exit $status
