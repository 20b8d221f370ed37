# ----------------------------------------------------------------------------
# netsim_common.sh   Netlist and model preparation for netlist simulations
# ----------------------------------------------------------------------------

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
STDCELL=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LIBERTY=$STDCELL/lib/sg13g2_stdcell_typ_1p20V_25C.lib

SRAM_FILES=(
  $SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_2P_256x32_c2_bm_bist.v
)
SRAM_CORES=(
  $SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)

fail() {
  echo "NETSIM FAIL $*"
  exit 1
}

need_tool() {
  for tool in "$@"; do
    command -v "$tool" >/dev/null || fail "$tool not found"
  done
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Writes the netlist of a database, or takes a netlist as it is.
netlist_from() {
  local design=$1
  local folder=$2
  [ -f "$design" ] || fail "no such file: $design"
  for file in "$LIBERTY" "${SRAM_FILES[@]}" "${SRAM_CORES[@]}"; do
    [ -f "$file" ] || fail "kit file missing: $file"
  done
  case $design in
    *.odb)
      need_tool openroad
      NETSIM_DB=$design NETSIM_NETLIST=$folder/netlist.v \
        timeout 600 openroad -exit -no_init "$ROOT/sim/write_netlist.tcl" \
        > "$folder/write_netlist.log" 2>&1 || fail "netlist not written, see $folder/write_netlist.log"
      NETLIST=$folder/netlist.v
      ;;
    *.v)
      NETLIST=$(realpath "$design")
      ;;
    *)
      fail "expected a .odb database or a .v netlist: $design"
      ;;
  esac
}

# Flat netlist for Verilator, with cells from Liberty and the tie cells and
# buffers folded. Every flop behind a tie cell would otherwise have its own
# reset net, and Verilator would schedule over 20,000 reset edges. The result
# is kept by the netlist's checksum, so the next check on it starts at once.
flat_netlist() {
  local cache=$1
  local key
  need_tool yosys
  mkdir -p "$cache"
  key=$(md5sum "$NETLIST" | cut -c1-16)
  FLAT_NETLIST=$cache/$key.v
  [ -f "$FLAT_NETLIST" ] && return
  timeout 900 yosys -q -l "$cache/$key.log" -p "
    read_liberty -ignore_miss_func $LIBERTY
    read_verilog -sv $ROOT/sim/sg13g2_slgcp_1.v
    read_verilog -DFUNCTIONAL -lib ${SRAM_FILES[*]}
    read_verilog $NETLIST
    hierarchy -top yoakum_qm
    proc
    flatten
    opt_expr
    opt_merge
    opt_clean
    opt_dff -nodffe -nosdff
    opt_clean -purge
    write_verilog -noattr $cache/$key.tmp
  " > /dev/null 2>&1 || fail "netlist not flattened, see $cache/$key.log"
  mv "$cache/$key.tmp" "$FLAT_NETLIST"
}

# Verilator build of one bench over the flat netlist. The C++ is compiled
# at -O0 with DFG off, which halves the build, and the runs still take seconds.
verilator_build() {
  local top=$1
  local folder=$2
  need_tool verilator
  timeout 1200 verilator --binary --timing -j 3 -fno-dfg \
    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
    --top-module "$top" --Mdir "$folder/obj" -o "$top" \
    "$ROOT/sim/$top.sv" "$FLAT_NETLIST" "${SRAM_FILES[@]}" "${SRAM_CORES[@]}" \
    > "$folder/verilator.log" 2>&1 || fail "Verilator build failed, see $folder/verilator.log"
  SIMULATION=$folder/obj/$top
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

verdict() {
  local log=$1
  local status=$2
  if [ "$status" -eq 124 ]; then
    fail "time-out, see $log"
  fi
  if grep -q "^NETSIM FAIL" "$log"; then
    grep "^NETSIM FAIL" "$log"
    exit 1
  fi
  if [ "$status" -ne 0 ] || ! grep -q "^NETSIM PASS" "$log"; then
    fail "no verdict in $log (exit $status)"
  fi
  grep "^NETSIM PASS" "$log"
  exit 0
}
