#!/usr/bin/env bash
# HANDOFF_TOP_BUILD names the folder of the top's build and sign-off, coati_cls_eco for the ECO'd top,
# whose views still go by coati_cls. A level in HANDOFF_UNCHANGED must keep the views and contents of
# the hand-off that this one replaces.
set -u
handoff=${HANDOFF_DIR:-build/handoff}
signoff=${SIGNOFF_DIR:-build/signoff}
flow=${FLOW_BUILD_DIR:-build}
jobs=${HANDOFF_JOBS:-2}
top_build=${HANDOFF_TOP_BUILD:-coati_cls}
unchanged=${HANDOFF_UNCHANGED:-}
corners="slow:SS typical:TT fast:FF"
missing=()
changed=()

for tool in sta openroad; do
    if ! command -v ${tool} > /dev/null; then
        echo "HANDOFF FAIL: ${tool} is not on PATH"
        exit 1
    fi
done
commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
if [ -n "$(git status --porcelain --untracked-files=no 2> /dev/null)" ]; then
    commit="${commit}+changes"
fi

# The comparison with an earlier hand-off leaves out the stamps that change with every run: the date
# line of a SPEF and the comment header of a chain description, which names the commit. A GDS carries
# the dates of its library and of every structure, so it is compared record by record with
# scripts/gds_same.py instead of by checksum. The manifest itself holds each file's own checksum.
digest() {
    case $1 in
        *.spef) grep -v '^\*DATE' "$1" ;;
        *.chains) grep -v '^#' "$1" ;;
        *) cat "$1" ;;
    esac | sha256sum | cut -c1-16
}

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

# The views and checksums of a manifest, and the hand-off that they date from
manifest_views() {
    grep -v -e '^view' -e '^commit' -e '^unchanged' "$1" | cut -f1,2 | sort
}
manifest_origin() {
    { grep '^unchanged' "$1" || grep '^commit' "$1"; } | tail -1 | cut -f2,3 | tr '\t' ' '
}

# The views of a hand-off folder, each with its checksum without stamps, a GDS only as present
stamp_free_views() {
    manifest_views "$1/manifest.tsv" | cut -f1 | while read -r view; do
        if [ ! -f "$1/${view}" ]; then
            sum=missing
        elif [[ ${view} == *.gds ]]; then
            sum=present
        else
            sum=$(digest "$1/${view}")
        fi
        printf '%s\t%s\n' "${view}" "${sum}"
    done | sort
}

