#!/usr/bin/env bash
# Usage: scripts/signoff_steps.sh LOG_DIR TARGET...
# Runs each make target, keeps going after a failure, and ends with a summary. A step that exits 0
# with SIGNOFF OPEN as its verdict counts as open, and so does not pass.
set -u
logs=$1
shift
mkdir -p "${logs}"
passed=()
open=()
failed=()
verdicts=()

for step in "$@"; do
    echo "=== ${step}"
    start=$(date +%s)
    make --no-print-directory "${step}" 2>&1 | tee "${logs}/${step}.log"
    status=${PIPESTATUS[0]}
    verdict=$(grep -E '^(SIGNOFF [A-Z]+|[A-Z_ ]+ (PASS|FAIL))' "${logs}/${step}.log" | tail -1)
    if [ ${status} -ne 0 ]; then
        failed+=("${step}")
        state=FAILED
    elif [[ ${verdict} == "SIGNOFF OPEN"* ]]; then
        open+=("${step}")
        state=OPEN
    elif [[ ${verdict} == "SIGNOFF PARTIAL"* || ${verdict} == "SIGNOFF FAIL"* ]]; then
        failed+=("${step}")
        state=FAILED
    else
        passed+=("${step}")
        state=passed
    fi
    verdicts+=("$(printf '%-22s %-7s %s' "${step}" "${state}" "${verdict:-(no verdict line)}")")
    echo "=== ${step}: ${state} in $(( $(date +%s) - start )) s"
done

echo "=== SUMMARY"
printf '%s\n' "${verdicts[@]}"
[ ${#open[@]} -gt 0 ] && echo "open: ${open[*]}"
[ ${#failed[@]} -gt 0 ] && echo "failed: ${failed[*]}"
echo "${#passed[@]} passed, ${#failed[@]} failed, ${#open[@]} open"
[ ${#failed[@]} -eq 0 ] && [ ${#open[@]} -eq 0 ]
