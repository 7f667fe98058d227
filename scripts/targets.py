#!/usr/bin/env python3
"""Targets outside sign-off: utilization, SLVT, channels, shared IR drop, latency"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

# Bars of the plan
UTILIZATION_MAX_PCT = 46.0
SLVT_MAX_PCT = 32.0
CHANNEL_MAX_UM = 12.0
IR_DROP_TOTAL_MAX_PCT = 3.0
IR_DROP_SHARES_PCT = {"partition": 1.0, "top": 2.0}
LATENCY_MAX_CYCLES = 160
ECO_CELLS_MAX = {"partition": 300, "top": 100}

KIT_LEFS = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = ["fakeregfile_64x64.lef", "fakeregfile_128x64.lef", "fakeregfile_32x46.lef"]
FILL_PREFIXES = ("FILLER", "DECAP")
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Miss(Exception):
    """A figure that cannot be read"""


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) > 3 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Read the die, rows, placed components and blockages of a DEF"""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Miss(f"{path}: no units")
    units = float(units.group(1))
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Miss(f"{path}: no components")
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")), None)
        x = y = None
        if place is not None:
            x, y = int(words[place + 2]) / units, int(words[place + 3]) / units
        orient = words[place + 5] if place is not None else "N"
        components.append({"name": words[1], "master": words[2], "x": x, "y": y, "orient": orient})
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            blockages.append(tuple(int(words[at + i]) / units for i in (2, 3, 6, 7)))
    return {"rows": rows, "components": components, "blockages": blockages}


def size_of(sizes, component):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def utilization(design, sizes, top_level):
    """Cells and taps, without fill, over the core less macros and keep-outs"""
    if not design["rows"]:
        raise Miss("no rows in the layout")
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    row_height = min(sizes[name][1] for name in sizes if KIT_CELL.search(name))
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # Sum cells and macros by their LEF sizes
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"]:
        if component["master"] not in sizes:
            raise Miss(f"no LEF size for {component['master']}")
        width, height = size_of(sizes, component)
        if KIT_CELL.search(component["master"]):
            if not component["master"].startswith(FILL_PREFIXES):
                cell_area += width * height
        else:
            macro_area += width * height
    keep_out = sum((box[2] - box[0]) * (box[3] - box[1]) for box in design["blockages"])
    if not top_level and len(design["blockages"]) != 1:
        raise Miss(f"{len(design['blockages'])} placement blockages, one keep-out expected")
    free_area = core_area - macro_area - keep_out
    print(f"targets: core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, macros {macro_area:.1f} um2, "
          f"keep-out {keep_out:.1f} um2 ({len(design['blockages'])}), cells and taps {cell_area:.1f} um2")
    return 100 * cell_area / free_area


def slvt_share(masters):
    """Share of logic cells whose master is an SLVT cell"""
    cells = [master for master in masters if KIT_CELL.search(master) and not master.startswith(PHYSICAL_PREFIXES)]
    if not cells:
        raise Miss("no kit cells")
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    return 100 * slvt / len(cells), slvt, len(cells)


def netlist_masters(path):
    text = Path(path).read_text()
    return re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text, re.M)


def channels(design, sizes, partitions):
    """Gaps between neighbouring partitions, in x within a row and in y within a column"""
    boxes = []
    for component in design["components"]:
        if component["master"] in partitions:
            if component["x"] is None:
                raise Miss(f"partition {component['name']} is not placed")
            width, height = size_of(sizes, component)
            boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height,
                          component["name"]))
    gaps = []
    for box in boxes:
        # Nearest neighbour to the east that overlaps in y, and to the north that overlaps in x
        east = [other[0] - box[2] for other in boxes
                if other[0] >= box[2] - 1e-6 and other[1] < box[3] and other[3] > box[1]]
        north = [other[1] - box[3] for other in boxes
                 if other[1] >= box[3] - 1e-6 and other[0] < box[2] and other[2] > box[0]]
        if east:
            gaps.append((min(east), f"{box[4]} east"))
        if north:
            gaps.append((min(north), f"{box[4]} north"))
    return len(boxes), gaps


def read_report(path):
    data = json.loads(Path(path).read_text())
    if "figures" not in data:
        raise Miss(f"{path}: no figures")
    return data


def rail_drops(report, path):
    """Static drop of each supply net in percent, from the ir check's items, else the level's figure"""
    drops = {}
    check = report.get("checks", {}).get("ir", {})
    for item in check.get("items", []):
        match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if match and re.match(r"^[A-Za-z]\w*$", item.get("name", "")):
            drops[item["name"]] = float(match.group(1))
    if drops:
        return drops
    figure = report["figures"].get("ir_drop_pct")
    if figure is None:
        raise Miss(f"{path}: no ir_drop_pct figure")
    return {"each rail": float(figure)}


