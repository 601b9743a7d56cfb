#!/usr/bin/env python3
"""Coupling capacitance of the clock nets in a SPEF."""
import argparse
import sys


def fail(message):
    print(f"CLOCK COUPLING FAIL: {message}")
    print(f"CLOCK COUPLING FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_spef(path, wanted):
    with open(path) as spef:
        lines = spef.readlines()
    names = {}
    owner = {}
    current_name = None
    section = None

    # Names, and the net of every pin node, from the connection sections
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "*C_UNIT" and fields[1:] != ["1", "PF"]:
            fail(f"{path}:{number}: capacitance unit {' '.join(fields[1:])}, not 1 PF")
        if keyword == "*NAME_MAP":
            section = "names"
        elif section == "names" and keyword.startswith("*") and keyword[1:].isdigit():
            names[keyword] = fields[1].replace("\\", "")
        elif keyword == "*D_NET":
            section = "net"
            current_name = names.get(fields[1], fields[1]).replace("\\", "")
        elif keyword == "*CONN":
            section = "conn"
        elif section == "conn" and keyword in ("*I", "*P"):
            owner[fields[1]] = current_name
        elif keyword in ("*CAP", "*RES", "*END"):
            section = None

    def net_of(node):
        if node in owner:
            return owner[node]
        base = node.split(":")[0]
        return names.get(base, base).replace("\\", "")

    # Coupling to other nets; capacitance between two nodes of one net is not coupling
    nets = {}
    current = None
    section = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "*D_NET":
            current_name = names.get(fields[1], fields[1]).replace("\\", "")
            current = None
            if current_name in wanted:
                current = nets.setdefault(current_name, {"total": float(fields[2]), "coupling": 0.0, "aggressors": {}})
            section = "net"
        elif keyword == "*CAP":
            section = "cap"
        elif keyword in ("*RES", "*CONN", "*END"):
            section = None
        elif section == "cap" and current is not None:
            if len(fields) == 4:
                others = [net_of(node) for node in fields[1:3] if net_of(node) != current_name]
                if others:
                    value = float(fields[3])
                    current["coupling"] += value
                    current["aggressors"][others[0]] = current["aggressors"].get(others[0], 0.0) + value
            elif len(fields) != 3:
                fail(f"{path}:{number}: unparsed capacitance line: {line.strip()}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("nets", help="the net list of clock_nets.tcl")
    arguments = parser.parse_args()
    wanted = {}
    with open(arguments.nets) as listing:
        for line in listing:
            fields = line.split("\t")
            if len(fields) != 2:
                fail(f"unparsed net line: {line.strip()}")
            wanted[fields[0]] = fields[1].strip()
    if not wanted:
        fail(f"no nets in {arguments.nets}")
    nets = read_spef(arguments.spef, wanted)
    missing = sorted(set(wanted) - set(nets))
    if missing:
        fail(f"{len(missing)} nets not in {arguments.spef}: {' '.join(missing[:5])}")

    # SPEF capacitance is in pF, the report in fF
    print("net\trule\ttotal_fF\tcoupling_fF\tlargest_aggressor\taggressor_fF")
    for name in sorted(nets):
        net = nets[name]
        largest = max(net["aggressors"].items(), key=lambda item: item[1], default=("-", 0.0))
        print(f"{name}\t{wanted[name]}\t{net['total'] * 1000:.2f}\t{net['coupling'] * 1000:.2f}"
              f"\t{largest[0]}\t{largest[1] * 1000:.2f}")
    total = sum(net["coupling"] for net in nets.values()) * 1000
    print(f"CLOCK COUPLING: {len(nets)} nets, {total:.2f} fF of coupling in all")


if __name__ == "__main__":
    main()
