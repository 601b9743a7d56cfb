import glob
import json
import os
import sys
import tomllib

TEST = "+test=default"


def paths(root, patterns):
    found = []
    for pattern in patterns:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            sys.exit(f"{pattern} matches no file")
        found += matches
    return found


def main():
    root, config_name, design_name, work = sys.argv[1:]
    config = tomllib.load(open(config_name, "rb"))
    design = json.load(open(design_name))

    # BENCH OF THE DEFAULT WORD
    benches = [b for b in config.get("extra_bench", []) if any(TEST in p.split() for p in b["plusargs"])]
    if not benches:
        sys.exit(f"no [[extra_bench]] of {config_name} runs {TEST}")
    bench = {**design["bench"], **benches[0]}
    plusargs = [p for p in bench["plusargs"] if TEST in p.split()][0]
    period = design["clocks"][0]["period_ns"]

    # FILE LISTS
    with open(os.path.join(work, "rtl.f"), "w") as out:
        out.writelines(f"-I{os.path.join(root, folder)}\n" for folder in design.get("inc", []))
        out.writelines(f"{name}\n" for name in paths(root, design["files"]))
    with open(os.path.join(work, "bench.f"), "w") as out:
        out.write(f"--top-module {bench['top']}\n--timescale {bench.get('timescale', '1ns/1ps')}\n")
        out.writelines(f"-I{os.path.join(root, folder)}\n" for folder in bench.get("inc", []))
        out.writelines(f"{name}\n" for name in paths(root, bench["files"]))
    with open(os.path.join(work, "models.f"), "w") as out:
        for macro in config.get("macro", []):
            out.writelines(f"{name}\n" for name in paths(root, macro.get("model", [])))
    with open(os.path.join(work, "run.txt"), "w") as out:
        out.write(f"{plusargs} +period_ns={period}\n")

    # HELD PORTS
    # Only the top's own ports: the engines' scan inputs stay on the lockup
    # latches that drive them, and the engines ignore them while scan_en is 0.
    held = {}
    for inserted in config.get("inserted", []):
        held.update({name: value for name, value in inserted.get("hold", {}).items() if "/" not in name})
    with open(os.path.join(work, "hold.sv"), "w") as out:
        out.write("module default_run_hold;\n  initial begin\n")
        out.writelines(f"    force {bench['top']}.dut.{name} = {value};\n" for name, value in sorted(held.items()))
        out.write("  end\nendmodule\n\n")
        out.write(f"bind {bench['top']} default_run_hold u_default_run_hold ();\n")
    print(" ".join(f"{name}={value}" for name, value in sorted(held.items())))


main()
