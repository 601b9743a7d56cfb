#!/usr/bin/env bash
set -u
reports=${ABSTRACT_REPORTS:-build/own/abstract}
handoff=${HANDOFF_DIR:-build/handoff}
corners=${ABSTRACT_CORNERS:-"SS FF"}
jobs=${ABSTRACT_JOBS:-2}
setups="flat engine_view top_view engine_flat engine_view_alone"
export ABSTRACT_REPORTS=${reports} HANDOFF_DIR=${handoff}

for tool in sta python3; do
    if ! command -v ${tool} > /dev/null; then
        echo "ABSTRACT FAIL: ${tool} is not on PATH"
        exit 1
    fi
done
mkdir -p "${reports}"
rm -f "${reports}"/*.log "${reports}"/*.tsv "${reports}"/*.rpt "${reports}"/abstract_check.*

# STITCHED PARASITICS
# The flat sessions read the nets across an engine's edge stitched as in the flat timing check.
declare -A view_corner=([SS]=slow [TT]=typical [FF]=fast)
for corner in ${corners}; do
    name=${view_corner[${corner}]:-}
    if [ -z "${name}" ]; then
        echo "ABSTRACT FAIL: unknown corner ${corner}"
        exit 1
    fi
    if ! python3 scripts/flat_spef.py --top "${handoff}/coati_cls/coati_cls_${name}.spef" \
        --engine "${handoff}/cls_engine/cls_engine_${name}.spef" --instances u_engine0 u_engine1 u_engine2 u_engine3 \
        --top-out "${reports}/stitched_${corner}_top.spef" --engine-out "${reports}/stitched_${corner}_engine.spef" \
        --table "${reports}/stitched_${corner}.crossing.rpt"; then
        echo "ABSTRACT FAIL: cannot stitch the ${corner} parasitics"
        exit 1
    fi
done

# SESSIONS
# One setup and one corner a session, the flat ones first, since they take longest.
for setup in ${setups}; do
    for corner in ${corners}; do
        echo "${setup} ${corner}"
    done
done | xargs -P "${jobs}" -L 1 sh -c \
    'env ABSTRACT_SETUP=$0 ABSTRACT_CORNER=$1 timeout 3600 sta -no_splash -threads 4 -exit scripts/abstract_check.tcl > "$ABSTRACT_REPORTS/$0_$1.log" 2>&1'

failed=0
for setup in ${setups}; do
    for corner in ${corners}; do
        log=${reports}/${setup}_${corner}.log
        if ! grep -q "^ABSTRACT DONE ${setup} ${corner}$" "${log}"; then
            failed=$((failed + 1))
            if ! grep -h '^ABSTRACT FAIL' "${log}"; then
                echo "ABSTRACT FAIL ${setup} ${corner}: no verdict, see ${log}"
                tail -5 "${log}"
            fi
        fi
    done
done
if [ ${failed} -gt 0 ]; then
    echo "ABSTRACT FAIL: ${failed} sessions failed; logs in ${reports}"
    exit 1
fi

# COMPARISON
python3 scripts/abstract_check.py compare "${reports}" --corners "${corners}" --run "${ABSTRACT_RUN:-}"
