#!/usr/bin/env python3
import glob
import itertools
import json
import os
import re
import subprocess
import sys
import tomllib

ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
SIGNOFF = os.environ.get("SIGNOFF_DIR", "build/signoff")
POWER = os.environ.get("POWER_DIR", "build/own/power")
FLAT = os.environ.get("FLAT_REPORTS", "build/own/flat")

# The top's runs and its sign-off configuration go by TARGETS_TOP, for a top built under another name,
# whose idle and MBIST runs may lie in a folder of their own.
TOP = os.environ.get("TARGETS_TOP", "coati_cls")
TOP_POWER = os.environ.get("TOP_POWER_DIR", POWER)

# SPECIFICATION'S TARGETS
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 2.0
CHANNEL_UM = 12.0
SLVT_PCT = 25.0
HIERARCHY_SKEW_PS = 100.0
ENGINE_SKEW_PS = 80.0
IDLE_PCT = 15.0
IR_PCT = 3.0
IR_MARGIN = 1.25
ENGINE_MATCH = 0.005
PLAN_HALO_UM = 2.0

rows = []


class Missing(Exception):
    pass


def target(name, figure, limit, passed):
    rows.append((name, figure, limit, "PASS" if passed else "FAIL"))


def unmeasured(name, limit, reason):
    rows.append((name, f"not measured: {reason}", limit, "FAIL"))


def report(path):
    if not os.path.exists(path):
        raise Missing(f"no {path}")
    try:
        return json.load(open(path))
    except ValueError as error:
        raise Missing(f"{path} is not JSON ({error})")


def figure(data, path, name):
    value = data.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"{path} has no figure {name}")
    return float(value)


def cell_power(path):
    """Standard-cell power of a run, in mW: all power less that of macros and blocks."""
    data = report(path)
    return figure(data, path, "power_mw") - figure(data, path, "macro_power_mw"), figure(data, path, "power_mw")


def run_name(level):
    return TOP if level == "coati_cls" else level


def power_run(level, run):
    folder = TOP_POWER if level == "coati_cls" else POWER
    return f"{folder}/{run_name(level)}_{run}/report.json"


def limits(level):
    path = f"signoff/{level}.limits.toml"
    return tomllib.load(open(path, "rb"))


def database(level):
    variable = {"cls_engine": "ENGINE_ODB", "coati_cls": "TOP_ODB"}[level]
    if os.environ.get(variable):
        return os.environ[variable]
    config = tomllib.load(open(f"signoff/{run_name(level)}.toml", "rb"))
    return config["files"]["odb"]


def layout(level):
    odb = database(level)
    if not os.path.exists(odb):
        raise Missing(f"no database {odb}")
    result = subprocess.run(
        ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", "scripts/layout_figures.tcl"],
        env=dict(os.environ, LAYOUT_ODB=odb), capture_output=True, text=True, timeout=1800)
    lines = [line for line in result.stdout.splitlines() if line.startswith("LAYOUT ")]
    if result.returncode != 0 or "LAYOUT done" not in lines:
        tail = " | ".join((result.stdout + result.stderr).strip().splitlines()[-3:])
        raise Missing(f"layout_figures.tcl failed on {odb}: {tail}")
    figures = {"odb": odb, "macros": []}
    for line in lines:
        words = line.split()
        if words[1] == "core":
            figures["core"] = [float(word) for word in words[2:6]]
        elif words[1] == "macro":
            figures["macros"].append((words[2], words[3], [float(word) for word in words[4:8]],
                                      [float(word) for word in words[8:12]]))
        elif words[1] == "cells":
            figures["cells"] = dict(zip(words[2::2], [float(word) for word in words[3::2]]))
        elif words[1] != "done":
            raise Missing(f"unparsed line from layout_figures.tcl: {line}")
    if "core" not in figures or "cells" not in figures:
        raise Missing(f"layout_figures.tcl gave no core or cell figures for {odb}")
    return figures


