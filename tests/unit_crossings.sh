#!/bin/bash
# Unit testbenches of the clocking, crossing and port units
set -u
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
build=build/unit
mkdir -p $build

total_passed=0
total_failed=0

for bench in cdc_fifo_tb clkrst_tb ports_tb pkt_tb; do
    log=$build/$bench.log
    rm -rf $build/$bench
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            -Irtl -y rtl --top-module $bench -Mdir $build/$bench -j 2 \
            tb/unit/$bench.sv $kit/sg13g2_udp.v $kit/sg13g2_stdcell.v > $log 2>&1; then
        echo "$bench: build failed (see $log)"
        total_failed=$((total_failed + 1))
        continue
    fi
    timeout 600 $build/$bench/V$bench > $log 2>&1
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $log | tail -1)
    if [ -z "$result" ]; then
        echo "$bench: no result (see $log)"
        total_failed=$((total_failed + 1))
        continue
    fi
    echo "$bench: $result"
    total_passed=$((total_passed + $(echo "$result" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$result" | cut -d' ' -f3)))
done

echo "$total_passed passed, $total_failed failed"
[ $total_failed -eq 0 ]
