#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_case.sh   One bench test on patched copies of the sources
# ----------------------------------------------------------------------------

set -u
source "$(dirname "$0")/netsim_common.sh"

fail() {
  echo "BENCH CASE FAIL $*"
  exit 1
}

if [ $# -lt 2 ]; then
  echo "usage: sim/bench_case.sh TEST SEED [PATCH ...]"
  exit 2
fi

TEST=$1
SEED=$2
shift 2
BUILD=${BENCH_CASE_BUILD:-$ROOT/build/cases/bench}
rm -rf "$BUILD"
mkdir -p "$BUILD"
need_tool verilator patch python3

# Copies of the RTL and the bench, each patch applied from the root
cp -r "$ROOT/rtl" "$ROOT/tb" "$BUILD/"
for patch in "$@"; do
  patch -d "$BUILD" -p1 --quiet < "$patch" || fail "$patch does not apply"
done

# Sources in the order of design.json
mapfile -t SOURCES < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for path in design["files"] + design["bench"]["files"]:
    print(sys.argv[2] + "/" + path)
' "$ROOT/design.json" "$BUILD")

# The kit's Verilog of the two cells that the RTL instantiates is not read
# by Verilator, so the project's models stand in for it. The C++ is built
# at -O0, which saves more build time than the slower run costs.
timeout 1800 verilator --binary --timing -j "${SIM_THREADS:-3}" --timescale 1ns/1ps \
  -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module yoakum_qm_tb --Mdir "$BUILD/obj" -o bench \
  "${SRAM_FILES[@]}" "${SRAM_CORES[@]}" "$ROOT/sim/sg13g2_slgcp_1.v" "$ROOT/sim/sg13g2_mux2_2.v" \
  "${SOURCES[@]}" > "$BUILD/verilator.log" 2>&1 || fail "Verilator build failed, see $BUILD/verilator.log"

echo "test $TEST, seed $SEED, patches: ${*:-none}"
timeout 600 "$BUILD/obj/bench" +verilator+seed+1 +test="$TEST" +seed="$SEED" > "$BUILD/run.log" 2>&1
STATUS=$?
cat "$BUILD/run.log"
[ $STATUS -eq 124 ] && fail "time-out, see $BUILD/run.log"

# The bench's own verdict, as sign-off reads it
if [ $STATUS -ne 0 ] || grep -q "^BENCH FAIL" "$BUILD/run.log" || ! grep -q "^BENCH PASS" "$BUILD/run.log"; then
  fail "test $TEST"
fi
echo "BENCH CASE PASS"
