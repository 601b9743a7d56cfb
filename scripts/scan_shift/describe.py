#!/usr/bin/env python3

import argparse
import importlib.util
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The stdlib has a module called trace, so the tracer is loaded by its path.
tracer = importlib.util.spec_from_file_location("scan_trace", Path(__file__).resolve().parent / "trace.py")
scan_trace = importlib.util.module_from_spec(tracer)
tracer.loader.exec_module(scan_trace)

HEADER_KEYS = ("from", "to", "length", "lockups", "polarity")

FORMAT = """\
#
# Each chain starts with the line
#   chain C from SCAN_IN to SCAN_OUT length L lockups K polarity P
# which is followed by its elements in shift order, from the scan input to the
# scan output, one a line:
#   POSITION KIND INSTANCE CLOCK EDGE IN OUT
#
# L counts the flops and K the lockup latches. POSITION numbers the flops from 1
# at the scan input to L at the scan output. A lockup latch adds no shift cycle
# and has "-" there. KIND is flop (an SDFH scan flop, whose only output is QN),
# lockup (a DLL latch) or inverter. INSTANCE is the name in the netlist without
# its Verilog escape, and an engine's elements carry the engine instance and a
# "/" in front. CLOCK is the clock branch, the clock gate output (instance/GCLK)
# or clock port that the clock pin hangs from through the buffers of the tree.
# EDGE is the active edge of a flop (rise or fall) or the transparent phase of a
# latch (low or high).
#
# IN and OUT are the polarities of the bit at the element's data input and at its
# output, against the bit applied at SCAN_IN: + for the same value, - for its
# inverse. A flop holds its IN value after the shift edge. P is the polarity at
# SCAN_OUT. To load v into the flop at position p, apply v (IN +) or its inverse
# (IN -) on shift cycle L - p + 1. After a capture that flop reaches SCAN_OUT
# after L - p shift edges, inverted when its IN differs from P.
"""


class DescriptionError(Exception):
    pass


def sign(inverted):
    return "-" if inverted else "+"


