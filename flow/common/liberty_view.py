#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TABLES = ("cell_rise", "rise_transition", "cell_fall", "fall_transition")
SLEWS = [10.0, 30.0, 80.0, 200.0, 500.0]


class ViewError(Exception):
    pass


def blocks(text, opener):
    """Yield (start, end) of each group that begins with opener, braces matched."""
    position = 0
    while True:
        start = text.find(opener, position)
        if start < 0:
            return
        depth = 0
        for index in range(text.index("{", start), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
        else:
            raise ViewError(f"unbalanced braces after {text[start:start + 40]!r}")
        yield start, index + 1
        position = index + 1


def read_model(path):
    """Pins of a write_timing_model file, with their clock-to-output tables."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    arcs = {}
    for start, end in blocks(text, "pin("):
        pin = re.match(r'pin\("([^"]+)"\)', text[start:end]).group(1)
        for group_start, group_end in blocks(text[start:end], "timing()"):
            group = text[start:end][group_start:group_end]
            kind = re.search(r"timing_type : (\w+);", group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            if not kind or kind.group(1) not in ("rising_edge", "falling_edge") or not related:
                continue
            tables = {}
            for table in TABLES:
                found = re.search(table + r'\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', group)
                if not found:
                    raise ViewError(f"{path}: {pin} has no {table} table")
                tables[table] = ([float(item) for item in found.group(1).split(",")],
                                 [float(item) for item in found.group(2).split(",")])
            arcs[(pin, related.group(1), kind.group(1))] = tables
    return text, arcs


def read_measurements(path, mode, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("# liberty_view.py input:") or lines[-1] != "end":
        raise ViewError(f"{path}: not a complete measurement of {mode} at {corner}")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        kind = fields[0]
        expected = {"constraint": 7, "tree": 5, "delay": 9, "through": 6}.get(kind)
        if expected != len(fields):
            raise ViewError(f"{path}:{number}: cannot read '{line}'")
        rows.append(fields)
    return rows


def interpolate(index, values, load):
    if load <= index[0]:
        low, high = 0, 1
    elif load >= index[-1]:
        low, high = len(index) - 2, len(index) - 1
    else:
        high = next(number for number, item in enumerate(index) if item >= load)
        low = high - 1
    share = (load - index[low]) / (index[high] - index[low])
    return values[low] + share * (values[high] - values[low])


def table(name, index, values, indent):
    numbers = ",".join(f"{value:.5f}" for value in values)
    loads = ",  ".join(f"{value:.5f}" for value in index)
    return (f"{indent}{name}(template_1) {{\n{indent}  index_1(\"{loads}\");\n"
            f"{indent}  values(\"{numbers}\");\n{indent}}}\n")


def merge(modes, corner, folder, design):
    constraints = {}
    delays = {}
    tree = {}
    through = {}
    rows = []
    for mode in modes:
        rows += [(mode, fields) for fields in read_measurements(f"{folder}/{design}_{mode}_{corner}.tsv", mode, corner)]
    for mode, fields in rows:
        kind = fields[0]
        if kind == "constraint":
            _, pin, related, check, transition, slew, value = fields
            key = (pin, related, check, transition)
            table_of = constraints.setdefault(key, {})
            table_of[float(slew)] = max(table_of.get(float(slew), float("-inf")), float(value))
        elif kind == "tree":
            _, clock, bound, transition, value = fields
            key = (clock, bound, transition)
            pick = min if bound == "min" else max
            tree[key] = pick(tree[key], float(value)) if key in tree else float(value)
        elif kind == "delay":
            _, pin, related, edge, check, transition, load, delay, slew = fields
            key = (pin, related, edge, check, transition)
            pick = max if check == "late" else min
            value = (float(delay), float(slew), float(load), mode)
            delays[key] = pick(delays[key], value) if key in delays else value
        else:
            _, source, pin, bound, _, value = fields
            check = "late" if bound == "max" else "early"
            key = (pin, source, check)
            pick = max if check == "late" else min
            through[key] = pick(through[key], float(value)) if key in through else float(value)
    return constraints, delays, tree, through


def pin_groups(pin, direction, capacitance, constraints, delays, through, shapes, tree, indent):
    text = ""
    if direction == "clock":
        for bound in ("min", "max"):
            text += f"{indent}timing() {{\n{indent}  timing_sense : positive_unate;\n"
            text += f"{indent}  timing_type : {bound}_clock_tree_path;\n"
            for transition in ("rise", "fall"):
                value = tree[(pin, bound, transition)]
                text += f"{indent}  cell_{transition}(scalar) {{\n{indent}    values(\"{value:.5f}\");\n{indent}  }}\n"
            text += f"{indent}}}\n"
        return text
    checks = sorted({(related, check) for (name, related, check, _) in constraints if name == pin})
    for related, check in checks:
        text += f"{indent}timing() {{\n{indent}  related_pin : \"{related}\";\n{indent}  timing_type : {check};\n"
        for transition in ("rise", "fall"):
            key = (pin, related, check, transition)
            if key in constraints:
                slews = sorted(constraints[key])
                if slews != SLEWS:
                    raise ViewError(f"{pin} {check} {transition} was measured at {slews} ps, not at every slew")
                index = ", ".join(f"{slew:.1f}" for slew in slews)
                values = ", ".join(f"{constraints[key][slew]:.5f}" for slew in slews)
                text += (f"{indent}  {transition}_constraint(constraint_template) {{\n"
                         f"{indent}    index_1(\"{index}\");\n{indent}    values(\"{values}\");\n{indent}  }}\n")
        text += f"{indent}}}\n"
    arcs = sorted({(related, edge) for (name, related, edge, _, _) in delays if name == pin})
    for related, edge in arcs:
        shape = shapes.get((pin, related, edge))
        if shape is None:
            raise ViewError(f"no mode's model has a table for {pin} from {related} ({edge})")
        for check in ("late", "early"):
            text += f"{indent}timing() {{\n{indent}  related_pin : \"{related}\";\n{indent}  timing_type : {edge};\n"
            text += f"{indent}  mode (timing_path, \"{check}\");\n"
            for transition in ("rise", "fall"):
                key = (pin, related, edge, check, transition)
                if key not in delays:
                    raise ViewError(f"{pin} from {related} has a {check} {transition} arc in one mode only")
                delay, slew, load, _ = delays[key]
                # The tables count the pin's own capacitance, as the top's timing will.
                load += capacitance
                index, values = shape[f"cell_{transition}"]
                offset = delay - interpolate(index, values, load)
                text += table(f"cell_{transition}", index, [value + offset for value in values], indent + "  ")
                index, values = shape[f"{transition}_transition"]
                offset = slew - interpolate(index, values, load)
                text += table(f"{transition}_transition", index, [max(value + offset, 1.0) for value in values],
                              indent + "  ")
            text += f"{indent}}}\n"
    # A static test input that reaches an output through gates: the delay at the
    # constraints' load, on the slope of the pin's clocked arc.
    for source in sorted({name for (to, name, _) in through if to == pin}):
        shape = next((value for key, value in shapes.items() if key[0] == pin), None)
        if shape is None:
            raise ViewError(f"{source} reaches {pin}, which has no clocked arc to take a slope from")
        # A reset pin has no hold check, so its path through has a late arc alone.
        for check in [check for check in ("late", "early") if (pin, source, check) in through]:
            delay = through[(pin, source, check)]
            text += f"{indent}timing() {{\n{indent}  related_pin : \"{source}\";\n{indent}  timing_sense : non_unate;\n"
            text += f"{indent}  timing_type : combinational;\n{indent}  mode (timing_path, \"{check}\");\n"
            for transition in ("rise", "fall"):
                index, values = shape[f"cell_{transition}"]
                offset = delay - interpolate(index, values, 10.0 + capacitance)
                text += table(f"cell_{transition}", index, [value + offset for value in values], indent + "  ")
                index, values = shape[f"{transition}_transition"]
                text += table(f"{transition}_transition", index, values, indent + "  ")
            text += f"{indent}}}\n"
    return text


def write_view(design, corner, modes, folder, out):
    constraints, delays, tree, through = merge(modes, corner, folder, design)
    skeleton, _ = read_model(f"{folder}/{design}_{modes[0]}_{corner}.lib")
    shapes = {}
    for mode in reversed(modes):
        shapes.update(read_model(f"{folder}/{design}_{mode}_{corner}.lib")[1])

    clock_pins = sorted({clock for clock, _, _ in tree})
    tree_by_pin = {(clock, bound, transition): value for (clock, bound, transition), value in tree.items()}
    for clock in clock_pins:
        for transition in ("rise", "fall"):
            if tree_by_pin[(clock, "min", transition)] > tree_by_pin[(clock, "max", transition)]:
                raise ViewError(f"{clock}: earliest {transition} arrival above the latest")

    named = set()
    forwarded = []
    pieces = []
    position = 0
    for start, end in blocks(skeleton, "pin("):
        group = skeleton[start:end]
        pin = re.match(r'pin\("([^"]+)"\)', group).group(1)
        named.add(pin)
        kept = ""
        cursor = 0
        model_groups = ""
        for group_start, group_end in blocks(group, "timing()"):
            kept += group[cursor:group_start]
            model_groups += group[group_start:group_end] + "\n"
            cursor = group_end
        kept += group[cursor:]
        kept = re.sub(r"\n\s*\n", "\n", kept)
        indent = re.search(r"\n( *)direction", kept).group(1)
        direction = "clock" if pin in clock_pins else ""
        capacitance = float(re.search(r"capacitance : ([0-9.]+);", kept).group(1))
        groups = pin_groups(pin, direction, capacitance, constraints, delays, through, shapes, tree, indent)
        # A clock that leaves the block (axi_aclk) has no launch of its own, so
        # it keeps the model's arcs from clk.
        if not groups and model_groups and re.search(r"direction : output;", kept):
            groups = indent + model_groups.strip() + "\n"
            forwarded.append(pin)
        closing = kept.rstrip().rfind("}")
        pieces.append(skeleton[position:start] + kept[:closing].rstrip() + "\n" + groups + indent[:-2] + "}")
        position = end
    pieces.append(skeleton[position:])
    text = "".join(pieces)

    used = {key[0] for key in constraints} | {key[0] for key in delays} | {key[0] for key in through} | set(clock_pins)
    unknown = sorted(used - named)
    if unknown:
        raise ViewError(f"arcs at pins the model does not list: {', '.join(unknown[:5])}")
    if not re.search(r"is_macro_cell : true;", text):
        raise ViewError("the model is not a macro cell")
    template = ("  lu_table_template(constraint_template) {\n    variable_1 : constrained_pin_transition;\n"
                f"    index_1(\"{', '.join(f'{slew:.1f}' for slew in SLEWS)}\");\n  }}\n")
    if "lu_table_template(template_1)" not in text:
        raise ViewError("the model has no table template")
    text = text.replace("  lu_table_template(template_1)", template + "  lu_table_template(template_1)", 1)
    text = text.replace("is_macro_cell : true;", "is_macro_cell : true;\n    mode_definition (timing_path) {\n"
                        "      mode_value (late) {\n      }\n      mode_value (early) {\n      }\n    }", 1)
    text = text.replace('comment                        : "";',
                        f'comment                        : "written by liberty_view.py from the modes {" ".join(modes)}";', 1)
    with open(out, "w") as handle:
        handle.write(text)
    inputs = len({key[:3] for key in constraints})
    outputs = len({key[:3] for key in delays})
    print(f"VIEW {design} {corner}: {inputs} check arcs, {outputs} output arcs with early and late paths, "
          f"clock tree {tree_by_pin[('clk', 'min', 'rise')]:.1f} to {tree_by_pin[('clk', 'max', 'rise')]:.1f} ps, "
          f"model arcs kept at {' '.join(forwarded) or 'no pin'}, "
          f"in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("corner")
    parser.add_argument("folder")
    parser.add_argument("out")
    parser.add_argument("--modes", required=True)
    arguments = parser.parse_args()
    try:
        write_view(arguments.design, arguments.corner, arguments.modes.split(), arguments.folder, arguments.out)
    except (ViewError, KeyError) as error:
        print(f"VIEW FAIL {arguments.design} {arguments.corner}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