# The GDS files of an earlier hand-off against those of the same name now, record by record
gds_differences() {
    local earlier=$1 now=$2 gds result
    for gds in "${earlier}"/*.gds; do
        [ -f "${gds}" ] && [ -f "${now}/$(basename "${gds}")" ] || continue
        if ! result=$(python3 scripts/gds_same.py "${gds}" "${now}/$(basename "${gds}")" 2>&1); then
            printf '%s: %s\n' "$(basename "${gds}")" "${result}"
        fi
    done
}

work=${handoff}/work
rm -rf "${work}"
mkdir -p "${work}"

declare -A before=() origin=()
for level in cls_engine coati_cls; do
    out=${handoff}/${level}
    build=${level}
    [ "${level}" = coati_cls ] && build=${top_build}
    if [[ " ${unchanged} " == *" ${level} "* ]] && [ -s "${out}/manifest.tsv" ]; then
        before[${level}]=$(stamp_free_views "${out}")
        origin[${level}]=$(manifest_origin "${out}/manifest.tsv")
        mkdir -p "${work}/earlier/${level}"
        find "${out}" -maxdepth 1 -name '*.gds' -exec mv {} "${work}/earlier/${level}/" \;
    fi
    rm -rf "${out}"
    mkdir -p "${out}"
    printf 'view\tsha256\tsource\n' > "${out}/manifest.tsv"

    # LAYOUT, ABSTRACT AND NETLISTS
    collect "${flow}/${build}/8_final.gds" "${out}/${level}.gds"
    collect "${flow}/${build}/abstract/${level}.lef" "${out}/${level}.lef"
    for pair in ${corners}; do
        collect "${flow}/${build}/abstract/${level}_${pair%%:*}.lib" "${out}/${level}_${pair%%:*}.lib"
    done
    collect "${flow}/${build}/8_final.v" "${out}/${level}_physical.v"
    # Sign-off's export leaves out the cells without signal pins. It must hold the same cells as the
    # final database, or sign-off judged another layout.
    collect "${signoff}/${build}/layout/final.v" "${out}/${level}.v"
    if [ -s "${out}/${level}.v" ] && [ -s "${out}/${level}_physical.v" ] \
        && ! cmp -s <(cells "${out}/${level}.v") <(cells "${out}/${level}_physical.v"); then
        echo "  ${signoff}/${build}/layout/final.v holds other cells than ${flow}/${build}/8_final.v"
        missing+=("${out}/${level}.v of this database")
    fi

    # SCAN CHAINS
    # The chains traced in the final netlists, the top's with the engine's under it. The scan checks
    # hold them to the scan stage's description.
    netlists=("${flow}/cls_engine/8_final.v")
    [ "${level}" = coati_cls ] && netlists+=("${flow}/${build}/8_final.v")
    chains=${out}/${level}.chains
    if python3 scripts/scan_shift/describe.py "${level}" "${netlists[@]}" --out "${chains}"; then
        printf '%s\t%s\t%s\n' "$(basename "${chains}")" "$(sha256sum < "${chains}" | cut -c1-16)" \
            "scripts/scan_shift/describe.py on ${netlists[*]}" >> "${out}/manifest.tsv"
        if cmp -s <(grep -v '^#' "${chains}") <(grep -v '^#' "${flow}/${build}/scan_chains.chains" 2> /dev/null); then
            echo "  ${chains}: the same chains as ${flow}/${build}/scan_chains.chains"
        else
            echo "  ${chains}: differs from ${flow}/${build}/scan_chains.chains or it is missing"
        fi
    else
        missing+=("${chains}")
    fi

    # SPARE MAP
    # The spare report of the final database must pass, or no map is written. It also holds the
    # spares to the chain description above.
    spares=${out}/${level}.spares
    chain_setting=
    [ -s "${chains}" ] && chain_setting=SPARES_CHAINS=${chains}
    env SPARES_ODB="${flow}/${build}/8_final.odb" SPARES_LEVEL="${level}" SPARES_OUT="${work}/${level}_spares.txt" \
        SPARES_MAP="${spares}" ${chain_setting} openroad -exit -no_init -no_splash scripts/spares.tcl \
        > "${work}/${level}_spares.log" 2>&1
    verdict=$(tail -1 "${work}/${level}_spares.log")
    echo "  ${verdict}"
    if [[ ${verdict} == "SPARES PASS"* ]] && [ -s "${spares}" ]; then
        printf '%s\t%s\t%s\n' "$(basename "${spares}")" "$(sha256sum < "${spares}" | cut -c1-16)" \
            "scripts/spares.tcl on ${flow}/${build}/8_final.odb" >> "${out}/manifest.tsv"
    else
        grep '^  fail' "${work}/${level}_spares.log"
        rm -f "${spares}"
        missing+=("${spares}, the spare report failed (${work}/${level}_spares.log)")
    fi

    # PARASITICS
    # Sign-off's extraction at each corner, which ASAP7 makes from one set of rules.
    for pair in ${corners}; do
        spef=${signoff}/${build}/parasitics/${pair#*:}.spef
        collect "${spef}" "${out}/${level}_${pair%%:*}.spef"
        if [ -s "${spef}" ] && [ -s "${flow}/${build}/8_final.spef" ]; then
            if cmp -s <(grep -v '^\*DATE' "${spef}") <(grep -v '^\*DATE' "${flow}/${build}/8_final.spef"); then
                echo "  ${spef}: the same extraction as ${flow}/${build}/8_final.spef"
            else
                echo "  ${spef}: differs from ${flow}/${build}/8_final.spef"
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

# UNCHANGED LEVELS
# The manifest then names the hand-off whose views it repeats, which a later hand-off carries on.
for level in ${unchanged}; do
    manifest=${handoff}/${level}/manifest.tsv
    if [ -z "${before[${level}]:-}" ]; then
        echo "  ${level}: no earlier hand-off in ${handoff} to compare with"
        changed+=("${level}")
        continue
    fi
    differences=$(diff <(echo "${before[${level}]}") <(stamp_free_views "${handoff}/${level}") | grep '^[<>]'
        gds_differences "${work}/earlier/${level}" "${handoff}/${level}")
    if [ -z "${differences}" ]; then
        echo "  ${level}: the same $(manifest_views "${manifest}" | wc -l) views as the hand-off of ${origin[${level}]}, stamps aside"
        printf 'unchanged\t%s\n' "${origin[${level}]// /$'\t'}" >> "${manifest}"
    else
        echo "  ${level}: views differ from the hand-off of ${origin[${level}]} (< before, > now, GDS record by record):"
        echo "${differences}" | sed 's/^/    /'
        changed+=("${level}")
    fi
done
rm -rf "${work}/earlier"

if [ ${#missing[@]} -gt 0 ]; then
    echo "  logs of the spare reports and the SDC sessions in ${work}"
    printf '  missing: %s\n' "${missing[@]}"
    echo "HANDOFF FAIL: ${#missing[@]} views missing; the rest are in ${handoff}"
    exit 1
fi
if [ ${#changed[@]} -gt 0 ]; then
    echo "HANDOFF FAIL: ${changed[*]} not as in the hand-off that this one replaced; the views are in ${handoff}"
    exit 1
fi
rm -rf "${work}"
top_note=
[ "${top_build}" = coati_cls ] || top_note=" (the top from ${flow}/${top_build})"
echo "HANDOFF PASS: GDS, LEF, Liberty, netlists, chain descriptions, spare maps, SPEF and SDC of both levels${top_note} in ${handoff}, from ${commit}"
