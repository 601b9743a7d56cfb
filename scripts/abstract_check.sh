#!/usr/bin/env bash
set -u
reports=${ABSTRACT_REPORTS:-build/own/abstract}
handoff=${HANDOFF_DIR:-build/handoff}
corners=${ABSTRACT_CORNERS:-"SS FF"}
jobs=${ABSTRACT_JOBS:-4}
top_setups="flat engine_view top_view"
engine_setups="engine_flat engine_view_alone"
top_modes=${ABSTRACT_TOP_MODES:-"func shift capture mbist tap"}
engine_modes=${ABSTRACT_ENGINE_MODES:-"func shift capture mbist"}
tolerance=${ABSTRACT_TOLERANCE:-10}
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
# One setup, mode and corner a session, the flat ones first, since they take longest.
sessions() {
    for setup in ${top_setups}; do
        for mode in ${top_modes}; do
            for corner in ${corners}; do
                echo "${setup} ${mode} ${corner}"
            done
        done
    done
    for setup in ${engine_setups}; do
        for mode in ${engine_modes}; do
            for corner in ${corners}; do
                echo "${setup} ${mode} ${corner}"
            done
        done
    done
}
sessions | xargs -P "${jobs}" -L 1 sh -c \
    'env ABSTRACT_SETUP=$0 ABSTRACT_MODE=$1 ABSTRACT_CORNER=$2 timeout 3600 sta -no_splash -threads 2 -exit scripts/abstract_check.tcl > "$ABSTRACT_REPORTS/$0_$1_$2.log" 2>&1'

failed=0
while read -r setup mode corner; do
    log=${reports}/${setup}_${mode}_${corner}.log
    if ! grep -q "^ABSTRACT DONE ${setup} ${mode} ${corner}$" "${log}"; then
        failed=$((failed + 1))
        if ! grep -h '^ABSTRACT FAIL' "${log}"; then
            echo "ABSTRACT FAIL ${setup} ${mode} ${corner}: no verdict, see ${log}"
            tail -5 "${log}"
        fi
    fi
done < <(sessions)
if [ ${failed} -gt 0 ]; then
    echo "ABSTRACT FAIL: ${failed} sessions failed; logs in ${reports}"
    exit 1
fi

# COMPARISON
python3 scripts/abstract_check.py compare "${reports}" --corners "${corners}" --top-modes "${top_modes}" \
    --engine-modes "${engine_modes}" --tolerance "${tolerance}" --run "${ABSTRACT_RUN:-}"
