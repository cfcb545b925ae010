#!/bin/sh
# Scan shift through every chain of a layout netlist, with the chain lengths
# traced from the netlist itself.
# usage: NETLIST=path sh tests/scan_shift.sh [simulation options]
# SCAN_SHIFT_DIR sets the run folder (build/scan_shift).
set -u
netlist=$(realpath "${NETLIST:?NETLIST must name the layout netlist}") || exit 1
build=${SCAN_SHIFT_DIR:+$(realpath -m "$SCAN_SHIFT_DIR")}
cd "$(dirname "$0")/.."
build=${build:-build/scan_shift}
mkdir -p "$build"
rm -f "$build/lengths.txt" "$build/shift.log"

# chains
spread=${SCAN_LENGTH_SPREAD:-$(sed -n 's/^export SCAN_LENGTH_SPREAD *= *//p' flow/config.mk)}
tests/kit_models.sh > "$build/models.f" || exit 1
# shellcheck disable=SC2046
python3 scripts/scan_chains.py --spread "$spread" --lengths "$build/lengths.txt" "$netlist" \
    $(grep -v '^+' "$build/models.f") > "$build/chains.log" 2>&1
traced=$?
if [ $traced -ne 0 ] || [ ! -s "$build/lengths.txt" ]; then
    cat "$build/chains.log"
    echo "scan_shift: 0 passed, 1 failed"
    exit 1
fi
grep '^balance:' "$build/chains.log"
chains=$(wc -l < "$build/lengths.txt")

# shift
lengths=$(awk '{ printf "+length%d=%d +inverted%d=%d ", $1, $2, $1, $4 }' "$build/lengths.txt")
# shellcheck disable=SC2086
tools/simulate.sh "$build/shift.log" scan_shift_tb -f "$build/models.f" "$netlist" tests/scan_shift_tb.sv $lengths "$@"
simulated=$?
grep -E '^chain [0-9]+: length' "$build/shift.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/shift.log" | tail -1)
if [ $simulated -eq 0 ] && [ "$result" = "$chains passed, 0 failed" ]; then
    echo "scan_shift: $result"
    exit 0
fi
grep -E '^chain [0-9]+ cycle' "$build/shift.log" | head -10
echo "simulation exit $simulated, see $build/shift.log"
case $result in
    *" 0 failed"|"") echo "scan_shift: 0 passed, 1 failed" ;;
    *) echo "scan_shift: $result" ;;
esac
exit 1
