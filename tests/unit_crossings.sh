#!/bin/bash
# Unit testbenches of the clocking, crossing and port units
set -u
cd "$(dirname "$0")/.."
rtl="${RTL_DIR:-rtl}"

build=build/unit
mkdir -p $build
list=$build/crossings.f
{
    tests/kit_models.sh
    ls "$rtl"/*.v
} > $list

total_passed=0
total_failed=0

for bench in cdc_fifo_tb clkrst_tb ports_tb pkt_tb; do
    log=$build/$bench.log
    tools/simulate.sh $log $bench +timescale+1ns/1ps -f $list tb/unit/$bench.sv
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
