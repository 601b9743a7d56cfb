#!/usr/bin/env python3

import argparse
import re
import sys

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def statements(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    for statement in text.split(";"):
        yield statement.strip()


def read_cell_outputs(path):
    """Output pins of each cell model that Yosys wrote from the Liberty."""
    outputs = {}
    module = None
    for statement in statements(path):
        for line in statement.splitlines():
            line = line.strip()
            found = re.match(r"module\s+(\S+)\s*\(", line)
            if found:
                module = found.group(1)
                outputs[module] = set()
            found = re.match(r"output\s+(\S+)$", line)
            if found and module:
                outputs[module].add(found.group(1))
    for gate in [name for name in outputs if name.startswith("ICG")]:
        outputs[gate] = {"GCLK"}
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(path):
        if statement.startswith("module"):
            name = re.match(r"module\s+([^\s(]+)", statement).group(1)
            module = modules[name] = Module(name)
            statement = statement[statement.index(")") + 1:].strip() if ")" in statement else ""
        if module is None:
            continue
        if statement.startswith("endmodule"):
            module = None
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    module.directions[name] = direction
                else:
                    module.buses[name] = (int(high), int(low))
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        module.directions[f"{name}[{index}]"] = direction
            continue
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=")
            module.instances[f"assign {net_name(target)}"] = ("assign", {"Y": net_name(target), "A": net_name(source)})
            continue
        if statement.startswith(("wire", "reg", "supply")) or not statement:
            continue
        found = STATEMENT.match(statement)
        if not found:
            raise TraceError(f"{path}: cannot read '{statement[:80]}'")
        cell, instance, body = found.groups()
        module.instances[net_name(instance)] = (cell, dict(PIN.findall(body)))
    return modules


def split_pins(modules):
    """Bus pins of block instances become one pin a bit. Macro buses stay whole."""
    for module in modules.values():
        for instance, (cell, pins) in module.instances.items():
            split = {}
            for pin, value in pins.items():
                pin = net_name(pin)
                value = value.strip()
                if value.startswith("{") and cell in modules:
                    if pin not in modules[cell].buses:
                        raise TraceError(f"{module.name}: cannot split {instance}/{pin}")
                    high, low = modules[cell].buses[pin]
                    bits = [net_name(bit) for bit in re.findall(r"\\\S+\s|[^,\s{}]+", value[1:-1])]
                    if len(bits) != abs(high - low) + 1:
                        raise TraceError(f"{module.name}: {instance}/{pin} has {len(bits)} bits")
                    step = -1 if high >= low else 1
                    for offset, bit in enumerate(bits):
                        split[f"{pin}[{high + step * offset}]"] = bit
                else:
                    split[net_name(pin)] = net_name(value)
            pins.clear()
            pins.update(split)


def connect(module, cell_outputs, block_outputs):
    for instance, (cell, pins) in module.instances.items():
        if cell == "assign":
            outputs = {"Y"}
        elif cell in block_outputs:
            outputs = block_outputs[cell]
        elif cell in cell_outputs:
            outputs = cell_outputs[cell]
        else:
            outputs = set()
        for pin, net in pins.items():
            if pin in outputs:
                if net in module.drivers:
                    raise TraceError(f"{module.name}: net {net} has several drivers")
                module.drivers[net] = (instance, pin)
            else:
                module.loads.setdefault(net, []).append((instance, pin))


def load(netlists, cell_outputs):
    """Every module of the netlists, with the driver and loads of each net."""
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    split_pins(modules)
    block_outputs = {
        name: {port for port, direction in module.directions.items() if direction == "output"}
        for name, module in modules.items()
    }
    for module in modules.values():
        connect(module, cell_outputs, block_outputs)
    return modules


def clock_source(module, net):
    """The clock gate output or port above a clock pin, through the tree's
    buffers and inverters, and whether the tree inverts the clock on the way."""
    inverted = False
    for _ in range(1000):
        if module.directions.get(net) == "input":
            return net, inverted
        if net not in module.drivers:
            return f"undriven net {net}", inverted
        instance, pin = module.drivers[net]
        cell, pins = module.instances[instance]
        if INVERTER.match(cell):
            inverted = not inverted
        if PASS_THROUGH.match(cell) or INVERTER.match(cell) or cell == "assign":
            net = pins["A"]
        else:
            return f"{instance}/{pin}", inverted
    return "a loop", inverted


def clock_branch(module, net):
    return clock_source(module, net)[0]


def trace(module, output, start, blocks):
    """Elements from the input port to the output port, in shift order."""
    elements = []
    net = output
    for _ in range(1000000):
        if net == start:
            return list(reversed(elements))
        if net not in module.drivers:
            raise TraceError(f"{module.name}: {output} reaches {net}, which has no driver")
        instance, pin = module.drivers[net]
        cell, pins = module.instances[instance]
        if PASS_THROUGH.match(cell) or cell == "assign":
            net = pins["A"]
        elif INVERTER.match(cell):
            elements.append(("inverter", instance, None))
            net = pins["A"]
        elif cell.startswith("SDFH") and pin == "QN":
            elements.append(("flop", instance, clock_branch(module, pins["CLK"])))
            net = pins["SI"]
        elif cell.startswith("DLL") and pin == "Q":
            elements.append(("lockup", instance, clock_branch(module, pins["CLK"])))
            net = pins["D"]
        elif cell in blocks:
            found = re.match(r"scan_out\[(\d+)\]$", pin)
            if not found:
                raise TraceError(f"{module.name}: {output} reaches {instance}/{pin}")
            index = found.group(1)
            elements.append(("block", instance, (cell, index, clock_branch(module, pins["clk"]))))
            net = pins[f"scan_in[{index}]"]
        else:
            raise TraceError(f"{module.name}: {output} reaches {instance}/{pin} ({cell})")
    raise TraceError(f"{module.name}: {output} does not end")


def check_lockups(elements, where):
    """A lockup on the launching branch between flops of two branches, and
    one in front of every block."""
    problems = []
    previous = None
    pending = None
    for kind, name, branch in elements:
        if kind == "lockup":
            if previous is None or previous[2] != branch:
                problems.append(f"{where}: lockup {name} is not clocked by the flop before it")
            pending = name
        elif kind == "flop":
            if previous is not None and previous[2] != branch and pending is None:
                problems.append(f"{where}: no lockup between {previous[1]} and {name}")
            previous = (kind, name, branch)
            pending = None
        elif kind == "block":
            if pending is None:
                problems.append(f"{where}: no lockup in front of {name}")
            previous = None
            pending = None
    return problems


def read_expected(path):
    expected = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                if len(fields) != 4 or not all(field.isdigit() for field in fields):
                    raise TraceError(f"{path}: cannot read the line '{line.rstrip()}'")
                expected[int(fields[0])] = (int(fields[1]), int(fields[3]))
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("chains")
    parser.add_argument("cells")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        modules = load(args.netlists, read_cell_outputs(args.cells))
        if args.level not in modules:
            raise TraceError(f"no module {args.level} in {' '.join(args.netlists)}")
        expected = read_expected(args.chains)
    except (OSError, TraceError) as error:
        print(f"trace FAIL {args.level}: {error}")
        return 1

    blocks = {name for name in modules if name != args.level}
    top = modules[args.level]
    block_chains = {}
    failed = 0
    lockup_total = 0
    for chain in sorted(expected):
        problems = []
        try:
            elements = trace(top, f"scan_out[{chain}]", f"scan_in[{chain}]", blocks)
            problems += check_lockups(elements, f"chain {chain}")
            flops = sum(kind == "flop" for kind, _, _ in elements)
            lockups = sum(kind == "lockup" for kind, _, _ in elements)
            inverters = sum(kind == "inverter" for kind, _, _ in elements)
            for kind, name, detail in elements:
                if kind != "block":
                    continue
                cell, index, _ = detail
                if (cell, index) not in block_chains:
                    inner = trace(modules[cell], f"scan_out[{index}]", f"scan_in[{index}]", blocks)
                    problems += check_lockups(inner, f"{cell} chain {index}")
                    block_chains[(cell, index)] = inner
                inner = block_chains[(cell, index)]
                flops += sum(kind == "flop" for kind, _, _ in inner)
                inverters += sum(kind == "inverter" for kind, _, _ in inner)
        except TraceError as error:
            problems.append(str(error))
            flops = lockups = inverters = None
        length, planned_lockups = expected[chain]
        if flops is not None and flops != length:
            problems.append(f"chain {chain}: {flops} flops, expected {length}")
        if lockups is not None and lockups != planned_lockups:
            problems.append(f"chain {chain}: {lockups} lockup latches, expected {planned_lockups}")
        if inverters and inverters % 2:
            problems.append(f"chain {chain}: {inverters} inverters in the path turn its polarity")
        if problems:
            failed += 1
            for problem in problems:
                print(problem)
        else:
            lockup_total += lockups
            print(f"chain {chain:2d}: {flops} flops, {lockups} lockup latches at this level")

    if failed:
        print(f"trace FAIL {args.level}: {failed} of {len(expected)} chains")
        return 1
    print(f"trace PASS {args.level}: {len(expected)} chains, {lockup_total} lockup latches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
