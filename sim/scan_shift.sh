#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh   Scan flush of every chain on a netlist
# ----------------------------------------------------------------------------

set -u
source "$(dirname "$0")/netsim_common.sh"

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: sim/scan_shift.sh DATABASE.odb|NETLIST.v [CHAIN_REPORT]"
  exit 2
fi

DESIGN=$(realpath -m "$1")
BUILD=${NETSIM_BUILD:-$ROOT/build/netsim}
FOLDER=$BUILD/scan_shift
rm -rf "$FOLDER"
mkdir -p "$FOLDER"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# The flow writes one line per chain: index, clock, length, first, last.
REPORT=${2:-$(dirname "$DESIGN")/../reports/scan_chains.txt}
[ -f "$REPORT" ] || fail "no chain report: $REPORT"

LENGTHS=$(awk 'NF == 5 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ {printf "+length_%d=%d ", $1, $3}' "$REPORT")
CHAINS=$(wc -w <<< "$LENGTHS")
[ "$CHAINS" -eq 16 ] || fail "chain report lists $CHAINS chains, expected 16: $REPORT"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

netlist_from "$DESIGN" "$FOLDER"

# Every flop of the netlist must be a scan flop on one of the chains.
FLOPS=$(grep -c -E '^ *sg13g2_[a-z]*df[a-z0-9_]* ' "$NETLIST")
SCAN_FLOPS=$(grep -c -E '^ *sg13g2_sdf[a-z0-9_]* ' "$NETLIST")
CHAINED=$(awk 'NF == 5 && $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ {total += $3} END {print total + 0}' "$REPORT")
echo "flops   $FLOPS, $SCAN_FLOPS with scan, $CHAINED on the chains"
[ "$FLOPS" -eq "$SCAN_FLOPS" ] || fail "$((FLOPS - SCAN_FLOPS)) flops without scan"
[ "$SCAN_FLOPS" -eq "$CHAINED" ] || fail "$SCAN_FLOPS scan flops, but the chains hold $CHAINED"

flat_netlist "$BUILD/flat"
verilator_build scan_shift_tb "$FOLDER"

echo "netlist $NETLIST"
echo "chains  $REPORT"
timeout 600 "$SIMULATION" $LENGTHS > "$FOLDER/run.log" 2>&1
STATUS=$?
grep "^chain" "$FOLDER/run.log"
verdict "$FOLDER/run.log" $STATUS