def stand_in_drops(path):
    """The top's share of each rail from the log of scripts/ir_top.tcl (make top-ir)

    It stands in for the command's top drop while that is pending as a
    'tool:' row. The log must end its run with a verdict line, and give a
    worst drop for each rail."""
    text = Path(path).read_text()
    if not re.search(r"^ir_top: (PASS|FAIL)\b", text, re.MULTILINE):
        raise Miss(f"{path}: no verdict line, the run did not end")
    drops = {}
    for match in re.finditer(r"^ir_top: (\w+) worst drop (\d+(?:\.\d+)?) mV \((\d+(?:\.\d+)?)%\)", text, re.MULTILINE):
        drops[match.group(1)] = float(match.group(3))
    if not drops:
        raise Miss(f"{path}: no worst drop of any rail")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF of the level")
    parser.add_argument("--netlist", help="synthesized or final netlist of the level")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs, such as a partition's abstract")
    parser.add_argument("--partition", action="append", default=[], help="partition master (default pcs_port)")
    parser.add_argument("--partition-report", help="signoff report.json of the partition")
    parser.add_argument("--top-report", help="signoff report.json of the top")
    parser.add_argument("--top-drop", help="log of make top-ir, whose drops stand in for the top report's")
    parser.add_argument("--utilization-max", type=float, default=UTILIZATION_MAX_PCT)
    parser.add_argument("--eco-report", help="signoff report.json of the level's ECO revision")
    arguments = parser.parse_args()
    partitions = set(arguments.partition or ["pcs_port"])
    lef_folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    results = []

    def judge(name, value, limit, unit, detail=""):
        verdict = "ok" if value <= limit else "MISS"
        results.append(verdict)
        print(f"targets: {name:<28} {value:8.2f} {unit:<7} limit {limit:g} {unit}  {verdict}{detail}")

    def unreadable(name, error):
        results.append("MISS")
        print(f"targets: {name:<28} cannot be read: {error}  MISS")

    # Read the layout
    try:
        sizes = read_lef_sizes([lef_folder / name for name in KIT_LEFS + MACRO_LEFS] + arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, Miss) as error:
        print(f"targets: FAIL: {error}")
        return 1
    top_level = any(component["master"] in partitions for component in design["components"])
    level = "top" if top_level else "partition"
    print(f"targets: {arguments.def_file}: {len(design['components'])} components, {level} level")

    # Utilization
    try:
        judge(f"{level} utilization", utilization(design, sizes, top_level), arguments.utilization_max, "%")
    except (Miss, KeyError, ValueError, ZeroDivisionError) as error:
        unreadable(f"{level} utilization", error)

    # SLVT share in the layout and in the netlist
    sources = [("layout", lambda: [component["master"] for component in design["components"]])]
    if arguments.netlist:
        sources.append(("netlist", lambda: netlist_masters(arguments.netlist)))
    for source, masters in sources:
        try:
            share, slvt, cells = slvt_share(masters())
            judge(f"SLVT share ({source})", share, SLVT_MAX_PCT, "%", f"  ({slvt} of {cells} cells)")
        except (Miss, OSError) as error:
            unreadable(f"SLVT share ({source})", error)

    # Channels between partitions at the top
    if top_level:
        try:
            count, gaps = channels(design, sizes, partitions)
            if count > 1 and not gaps:
                raise Miss(f"{count} partitions and no channel between them")
            for gap, where in gaps:
                judge(f"channel {where}", gap, CHANNEL_MAX_UM, "um")
        except (Miss, KeyError) as error:
            unreadable("channels", error)

    # Shared IR drop of both levels, rail by rail
    reports = {}
    for name, path in (("partition", arguments.partition_report), ("top", arguments.top_report)):
        if path:
            try:
                reports[name] = (path, read_report(path))
            except (OSError, ValueError, Miss) as error:
                unreadable(f"{name} report", error)
    if len(reports) == 2:
        try:
            drops = {name: rail_drops(report, path) for name, (path, report) in reports.items()}
            if arguments.top_drop:
                # The command's top drop is a 'tool:' row of the pending list
                print(f"targets: top drop from {arguments.top_drop}, in place of the top report's "
                      + ", ".join(f"{rail} {value:.2f}%" for rail, value in sorted(drops["top"].items())))
                drops["top"] = stand_in_drops(arguments.top_drop)
            # A level that gives one figure for every rail counts it on each named rail
            rails = sorted((set(drops["partition"]) | set(drops["top"])) - {"each rail"}) or ["each rail"]
            for rail in rails:
                shares = {}
                for name in ("partition", "top"):
                    value = drops[name].get(rail, drops[name].get("each rail"))
                    if value is None:
                        raise Miss(f"no drop of {rail} in the {name} report")
                    shares[name] = value
                detail = "  (" + ", ".join(f"{name} {value:.2f}% of {IR_DROP_SHARES_PCT[name]:g}%"
                                          for name, value in shares.items()) + ")"
                judge(f"IR drop {rail}", sum(shares.values()), IR_DROP_TOTAL_MAX_PCT, "%", detail)
        except (Miss, OSError) as error:
            unreadable("IR drop", error)

    # Port latency measured by the benches' workload runs
    for name, (path, report) in reports.items():
        latency = report["figures"].get("bench_latency_cycles")
        if latency is None:
            unreadable(f"{name} bench latency", f"no bench_latency_cycles in {path}")
        else:
            judge(f"{name} bench latency", float(latency), LATENCY_MAX_CYCLES, "cycles")

    # Cells that an ECO added or moved on the level's routed base
    if arguments.eco_report:
        name = f"ECO cells ({level})"
        try:
            figures = read_report(arguments.eco_report)["figures"]
            missing = [figure for figure in ("cells_added", "cells_moved") if figures.get(figure) is None]
            if missing:
                raise Miss(f"no {' or '.join(missing)} in {arguments.eco_report}")
            changed = float(figures["cells_added"]) + float(figures["cells_moved"])
            judge(name, changed, ECO_CELLS_MAX[level], "cells",
                  f"  ({figures['cells_added']:g} added, {figures['cells_moved']:g} moved)")
        except (OSError, ValueError, Miss) as error:
            unreadable(name, error)

    # Verdict
    misses = results.count("MISS")
    if misses:
        print(f"targets: FAIL: {misses} of {len(results)} targets missed or unread")
        return 1
    print(f"targets: PASS: {len(results)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
