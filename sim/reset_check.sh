#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# reset_check.sh   Four-state reset check on a netlist in Icarus
# ----------------------------------------------------------------------------

set -u
source "$(dirname "$0")/netsim_common.sh"

if [ $# -ne 1 ]; then
  echo "usage: sim/reset_check.sh DATABASE.odb|NETLIST.v"
  exit 2
fi

DESIGN=$(realpath -m "$1")
BUILD=${NETSIM_BUILD:-$ROOT/build/netsim}
FOLDER=$BUILD/reset_check
rm -rf "$FOLDER"
mkdir -p "$FOLDER"

need_tool iverilog vvp
netlist_from "$DESIGN" "$FOLDER"

# ----------------------------------------------------------------------------
# Kit cells with a flop delay
# ----------------------------------------------------------------------------

# The kit's flops switch in zero time, so a flop behind a clock gate or a
# clock buffer samples its neighbour's new value. A copy of the models with
# 100 ps from clock to Q is built here and never kept.
CELLS=$FOLDER/sg13g2_stdcell_delayed.v
[ -f "$STDCELL/verilog/sg13g2_stdcell.v" ] || fail "kit cell models missing"
sed 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
  "$STDCELL/verilog/sg13g2_stdcell.v" > "$CELLS"
[ "$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' "$CELLS")" -gt 0 ] \
  || fail "no flop output found to delay in the kit models"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# Icarus answers the kit's conditional specify paths with "sorry" lines,
# which change nothing in a zero-delay run.
timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$FOLDER/reset_check.vvp" \
  "$ROOT/sim/reset_check_tb.sv" "$NETLIST" "$CELLS" "$STDCELL/verilog/sg13g2_udp.v" \
  "${SRAM_FILES[@]}" "${SRAM_CORES[@]}" > "$FOLDER/iverilog.log" 2>&1 \
  || fail "Icarus build failed, see $FOLDER/iverilog.log"

echo "netlist $NETLIST"
timeout 600 vvp -n "$FOLDER/reset_check.vvp" > "$FOLDER/run.log" 2>&1
STATUS=$?
grep -E "^(power-up|rst_n|rst_reg_n|trst_n)" "$FOLDER/run.log"
verdict "$FOLDER/run.log" $STATUS
