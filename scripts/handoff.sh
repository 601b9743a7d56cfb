#!/usr/bin/env bash
# Collects the views of both levels into HANDOFF_DIR/LEVEL and lists every one that is missing.
set -u
handoff=${HANDOFF_DIR:-build/handoff}
signoff=${SIGNOFF_DIR:-build/signoff}
corners="SS TT FF"
missing=()

collect() {
    local from=$1 to=$2
    if [ -s "${from}" ]; then
        cp "${from}" "${to}"
    else
        missing+=("${from}")
    fi
}

for level in cls_engine coati_cls; do
    out=${handoff}/${level}
    rm -rf "${out}"
    mkdir -p "${out}"

    # LAYOUT, ABSTRACT AND NETLIST
    collect "build/${level}/8_final.gds" "${out}/${level}.gds"
    collect "build/${level}/abstract/${level}.lef" "${out}/${level}.lef"
    for corner in slow typical fast; do
        collect "build/${level}/abstract/${level}_${corner}.lib" "${out}/${level}_${corner}.lib"
    done
    collect "${signoff}/${level}/layout/final.v" "${out}/${level}.v"
    # ASAP7 has one set of extraction rules, so one SPEF may stand for every corner.
    spefs=$(ls "${signoff}/${level}"/parasitics/*.spef 2> /dev/null)
    for corner in ${corners}; do
        if [ -s "${signoff}/${level}/parasitics/${corner}.spef" ]; then
            collect "${signoff}/${level}/parasitics/${corner}.spef" "${out}/${level}_${corner}.spef"
        elif [ $(echo "${spefs}" | wc -w) -eq 1 ]; then
            collect "${spefs}" "${out}/${level}_${corner}.spef"
        else
            missing+=("${signoff}/${level}/parasitics/${corner}.spef")
        fi
    done

    # CONSTRAINTS
    # Each mode's SDC is read on the final netlist at the slow corner and written out resolved, so
    # that it no longer sources the project's files.
    case ${level} in
        cls_engine) modes="func shift capture mbist" ;;
        coati_cls) modes="func shift capture mbist tap" ;;
    esac
    for mode in ${modes}; do
        if [ -s "${out}/${level}.v" ] && [ -s "${out}/${level}_SS.spef" ]; then
            env HANDOFF_LEVEL=${level} HANDOFF_MODE=${mode} HANDOFF_NETLIST="${out}/${level}.v" \
                HANDOFF_SPEF="${out}/${level}_SS.spef" HANDOFF_OUT="${out}/${level}_${mode}.sdc" \
                timeout 1800 sta -no_splash -exit scripts/handoff_sdc.tcl > "${out}/${level}_${mode}.sdc.log" 2>&1
        fi
        if ! grep -q '^HANDOFF wrote' "${out}/${level}_${mode}.sdc.log" 2> /dev/null || [ ! -s "${out}/${level}_${mode}.sdc" ]; then
            missing+=("${out}/${level}_${mode}.sdc")
        fi
    done
done

if [ ${#missing[@]} -gt 0 ]; then
    printf '  missing: %s\n' "${missing[@]}"
    echo "HANDOFF FAIL: ${#missing[@]} views missing; the rest are in ${handoff}"
    exit 1
fi
echo "HANDOFF PASS: GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in ${handoff}"
