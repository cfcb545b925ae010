#!/bin/sh
# Runs the exhaustive check of the transform's B normalization from the repository root
set -u
cd "$(dirname "$0")/.."
rtl="${RTL_DIR:-rtl}"
build=build/unit/normalize
mkdir -p "$build"
{ tests/kit_models.sh; echo tb/unit/normalize_tb.sv; ls "$rtl"/fbc_jacobi_transform.v "$rtl"/fbc_jacobi_cmac.v "$rtl"/fbc_clock_gate.v; } > "$build/files.f"
tools/simulate.sh "$build/run.log" normalize_tb -f "$build/files.f"
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1 || { tail -20 "$build/run.log"; echo "0 passed, 1 failed"; exit 1; }
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
