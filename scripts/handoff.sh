#!/usr/bin/env bash
set -u
handoff=${HANDOFF_DIR:-build/handoff}
signoff=${SIGNOFF_DIR:-build/signoff}
flow=${FLOW_BUILD_DIR:-build}
jobs=${HANDOFF_JOBS:-2}
corners="slow:SS typical:TT fast:FF"
missing=()

if ! command -v sta > /dev/null; then
    echo "HANDOFF FAIL: sta is not on PATH"
    exit 1
fi
commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2> /dev/null)" ]; then
    commit="${commit}+changes"
fi

collect() {
    local from=$1 to=$2
    if [ -s "${from}" ]; then
        cp "${from}" "${to}"
        printf '%s\t%s\t%s\n' "$(basename "${to}")" "$(sha256sum < "${to}" | cut -c1-16)" "${from}" >> "${out}/manifest.tsv"
    else
        missing+=("${from}")
    fi
}

# The instances of a netlist, without fill, tap and decap cells
cells() {
    grep -E '^ [A-Za-z_][A-Za-z0-9_]* [^ ]+ \(' "$1" | awk '$1 !~ /^(FILLER|TAPCELL|DECAP)/ {print $1, $2}' | sort
}

for level in cls_engine coati_cls; do
    out=${handoff}/${level}
    rm -rf "${out}"
    mkdir -p "${out}"
    printf 'view\tsha256\tsource\n' > "${out}/manifest.tsv"

    # LAYOUT, ABSTRACT AND NETLISTS
    collect "${flow}/${level}/8_final.gds" "${out}/${level}.gds"
    collect "${flow}/${level}/abstract/${level}.lef" "${out}/${level}.lef"
    for pair in ${corners}; do
        collect "${flow}/${level}/abstract/${level}_${pair%%:*}.lib" "${out}/${level}_${pair%%:*}.lib"
    done
    collect "${flow}/${level}/8_final.v" "${out}/${level}_physical.v"
    # Sign-off's export leaves out the cells without signal pins. It must hold the same cells as the
    # final database, or sign-off judged another layout.
    collect "${signoff}/${level}/layout/final.v" "${out}/${level}.v"
    if [ -s "${out}/${level}.v" ] && [ -s "${out}/${level}_physical.v" ] \
        && ! cmp -s <(cells "${out}/${level}.v") <(cells "${out}/${level}_physical.v"); then
        echo "  ${signoff}/${level}/layout/final.v holds other cells than ${flow}/${level}/8_final.v"
        missing+=("${out}/${level}.v of this database")
    fi

    # SCAN CHAINS
    # The chains traced in the final netlists, the top's with the engine's under it. The scan checks
    # hold them to the scan stage's description.
    netlists=("${flow}/cls_engine/8_final.v")
    [ "${level}" = coati_cls ] && netlists+=("${flow}/coati_cls/8_final.v")
    chains=${out}/${level}.chains
    if python3 scripts/scan_shift/describe.py "${level}" "${netlists[@]}" --out "${chains}"; then
        printf '%s\t%s\t%s\n' "$(basename "${chains}")" "$(sha256sum < "${chains}" | cut -c1-16)" \
            "scripts/scan_shift/describe.py on ${netlists[*]}" >> "${out}/manifest.tsv"
        if cmp -s <(grep -v '^#' "${chains}") <(grep -v '^#' "${flow}/${level}/scan_chains.chains" 2> /dev/null); then
            echo "  ${chains}: the same chains as ${flow}/${level}/scan_chains.chains"
        else
            echo "  ${chains}: differs from ${flow}/${level}/scan_chains.chains or it is missing"
        fi
    else
        missing+=("${chains}")
    fi

    # PARASITICS
    # Sign-off's extraction at each corner, which ASAP7 makes from one set of rules.
    for pair in ${corners}; do
        spef=${signoff}/${level}/parasitics/${pair#*:}.spef
        collect "${spef}" "${out}/${level}_${pair%%:*}.spef"
        if [ -s "${spef}" ] && [ -s "${flow}/${level}/8_final.spef" ]; then
            if cmp -s <(grep -v '^\*DATE' "${spef}") <(grep -v '^\*DATE' "${flow}/${level}/8_final.spef"); then
                echo "  ${spef}: the same extraction as ${flow}/${level}/8_final.spef"
            else
                echo "  ${spef}: differs from ${flow}/${level}/8_final.spef"
            fi
        fi
    done
done

# CONSTRAINTS
# Each mode's SDC is read on the final netlist and extraction of each corner, and written for the
# block's ports alone, one sta session each.
sessions=()
for level in cls_engine coati_cls; do
    case ${level} in
        cls_engine) modes="func shift capture mbist" ;;
        coati_cls) modes="func shift capture mbist tap" ;;
    esac
    for mode in ${modes}; do
        for pair in ${corners}; do
            sessions+=("${level} ${mode} ${pair%%:*} ${pair#*:}")
        done
    done
done
work=${handoff}/work
rm -rf "${work}"
mkdir -p "${work}"
printf '%s\n' "${sessions[@]}" | xargs -P "${jobs}" -L 1 sh -c '
    out=$0/$1
    if [ -s "${out}/$1.v" ] && [ -s "${out}/$1_$3.spef" ]; then
        env HANDOFF_LEVEL=$1 HANDOFF_MODE=$2 HANDOFF_CORNER=$4 HANDOFF_NETLIST="${out}/$1.v" \
            HANDOFF_SPEF="${out}/$1_$3.spef" HANDOFF_ENGINE_LIB="$0/cls_engine/cls_engine_$3.lib" \
            HANDOFF_OUT="${out}/$1_$2_$3.sdc" HANDOFF_WORK="$0/work" \
            timeout 1800 sta -no_splash -threads 4 -exit scripts/handoff_sdc.tcl > "$0/work/$1_$2_$3.log" 2>&1
    fi' "${handoff}"
for session in "${sessions[@]}"; do
    set -- ${session}
    out=${handoff}/$1
    sdc=${out}/$1_$2_$3.sdc
    log=${work}/$1_$2_$3.log
    if grep -q '^HANDOFF wrote' "${log}" 2> /dev/null && [ -s "${sdc}" ]; then
        printf '%s\t%s\t%s\n' "$(basename "${sdc}")" "$(sha256sum < "${sdc}" | cut -c1-16)" \
            "scripts/handoff_sdc.tcl on constraints/$1/$2.sdc" >> "${out}/manifest.tsv"
    else
        grep -h '^HANDOFF FAIL' "${log}" 2> /dev/null
        missing+=("${sdc}")
    fi
done

for level in cls_engine coati_cls; do
    printf 'commit\t%s\t%s\n' "${commit}" "$(date -u +%Y-%m-%dT%H:%MZ)" >> "${handoff}/${level}/manifest.tsv"
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "  logs of the SDC sessions in ${work}"
    printf '  missing: %s\n' "${missing[@]}"
    echo "HANDOFF FAIL: ${#missing[@]} views missing; the rest are in ${handoff}"
    exit 1
fi
rm -rf "${work}"
echo "HANDOFF PASS: GDS, LEF, Liberty, netlists, chain descriptions, SPEF and SDC of both levels in ${handoff}, from ${commit}"
