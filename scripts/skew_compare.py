#!/usr/bin/env python3
"""Compare two clock-tree arrival lists written by scripts/skew_sinks.tcl (MODE_CORNER.tree.tsv).

Usage: skew_compare.py BEFORE.tree.tsv AFTER.tree.tsv [--top N]

Prints the change of late arrival (ps) at the clock-network pins that both builds have: its spread, the
earliest pins whose change is at least half the median (where a common change enters the tree), and the
largest changes. It judges nothing; it fails on a file that it cannot read, a line that it cannot parse
or two lists without a common pin.
"""
import sys


def read(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"SKEW COMPARE FAIL: {path}:{number}: expected arrival, pin and direction")
            try:
                pins[fields[1]] = (float(fields[0]), fields[2])
            except ValueError:
                sys.exit(f"SKEW COMPARE FAIL: {path}:{number}: arrival {fields[0]!r} is no number")
    if not pins:
        sys.exit(f"SKEW COMPARE FAIL: {path} lists no pin")
    return pins


def main():
    args = sys.argv[1:]
    top = 30
    if "--top" in args:
        index = args.index("--top")
        top = int(args[index + 1])
        del args[index:index + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    before, after = read(args[0]), read(args[1])
    common = sorted(set(before) & set(after))
    if not common:
        sys.exit("SKEW COMPARE FAIL: the two lists share no pin")
    deltas = [(after[p][0] - before[p][0], after[p][0], p) for p in common]
    values = sorted(d for d, _, _ in deltas)
    print(f"{len(common)} pins in both, {len(before) - len(common)} only before, {len(after) - len(common)} only after")
    print(f"change of late arrival: min {values[0]:+.1f}, median {values[len(values) // 2]:+.1f}, max {values[-1]:+.1f} ps")
    print("pins that arrive earliest with a change of at least half the median (where the change enters the tree):")
    half = values[len(values) // 2] / 2
    entering = sorted((a, d, p) for d, a, p in deltas if abs(d) >= abs(half) and abs(half) > 0.5)
    for arrival, delta, pin in entering[:top]:
        print(f"  {arrival:8.1f} ps  {delta:+6.1f}  {pin}")
    print("largest changes:")
    for delta, arrival, pin in sorted(deltas, key=lambda x: -abs(x[0]))[:top]:
        print(f"  {arrival:8.1f} ps  {delta:+6.1f}  {pin}")


if __name__ == "__main__":
    main()
