#!/bin/sh
# Four-state check that no control output is unknown after reset, on the RTL
# and, where it has been built, on the synthesized netlist. Extra arguments
# go to the simulation (+hold_reset=core shows the check failing).
set -u
cd "$(dirname "$0")/.."
rtl="${RTL_DIR:-rtl}"
build=build/reset_x
mkdir -p $build
status=0

{ tests/kit_models.sh; ls "$rtl"/*.v; } > $build/rtl.f
tools/simulate.sh $build/rtl.log reset_x_tb -f $build/rtl.f tests/reset_x_tb.sv "$@"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $build/rtl.log | tail -1)
echo "RTL: ${result:-no result, see $build/rtl.log}"
echo "$result" | grep -q ' 0 failed$' || status=1

netlist=${NETLIST:-}
if [ -n "$netlist" ]; then
    { tests/kit_models.sh; echo "$netlist"; } > $build/netlist.f
    tools/simulate.sh $build/netlist.log reset_x_tb -f $build/netlist.f tests/reset_x_tb.sv "$@"
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $build/netlist.log | tail -1)
    echo "netlist: ${result:-no result, see $build/netlist.log}"
    echo "$result" | grep -q ' 0 failed$' || status=1
fi
exit $status
