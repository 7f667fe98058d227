#!/usr/bin/env python3
"""Floorplan outlines from the synthesized netlists"""

import argparse
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TARGET_UTILIZATION = 0.46
ASPECT = 2.0
DIE_MARGIN = 2.16
MACRO_HALO = 2.0
BLOCKAGE_SIDE = 14.0
TAP_PITCH = 25.0
PARTITION_CHANNEL = 10.0
MACRO_ORDER = ["fakeregfile_64x64", "fakeregfile_128x64", "fakeregfile_32x46"]

# Allowances for cells that the flow adds after synthesis
HOLD_BUFFERS_PER_MACRO_INPUT = 1.0
CHANNEL_BUFFERS_PER_MACRO_INPUT = 5.0
REGISTERS_PER_CLOCK_BUFFER = 20.0
# Repair added 5.9% of the synthesized cell area on the routed partition
# (run port-route-5), against the 10% first allowed; 6.5% leaves a little
# in hand so that the routed design stays at or below 46%.
REPAIR_SHARE = 0.065
CHANNEL_DENSITY = 0.5

# Outlines at the RTL freeze (plan, section RTL freeze)
# The outlines, pins and macro places stay as they were frozen, so a changed
# netlist only changes the utilization. The sizes found from the netlist are
# still printed beside them.
FROZEN_PARTITION_CORE = (223.02, 111.51)
FROZEN_TOP_CORE = (939.33, 159.03)


def read_lef_sizes(paths):
    sizes = {}
    inputs = {}
    for path in paths:
        macro = None
        direction = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                inputs[macro] = 0
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "DIRECTION" and macro:
                direction = words[1]
            elif words[0] == "USE" and macro and direction == "INPUT" and words[1] == "SIGNAL":
                inputs[macro] += 1
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, inputs


