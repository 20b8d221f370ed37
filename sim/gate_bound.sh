#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# gate_bound.sh   Gate engine window times after closings, random lists
# ----------------------------------------------------------------------------

set -u
ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${GATE_BOUND_BUILD:-$ROOT/build/gate_bound}
SEEDS=${GATE_BOUND_SEEDS:-40}
rm -rf "$BUILD"
mkdir -p "$BUILD"

command -v verilator > /dev/null || { echo "GATE BOUND FAIL: verilator not found"; exit 1; }

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module gate_bound_tb -Mdir "$BUILD/obj" -o gate_bound \
  "$ROOT/rtl/yoakum_qm_pkg.sv" "$ROOT/rtl/lib/clock_gate.sv" "$ROOT/rtl/lib/sync_cell.sv" \
  "$ROOT/rtl/lib/copy_register.sv" "$ROOT/sim/sg13g2_slgcp_1.v" "$ROOT/rtl/units/gate_engine.sv" \
  "$ROOT/rtl/units/gate_control.sv" "$ROOT/sim/gate_bound_tb.sv" > "$BUILD/build.log" 2>&1 \
  || { tail -20 "$BUILD/build.log"; echo "GATE BOUND FAIL: build"; exit 1; }

# Every run must print its result line, or it counts as failed.
status=0
for mode in ${GATE_BOUND_MODES:-1 2 3 0}; do
  runs=0
  missed=0
  classes=0
  for seed in $(seq 1 "$SEEDS"); do
    log=$BUILD/mode${mode}_seed${seed}.log
    "$BUILD/obj/gate_bound" +seed="$seed" +mode="$mode" > "$log" 2>&1
    result=$(grep -a "^RESULT seed $seed mode $mode misses" "$log")
    if [ -z "$result" ]; then
      echo "GATE BOUND FAIL: no result in $log"
      exit 1
    fi
    count=${result##* }
    runs=$((runs + 1))
    classes=$((classes + count))
    [ "$count" -gt 0 ] && missed=$((missed + 1))
  done
  worst=$(grep -ah "^MISS" "$BUILD"/mode${mode}_seed*.log \
          | awk '{for (i = 1; i <= NF; i++) if ($i == "inexact") d = $(i + 1); for (i = 1; i <= NF; i++) if ($i == "entries,") l = $(i - 1); x = d / 4 - l; if (x > w) w = x} END {printf "%d", w}')
  echo "mode $mode: $runs lists of 8 ports, $missed with a miss, $classes classes late, worst $worst reads past one list cycle"
  [ "$classes" -gt 0 ] && status=1
done

if [ $status -eq 0 ]; then
  echo "GATE BOUND PASS"
else
  echo "GATE BOUND FAIL"
fi
exit $status
