#!/usr/bin/env python3
import argparse
import csv
import re
import sys

COMPARISONS = [
    # name, flat session, view session, rows compared
    ("engine in top", "flat", "engine_view", "engine"),
    ("top alone", "flat", "top_view", "port"),
    ("engine alone", "engine_flat", "engine_view_alone", "port"),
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


def read_session(folder, session, corner):
    path = f"{folder}/{session}_{corner}.tsv"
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


def compare(folder, corners):
    results = []
    one_sided = []
    for name, flat_session, view_session, kind in COMPARISONS:
        for corner in corners:
            flat = read_session(folder, flat_session, corner)
            view = read_session(folder, view_session, corner)
            wanted = [key for key in flat if (key[0] == "port") == (kind == "port")]
            if not wanted:
                raise Unreadable(f"{name} at {corner}: no {kind} pins in {flat_session}")
            missing = [key for key in wanted if key not in view]
            if missing:
                raise Unreadable(f"{name} at {corner}: {len(missing)} pins missing from {view_session}, "
                                 f"such as {'/'.join(missing[0])}")
            for key in sorted(wanted):
                for check in ("setup", "hold"):
                    flat_slack = flat[key][check]
                    view_slack = view[key][check]
                    row = {"comparison": name, "corner": corner, "check": check, "scope": key[0],
                           "pin": key[1], "direction": flat[key]["direction"], "flat": flat_slack,
                           "view": view_slack, "estimate": flat[key]["sram"] == "yes"}
                    if flat_slack is None and view_slack is None:
                        continue
                    if flat_slack is None or view_slack is None:
                        one_sided.append(row)
                        continue
                    row["difference"] = view_slack - flat_slack
                    results.append(row)
    return results, one_sided


# MERGED PARASITICS
# OpenSTA keeps one parasitic network a net, so a net across an engine's edge, extracted in two
# halves, loses one of them when both SPEFs are read. The halves are joined here into the top's net,
# at a node where the engine pin was, and the engines' own nets follow under their instance names.
def read_spef(path):
    header, names, ports, nets = [], {}, [], []
    section = "header"
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                nets.append([line])
                continue
            if section == "header":
                header.append(line)
            elif section == "names" and line:
                index, name = line.split(" ", 1)
                names[index] = name
            elif section == "ports" and line:
                ports.append(line)
            elif section == "nets" and nets:
                nets[-1].append(line)
    if not nets:
        raise Unreadable(f"{path}: no D_NET")
    return header, names, ports, nets


def net_parts(block):
    parts = {"conn": [], "cap": [], "res": []}
    part = None
    for line in block[1:]:
        if line in ("*CONN", "*CAP", "*RES"):
            part = line[1:].lower()
        elif line == "*END":
            part = None
        elif line and part:
            parts[part].append(line)
    fields = block[0].split()
    return fields[1], float(fields[2]), parts


def merge_spef(top_path, engine_path, instances, out_path):
    header, top_names, top_ports, top_nets = read_spef(top_path)
    _, engine_names, _, engine_nets = read_spef(engine_path)
    by_name = {name: index for index, name in top_names.items()}
    copies = {}
    instances_index = []
    for number, instance in enumerate(instances):
        if instance not in by_name:
            raise Unreadable(f"{top_path}: no instance {instance}")
        copies[by_name[instance]] = number
        instances_index.append(by_name[instance])
    span = max(int(index[1:]) for index in list(top_names) + list(engine_names)) + 1

    # The engine's net of each port
    engine = {}
    port_net = {}
    for block in engine_nets:
        index, total, parts = net_parts(block)
        engine[index] = (total, parts)
        for line in parts["conn"]:
            if line.startswith("*P "):
                port_net[line.split()[1]] = index

    # Top nets that reach an engine pin, and the node that joins each half
    joins = {}
    for block in top_nets:
        index, _, parts = net_parts(block)
        for line in parts["conn"]:
            fields = line.split()
            if fields[0] == "*I" and fields[1].split(":")[0] in copies:
                owner, port = fields[1].split(":", 1)
                if port not in port_net:
                    continue
                copy = copies[owner]
                joins[(copy, port_net[port])] = (index, f"{index}:{(copy + 1) * 1000000 + 999999}", port)
    def engine_node(copy, token):
        if not token.startswith("*"):
            net = port_net.get(token)
            if (copy, net) in joins:
                return joins[(copy, net)][1]
            return f"*{span * (copy + 1) + int(net[1:])}:{(copy + 1) * 1000000 + 999999}"
        index, _, rest = token.partition(":")
        if (copy, index) in joins and rest.isdigit():
            return f"{joins[(copy, index)][0]}:{(copy + 1) * 1000000 + int(rest)}"
        shifted = f"*{span * (copy + 1) + int(index[1:])}"
        return f"{shifted}:{rest}" if rest else shifted

    def engine_line(copy, line, skip):
        fields = line.split()
        nodes = [engine_node(copy, field) for field in fields[skip:-1]]
        return nodes + [fields[-1]]

    added = {}
    rename = {}
    for (copy, net), (index, join, port) in joins.items():
        added.setdefault(index, []).append((copy, net, join))
        rename[f"{instances_index[copy]}:{port}"] = join

    with open(out_path, "w") as out:
        for line in header:
            out.write(re.sub(r'^\*DESIGN .*', '*DESIGN "coati_cls"', line) + "\n")
        out.write("*NAME_MAP\n")
        for index, name in top_names.items():
            out.write(f"{index} {name}\n")
        for copy, instance in enumerate(instances):
            for index, name in engine_names.items():
                out.write(f"*{span * (copy + 1) + int(index[1:])} {instance}/{name}\n")
        out.write("\n*PORTS\n" + "\n".join(top_ports) + "\n\n")

        def write_net(name, total, conn, caps, resistors):
            out.write(f"*D_NET {name} {total:g}\n*CONN\n")
            out.write("".join(line + "\n" for line in conn))
            out.write("*CAP\n" + "".join(f"{number} {' '.join(line)}\n" for number, line in enumerate(caps, 1)))
            out.write("*RES\n" + "".join(f"{number} {' '.join(line)}\n" for number, line in enumerate(resistors, 1)))
            out.write("*END\n\n")

        for block in top_nets:
            index, total, parts = net_parts(block)
            conn = [line for line in parts["conn"] if line.split()[1] not in rename]
            caps = [[rename.get(field, field) for field in line.split()[1:]] for line in parts["cap"]]
            resistors = [[rename.get(field, field) for field in line.split()[1:]] for line in parts["res"]]
            for copy, net, join in added.get(index, []):
                engine_total, engine_parts = engine[net]
                total += engine_total
                for line in engine_parts["conn"]:
                    fields = line.split()
                    if fields[0] == "*I":
                        conn.append(" ".join([fields[0], engine_node(copy, fields[1])] + fields[2:]))
                caps += [engine_line(copy, line, 1) for line in engine_parts["cap"]]
                resistors += [engine_line(copy, line, 1) for line in engine_parts["res"]]
            write_net(index, total, conn, caps, resistors)

        for copy in range(len(instances)):
            for net, (total, parts) in engine.items():
                if (copy, net) in joins:
                    continue
                conn = []
                for line in parts["conn"]:
                    fields = line.split()
                    if fields[0] == "*I":
                        conn.append(" ".join([fields[0], engine_node(copy, fields[1])] + fields[2:]))
                write_net(f"*{span * (copy + 1) + int(net[1:])}", total, conn,
                          [engine_line(copy, line, 1) for line in parts["cap"]],
                          [engine_line(copy, line, 1) for line in parts["res"]])
    return len(joins)


def number(value):
    return "untimed" if value is None else f"{value:.1f}"


def label(row):
    pin = row["pin"] if row["scope"] == "port" else f"{row['scope']}/{row['pin']}"
    mark = ", estimate" if row["estimate"] else ""
    return (f"{row['difference']:+.1f} ps at {pin} ({row['direction']}{mark}; flat {number(row['flat'])}, "
            f"view {number(row['view'])})")


def report(folder, corners, run):
    results, one_sided = compare(folder, corners)
    with open(f"{folder}/abstract_check.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["comparison", "corner", "check", "scope", "pin", "direction", "flat_ps", "view_ps",
                         "difference_ps", "estimate"])
        for row in results + one_sided:
            difference = row.get("difference")
            writer.writerow([row["comparison"], row["corner"], row["check"], row["scope"], row["pin"],
                             row["direction"], number(row["flat"]), number(row["view"]),
                             "" if difference is None else f"{difference:.2f}",
                             "yes" if row["estimate"] else "no"])

    lines = [f"Abstract check{' of ' + run if run else ''}: slack through each block pin with the Liberty view "
             "minus the flat slack, in ps (positive: the view is optimistic). Pins marked estimate lie on paths "
             "that start or end at an SRAM, whose views are typical only."]
    for name, _, _, _ in COMPARISONS:
        for corner in corners:
            for check in ("setup", "hold"):
                for direction in ("input", "output"):
                    group = [row for row in results if (row["comparison"], row["corner"], row["check"],
                                                        row["direction"]) == (name, corner, check, direction)]
                    heading = f"{name:13} {corner} {check:5} {direction + 's':7}"
                    if not group:
                        lines.append(f"{heading}: no pin timed on both sides")
                        continue
                    high = max(group, key=lambda row: row["difference"])
                    low = min(group, key=lambda row: row["difference"])
                    lines.append(f"{heading}: {len(group):4} pins, from {label(low)} to {label(high)}")
    sides = {}
    for row in one_sided:
        timed = "flat" if row["view"] is None else "view"
        sides.setdefault((row["comparison"], row["pin"], timed), []).append(row)
    for (name, pin, timed), group in sides.items():
        slacks = [row[timed] for row in group]
        scopes = sorted({row["scope"] for row in group})
        where = "" if scopes == ["port"] else f" of {len(scopes)} instances"
        checks = " and ".join(sorted({row["check"] for row in group}, reverse=True))
        at = " ".join(sorted({row["corner"] for row in group}, reverse=True))
        side = "flat" if timed == "flat" else "in the view"
        lines.append(f"one side only: {name}, {pin}{where}, {checks} at {at}: timed only {side}, "
                     f"{min(slacks):.1f} to {max(slacks):.1f} ps")
    if not results:
        lines.append("ABSTRACT FAIL: no pin was timed on both sides")
    else:
        largest = max(results, key=lambda row: abs(row["difference"]))
        summary = (f"largest difference {label(largest)} [{largest['comparison']}, {largest['corner']} "
                   f"{largest['check']}]")
        firm = [row for row in results if not row["estimate"]]
        if firm and largest["estimate"]:
            summary += f"; away from SRAM paths {label(max(firm, key=lambda row: abs(row['difference'])))}"
        if one_sided:
            summary += f"; {len(one_sided)} pin checks timed on one side only"
        lines.append(f"ABSTRACT {'FAIL' if one_sided else 'PASS'}: {summary}")

    text = "\n".join(lines) + "\n"
    with open(f"{folder}/abstract_check.txt", "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if one_sided or not results else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    merge = commands.add_parser("merge-spef")
    merge.add_argument("top")
    merge.add_argument("engine")
    merge.add_argument("out")
    merge.add_argument("--instances", default="u_engine0 u_engine1 u_engine2 u_engine3")
    summary = commands.add_parser("compare")
    summary.add_argument("folder")
    summary.add_argument("--corners", default="SS FF")
    summary.add_argument("--run", default="")
    arguments = parser.parse_args()

    try:
        if arguments.command == "merge-spef":
            joined = merge_spef(arguments.top, arguments.engine, arguments.instances.split(), arguments.out)
            print(f"ABSTRACT merged {arguments.out}: {joined} nets joined across the engines' edges")
            return 0
        return report(arguments.folder, arguments.corners.split(), arguments.run)
    except Unreadable as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
