#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_all.sh   All three netlist simulations on one design
# ----------------------------------------------------------------------------

set -u

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: sim/run_all.sh DATABASE.odb|NETLIST.v [CHAIN_REPORT]"
  exit 2
fi

HERE=$(dirname "$0")
FAILED=0

# One after the other, so that no more than three threads run.
for check in scan_shift memory_bist reset_check; do
  echo "=== $check"
  if [ $check = scan_shift ]; then
    "$HERE/$check.sh" "$@" || FAILED=$((FAILED + 1))
  else
    "$HERE/$check.sh" "$1" || FAILED=$((FAILED + 1))
  fi
done

echo "=== $((3 - FAILED)) passed, $FAILED failed"
[ $FAILED -eq 0 ]
