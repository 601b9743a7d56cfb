#!/usr/bin/env python3
import argparse
import os
import sys

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
          "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
FEMTOFARADS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
OHMS = {"OHM": 1.0, "KOHM": 1e3}
SHARED = ["*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"]


class Unreadable(Exception):
    pass


class Net:
    def __init__(self, name, where):
        self.name = name
        self.where = where
        self.lines = []
        self.conn = []
        self.caps = []
        self.res = []


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


# READING
# Each file is read once, line by line. Every finished net goes to on_net, and every line outside a net
# to on_line, so that the nets kept as they are can be written out while reading. The name map comes
# before the first net, so names is complete by the time on_net needs it.
def read_spef(path, on_line, on_net, names):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = {}
    section = "header"
    net = None
    nets = 0
    with handle:
        for count, line in enumerate(handle, start=1):
            where = f"{path}:{count}"
            words = line.split()
            if net is not None:
                net.lines.append(line)
                key = words[0] if words else ""
                if key in ("*CONN", "*CAP", "*RES") and len(words) == 1:
                    section = key
                elif key == "*END" and len(words) == 1:
                    on_net(net)
                    nets += 1
                    net = None
                    section = "nets"
                elif section == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                    net.conn.append(words)
                elif section == "*CAP" and len(words) in (3, 4):
                    number(words[-1], where)
                    net.caps.append(words[1:])
                elif section == "*RES" and len(words) == 4:
                    number(words[-1], where)
                    net.res.append(words[1:])
                else:
                    raise Unreadable(f"{where}: unexpected line in net {net.name}: {line.strip()}")
                continue
            if not words:
                on_line(line)
                continue
            key = words[0]
            if key == "*D_NET" and len(words) == 3 and section != "header":
                number(words[2], where)
                net = Net(words[1], where)
                net.lines.append(line)
                section = "*D_NET"
            elif key in ("*NAME_MAP", "*PORTS") and len(words) == 1 and section in ("header", "*NAME_MAP"):
                section = key
                on_line(line)
            elif section == "header" and key in HEADER:
                header[key] = " ".join(words[1:])
                on_line(line)
            elif section == "*NAME_MAP" and len(words) == 2 and key.startswith("*"):
                names[key] = words[1]
                on_line(line)
            elif section == "*PORTS" and len(words) >= 2 and not key.startswith("*"):
                on_line(line)
            else:
                raise Unreadable(f"{where}: unexpected line: {line.strip()}")
    if net is not None:
        raise Unreadable(f"{path}: net {net.name} from {net.where} has no *END")
    if nets == 0:
        raise Unreadable(f"{path}: no *D_NET")
    for key in SHARED + ["*DESIGN"]:
        if key not in header:
            raise Unreadable(f"{path}: no {key} line")
    if header["*DIVIDER"] != "/" or header["*DELIMITER"] != ":":
        raise Unreadable(f"{path}: divider {header['*DIVIDER']} and delimiter {header['*DELIMITER']}, not / and :")
    return header


def unit(header, key, scales, path):
    words = header[key].split()
    if len(words) != 2 or words[1].upper() not in scales:
        raise Unreadable(f"{path}: cannot read {key} {header[key]}")
    return float(words[0]) * scales[words[1].upper()]


def resolve(token, names, where):
    if not token.startswith("*"):
        return token
    if token not in names:
        raise Unreadable(f"{where}: {token} is not in the name map")
    return names[token]


def split_node(node):
    head, colon, tail = node.rpartition(":")
    return (head, tail) if colon else (None, node)


