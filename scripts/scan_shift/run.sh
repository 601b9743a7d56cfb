#!/usr/bin/env bash
set -euo pipefail

level=${1:-}
stage=${2:-final}
case $level in
  cls_engine) chain_count=8 ;;
  coati_cls) chain_count=32 ;;
  *) echo "usage: $0 cls_engine|coati_cls [final|scan]" >&2; exit 2 ;;
esac
case $stage in
  final|scan) ;;
  *) echo "usage: $0 cls_engine|coati_cls [final|scan]" >&2; exit 2 ;;
esac

# SCAN_NAME names the level's build folder and its messages, when they are
# not the design's name.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=${SCAN_NAME:-$level}
build=${SCAN_BUILD:-$root/build}
folder=$build/$name
work=${SCAN_WORK:-$folder/scan_shift}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
chains=${SCAN_CHAINS_FILE:-$folder/scan_chains.txt}
description=$folder/scan_chains.chains
start=$(date +%s)

fail() {
  echo "SCAN SHIFT FAIL $name: $*"
  exit 1
}

mkdir -p "$work"
rm -f "$work"/response.hex "$work"/*.log
[ -f "$chains" ] || fail "no chain list $chains"
[ -f "$description" ] || fail "no chain description $description"

# NETLISTS
# The final netlists by default, or netlists written from each level's
# database after stitching. SCAN_ENGINE_NETLIST and SCAN_TOP_NETLIST name others.
netlist_of() {
  local design=$1 from=$2
  if [ "$stage" = final ]; then
    netlist=$from/8_final.v
    return
  fi
  [ -f "$from/5_1_scan.odb" ] || fail "no database $from/5_1_scan.odb"
  netlist=$work/$design.v
  env SCAN_ODB="$from/5_1_scan.odb" SCAN_NETLIST="$netlist" \
    openroad -exit -no_init -no_splash -threads 1 "$here/write_netlist.tcl" \
    > "$work/write_$design.log" 2>&1 || fail "write_verilog of $design failed, see $work/write_$design.log"
}

engine_folder=$build/cls_engine
[ "$level" = cls_engine ] && engine_folder=$folder
if [ -n "${SCAN_ENGINE_NETLIST:-}" ]; then
  netlists=("$SCAN_ENGINE_NETLIST")
else
  netlist_of cls_engine "$engine_folder"
  netlists=("$netlist")
fi
defines=(-DSCAN_CHAINS=$chain_count)
if [ "$level" = coati_cls ]; then
  if [ -n "${SCAN_TOP_NETLIST:-}" ]; then
    netlists+=("$SCAN_TOP_NETLIST")
  else
    netlist_of coati_cls "$folder"
    netlists+=("$netlist")
  fi
  defines+=(-DSCAN_TOP)
fi
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done

# CELL MODELS
problem=$("$root/scripts/cell_models.sh" "$work" "${netlists[@]}") || fail "$problem"

# CHAIN TRACE
# The netlists are traced from each scan output back to its scan input, which
# counts the flops and checks a lockup latch at every change of clock branch
# and in front of every engine.
verdict=PASS
python3 "$here/trace.py" "$level" "$chains" "$work/cells.v" "${netlists[@]}" > "$work/trace.log" 2>&1 \
  || verdict=FAIL
grep -v "lockup latches at this level" "$work/trace.log" || true

# DESCRIPTION
# The scan stage's description of the chains it stitched must list every
# element of the chains traced here in order, with its clock and polarity, so a
# later stage that reorders, breaks or reclocks a chain fails here.
python3 "$here/describe.py" "$level" "${netlists[@]}" --platform "$platform" \
  --check "$description" > "$work/description.log" 2>&1 || verdict=FAIL
grep -v ": as described" "$work/description.log" || true

# SIMULATION
cycles=$(python3 "$here/chains.py" stimulus "$chains" "$work/stimulus.hex") || fail "no stimulus"
models=("$root"/models/*.sv)
sources=("$here/shift_tb.sv" "$work/cells.v" "$work/extra_cells.v" "${models[@]}" "${netlists[@]}")
arguments=(+cycles=$cycles +stimulus="$work/stimulus.hex" +response="$work/response.hex")
if [ "${SCAN_SIMULATOR:-verilator}" = icarus ]; then
  iverilog -g2012 -o "$work/shift.vvp" "${defines[@]}" "${sources[@]}" \
    > "$work/compile.log" 2>&1 || fail "Icarus failed, see $work/compile.log"
  vvp -n "$work/shift.vvp" "${arguments[@]}" \
    > "$work/simulation.log" 2>&1 || fail "the simulation stopped, see $work/simulation.log"
else
  # The C++ compiler takes four times as long with optimisation, and the run
  # itself is well under a second either way.
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module shift_tb -Mdir "$work/obj" \
    "${defines[@]}" "${sources[@]}" > "$work/compile.log" 2>&1 || fail "Verilator failed, see $work/compile.log"
  "$work/obj/Vshift_tb" "${arguments[@]}" \
    > "$work/simulation.log" 2>&1 || fail "the simulation stopped, see $work/simulation.log"
fi
[ -f "$work/response.hex" ] || fail "the simulation wrote no response"

# CHAINS
echo "netlists: ${netlists[*]}"
python3 "$here/chains.py" check "$name" "$chains" "$work/stimulus.hex" "$work/response.hex" \
  > "$work/shift.log" 2>&1 || verdict=FAIL
cat "$work/shift.log"
echo "SCAN SHIFT $verdict $name in $(( $(date +%s) - start )) s"
[ $verdict = PASS ]
