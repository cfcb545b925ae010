#!/bin/sh
# Runs one simulation in Poppy, four-state.
# usage: tools/simulate.sh LOG TOP SOURCE_OR_OPTION...
# Sources may be files, +define+NAME, -GNAME=VALUE and +plusargs; the log
# holds everything the simulation printed.
set -u
log=$1
top=$2
shift 2
timeout "${SIM_TIMEOUT:-600}" poppy sim --top "$top" "$@" > "$log" 2>&1
