#!/usr/bin/env bash
# Usage: views.sh "MODES", with the flow's environment (FLOW_DESIGN, FLOW_BUILD, FLOW_COMMON, NUM_CORES).
set -u
modes=$1
design=${FLOW_DESIGN}
work=${FLOW_BUILD}/abstract/modes
threads=2
jobs=$(( ${NUM_CORES:-8} / threads ))
[ ${jobs} -ge 1 ] || jobs=1
mkdir -p "${work}"
rm -f "${work}"/*

# SESSIONS
# One mode and corner a session, two threads each.
for corner in slow typical fast; do
    for mode in ${modes}; do
        echo "${corner} ${mode}"
    done
done | xargs -P "${jobs}" -L 1 sh -c \
    'env FLOW_CORNER=$0 FLOW_VIEW_MODE=$1 NUM_CORES='"${threads}"' openroad -exit -no_init -no_splash -threads '"${threads}"' \
        "${FLOW_COMMON}/abstract.tcl" > "'"${work}"'/$1_$0.log" 2>&1'
sessions=$?

# MERGE
failed=0
if [ ${sessions} -ne 0 ]; then
    echo "VIEW FAIL ${design}: a session stopped with an error, logs in ${work}"
    failed=1
fi
for corner in slow typical fast; do
    for mode in ${modes}; do
        if ! tail -1 "${work}/${design}_${mode}_${corner}.tsv" 2> /dev/null | grep -qx end; then
            echo "VIEW FAIL ${design} ${corner} ${mode}: no complete measurement, see ${work}/${mode}_${corner}.log"
            failed=1
        fi
    done
done
for corner in slow typical fast; do
    python3 "${FLOW_COMMON}/liberty_view.py" "${design}" ${corner} "${work}" \
        "${FLOW_BUILD}/abstract/${design}_${corner}.lib" --modes "${modes}" || failed=1
done
exit ${failed}
