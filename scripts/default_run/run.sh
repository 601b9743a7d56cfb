#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$(realpath -ms "${DEFAULT_RUN_WORK:-$root/build/checks/eco/default_run}")
config=$(realpath -ms "${DEFAULT_RUN_CONFIG:-$root/signoff/coati_cls_eco.toml}")
design=$(realpath -ms "${DEFAULT_RUN_DESIGN:-$root/designs/coati_cls_eco.json}")
top_netlist=$(realpath -ms "${DEFAULT_RUN_NETLIST:-$root/build/coati_cls_eco/8_final.v}")
engine_netlist=$(realpath -ms "${DEFAULT_RUN_ENGINE_NETLIST:-$root/build/cls_engine/8_final.v}")
jobs=${DEFAULT_RUN_JOBS:-4}
compile_limit=${DEFAULT_RUN_COMPILE_TIMEOUT:-1800}
run_limit=${DEFAULT_RUN_TIMEOUT:-300}
start=$(date +%s)

fail() {
  echo "DEFAULT RUN FAIL: $*"
  exit 1
}

for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "DEFAULT_RUN_JOBS is not a thread count: $jobs"
for file in "$config" "$design" "$top_netlist" "$engine_netlist"; do
  [ -f "$file" ] || fail "no $file"
done
mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work"/rtl "$work"/netlist "$work"/runs "$work"/*.log "$work"/*.status "$work"/*.f "$work"/*.txt "$work"/*.sv
mkdir -p "$work/runs"

# BENCH, MACROS AND HELD PORTS
held=$(python3 "$here/bench.py" "$root" "$config" "$design" "$work" 2> "$work/bench.log") \
  || fail "cannot read the default word's bench: $(tail -1 "$work/bench.log")"
read -r plusargs < "$work/run.txt"
echo "RTL: ${design#$root/}"
echo "netlists: ${top_netlist#$root/} ($(date -r "$top_netlist" '+%F %T')), ${engine_netlist#$root/} ($(date -r "$engine_netlist" '+%F %T'))"
echo "run: $plusargs, netlist held at ${held:-nothing}"

# STARTS
declare -A starts=(
  [random1]="+verilator+rand+reset+2 +verilator+seed+1"
  [random2]="+verilator+rand+reset+2 +verilator+seed+2"
  [random3]="+verilator+rand+reset+2 +verilator+seed+3"
  [ones]="+verilator+rand+reset+1"
)
start_names=(random1 random2 random3 ones)

# CELL MODELS
# The RTL needs them too, for its clock gate.
problem=$("$root/scripts/cell_models.sh" "$work" "$top_netlist" "$engine_netlist") || fail "$problem"

# BUILD
# Both models side by side, most threads to the netlist. The C++ compiler
# takes longer with optimisation than the runs save.
compile() {
  local model=$1 threads=$2
  shift 2
  rm -rf "$work/$model"
  timeout "$compile_limit" verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint \
    -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$work/$model" \
    "$work/cells.v" "$work/extra_cells.v" -f "$work/models.f" "$@" -f "$work/bench.f" \
    > "$work/compile_$model.log" 2>&1
  echo $? > "$work/compile_$model.status"
}

compile rtl 1 -f "$work/rtl.f" &
compile netlist $(( jobs > 1 ? jobs - 1 : 1 )) "$engine_netlist" "$top_netlist" "$work/hold.sv" &
wait
top=$(sed -n 's/^--top-module //p' "$work/bench.f")
for model in rtl netlist; do
  status=$(cat "$work/compile_$model.status")
  [ "$status" = 124 ] && fail "the $model model took over $compile_limit s to build, see $work/compile_$model.log"
  [ "$status" = 0 ] && [ -x "$work/$model/V$top" ] \
    || fail "Verilator could not build the $model model, see $work/compile_$model.log"
done
built=$(( $(date +%s) - start ))
echo "built in $built s"

# RUNS
# From the project's root, where the bench finds its cases.
simulate() {
  local name=$1 model=$2
  shift 2
  (cd "$root" && timeout "$run_limit" "$work/$model/V$top" $plusargs "$@") > "$work/runs/$name.log" 2>&1
  echo $? > "$work/runs/$name.status"
}

names=(rtl)
simulate rtl rtl &
running=1
for start_name in "${start_names[@]}"; do
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$(( running - 1 ))
  fi
  names+=("netlist-$start_name")
  simulate "netlist-$start_name" netlist ${starts[$start_name]} &
  running=$(( running + 1 ))
done
wait

# VERDICT
# A run passes when it exits with 0 and its last line is the bench's pass
# line, with no fail line and no error or failed assertion on the way.
# Verilator's own closing lines begin with "- ".
failed=()
cycles=()
for name in "${names[@]}"; do
  log=$work/runs/$name.log
  status=$(cat "$work/runs/$name.status" 2> /dev/null || echo none)
  if [ "$status" = 124 ]; then
    problem="timed out after $run_limit s"
  elif [ "$status" != 0 ]; then
    problem="exit status $status"
  elif grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
    problem=$(grep -m 1 -E '^BENCH FAIL|%Error|Assertion failed' "$log")
  elif [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ]; then
    problem="the last line is not BENCH PASS"
  else
    count=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -1)
    printf '%-18s pass  %s cycles\n' "$name" "${count:-?}" | tee -a "$work/results.txt"
    cycles+=("${count:-?}")
    continue
  fi
  printf '%-18s FAIL  %s, see %s\n' "$name" "$problem" "$log" | tee -a "$work/results.txt"
  failed+=("$name")
done

elapsed=$(( $(date +%s) - start ))
figures="the RTL once and the netlist from ${#start_names[@]} starts, built in $built s, $elapsed s in all at $jobs threads"
if [ ${#failed[@]} -gt 0 ]; then
  echo "DEFAULT RUN FAIL: ${#failed[@]} of ${#names[@]} runs of $plusargs failed (${failed[*]}), $figures"
  exit 1
fi
echo "DEFAULT RUN PASS: ${#names[@]} of ${#names[@]} runs of $plusargs ($figures, $(printf '%s\n' "${cycles[@]}" | sort -u | paste -sd /) cycles)"
