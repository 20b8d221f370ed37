#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# memory_bist.sh   Memory BIST through the TAP on a netlist
# ----------------------------------------------------------------------------

set -u
source "$(dirname "$0")/netsim_common.sh"

if [ $# -ne 1 ]; then
  echo "usage: sim/memory_bist.sh DATABASE.odb|NETLIST.v"
  exit 2
fi

DESIGN=$(realpath -m "$1")
BUILD=${NETSIM_BUILD:-$ROOT/build/netsim}
FOLDER=$BUILD/memory_bist
rm -rf "$FOLDER"
mkdir -p "$FOLDER"

netlist_from "$DESIGN" "$FOLDER"
flat_netlist "$BUILD/flat"
verilator_build memory_bist_tb "$FOLDER"

echo "netlist $NETLIST"
timeout 900 "$SIMULATION" > "$FOLDER/run.log" 2>&1
STATUS=$?
grep -E "^( ?[0-9]+ |all macros)" "$FOLDER/run.log"
verdict "$FOLDER/run.log" $STATUS
