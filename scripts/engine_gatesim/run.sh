#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${GATESIM_BUILD:-$root/build}
work=${GATESIM_WORK:-$build/cls_engine/gatesim}
jobs=${GATESIM_JOBS:-${NUM_CORES:-8}}
compile_limit=${GATESIM_COMPILE_TIMEOUT:-1200}
run_limit=${GATESIM_TIMEOUT:-300}
start=$(date +%s)

fail() {
  echo "ENGINE GATESIM FAIL: $*"
  exit 1
}

for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "GATESIM_JOBS is not a thread count: $jobs"
mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work"/runs "$work"/*.log "$work"/*.status "$work"/*.f "$work"/*.txt
mkdir -p "$work/runs"

# NETLISTS
declare -A netlist=(
  [synth]=${GATESIM_SYNTH_NETLIST:-$build/cls_engine/1_synth.v}
  [final]=${GATESIM_FINAL_NETLIST:-$build/cls_engine/8_final.v}
)
for stage in synth final; do
  [ -f "${netlist[$stage]}" ] || fail "no $stage netlist ${netlist[$stage]}"
  echo "$stage netlist: ${netlist[$stage]}"
done

# BENCH AND RUNS
# The engine bench as signoff/cls_engine.toml gives it, with the clock period
# of designs/cls_engine.json added last to every run.
python3 - "$root" "$work" <<'EOF' || fail "cannot read the engine bench from signoff/cls_engine.toml"
import json, os, sys, tomllib
root, work = sys.argv[1:]
config = tomllib.load(open(os.path.join(root, "signoff/cls_engine.toml"), "rb"))
design = json.load(open(os.path.join(root, "designs/cls_engine.json")))
bench = [b for b in config["extra_bench"] if b["top"] == "cls_engine_tb"][0]
period = design["clocks"][0]["period_ns"]
with open(os.path.join(work, "bench.f"), "w") as out:
    out.write(f"--top-module {bench['top']}\n--timescale {bench.get('timescale', '1ns/1ps')}\n")
    out.writelines(f"-I{os.path.join(root, folder)}\n" for folder in bench.get("inc", []))
    out.writelines(os.path.join(root, name) + "\n" for name in bench["files"])
with open(os.path.join(work, "runs.txt"), "w") as out:
    out.writelines(f"{plusargs} +period_ns={period}\n" for plusargs in bench["plusargs"])
EOF
mapfile -t runs < "$work/runs.txt"
[ ${#runs[@]} -gt 0 ] || fail "the engine bench has no runs"

# STARTS
# Three random starts and all ones fill every flop, memory word and
# uninitialised bench variable before reset acts.
declare -A starts=(
  [random1]="+verilator+rand+reset+2 +verilator+seed+1"
  [random2]="+verilator+rand+reset+2 +verilator+seed+2"
  [random3]="+verilator+rand+reset+2 +verilator+seed+3"
  [ones]="+verilator+rand+reset+1"
)
start_names=(random1 random2 random3 ones)

# CELL MODELS
problem=$("$root/scripts/cell_models.sh" "$work" "${netlist[synth]}" "${netlist[final]}") || fail "$problem"

# BUILD
# One model per netlist, built side by side. The C++ compiler takes much
# longer with optimisation than the runs save.
compile() {
  local stage=$1
  rm -rf "$work/$stage"
  timeout "$compile_limit" verilator --binary --timing -j $(( jobs > 1 ? jobs / 2 : 1 )) -Wno-fatal -Wno-lint \
    -Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$work/$stage" \
    "$work/cells.v" "$work/extra_cells.v" "$root"/models/*.sv "${netlist[$stage]}" -f "$work/bench.f" \
    > "$work/compile_$stage.log" 2>&1
  echo $? > "$work/compile_$stage.status"
}

compile synth &
compile final &
wait
for stage in synth final; do
  status=$(cat "$work/compile_$stage.status")
  [ "$status" = 124 ] && fail "the $stage model took over $compile_limit s to build, see $work/compile_$stage.log"
  [ "$status" = 0 ] && [ -x "$work/$stage/Vcls_engine_tb" ] \
    || fail "Verilator could not build the $stage model, see $work/compile_$stage.log"
done
echo "built in $(( $(date +%s) - start )) s"

# RUNS
# From the project's root, where the bench finds its cases.
simulate() {
  local stage=$1 start_name=$2 index=$3
  local name=$stage-$start_name-$index
  (cd "$root" && timeout "$run_limit" "$work/$stage/Vcls_engine_tb" ${runs[$index]} ${starts[$start_name]}) \
    > "$work/runs/$name.log" 2>&1
  echo $? > "$work/runs/$name.status"
}

running=0
for stage in synth final; do
  for start_name in "${start_names[@]}"; do
    for index in "${!runs[@]}"; do
      if [ $running -ge "$jobs" ]; then
        wait -n
        running=$(( running - 1 ))
      fi
      simulate "$stage" "$start_name" "$index" &
      running=$(( running + 1 ))
    done
  done
done
wait

# VERDICT
# A run passes when it exits with 0 and prints the bench's pass line, with no
# fail line and no error of the simulator.
total=0
failed=()
cycles=0
for stage in synth final; do
  for start_name in "${start_names[@]}"; do
    for index in "${!runs[@]}"; do
      name=$stage-$start_name-$index
      log=$work/runs/$name.log
      status=$(cat "$work/runs/$name.status" 2> /dev/null || echo none)
      total=$(( total + 1 ))
      count=$(grep -oE '^[0-9]+ cycles, ' "$log" | tail -1 | grep -oE '^[0-9]+')
      cycles=$(( cycles + ${count:-0} ))
      if [ "$status" = 124 ]; then
        problem="timed out after $run_limit s"
      elif [ "$status" != 0 ]; then
        problem="exit status $status"
      elif grep -qE '^BENCH FAIL|^%Error|Assertion failed' "$log"; then
        problem=$(grep -m 1 -E '^BENCH FAIL|^%Error|Assertion failed' "$log")
      elif [ "$(grep -E '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ]; then
        problem="no BENCH PASS line"
      else
        printf '%-30s pass  %s\n' "$name" "${runs[$index]}" >> "$work/results.txt"
        continue
      fi
      printf '%-30s FAIL  %s: %s\n' "$name" "${runs[$index]}" "$problem" | tee -a "$work/results.txt"
      failed+=("$name")
    done
  done
done

elapsed=$(( $(date +%s) - start ))
figures="${#runs[@]} runs x 2 netlists x ${#start_names[@]} starts, $cycles cycles, in $elapsed s at $jobs threads"
if [ ${#failed[@]} -gt 0 ]; then
  named="${failed[*]:0:3}"
  [ ${#failed[@]} -gt 3 ] && named+=" and $(( ${#failed[@]} - 3 )) more"
  echo "ENGINE GATESIM FAIL: ${#failed[@]} of $total runs failed ($named), $figures, see $work/results.txt"
  exit 1
fi
echo "ENGINE GATESIM PASS: $total of $total runs ($figures)"
