#!/bin/sh
# Unit test of the datapath against model/datapath.py, at two and three lanes.
set -e
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
out=build/unit
mkdir -p "$out"

# UNIT_CASE runs an existing case folder instead of a fresh one from the model
case="${UNIT_CASE:-$out/case}"
[ -n "${UNIT_CASE:-}" ] || python3 model/datapath.py --out "$case"

status=0
total_passed=0
total_failed=0
for lanes in 2 3; do
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
        +define+FUNCTIONAL -GLANES=$lanes --top-module datapath_tb \
        --Mdir "$out/obj_lanes$lanes" -o datapath_tb \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
        rtl/fbc_sram_1p_256x64.v rtl/fbc_sram_1p_512x64.v rtl/fbc_sram_2p_256x32.v \
        rtl/fbc_sched.v rtl/fbc_lanes.v rtl/fbc_spatial.v rtl/fbc_canceller.v \
        rtl/fbc_tracker.v rtl/fbc_gain.v \
        tb/unit/datapath_tb.sv > "$out/build_lanes$lanes.log" 2>&1 || { echo "build failed, see $out/build_lanes$lanes.log"; exit 1; }
    echo "LANES=$lanes"
    "$out/obj_lanes$lanes/datapath_tb" +case="$case" | tee "$out/run_lanes$lanes.log"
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
