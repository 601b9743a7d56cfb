#!/usr/bin/env bash
set -uo pipefail

level=${1:-}
case $level in
  cls_engine) patterns=${SCAN_CAPTURE_PATTERNS:-128} ;;
  coati_cls) patterns=${SCAN_CAPTURE_PATTERNS:-24} ;;
  *) echo "usage: $0 cls_engine|coati_cls" >&2; exit 2 ;;
esac

# SCAN_NAME names the level's build folder and its messages, as in the shift check.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=${SCAN_NAME:-$level}
build=${SCAN_BUILD:-$root/build}
folder=$build/$name
work=${SCAN_WORK:-$folder/scan_capture}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
description=$folder/scan_chains.chains
jobs=${SCAN_CAPTURE_JOBS:-4}
limit=${SCAN_CAPTURE_TIMEOUT:-900}
start=$(date +%s)

fail() {
  echo "SCAN CAPTURE FAIL $name: $*"
  exit 1
}

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.log "$work"/*.status "$work"/serial_*.txt "$work"/parallel.txt "$work"/toggles.txt
[ -f "$description" ] || fail "no chain description $description"

# NETLISTS
if [ "$level" = coati_cls ]; then
  netlists=("${SCAN_ENGINE_NETLIST:-$build/cls_engine/8_final.v}" "${SCAN_TOP_NETLIST:-$folder/8_final.v}")
else
  netlists=("${SCAN_ENGINE_NETLIST:-$folder/8_final.v}")
fi
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
echo "netlists: ${netlists[*]}"
echo "description: $description"

# DESCRIPTION
# The patterns are drawn from the scan stage's description, so the chains
# traced in the netlists must match it before anything is simulated.
python3 "$root/scripts/scan_shift/describe.py" "$level" "${netlists[@]}" --platform "$platform" \
  --check "$description" > "$work/description.log" 2>&1
status=$?
grep -v ": as described" "$work/description.log"
[ $status -eq 0 ] || fail "the netlists' chains differ from $description, see $work/description.log"

# CELL MODELS
problem=$("$root/scripts/cell_models.sh" "$work" "${netlists[@]}") || fail "$problem"

# PATTERNS AND BENCH
# The patterns are drawn for the flops of the chain description, which a
# pattern tool would also start from, so a netlist whose chains differ from
# it loads them into the wrong flops.
python3 "$here/patterns.py" prepare "$level" "$description" "$work" "${netlists[@]}" --patterns "$patterns" \
  > "$work/prepare.log" 2>&1 || { cat "$work/prepare.log"; fail "no patterns, see $work/prepare.log"; }
cat "$work/prepare.log"
models=("$root"/models/*.sv)
iverilog -g2012 -s capture_tb -I "$work" -o "$work/capture.vvp" "$here/capture_tb.sv" "$work/cells.v" \
  "$work/extra_cells.v" "${models[@]}" "${netlists[@]}" > "$work/compile.log" 2>&1 \
  || fail "Icarus failed, see $work/compile.log"
echo "prepared in $(( $(date +%s) - start )) s"

# SERIAL
# The patterns are split between the jobs. Each job loads its own first
# pattern and unloads its last, so each costs one load more than its share.
simulate() {
  local name=$1
  shift
  timeout "$limit" vvp -n "$work/capture.vvp" +work="$work" "$@" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

stopped() {
  local status
  status=$(cat "$work/$1.status" 2> /dev/null || echo none)
  case $status in
    0) return 1 ;;
    124) echo "timed out after $limit s" ;;
    *) echo "stopped with status $status" ;;
  esac
}

serial_files=()
first=0
for ((job = 0; job < jobs && first < patterns; job++)); do
  count=$(( (patterns - first + jobs - job - 1) / (jobs - job) ))
  serial_files+=("$work/serial_$job.txt")
  simulate serial_$job +mode=serial +first=$first +count=$count +out="$work/serial_$job.txt" &
  first=$(( first + count ))
done
wait
for ((job = 0; job < ${#serial_files[@]}; job++)); do
  problem=$(stopped serial_$job) && fail "serial job $job $problem, see $work/serial_$job.log"
done
echo "serial side in $(( $(date +%s) - start )) s"

# PARALLEL
simulate parallel +mode=parallel +first=0 +count=$patterns +out="$work/parallel.txt"
problem=$(stopped parallel) && fail "parallel run $problem, see $work/parallel.log"
echo "parallel side in $(( $(date +%s) - start )) s"

# COMPARISON
python3 "$here/patterns.py" compare "$description" "$work" "$work/parallel.txt" "${serial_files[@]}" \
  > "$work/compare.log" 2>&1
status=$?
cat "$work/compare.log"
summary=$(grep -E '^compare (PASS|FAIL)' "$work/compare.log" | tail -1)
summary=${summary#compare }
elapsed=$(( $(date +%s) - start ))
if [ $status -eq 0 ] && [[ $summary == PASS* ]]; then
  echo "SCAN CAPTURE PASS $name: ${summary#PASS }, in $elapsed s"
  exit 0
fi
summary=${summary:-FAIL the comparison gave no verdict}
echo "SCAN CAPTURE FAIL $name: ${summary#FAIL }, in $elapsed s"
exit 1