def count_cells(netlist):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    skip = {"module", "input", "output", "wire", "assign", "inout"}
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in skip:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def snap(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def top_outline(args, sizes, counts):
    partition_width, partition_height = sizes["pcs_port"]
    partitions = counts.pop("pcs_port", 0)
    cell_area = 0.0
    macro_area = 0.0
    macro_height = 0.0
    keep_out = 0.0
    scan_growth = 0.0
    for cell, count in counts.items():
        width, height = sizes[cell]
        if cell in MACRO_ORDER:
            macro_area += count * width * height
            macro_height = max(macro_height, height)
            keep_out += count * ((width + 2 * MACRO_HALO) * (height + 2 * MACRO_HALO) - width * height)
            continue
        cell_area += count * width * height
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if flop:
            scan_cell = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
            scan_growth += count * (sizes[scan_cell][0] - width) * height
    planned_area = cell_area * (1 + REPAIR_SHARE) + scan_growth

    # Stand the partitions in one row and put the top's own logic above them
    # Round the width down to whole sites, since rounding up would take the
    # die past the outline at the freeze. The floorplan script places the
    # partitions at a pitch below the nominal channel, so they still fit.
    core_width = math.floor((partitions * partition_width + (partitions - 1) * PARTITION_CHANNEL) / SITE_WIDTH + 1e-9) * SITE_WIDTH
    band_area = planned_area / TARGET_UTILIZATION + macro_area + keep_out
    band_height = max(band_area / core_width, macro_height + 2 * MACRO_HALO + 4 * ROW_HEIGHT)
    core_height = snap(partition_height + PARTITION_CHANNEL + band_height, ROW_HEIGHT)
    print(f"floorplan: the netlist asks for a core of {core_width:.3f} x {core_height:.3f} um")
    core_width, core_height = FROZEN_TOP_CORE
    die_width = core_width + 2 * DIE_MARGIN
    die_height = core_height + 2 * DIE_MARGIN
    print(f"floorplan: {partitions} partitions of {partition_width:.3f} x {partition_height:.3f} um")
    print(f"floorplan: top cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, band {band_height:.2f} um high")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um")
    lines = [
        "# Written by flow/floorplan.py",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {DIE_MARGIN:.3f} {DIE_MARGIN:.3f} {DIE_MARGIN + core_width:.3f} {DIE_MARGIN + core_height:.3f}",
        f"export PARTITION_CHANNEL = {PARTITION_CHANNEL:.3f}",
        f"export MACRO_HALO = {MACRO_HALO:.3f}",
        f"export BLOCKAGE_SIDE = {BLOCKAGE_SIDE:.3f}",
    ]
    Path(args.mk).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--mk", required=True, help="make settings to write")
    parser.add_argument("--top", action="store_true", help="outline of the top around its partitions")
    args = parser.parse_args()

    sizes, macro_inputs = read_lef_sizes(args.lef)
    counts = count_cells(args.netlist)
    print(f"floorplan: {sum(counts.values())} instances in {args.netlist}")
    if args.top:
        top_outline(args, sizes, counts)
        return

    # Sum the cells of the netlist
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    registers = 0
    scan_growth = 0.0
    for cell, count in counts.items():
        if cell not in sizes:
            sys.exit(f"floorplan: no LEF size for {cell}")
        width, height = sizes[cell]
        if cell in MACRO_ORDER:
            macro_area += count * width * height
            macros += [cell] * count
            continue
        cell_area += count * width * height
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if flop:
            registers += count
            scan_cell = f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}"
            scan_growth += count * (sizes[scan_cell][0] - width) * height

    # Add the allowances
    buffer_area = sizes["BUFx2_ASAP7_75t_R"][0] * ROW_HEIGHT
    clock_buffer_area = sizes["BUFx4_ASAP7_75t_R"][0] * ROW_HEIGHT
    input_pins = sum(macro_inputs[m] for m in macros)
    hold_area = HOLD_BUFFERS_PER_MACRO_INPUT * input_pins * buffer_area
    clock_area = registers / REGISTERS_PER_CLOCK_BUFFER * clock_buffer_area
    repair_area = REPAIR_SHARE * cell_area
    planned_area = cell_area + scan_growth + hold_area + clock_area + repair_area

    # Size the channel that two macro pin edges share
    channel = max(2 * CHANNEL_BUFFERS_PER_MACRO_INPUT * macro_inputs[m] * buffer_area / (sizes[m][1] * CHANNEL_DENSITY)
                  for m in macros)
    channel = snap(max(channel, 4.0), SITE_WIDTH)

    # Lay the macro row out in pairs that turn their pins to a shared channel
    pairs = math.ceil(len(macros) / 2)
    row_width = sum(sizes[m][0] for m in macros) + pairs * channel + 2 * MACRO_HALO
    # Count only the placement blockage as keep-out, as utilization is defined
    # in the plan, because hold and channel buffers are placed in the halos.
    keep_out = BLOCKAGE_SIDE * BLOCKAGE_SIDE

    # Find the outline, taps included
    tap_width = sizes["TAPCELL_ASAP7_75t_R"][0]
    tap_area = 0.0
    for _ in range(20):
        core_area = (planned_area + tap_area) / TARGET_UTILIZATION + macro_area + keep_out
        core_height = snap(math.sqrt(core_area / ASPECT), ROW_HEIGHT)
        core_width = snap(ASPECT * core_height, SITE_WIDTH)
        rows = round(core_height / ROW_HEIGHT)
        tap_area = rows * (core_width / TAP_PITCH + 2) * tap_width * ROW_HEIGHT
    print(f"floorplan: the netlist asks for a core of {core_width:.3f} x {core_height:.3f} um")
    core_width, core_height = FROZEN_PARTITION_CORE
    rows = round(core_height / ROW_HEIGHT)
    tap_area = rows * (core_width / TAP_PITCH + 2) * tap_width * ROW_HEIGHT
    if row_width > core_width:
        sys.exit(f"floorplan: the macro row needs {row_width:.1f} um, the core is {core_width:.1f} um wide")

    free_area = core_width * core_height - macro_area - keep_out
    utilization = (planned_area + tap_area) / free_area
    die_width = core_width + 2 * DIE_MARGIN
    die_height = core_height + 2 * DIE_MARGIN

    # Report the budget
    print(f"floorplan: cells {cell_area:.1f} um2, {registers} registers")
    print(f"floorplan: scan {scan_growth:.1f}, hold {hold_area:.1f} ({input_pins} macro inputs), "
          f"clock {clock_area:.1f}, repair {repair_area:.1f}, taps {tap_area:.1f} um2")
    print(f"floorplan: macros {macro_area:.1f} um2 ({len(macros)}), keep-out {keep_out:.1f} um2, channel {channel:.2f} um")
    print(f"floorplan: core {core_width:.3f} x {core_height:.3f} um, utilization {100 * utilization:.1f}%")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um")

    # Write the settings
    lines = [
        "# Written by flow/floorplan.py",
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}",
        f"export CORE_AREA = {DIE_MARGIN:.3f} {DIE_MARGIN:.3f} {DIE_MARGIN + core_width:.3f} {DIE_MARGIN + core_height:.3f}",
        f"export MACRO_CHANNEL = {channel:.3f}",
        f"export MACRO_HALO = {MACRO_HALO:.3f}",
        f"export BLOCKAGE_SIDE = {BLOCKAGE_SIDE:.3f}",
        f"export PLANNED_UTILIZATION = {100 * utilization:.1f}",
        f"export PLANNED_CELL_AREA = {planned_area + tap_area:.1f}",
    ]
    Path(args.mk).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