def read_lef_outputs(folder):
    """Output pins of every cell and macro of the kit's LEF files."""
    outputs = {}
    paths = sorted(Path(folder).glob("*.lef"))
    if not paths:
        raise DescriptionError(f"no LEF files in {folder}")
    for path in paths:
        macro = pin = None
        with open(path) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) < 2:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                    outputs.setdefault(macro, set())
                elif fields[0] == "PIN" and macro:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and macro and pin and fields[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif fields[0] == "END" and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and fields[1] == macro:
                    macro = None
    return outputs


# NETLIST TO CHAINS
def chain_count(module):
    if "scan_in" not in module.buses:
        raise DescriptionError(f"{module.name} has no scan_in bus")
    high, low = module.buses["scan_in"]
    return abs(high - low) + 1


def chain_elements(modules, level, chain, inner_traces):
    top = modules[level]
    blocks = set(modules) - {level}
    rows = []
    inverted = False

    def add(module, kind, name, outer):
        nonlocal inverted
        path = name if outer is None else f"{outer}/{name}"
        if kind == "inverter":
            rows.append([kind, path, "-", "-", sign(inverted), sign(not inverted)])
            inverted = not inverted
            return
        branch, clock_inverted = scan_trace.clock_source(module, module.instances[name][1]["CLK"])
        if outer is not None:
            if module.directions.get(branch) == "input":
                branch, outer_inverted = scan_trace.clock_source(top, top.instances[outer][1][branch])
                clock_inverted ^= outer_inverted
            else:
                branch = f"{outer}/{branch}"
        if kind == "flop":
            rows.append([kind, path, branch, "fall" if clock_inverted else "rise", sign(inverted), sign(not inverted)])
            inverted = not inverted
        else:
            rows.append([kind, path, branch, "high" if clock_inverted else "low", sign(inverted), sign(inverted)])

    for kind, name, detail in scan_trace.trace(top, f"scan_out[{chain}]", f"scan_in[{chain}]", blocks):
        if kind != "block":
            add(top, kind, name, None)
            continue
        cell, index, _ = detail
        if (cell, index) not in inner_traces:
            inner_traces[(cell, index)] = scan_trace.trace(
                modules[cell], f"scan_out[{index}]", f"scan_in[{index}]", blocks)
        for inner_kind, inner_name, _ in inner_traces[(cell, index)]:
            add(modules[cell], inner_kind, inner_name, name)

    position = 0
    elements = []
    for row in rows:
        if row[0] == "flop":
            position += 1
            elements.append((str(position), *row))
        else:
            elements.append(("-", *row))
    header = {
        "from": f"scan_in[{chain}]",
        "to": f"scan_out[{chain}]",
        "length": str(position),
        "lockups": str(sum(row[0] == "lockup" for row in rows)),
        "polarity": sign(inverted),
    }
    return header, elements


def describe(level, netlists, lef_folder):
    modules = scan_trace.load(netlists, read_lef_outputs(lef_folder))
    if level not in modules:
        raise DescriptionError(f"no module {level} in {' '.join(netlists)}")
    inner_traces = {}
    return {chain: chain_elements(modules, level, chain, inner_traces)
            for chain in range(chain_count(modules[level]))}


# FILE
def shown_path(path):
    """A path in the checkout relative to it, any other as given."""
    absolute = os.path.abspath(path)
    if absolute.startswith(str(ROOT) + os.sep):
        return os.path.relpath(absolute, ROOT)
    return path


def write(chains, level, netlists, commit, out):
    flops = sum(int(header["length"]) for header, _ in chains.values())
    lockups = sum(int(header["lockups"]) for header, _ in chains.values())
    sources = " and ".join(shown_path(path) for path in netlists)
    out.write(f"# Scan chains of {level}: {len(chains)} chains, {flops:,} flops, {lockups} lockup latches\n")
    out.write(f"# Generated by scripts/scan_shift/describe.py from {sources} at commit {commit}.\n")
    out.write("# Not to be edited by hand. It is written again with the netlists.\n")
    out.write(FORMAT)
    widths = [max((len(element[column]) for _, elements in chains.values() for element in elements), default=1)
              for column in range(7)]
    for chain, (header, elements) in chains.items():
        out.write(f"\nchain {chain} " + " ".join(f"{key} {header[key]}" for key in HEADER_KEYS) + "\n")
        for element in elements:
            out.write("  " + " ".join(field.ljust(width) if column in (1, 2, 3, 4) else field.rjust(width)
                                      for column, (field, width) in enumerate(zip(element, widths))).rstrip() + "\n")


def read(path):
    chains = {}
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain":
                if len(fields) != 12 or not fields[1].isdigit() or tuple(fields[2::2]) != HEADER_KEYS:
                    raise DescriptionError(f"{path}:{number}: cannot read the chain line")
                current = int(fields[1])
                if current in chains:
                    raise DescriptionError(f"{path}:{number}: chain {current} appears twice")
                chains[current] = (dict(zip(fields[2::2], fields[3::2])), [])
            elif current is None or len(fields) != 7:
                raise DescriptionError(f"{path}:{number}: cannot read the element line")
            else:
                chains[current][1].append(tuple(fields))
    if not chains:
        raise DescriptionError(f"{path}: no chains")
    return chains


# CHECK
def compare(described, traced):
    problems = {}
    for chain in sorted(set(described) | set(traced)):
        found = []
        if chain not in described:
            found.append("traced in the netlist, missing from the description")
        elif chain not in traced:
            found.append("in the description, not in the netlist")
        else:
            (described_header, described_elements), (traced_header, traced_elements) = described[chain], traced[chain]
            for key in HEADER_KEYS:
                if described_header[key] != traced_header[key]:
                    found.append(f"{key} {described_header[key]} in the description, {traced_header[key]} in the netlist")
            for line, (want, seen) in enumerate(zip(described_elements, traced_elements), 1):
                if want != seen:
                    found.append(f"element {line} is '{' '.join(want)}' in the description,"
                                 f" '{' '.join(seen)}' in the netlist")
                    break
            if len(described_elements) != len(traced_elements):
                found.append(f"{len(described_elements)} elements in the description,"
                             f" {len(traced_elements)} in the netlist")
        if found:
            problems[chain] = found
    return problems


def commit_of_checkout():
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                                check=True, capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise DescriptionError(f"no commit from git ({error}), give --commit")
    return f"{commit}+changes" if changes else commit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--out", help="file to write, standard output by default")
    parser.add_argument("--check", metavar="DESCRIPTION", help="compare a description with the netlists instead")
    parser.add_argument("--commit", help="commit that built the netlists, HEAD of this checkout by default")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7"))
    args = parser.parse_args()

    try:
        traced = describe(args.level, args.netlists, os.path.join(args.platform, "lef"))
        if args.check is None:
            commit = args.commit or commit_of_checkout()
            if args.out:
                with open(args.out, "w") as out:
                    write(traced, args.level, args.netlists, commit, out)
            else:
                write(traced, args.level, args.netlists, commit, sys.stdout)
            return 0
        described = read(args.check)
    except (OSError, DescriptionError, scan_trace.TraceError) as error:
        print(f"description FAIL {args.level}: {error}")
        return 1

    problems = compare(described, traced)
    for chain in sorted(traced):
        if chain in problems:
            continue
        header = traced[chain][0]
        print(f"chain {chain:2d}: as described, {header['length']} flops, {header['lockups']} lockup latches,"
              f" polarity {header['polarity']}")
    for chain, found in problems.items():
        for problem in found:
            print(f"chain {chain}: {problem}")
    if problems:
        print(f"description FAIL {args.level}: {len(problems)} of {len(set(traced) | set(described))} chains differ from {args.check}")
        return 1
    print(f"description PASS {args.level}: {len(traced)} chains as in {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
