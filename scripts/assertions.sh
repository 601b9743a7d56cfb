#!/usr/bin/env bash
# Usage: assertions.sh [ROOT], from the project root. Builds the top's bench with tb/coati_cls_assertions.sv
# bound into the RTL of ROOT (default .) and runs the bench runs that exercise the TAP crossing and the TAP.
set -u
root=$(cd "${1:-.}" && pwd)
project=$(pwd)
work=${ASSERTIONS_WORK:-build/own/assertions}
fail() { echo "ASSERTIONS FAIL: $*"; exit 1; }

command -v verilator > /dev/null || fail "verilator is not on PATH"
mkdir -p "${work}" || fail "cannot create ${work}"
work=$(cd "${work}" && pwd)
rm -rf "${work}"/obj "${work}"/*.log

# BUILD
rtl=$(ls "${root}"/rtl/common/*.sv "${root}"/rtl/engine/*.sv "${root}"/rtl/top/*.sv)
bench="${root}/tb/coati_cls_tb_case_pkg.sv ${root}/tb/coati_cls_tb_axi.sv ${root}/tb/coati_cls_tb_tap.sv
  ${root}/tb/coati_cls_tb_keys.sv ${root}/tb/coati_cls_tb.sv"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module coati_cls_tb --Mdir "${work}/obj" -o bench --build-jobs "${ASSERTIONS_JOBS:-4}" \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -I"${root}/tb" "${project}"/models/*.sv "${project}/scripts/icg_model.sv" ${rtl} ${bench} \
    "${project}/tb/coati_cls_assertions.sv" > "${work}/build.log" 2>&1 \
    || { tail -20 "${work}/build.log"; fail "verilator could not build the bench, see ${work}/build.log"; }

# RUNS
runs=("+test=bist_fault +stuck_macro=u_engine2.u_rule_bank1. +stuck_bit=5 +fail_bit=21"
      "+test=bist_tap"
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5"
      "+test=tap")
failed=0
index=0
for run in "${runs[@]}"; do
    index=$((index + 1))
    log=${work}/run${index}.log
    (cd "${root}" && timeout 600 "${work}/obj/bench" +period_ns=1.111 ${run}) > "${log}" 2>&1
    status=$?
    rounds=$(sed -n 's/^ASSERT status_hold: \([0-9]*\) handshake rounds.*/\1/p' "${log}")
    updates=$(sed -n 's/^ASSERT instruction update: \([0-9]*\) Update-IR states.*/\1/p' "${log}")
    errors=$(grep -c '^ASSERT FAIL' "${log}")
    bench=$(grep -h -m1 -E '^BENCH (PASS|FAIL)' "${log}")
    echo "ASSERTIONS ${run}: ${bench:-no bench verdict}; ${rounds:-no} handshake rounds, ${updates:-no} Update-IR states, ${errors} assertion failures"
    grep -h -m5 '^ASSERT FAIL' "${log}"
    if [ ${status} -ne 0 ] || [ "${errors}" -ne 0 ] || [ -z "${rounds}" ] || [ -z "${updates}" ] \
        || [ "${bench}" != "BENCH PASS" ]; then
        failed=$((failed + 1))
    fi
done
[ ${failed} -eq 0 ] || fail "${failed} of ${#runs[@]} runs failed, logs in ${work}"
echo "ASSERTIONS PASS: status_hold held through every handshake and IR loaded at the falling edge in Update-IR, in ${#runs[@]} runs"
