#!/bin/sh
# Runs the Jacobi engine unit testbench and the grant-wait testbench from the repository root
set -u
cd "$(dirname "$0")/.."
rtl="${RTL_DIR:-rtl}"
build=build/unit/jacobi
mkdir -p "$build"

total_passed=0
total_failed=0

count() {
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
    if [ -z "$result" ]; then
        tail -20 "$1"
        total_failed=$((total_failed + 1))
        return
    fi
    echo "$2: $result"
    total_passed=$((total_passed + ${result%% passed*}))
    failed=${result#*passed, }
    total_failed=$((total_failed + ${failed%% failed}))
}

{ tests/kit_models.sh; echo tb/unit/jacobi_tb.sv; ls "$rtl"/fbc_jacobi*.v "$rtl"/fbc_clock_gate.v; } > "$build/engine.f"
tools/simulate.sh "$build/run.log" jacobi_tb -f "$build/engine.f"
count "$build/run.log" "engine"

tests/kit_models.sh > "$build/models.f"

# grant waits at both lane counts, with whole frames and with frames cut short
for lanes in 2 3; do
    tools/simulate.sh "$build/grants_lanes$lanes.log" jacobi_grants_tb tb/unit/jacobi_grants_tb.sv \
        "$rtl"/fbc_sched.v "$rtl"/fbc_spatial.v "$rtl"/fbc_tracker.v -f "$build/models.f" "$rtl"/fbc_clock_gate.v -GLANES=$lanes
    count "$build/grants_lanes$lanes.log" "grants, LANES=$lanes"
    tools/simulate.sh "$build/grants_short_lanes$lanes.log" jacobi_grants_tb tb/unit/jacobi_grants_tb.sv \
        "$rtl"/fbc_sched.v "$rtl"/fbc_spatial.v "$rtl"/fbc_tracker.v -f "$build/models.f" "$rtl"/fbc_clock_gate.v -GLANES=$lanes +short_percent=30 +requests=20000
    count "$build/grants_short_lanes$lanes.log" "grants with short frames, LANES=$lanes"
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
