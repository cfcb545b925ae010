#!/bin/sh
# Builds and runs the Jacobi engine unit testbench from the repository root
set -e
cd "$(dirname "$0")/.."
build=build/unit/jacobi
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module jacobi_tb -Mdir "$build" -o jacobi_tb \
    tb/unit/jacobi_tb.sv \
    rtl/fbc_jacobi.v rtl/fbc_jacobi_transform.v rtl/fbc_jacobi_cmac.v \
    rtl/fbc_jacobi_sweep.v rtl/fbc_jacobi_angle.v rtl/fbc_jacobi_rotator.v \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
"$build/jacobi_tb" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
