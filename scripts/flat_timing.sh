#!/usr/bin/env bash
# Each mode and corner gets its own sta session, because with several corners loaded a generated
# clock's latency mixes them.
set -u
modes=${FLAT_MODES:-"func shift capture mbist tap"}
corners=${FLAT_CORNERS:-"SS FF"}
jobs=${FLAT_JOBS:-2}
reports=${FLAT_REPORTS:-build/own/flat}
export FLAT_REPORTS=${reports}

if ! command -v sta > /dev/null; then
    echo "FLAT FAIL: sta is not on PATH"
    exit 1
fi
mkdir -p "${reports}"
rm -f "${reports}"/*.log "${reports}"/*.tsv

# SESSIONS
for mode in ${modes}; do
    for corner in ${corners}; do
        echo "${mode} ${corner}"
    done
done | xargs -P "${jobs}" -L 1 sh -c \
    'env FLAT_MODE=$0 FLAT_CORNER=$1 timeout 3600 sta -no_splash -exit scripts/flat_timing.tcl > "$FLAT_REPORTS/$0_$1.log" 2>&1'

# SUMMARY
# A session that printed no verdict line crashed or stopped early, and counts as a failure.
failed=0
for mode in ${modes}; do
    for corner in ${corners}; do
        log=${reports}/${mode}_${corner}.log
        grep -h -e '^FLAT WARNING' -e "^FLAT ${mode} ${corner} [shp]" -e '^SLEW ' "${log}"
        if ! grep -q "^FLAT PASS ${mode} ${corner}$" "${log}"; then
            failed=$((failed + 1))
            if ! grep -h '^FLAT FAIL' "${log}"; then
                echo "FLAT FAIL ${mode} ${corner}: no verdict, see ${log}"
                tail -5 "${log}"
            fi
        fi
    done
done
cat "${reports}"/*_*.tsv > "${reports}/summary.tsv" 2> /dev/null
if [ ${failed} -gt 0 ]; then
    echo "FLAT FAIL: ${failed} of the mode and corner sessions failed; reports in ${reports}"
    exit 1
fi
echo "FLAT PASS: setup, hold, skew across the hierarchy and in each engine, and clock slew, in every mode at ${corners// /, }"