def union_area(boxes):
    """Area of the union of rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


# UTILIZATION
# Cell area over the core less the macros and their halos, clipped to the core.
def check_utilization(engine):
    name = "engine utilization"
    limit = f"{UTILIZATION_PCT:.0f}% +/- {UTILIZATION_TOLERANCE_PCT:.0f}"
    core = engine["core"]
    keepouts = []
    no_halo = []
    for instance, _, box, halo in engine["macros"]:
        if min(halo) < 0:
            no_halo.append(instance)
            halo = [PLAN_HALO_UM] * 4
        keepout = [max(core[0], box[0] - halo[0]), max(core[1], box[1] - halo[1]),
                   min(core[2], box[2] + halo[2]), min(core[3], box[3] + halo[3])]
        if keepout[0] < keepout[2] and keepout[1] < keepout[3]:
            keepouts.append(keepout)
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(keepouts)
    utilization = 100.0 * engine["cells"]["area"] / free
    note = f" ({len(no_halo)} macros without a halo, taken at {PLAN_HALO_UM} um)" if no_halo else ""
    target(name, f"{utilization:.1f}% ({engine['cells']['area']:.0f} of {free:.0f} um2){note}", limit,
           abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT)


# CHANNELS
# Engines in one column face each other across a channel; the columns face the spine, which is no channel.
def check_channels(top):
    name = "channels between engines"
    boxes = {instance: box for instance, master, box, _ in top["macros"] if master == "cls_engine"}
    if sorted(boxes) != ENGINES:
        unmeasured(name, f"at most {CHANNEL_UM:g} um", f"engines in {top['odb']} are {sorted(boxes)}")
        return
    channels = []
    for first, second in itertools.combinations(ENGINES, 2):
        a, b = boxes[first], boxes[second]
        if min(a[2], b[2]) - max(a[0], b[0]) > 0:
            channels.append((max(a[1], b[1]) - min(a[3], b[3]), f"{first}-{second}"))
    spine = max(max(a[0], b[0]) - min(a[2], b[2]) for a, b in itertools.combinations(boxes.values(), 2))
    if len(channels) != 2:
        unmeasured(name, f"at most {CHANNEL_UM:g} um", f"{len(channels)} engine pairs share a column, the plan has 2")
        return
    text = ", ".join(f"{pair} {width:.2f} um" for width, pair in channels)
    target(name, f"{text} (spine {spine:.2f} um)", f"0 to {CHANNEL_UM:g} um",
           all(0 <= width <= CHANNEL_UM + 1e-6 for width, _ in channels))


# SLVT SHARE
def check_slvt(engine, top):
    name = "SLVT share"
    share = {}
    for level, cells, copies in (("cls_engine", engine["cells"], 4), (TOP, top["cells"], 1)):
        total = cells["lvt"] + cells["rvt"] + cells["slvt"] + cells["other"]
        share[level] = (copies * cells["slvt"], copies * total)
    slvt = sum(value[0] for value in share.values())
    total = sum(value[1] for value in share.values())
    levels = ", ".join(f"{level} {100.0 * s / t:.1f}%" for level, (s, t) in share.items())
    target(name, f"{100.0 * slvt / total:.1f}% of {total:.0f} cells ({levels})", f"at most {SLVT_PCT:g}%",
           100.0 * slvt / total <= SLVT_PCT)


# SKEW AND CLOCK SLEW
def check_flat():
    sessions = sorted(glob.glob(f"{FLAT}/*_*.tsv"))
    sessions = [path for path in sessions if not path.endswith("summary.tsv")]
    if not sessions:
        for name, limit in (("skew across the hierarchy", f"at most {HIERARCHY_SKEW_PS:g} ps"),
                            ("skew within an engine", f"at most {ENGINE_SKEW_PS:g} ps"),
                            ("clock-pin slew", "the SDC's -clock_path limit")):
            unmeasured(name, limit, f"no flat timing results in {FLAT}")
        return
    records = []
    for path in sessions:
        words = open(path).read().split("\t")
        if len(words) != 13:
            raise Missing(f"unparsed flat timing result {path}")
        records.append(words)
    modes = sorted({(words[0], words[1]) for words in records})
    rough = [f"{words[0]} {words[1]}" for words in records if words[12].strip() == "1"]
    note = f" (without parasitics: {', '.join(rough)})" if rough else ""
    worst = max(records, key=lambda words: float(words[6]))
    target("skew across the hierarchy", f"{float(worst[6]):.1f} ps in {worst[0]} {worst[1]}, "
           f"{len(modes)} mode and corner sessions{note}", f"at most {HIERARCHY_SKEW_PS:g} ps",
           float(worst[6]) <= HIERARCHY_SKEW_PS and not rough)
    worst = max(records, key=lambda words: float(words[7]))
    target("skew within an engine", f"{float(worst[7]):.1f} ps in {worst[0]} {worst[1]}{note}",
           f"at most {ENGINE_SKEW_PS:g} ps", float(worst[7]) <= ENGINE_SKEW_PS and not rough)
    worst = max(records, key=lambda words: float(words[8]))
    judged = [words for words in records if words[9] != "none"]
    if not judged:
        rows.append(("clock-pin slew", f"worst {float(worst[8]):.1f} ps in {worst[0]} {worst[1]}",
                     "no set_max_transition -clock_path in any mode", "N/A"))
        return
    over = sum(int(words[10]) for words in judged)
    limit = min(float(words[9]) for words in judged)
    target("clock-pin slew", f"worst {float(worst[8]):.1f} ps in {worst[0]} {worst[1]}, {over} pins over{note}",
           f"at most {limit:g} ps in {len(judged)} sessions", over == 0 and not rough)


# IDLE AND MBIST POWER
# Each run's power/instances.tsv splits the cells from the SRAMs, whose given figures come on top.
# The top counts each engine at the engine's own main run unless its variant sets another figure, so
# the block's power in a run is the top's cells and SRAMs and four engines of that same run. An
# engine's figure shows only in macro_power_mw, since instances.tsv gives it 0 W.
def run_power(path):
    data = report(path)
    folder = os.path.dirname(path)
    table = os.path.join(folder, "power", "instances.tsv")
    if not os.path.exists(table):
        raise Missing(f"no {table}")
    level = data.get("top")
    given = limits(level).get("power", {}).get("macro_mw", {})
    cells = srams = 0.0
    engines = 0
    with open(table) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if "cell" not in header or "total_w" not in header:
            raise Missing(f"unparsed header of {table}")
        column = header.index("cell"), header.index("total_w")
        for line in lines:
            words = line.rstrip("\n").split("\t")
            if len(words) != len(header):
                raise Missing(f"unparsed line of {table}: {line.strip()}")
            cell, watts = words[column[0]], float(words[column[1]])
            if cell in given:
                srams += 1e3 * watts + given[cell]
            elif cell == "cls_engine":
                engines += 1
            else:
                cells += 1e3 * watts
    engine = None
    if engines:
        engine = (figure(data, path, "macro_power_mw") - srams) / engines
    return {"cells": cells, "srams": srams, "engine": engine, "power": figure(data, path, "power_mw")}


def check_power():
    runs = {}
    failures = []
    for run in ("full", "idle", "mbist"):
        for level in ("cls_engine", "coati_cls"):
            path = f"{SIGNOFF}/{run_name(level)}/report.json" if run == "full" else power_run(level, run)
            try:
                runs[run, level] = run_power(path)
            except (Missing, ValueError) as error:
                failures.append(str(error))
    if failures:
        unmeasured("idle standard-cell power", f"at most {IDLE_PCT:g}% of full load", "; ".join(failures))
        rows.append(("MBIST against functional power", f"not measured: {'; '.join(failures)}", "reported", "INFO"))
        return {}
    block = {}
    for run in ("full", "idle", "mbist"):
        engine, top = runs[run, "cls_engine"], runs[run, "coati_cls"]
        cells = 4 * engine["cells"] + top["cells"]
        block[run] = (cells, 4 * engine["power"] + top["cells"] + top["srams"])
    idle = 100.0 * block["idle"][0] / block["full"][0]
    target("idle standard-cell power", f"{idle:.1f}% ({block['idle'][0]:.2f} of {block['full'][0]:.2f} mW)",
           f"at most {IDLE_PCT:g}% of full load", idle <= IDLE_PCT)
    engine_full, engine_mbist = runs["full", "cls_engine"]["power"], runs["mbist", "cls_engine"]["power"]
    rows.append(("MBIST against functional power",
                 f"block {block['mbist'][1]:.2f} against {block['full'][1]:.2f} mW "
                 f"({100.0 * block['mbist'][1] / block['full'][1]:.0f}%), cells {block['mbist'][0]:.2f} against "
                 f"{block['full'][0]:.2f} mW, one engine {engine_mbist:.2f} against {engine_full:.2f} mW",
                 "reported; every SRAM counts its given figure in both", "INFO"))


# IR DROP AT 1.25 TIMES PEAK
# Static drop scales with current, and peak is the heavier of the functional run and the heaviest
# stretch of March C-, each measured by the command's own ir check. A level's share in its limits file
# is its share at peak, so its margin at 1.25 times peak is 1.25 times that.
def check_ir():
    name = "static IR drop at 1.25 x peak"
    drops = {}
    try:
        for level in ("cls_engine", "coati_cls"):
            measured = {}
            for run, path in (("functional", f"{SIGNOFF}/{run_name(level)}/report.json"),
                              ("MBIST", power_run(level, "mbist_ir"))):
                measured[run] = figure(report(path), path, "ir_drop_pct")
            share = float(limits(level)["limits"]["ir_drop_pct"])
            drops[level] = (measured, share)

        # The top's MBIST drop holds only with each engine at its own run's power in the same window.
        top_path, engine_path = power_run("coati_cls", "mbist_ir"), power_run("cls_engine", "mbist_ir")
        counted = run_power(top_path)["engine"]
        drawn = figure(report(engine_path), engine_path, "power_mw")
        if counted is None:
            raise Missing(f"{top_path} has no cls_engine instance")
        if abs(counted - drawn) > ENGINE_MATCH * drawn:
            raise Missing(f"{top_path} counts each engine at {counted:.3f} mW, the engine's run "
                          f"{engine_path} draws {drawn:.3f} mW (power.macro_mw.cls_engine)")
    except (Missing, KeyError, ValueError) as error:
        unmeasured(name, f"at most {IR_PCT:g}% per rail", str(error))
        return

    total = 0.0
    for level, (measured, share) in drops.items():
        peak = max(measured, key=measured.get)
        scaled = IR_MARGIN * measured[peak]
        total += scaled
        target(f"{name}, {run_name(level)}", f"{scaled:.2f}% from {peak} (functional {measured['functional']:.3f}%, "
               f"MBIST {measured['MBIST']:.3f}%)", f"share {share:g}% at peak, {IR_MARGIN * share:.3f}% at 1.25 x",
               scaled <= IR_MARGIN * share)
    target(f"{name}, both levels", f"{total:.2f}%", f"at most {IR_PCT:g}%", total <= IR_PCT)


def main():
    layouts = {}
    for level in ("cls_engine", "coati_cls"):
        try:
            layouts[level] = layout(level)
        except (Missing, subprocess.TimeoutExpired) as error:
            layouts[level] = str(error)
    engine, top = layouts["cls_engine"], layouts["coati_cls"]
    if isinstance(engine, dict):
        check_utilization(engine)
    else:
        unmeasured("engine utilization", f"{UTILIZATION_PCT:.0f}%", engine)
    if isinstance(top, dict):
        check_channels(top)
    else:
        unmeasured("channels between engines", f"at most {CHANNEL_UM:g} um", top)
    if isinstance(engine, dict) and isinstance(top, dict):
        check_slvt(engine, top)
    else:
        unmeasured("SLVT share", f"at most {SLVT_PCT:g}%", engine if isinstance(top, dict) else top)
    try:
        check_flat()
    except Missing as error:
        unmeasured("skew and clock-pin slew", "flat timing", str(error))
    check_power()
    check_ir()

    width = max(len(row[0]) for row in rows)
    for name, value, limit, verdict in rows:
        print(f"TARGET {verdict:4}  {name:{width}}  {value}  [{limit}]")
    failed = [row[0] for row in rows if row[3] == "FAIL"]
    if failed:
        print(f"TARGETS FAIL: {len(failed)} of {len(rows)} missed or not measured: {', '.join(failed)}")
        return 1
    print(f"TARGETS PASS: {len(rows)} targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
