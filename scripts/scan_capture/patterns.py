#!/usr/bin/env python3

import argparse
import json
import random
import re
import sys

CHAIN = re.compile(r"chain (\d+) from (\S+) to (\S+) length (\d+) lockups (\d+) polarity ([+-])$")
ELEMENT = re.compile(r"\s*(\d+|-)\s+(flop|lockup|inverter)\s+(\S+)\s+(\S+)\s+(\S+)\s+([+-])\s+([+-])$")
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
MACRO = re.compile(r"^\s*(fakeram\w*?(\d+)x(\d+))\s+(\\\S+|\w+)\s*\(", re.M)
BLOCK = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)

# Pins the bench drives itself. Every other input is part of the pattern.
CONTROL = {"clk", "rst_n", "axi_aresetn", "test_mode", "scan_en", "scan_in", "scan_out", "tck", "trst_n", "tms", "tdi"}


class DescriptionError(Exception):
    pass


def read_description(path):
    """Chains in order, each with its length, output polarity and flops from
    position 1 to L as (instance, input polarity)."""
    chains = []
    with open(path) as lines:
        for line in lines:
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            found = CHAIN.match(line)
            if found:
                chains.append({"index": int(found.group(1)), "length": int(found.group(4)),
                               "polarity": found.group(6), "flops": []})
                continue
            found = ELEMENT.match(line)
            if not found or not chains:
                raise DescriptionError(f"{path}: cannot read the line '{line}'")
            position, kind, instance, _, _, polarity_in, _ = found.groups()
            if kind == "flop":
                chains[-1]["flops"].append((instance, polarity_in))
                if int(position) != len(chains[-1]["flops"]):
                    raise DescriptionError(f"{path}: flop {instance} out of order")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise DescriptionError(f"{path}: chains are not numbered 0 to N-1")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise DescriptionError(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops")
    return chains


def identifier(name):
    return name if SIMPLE.match(name) else f"\\{name} "


def path_of(instance):
    """Hierarchical path under dut of a description instance (u_engine0/name)."""
    parts = instance.split("/")
    return "dut." + ".".join(identifier(part) for part in parts)


def module_text(path, module):
    with open(path) as source:
        text = source.read()
    found = re.search(rf"^module\s+{module}\s*\(.*?^endmodule", text, re.M | re.S)
    if not found:
        raise DescriptionError(f"no module {module} in {path}")
    return found.group(0)


def read_ports(text):
    ports = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for name in names.split(","):
            ports.append((direction, name.strip(), width))
    return ports


def read_macros(text, prefix):
    return [(prefix + [instance.strip().lstrip("\\")], int(words), int(bits))
            for _, words, bits, instance in MACRO.findall(text)]


def write_bench(args, chains, out):
    level_text = module_text(args.netlists[-1], args.level)
    ports = read_ports(level_text)
    macros = read_macros(level_text, [])
    if args.level == "coati_cls":
        engine_text = module_text(args.netlists[0], "cls_engine")
        for cell, instance in BLOCK.findall(level_text):
            if cell == "cls_engine":
                macros += read_macros(engine_text, [instance.lstrip("\\").strip()])
    flops = [flop for chain in chains for flop in chain["flops"]]
    inputs = [(name, width) for direction, name, width in ports if direction == "input" and name not in CONTROL]
    input_bits = sum(width for _, width in inputs)
    load = max(chain["length"] for chain in chains)

    with open(f"{args.work}/capture_sizes.svh", "w") as sizes:
        sizes.write(f"localparam int Chains = {len(chains)};\n"
                    f"localparam int Flops = {len(flops)};\n"
                    f"localparam int Inputs = {input_bits};\n"
                    f"localparam int Load = {load};\n"
                    f"localparam int Patterns = {args.patterns};\n")

    lines = []

    # DESIGN
    connections = []
    low = 0
    for direction, name, width in ports:
        if name in CONTROL:
            connections.append(f"    .{name} ({name})")
        elif direction == "input":
            connections.append(f"    .{name} (pattern_inputs[{low + width - 1}:{low}])")
            low += width
        else:
            connections.append(f"    .{name} ()")
    lines += [f"{args.level} dut (", ",\n".join(connections), ");", ""]

    # STATE
    lines.append("task automatic deposit_state(input logic [Flops-1:0] state);")
    for index, (instance, _) in enumerate(flops):
        lines.append(f"  {path_of(instance)}.IQN = ~state[{index}];")
    lines += ["endtask", ""]
    lines.append("task automatic sample_state(output logic [Flops-1:0] state);")
    for index, (instance, _) in enumerate(flops):
        lines.append(f"  state[{index}] = ~{path_of(instance)}.IQN;")
    lines += ["endtask", ""]

    # MACROS
    lines.append("task automatic fill_macros(input logic [31:0] seed);")
    lines.append("  fill_state = seed;")
    for parts, words, bits in macros:
        path = "dut." + ".".join(identifier(part) for part in parts)
        lines.append(f"  for (int address = 0; address < {words}; address++) begin")
        lines.append("    next_fill();")
        lines.append(f"    {path}.memory[address] = fill_word[{bits - 1}:0];")
        lines.append("  end")
        lines.append("  next_fill();")
        lines.append(f"  {path}.rd_out = fill_word[{bits - 1}:0];")
    lines += ["endtask", ""]
    out.write("\n".join(lines))
    return {"chains": len(chains), "flops": len(flops), "inputs": input_bits, "load": load,
            "macros": len(macros), "input_ports": [name for name, _ in inputs]}


def write_patterns(args, chains, facts):
    """Per pattern: the state of every flop, the scan_in words that load it,
    the pattern inputs and the seed of the macro contents."""
    generator = random.Random(args.seed)
    load = facts["load"]
    chain_digits = (len(chains) + 3) // 4
    flop_digits = (facts["flops"] + 3) // 4
    input_digits = (facts["inputs"] + 3) // 4
    with open(f"{args.work}/load.hex", "w") as load_file, open(f"{args.work}/state.hex", "w") as state_file, \
            open(f"{args.work}/inputs.hex", "w") as input_file, open(f"{args.work}/seeds.hex", "w") as seed_file:
        for _ in range(args.patterns):
            state = generator.getrandbits(facts["flops"])
            words = [0] * load
            index = 0
            for chain in chains:
                for position, (_, polarity_in) in enumerate(chain["flops"], start=1):
                    bit = (state >> index) & 1
                    if polarity_in == "-":
                        bit ^= 1
                    words[load - position] |= bit << chain["index"]
                    index += 1
            for word in words:
                load_file.write(f"{word:0{chain_digits}x}\n")
            state_file.write(f"{state:0{flop_digits}x}\n")
            input_file.write(f"{generator.getrandbits(facts['inputs']):0{input_digits}x}\n")
            seed_file.write(f"{generator.getrandbits(32) | 1:08x}\n")


def prepare(args):
    try:
        chains = read_description(args.description)
        with open(f"{args.work}/capture_bench.svh", "w") as out:
            facts = write_bench(args, chains, out)
    except (OSError, DescriptionError) as error:
        print(f"prepare: {error}")
        return 1
    write_patterns(args, chains, facts)
    facts["patterns"] = args.patterns
    with open(f"{args.work}/bench.json", "w") as out:
        json.dump(facts, out, indent=1)
    print(f"{facts['flops']} flops in {facts['chains']} chains, {facts['inputs']} pattern input bits, "
          f"{facts['macros']} macros, {args.patterns} patterns")
    return 0


# COMPARISON

def read_lines(path, expected, width):
    with open(path) as lines:
        words = [line.strip().lower() for line in lines if line.strip()]
    if expected is not None and len(words) != expected:
        raise DescriptionError(f"{path}: {len(words)} lines, expected {expected}")
    for word in words:
        if len(word) != width or any(digit not in "01xz" for digit in word):
            raise DescriptionError(f"{path}: cannot read the line '{word[:80]}'")
    return words


def known(digit):
    return int(digit) if digit in "01" else None


def compare(args):
    try:
        with open(f"{args.work}/bench.json") as source:
            facts = json.load(source)
        chains = read_description(args.description)
        flops = facts["flops"]
        load = facts["load"]
        patterns = facts["patterns"]
        with open(f"{args.work}/state.hex") as source:
            drawn = [int(line, 16) for line in source if line.strip()]
        serial = []
        for path in args.serial:
            serial += read_lines(path, None, facts["chains"])
        parallel = read_lines(args.parallel, 3 * patterns, flops)
    except (OSError, DescriptionError, ValueError, KeyError) as error:
        print(f"compare: {error}")
        return 1
    if len(drawn) != patterns or len(serial) != patterns * load:
        print(f"compare: {len(serial)} unload words and {len(drawn)} states for {patterns} patterns of {load} cycles")
        return 1
    names = [instance for chain in chains for instance, _ in chain["flops"]]

    differ = 0
    unloaded_x = 0
    parallel_x = 0
    not_forced = 0
    shown = 0
    loaded_values = [set() for _ in range(flops)]
    captured_values = [set() for _ in range(flops)]
    rises = [0] * flops
    falls = [0] * flops
    for pattern in range(patterns):
        words = serial[pattern * load:(pattern + 1) * load]
        # Vectors are written with bit Flops-1 first.
        forced, launched, captured = (line[::-1] for line in parallel[3 * pattern:3 * pattern + 3])
        index = 0
        for chain in chains:
            column = facts["chains"] - 1 - chain["index"]
            length = chain["length"]
            for position, (instance, polarity_in) in enumerate(chain["flops"], start=1):
                digit = words[length - position][column]
                unloaded = known(digit)
                if unloaded is None:
                    unloaded_x += 1
                else:
                    unloaded ^= int(polarity_in != chain["polarity"])
                states = [known(forced[index]), known(launched[index]), known(captured[index])]
                parallel_x += sum(state is None for state in states)
                if states[0] != (drawn[pattern] >> index) & 1:
                    not_forced += 1
                if unloaded is None or states[2] is None or unloaded != states[2]:
                    differ += 1
                    if shown < 20:
                        print(f"pattern {pattern} chain {chain['index']} position {position} {instance}: "
                              f"unloaded {digit if unloaded is None else unloaded}, parallel {captured[index]}")
                        shown += 1
                if states[0] is not None:
                    loaded_values[index].add(states[0])
                if states[2] is not None:
                    captured_values[index].add(states[2])
                if None not in states:
                    for before, after in zip(states, states[1:]):
                        rises[index] += int(before < after)
                        falls[index] += int(before > after)
                index += 1

    loaded_both = sum(len(values) == 2 for values in loaded_values)
    captured_both = sum(len(values) == 2 for values in captured_values)
    toggled_both = sum(1 for index in range(flops) if rises[index] and falls[index])
    with open(f"{args.work}/toggles.txt", "w") as out:
        out.write("# flop, rises and falls at the two pulses over all patterns, values captured\n")
        for index in range(flops):
            values = "".join(str(value) for value in sorted(captured_values[index]))
            out.write(f"{names[index]} {rises[index]} {falls[index]} {values or '-'}\n")
    for index in [index for index in range(flops) if len(loaded_values[index]) < 2][:20]:
        print(f"loaded with one value only: {names[index]}")
    print(f"{patterns} patterns, {patterns * flops} bits compared, {differ} differ, "
          f"{unloaded_x} unloaded X, {parallel_x} X on the parallel side, {not_forced} not forced")
    print(f"loaded as 0 and as 1: {loaded_both} of {flops} flops")
    print(f"captured 0 and 1: {captured_both} of {flops} flops")
    print(f"rise and fall at a capture pulse: {toggled_both} of {flops} flops")
    failed = []
    if differ:
        failed.append(f"{differ} bits differ")
    if unloaded_x or parallel_x:
        failed.append(f"{unloaded_x} unloaded bits X, {parallel_x} parallel bits X")
    if not_forced:
        failed.append(f"{not_forced} flops did not take the forced state")
    if loaded_both < flops:
        failed.append(f"{flops - loaded_both} flops not loaded both ways")
    summary = (f"{patterns} patterns, {patterns * flops} bits equal, "
               f"every flop loaded both ways ({loaded_both}/{flops}), "
               f"capture toggles {toggled_both}/{flops} both ways")
    if failed:
        print(f"compare FAIL {patterns} patterns, {', '.join(failed)}")
        return 1
    print(f"compare PASS {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    preparing = commands.add_parser("prepare")
    preparing.add_argument("level")
    preparing.add_argument("description")
    preparing.add_argument("work")
    preparing.add_argument("netlists", nargs="+")
    preparing.add_argument("--patterns", type=int, required=True)
    preparing.add_argument("--seed", type=int, default=1)
    comparing = commands.add_parser("compare")
    comparing.add_argument("description")
    comparing.add_argument("work")
    comparing.add_argument("parallel")
    comparing.add_argument("serial", nargs="+")
    args = parser.parse_args()
    if args.command == "prepare":
        return prepare(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
