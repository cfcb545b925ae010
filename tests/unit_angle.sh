#!/bin/sh
# Runs the Jacobi angle unit testbench from the repository root
set -u
cd "$(dirname "$0")/.."
rtl="${RTL_DIR:-rtl}"
build=build/unit/angle
mkdir -p "$build"
tools/simulate.sh "$build/run.log" angle_tb tb/unit/angle_tb.sv "$rtl"/fbc_jacobi_angle.v
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || { tail -20 "$build/run.log"; echo "0 passed, 1 failed"; exit 1; }
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
