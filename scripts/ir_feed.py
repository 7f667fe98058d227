#!/usr/bin/env python3
"""Supply drop of the top's mesh under the partitions' spread load"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SUPPLY_V = 0.7
TOP_SHARE_PCT = 2.0
TOTAL_PCT = 3.0

# Sheet resistance in ohm a square and cut resistance in ohm, as the
# sign-off IR analysis applies them (its log lists them), so that this
# estimate and its figure rest on the same numbers
SHEET_OHMS = {"M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT_OHMS = {"via6_7": 8.2, "via7_8": 8.2, "via8_9": 6.3}
VIA_NAME = re.compile(r"^(via\d_\d)_(\d+)_(\d+)_(\d+)_(\d+)_\d+_\d+$")


class Miss(Exception):
    """A figure that cannot be read"""


def read_special_nets(path, partitions):
    """Straps and via arrays of VDD and VSS inside each partition's box"""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = {}
    for name, x, y in re.findall(r"^\s*- (\S+) pcs_port \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+ ;", text, re.M):
        boxes[name] = (int(x) / units, int(y) / units)
    if len(boxes) != partitions:
        raise Miss(f"{len(boxes)} partitions placed, {partitions} expected")
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise Miss("no special nets")
    nets = {}
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split()[0]
        if name not in ("VDD", "VSS"):
            continue
        wires = []
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", block):
            x0, y0 = int(x0) / units, int(y0) / units
            x1 = x0 if x1 == "*" else int(x1) / units
            y1 = y0 if y1 == "*" else int(y1) / units
            wires.append((layer, int(width) / units, x0, y0, x1, y1))
        vias = []
        for x, y, via in re.findall(r"(?:ROUTED|NEW) M\d \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) (via\w+)", block):
            match = VIA_NAME.match(via)
            if match:
                vias.append((match.group(1), int(match.group(4)) * int(match.group(5)), int(x) / units, int(y) / units))
        nets[name] = (wires, vias)
    if set(nets) != {"VDD", "VSS"}:
        raise Miss("VDD or VSS has no special wiring")
    return boxes, nets


def feed_drop(box, size, wires, vias, current):
    """Worst drop from the M9 mesh to the partition's M6 pins, in volts"""
    x0, y0 = box
    x1, y1 = x0 + size[0], y0 + size[1]

    def inside(x, y):
        return x0 <= x <= x1 and y0 <= y <= y1

    # Cuts of each via level over the partition, with the load spread evenly
    drop = 0.0
    parts = {}
    for level in ("via6_7", "via7_8", "via8_9"):
        cuts = sum(count for name, count, x, y in vias if name == level and inside(x, y))
        if cuts == 0:
            raise Miss(f"no {level} cuts over the partition at {x0:.1f} {y0:.1f}")
        parts[level] = current * CUT_OHMS[level] / cuts
        drop += parts[level]

    # Straps loaded evenly and fed at the crossings of the layer above
    def strap_drop(layer, above, vertical):
        if vertical:
            straps = [w for w in wires if w[0] == layer and x0 <= w[2] <= x1 and min(w[3], w[5]) < y1 and max(w[3], w[5]) > y0]
        else:
            straps = [w for w in wires if w[0] == layer and y0 <= w[3] <= y1 and min(w[2], w[4]) < x1 and max(w[2], w[4]) > x0]
        feeds = sorted({(w[2] if not vertical else w[3]) for w in wires if w[0] == above})
        if not straps or len(feeds) < 2:
            raise Miss(f"no {layer} straps or {above} feeds over the partition at {x0:.1f} {y0:.1f}")
        span = max(b - a for a, b in zip(feeds, feeds[1:]))
        width = min(w[1] for w in straps)
        length = size[1] if vertical else size[0]
        per_strap = current / len(straps)
        in_span = per_strap * span / length
        return in_span * SHEET_OHMS[layer] * span / width / 8

    parts["M7"] = strap_drop("M7", "M8", vertical=True)
    parts["M8"] = strap_drop("M8", "M9", vertical=False)
    drop += parts["M7"] + parts["M8"]
    return drop, parts


def top_own_drop(voltage_csv, partitions):
    """Worst drop of the top's own instances in the sign-off IR report"""
    worst = 0.0
    rows = 0
    with open(voltage_csv) as handle:
        for row in csv.DictReader(handle):
            rows += 1
            if row["Instance"] in partitions:
                continue
            worst = max(worst, abs(SUPPLY_V - float(row["Voltage"])) if "VDD" in voltage_csv.name else abs(float(row["Voltage"])))
    if rows == 0:
        raise Miss(f"{voltage_csv}: no rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--partition-report", required=True, help="signoff report.json of the partition")
    parser.add_argument("--top-ir", required=True, help="signoff ir folder of the top")
    parser.add_argument("--partitions", type=int, default=4)
    arguments = parser.parse_args()
    try:
        size = re.search(r"MACRO pcs_port.*?SIZE ([\d.]+) BY ([\d.]+)", Path(arguments.lef).read_text(), re.S)
        if not size:
            raise Miss("no partition size in the LEF")
        size = (float(size.group(1)), float(size.group(2)))
        report = json.loads(Path(arguments.partition_report).read_text())
        power = report.get("figures", {}).get("power_mw")
        own = report.get("figures", {}).get("ir_drop_pct")
        if power is None or own is None:
            raise Miss("the partition report has no power_mw or ir_drop_pct")
        current = power / 1000 / SUPPLY_V
        boxes, nets = read_special_nets(arguments.def_file, arguments.partitions)
        status = 0
        for net in ("VDD", "VSS"):
            wires, vias = nets[net]
            worst = 0.0
            for name, box in sorted(boxes.items()):
                drop, parts = feed_drop(box, size, wires, vias, current)
                detail = ", ".join(f"{key} {1000 * value:.2f}" for key, value in parts.items())
                print(f"ir_feed: {net} {name}: {1000 * drop:.2f} mV at {1000 * current:.1f} mA ({detail} mV)")
                worst = max(worst, drop)
            top_own = top_own_drop(Path(arguments.top_ir) / f"{net}.voltage.csv", set(boxes))
            top_pct = 100 * (worst + top_own) / SUPPLY_V
            total_pct = top_pct + own
            verdict = "ok" if top_pct <= TOP_SHARE_PCT and total_pct <= TOTAL_PCT else "MISS"
            if verdict != "ok":
                status = 1
            print(f"ir_feed: {net}: partition feed {1000 * worst:.2f} mV, top's own cells {1000 * top_own:.2f} mV, "
                  f"top {top_pct:.2f}% of {TOP_SHARE_PCT:g}%, with the partition's {own:.2f}% {total_pct:.2f}% of "
                  f"{TOTAL_PCT:g}%  {verdict}")
    except (OSError, ValueError, KeyError, Miss) as error:
        print(f"ir_feed: FAIL: {error}")
        return 1
    print("ir_feed: PASS" if status == 0 else "ir_feed: FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