# STITCHING
# A net across an engine's edge becomes one net under the top's name: the top's part, joined at the
# engine pin to the part of every engine instance on it, whose names take the instance path. Under
# the engine's net name, sta 3.1 left the engine's output drivers without parasitics.
class Part:
    def __init__(self, net, names, instance):
        self.net = net
        self.names = names
        self.instance = instance
        self.own = {words[1] for words in net.conn}
        self.drives = any(words[2] == "O" for words in net.conn if words[0] == "*I")

    def rename(self, node, subnodes, stitched):
        where = self.net.where
        head, tail = split_node(node)
        if head is None:
            port = resolve(tail, self.names, where)
            return f"{self.instance}:{port}" if self.instance else port
        if head == self.net.name:
            key = (self.instance, node)
            if key not in subnodes:
                subnodes[key] = f"{stitched}:{len(subnodes) + 1}"
            return subnodes[key]
        name = resolve(head, self.names, where)
        return f"{self.instance}/{name}:{tail}" if self.instance else f"{name}:{tail}"

    def is_own(self, node):
        return node in self.own or split_node(node)[0] == self.net.name


def totals(net):
    return sum(float(cap[-1]) for cap in net.caps), sum(float(res[-1]) for res in net.res)


def stitch(top, engine_parts):
    if top:
        stitched = resolve(top.net.name, top.names, top.net.where)
    else:
        part = engine_parts[0]
        stitched = f"{part.instance}/{resolve(part.net.name, part.names, part.net.where)}"

    conn = []
    caps = {}
    res = []
    subnodes = {}
    for part in ([top] if top else []) + engine_parts:
        for words in part.net.conn:
            if part.instance and words[0] == "*P":
                if top is None:
                    conn.append(f"*I {part.instance}:{words[1]} {' '.join(words[2:])}")
                continue
            words = [words[0], part.rename(words[1], subnodes, stitched)] + words[2:]
            conn.append(" ".join(words))
        # Coupling is grounded on this net's own node, as read_spef does by default (factor 1), because
        # OpenSTA would drop a coupling at a node whose pin sits on the other side of the hierarchy.
        for cap in part.net.caps:
            nodes = [node for node in cap[:-1] if part.is_own(node)]
            if not nodes:
                raise Unreadable(f"{part.net.where}: capacitor {' '.join(cap)} touches no node of the net")
            node = part.rename(nodes[0], subnodes, stitched)
            caps[node] = caps.get(node, 0.0) + float(cap[-1])
        for resistor in part.net.res:
            for node in resistor[:2]:
                if not part.is_own(node):
                    raise Unreadable(f"{part.net.where}: resistor {' '.join(resistor)} leaves the net")
            res.append((part.rename(resistor[0], subnodes, stitched),
                        part.rename(resistor[1], subnodes, stitched), resistor[2]))

    lines = [f"*D_NET {stitched} {sum(caps.values()):.6g}", "*CONN"] + conn + ["*CAP"]
    lines += [f"{index} {node} {cap:.6g}" for index, (node, cap) in enumerate(caps.items(), start=1)]
    lines += ["*RES"] + [f"{index} {a} {b} {ohms}" for index, (a, b, ohms) in enumerate(res, start=1)]
    lines += ["*END", ""]
    return stitched, "\n".join(lines) + "\n"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Join the top's and the engines' parts of every net "
                                     "across an engine's edge into one net of the flat design.")
    parser.add_argument("--top", required=True, help="top-level SPEF")
    parser.add_argument("--engine", required=True, help="engine SPEF")
    parser.add_argument("--instances", required=True, nargs="+", help="engine instances in the top")
    parser.add_argument("--top-out", required=True, help="top SPEF with the stitched nets, read plainly")
    parser.add_argument("--engine-out", required=True, help="engine SPEF without its port nets, read with -path")
    parser.add_argument("--table", help="tab-separated list of the stitched nets")
    arguments = parser.parse_args()
    outputs = [arguments.top_out, arguments.engine_out] + ([arguments.table] if arguments.table else [])
    partial = [f"{path}.part" for path in outputs]

    try:
        # ENGINE
        port_nets = {}
        kept = 0
        with open(partial[1], "w") as engine_out:
            def engine_net(net):
                nonlocal kept
                ports = [words[1] for words in net.conn if words[0] == "*P"]
                for port in ports:
                    port_nets[port] = net
                if not ports:
                    engine_out.writelines(net.lines)
                    kept += 1
            engine_names = {}
            engine_header = read_spef(arguments.engine, engine_out.write, engine_net, engine_names)
        if not port_nets:
            raise Unreadable(f"{arguments.engine}: no net reaches a port")

        # TOP
        engine_design = engine_header["*DESIGN"].strip('"')
        instances = set(arguments.instances)
        reached = set()
        used = set()
        stitched_nets = []
        top_names = {}
        with open(partial[0], "w") as top_out:
            def top_net(net):
                pins = []
                for words in net.conn:
                    if words[0] != "*I":
                        continue
                    head, port = split_node(words[1])
                    instance = top_names.get(head, head)
                    if instance in instances:
                        reached.add(instance)
                        pins.append((instance, port))
                    elif words[-2:] == ["*D", engine_design]:
                        raise Unreadable(f"{net.where}: {instance} is a {engine_design} but not in --instances")
                if not pins:
                    top_out.writelines(net.lines)
                    return
                parts = []
                for instance, port in pins:
                    if port not in port_nets:
                        continue
                    key = (instance, port_nets[port].name)
                    if key in used:
                        raise Unreadable(f"{net.where}: {instance} net {port_nets[port].name} meets the top twice")
                    used.add(key)
                    parts.append(Part(port_nets[port], engine_names, instance))
                top = Part(net, top_names, "")
                name, text = stitch(top, parts)
                top_out.write(text)
                top_cap, top_res = totals(net)
                engine_cap = sum(totals(part.net)[0] for part in parts)
                engine_res = sum(totals(part.net)[1] for part in parts)
                outward = any(part.drives for part in parts)
                stitched_nets.append((name, "out" if outward else "in", len(parts), top_cap, top_res,
                                      engine_cap, engine_res))

            header = read_spef(arguments.top, top_out.write, top_net, top_names)

            # Engine port nets that no top net reaches keep their engine part alone.
            alone = 0
            for instance in sorted(instances):
                for net in {id(net): net for net in port_nets.values()}.values():
                    if (instance, net.name) not in used:
                        _, text = stitch(None, [Part(net, engine_names, instance)])
                        top_out.write(text)
                        alone += 1

        for key in SHARED:
            if header[key] != engine_header[key]:
                raise Unreadable(f"{key} is {header[key]} in {arguments.top} but {engine_header[key]} "
                                 f"in {arguments.engine}")
        femtofarads = unit(header, "*C_UNIT", FEMTOFARADS, arguments.top)
        ohms = unit(header, "*R_UNIT", OHMS, arguments.top)
        missing = instances - reached
        if missing:
            raise Unreadable(f"{arguments.top}: no net crosses into {', '.join(sorted(missing))}")

        if arguments.table:
            with open(partial[2], "w") as table:
                table.write("net\tdriver\tinstances\ttop_ff\ttop_ohm\tengine_ff\tengine_ohm\n")
                for name, side, count, top_cap, top_res, engine_cap, engine_res in stitched_nets:
                    figures = [top_cap * femtofarads, top_res * ohms, engine_cap * femtofarads, engine_res * ohms]
                    table.write("\t".join([name, side, str(count)] + [f"{value:.4g}" for value in figures]) + "\n")
    except (Unreadable, OSError) as error:
        for path in partial:
            if os.path.exists(path):
                os.remove(path)
        print(f"FLAT SPEF FAIL: {error}")
        return 1

    for source, target in zip(partial, outputs):
        os.replace(source, target)
    inward = sum(1 for row in stitched_nets if row[1] == "in")
    # Before stitching, an inward net kept only its top part and an outward one only its engine part.
    lost = [row[5:7] if row[1] == "in" else row[3:5] for row in stitched_nets]
    print(f"FLAT SPEF: {len(stitched_nets)} nets across an engine's edge stitched ({inward} driven from the top, "
          f"{len(stitched_nets) - inward} from an engine), {alone} engine port nets alone, {kept} engine nets "
          f"kept; the part that a split read leaves out is up to {max(cap for cap, _ in lost) * femtofarads:.2f} fF "
          f"and {max(res for _, res in lost) * ohms:.0f} ohm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
