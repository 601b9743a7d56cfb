#!/usr/bin/env python3
import argparse
import csv
import sys

COMPARISONS = [
    # name, flat session, view session, rows compared, level of the modes
    ("engine in top", "flat", "engine_view", "engine", "top"),
    ("top alone", "flat", "top_view", "port", "top"),
    ("engine alone", "engine_flat", "engine_view_alone", "port", "engine"),
]
COLUMNS = ["scope", "pin", "direction", "setup_ps", "hold_ps", "sram_path"]


class Unreadable(Exception):
    pass


def slack(text, where):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: slack '{text}' is not a number")


def read_session(folder, session, mode, corner):
    path = f"{folder}/{session}_{mode}_{corner}.tsv"
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            raise Unreadable(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, fields in enumerate(reader, start=2):
            where = f"{path}:{number}"
            if len(fields) != len(COLUMNS):
                raise Unreadable(f"{where}: {len(fields)} fields")
            scope, pin, direction, setup, hold, sram = fields
            if direction not in ("input", "output") or sram not in ("yes", "no", "-"):
                raise Unreadable(f"{where}: cannot read '{' '.join(fields)}'")
            rows[(scope, pin)] = {"direction": direction, "setup": slack(setup, where),
                                  "hold": slack(hold, where), "sram": sram}
    if not rows:
        raise Unreadable(f"{path}: no pins")
    return rows


def compare(folder, corners, modes):
    results = []
    one_sided = []
    for name, flat_session, view_session, kind, level in COMPARISONS:
        for mode in modes[level]:
            for corner in corners:
                flat = read_session(folder, flat_session, mode, corner)
                view = read_session(folder, view_session, mode, corner)
                wanted = [key for key in flat if (key[0] == "port") == (kind == "port")]
                if not wanted:
                    raise Unreadable(f"{name} in {mode} at {corner}: no {kind} pins in {flat_session}")
                missing = [key for key in wanted if key not in view]
                if missing:
                    raise Unreadable(f"{name} in {mode} at {corner}: {len(missing)} pins missing from "
                                     f"{view_session}, such as {'/'.join(missing[0])}")
                for key in sorted(wanted):
                    for check in ("setup", "hold"):
                        flat_slack = flat[key][check]
                        view_slack = view[key][check]
                        row = {"comparison": name, "mode": mode, "corner": corner, "check": check,
                               "scope": key[0], "pin": key[1], "direction": flat[key]["direction"],
                               "flat": flat_slack, "view": view_slack, "estimate": flat[key]["sram"] == "yes"}
                        if flat_slack is None and view_slack is None:
                            continue
                        if flat_slack is None or view_slack is None:
                            one_sided.append(row)
                            continue
                        row["difference"] = view_slack - flat_slack
                        results.append(row)
    return results, one_sided


def number(value):
    return "untimed" if value is None else f"{value:.1f}"


def label(row):
    pin = row["pin"] if row["scope"] == "port" else f"{row['scope']}/{row['pin']}"
    mark = ", estimate" if row["estimate"] else ""
    return (f"{row['difference']:+.1f} ps at {pin} ({row['direction']}{mark}; flat {number(row['flat'])}, "
            f"view {number(row['view'])})")


def report(folder, corners, modes, tolerance, run):
    results, one_sided = compare(folder, corners, modes)
    with open(f"{folder}/abstract_check.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["comparison", "mode", "corner", "check", "scope", "pin", "direction", "flat_ps", "view_ps",
                         "difference_ps", "estimate"])
        for row in results + one_sided:
            difference = row.get("difference")
            writer.writerow([row["comparison"], row["mode"], row["corner"], row["check"], row["scope"], row["pin"],
                             row["direction"], number(row["flat"]), number(row["view"]),
                             "" if difference is None else f"{difference:.2f}",
                             "yes" if row["estimate"] else "no"])

    lines = [f"Abstract check{' of ' + run if run else ''}: slack through each block pin with the Liberty view "
             "minus the flat slack, in ps (positive: the view is optimistic), in every mode. A view may be "
             f"optimistic by at most {tolerance:.1f} ps. Pins marked estimate lie on paths that start or end at "
             "an SRAM, whose views are typical only."]
    for name, _, _, _, level in COMPARISONS:
        for mode in modes[level]:
            for corner in corners:
                for check in ("setup", "hold"):
                    for direction in ("input", "output"):
                        group = [row for row in results if (row["comparison"], row["mode"], row["corner"],
                                                            row["check"], row["direction"])
                                 == (name, mode, corner, check, direction)]
                        heading = f"{name:13} {mode:7} {corner} {check:5} {direction + 's':7}"
                        if not group:
                            lines.append(f"{heading}: no pin timed on both sides")
                            continue
                        high = max(group, key=lambda row: row["difference"])
                        low = min(group, key=lambda row: row["difference"])
                        lines.append(f"{heading}: {len(group):4} pins, from {label(low)} to {label(high)}")
    sides = {}
    for row in one_sided:
        timed = "flat" if row["view"] is None else "view"
        sides.setdefault((row["comparison"], row["mode"], row["pin"], timed), []).append(row)
    missed = 0
    for (name, mode, pin, timed), group in sides.items():
        slacks = [row[timed] for row in group]
        scopes = sorted({row["scope"] for row in group})
        where = "" if scopes == ["port"] else f" of {len(scopes)} instances"
        checks = " and ".join(sorted({row["check"] for row in group}, reverse=True))
        at = " ".join(sorted({row["corner"] for row in group}, reverse=True))
        if timed == "flat":
            missed += len(group)
            lines.append(f"view misses a check: {name}, {mode}, {pin}{where}, {checks} at {at}: timed only flat, "
                         f"{min(slacks):.1f} to {max(slacks):.1f} ps")
        else:
            lines.append(f"note: {name}, {mode}, {pin}{where}, {checks} at {at}: timed only in the view, "
                         f"{min(slacks):.1f} to {max(slacks):.1f} ps")
    optimistic = [row for row in results if row["difference"] > tolerance]
    if not results:
        lines.append("ABSTRACT FAIL: no pin was timed on both sides")
    else:
        largest = max(results, key=lambda row: row["difference"])
        summary = (f"most optimistic {label(largest)} [{largest['comparison']}, {largest['mode']}, "
                   f"{largest['corner']} {largest['check']}]")
        problems = []
        if optimistic:
            problems.append(f"{len(optimistic)} pin checks optimistic by more than {tolerance:.1f} ps")
        if missed:
            problems.append(f"{missed} pin checks timed flat and not in the view")
        verdict = "FAIL" if problems else "PASS"
        lines.append(f"ABSTRACT {verdict}: {summary}" + (f"; {'; '.join(problems)}" if problems else ""))

    text = "\n".join(lines) + "\n"
    with open(f"{folder}/abstract_check.txt", "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if optimistic or missed or not results else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    summary = commands.add_parser("compare")
    summary.add_argument("folder")
    summary.add_argument("--corners", default="SS FF")
    summary.add_argument("--top-modes", default="func shift capture mbist tap")
    summary.add_argument("--engine-modes", default="func shift capture mbist")
    summary.add_argument("--tolerance", type=float, default=10.0)
    summary.add_argument("--run", default="")
    arguments = parser.parse_args()

    try:
        modes = {"top": arguments.top_modes.split(), "engine": arguments.engine_modes.split()}
        return report(arguments.folder, arguments.corners.split(), modes, arguments.tolerance, arguments.run)
    except Unreadable as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
