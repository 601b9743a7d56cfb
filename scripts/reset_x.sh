#!/usr/bin/env bash
# Usage: scripts/reset_x.sh [PLUSARG...], from the project root (RESET_X_ROOT names another tree).
# RESET_X_DESIGN names another design description of coati_cls, and RESET_X_NAME the verdict's name.
set -u
root=${RESET_X_ROOT:-.}
work=${RESET_X_WORK:-build/own/reset_x}
design=${root}/${RESET_X_DESIGN:-designs/coati_cls.json}
name=${RESET_X_NAME:-coati_cls}

fail() {
    echo "RESET_X FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v ${tool} > /dev/null || fail "${tool} is not on PATH"
done
[ -r "${design}" ] || fail "no ${design}"
mkdir -p "${work}" || fail "cannot create ${work}"

# SOURCES
# The design's own file list, then a model for each macro that the RTL does not define.
if ! python3 - "${root}" "${design}" > "${work}/files.txt" <<'EOF'
import glob, json, os, re, sys
root, design = sys.argv[1], json.load(open(sys.argv[2]))
files = []
for pattern in design["files"]:
    found = sorted(glob.glob(os.path.join(root, pattern)))
    if not found:
        sys.exit(f"{pattern} matches no file")
    files += found
defined = set()
for name in files:
    defined.update(re.findall(r"^\s*module\s+(\w+)", open(name).read(), re.M))
for macro in design["macros"]:
    if macro in defined:
        continue
    model = os.path.join(root, "models", macro + ".sv")
    if not os.path.exists(model):
        sys.exit(f"macro {macro} has neither RTL nor {model}")
    files.append(model)
print("\n".join(files))
EOF
then
    fail "cannot list the sources of ${design}"
fi

# BUILD AND RUN
iverilog -g2012 -s reset_x_tb -o "${work}/reset_x.vvp" -c "${work}/files.txt" \
    scripts/icg_model.sv scripts/reset_x_tb.sv > "${work}/compile.log" 2>&1 \
    || { grep -v 'sorry: constant selects' "${work}/compile.log" | tail -20; fail "iverilog could not build the bench, see ${work}/compile.log"; }
timeout 600 vvp -n "${work}/reset_x.vvp" "$@" > "${work}/run.log" 2>&1
status=$?
grep '^XCHECK' "${work}/run.log" | grep -v -e '^XCHECK PASS$' -e '^XCHECK FAIL'
[ ${status} -eq 0 ] || fail "vvp exited with ${status}, see ${work}/run.log"
verdict=$(grep -E '^XCHECK (PASS|FAIL)' "${work}/run.log" | tail -1)
case "${verdict}" in
    "XCHECK PASS")
        echo "RESET_X PASS: no control output of ${name} is X or Z from the first clk edge of the reset on" ;;
    "XCHECK FAIL"*)
        fail "${verdict#XCHECK FAIL }, see ${work}/run.log" ;;
    *)
        fail "the bench printed no verdict, see ${work}/run.log" ;;
esac
