#!/usr/bin/env python3
"""Placed partition against its floorplan and scan targets, and the top's keep-out strips"""

import argparse
import os
import re
import sys
from pathlib import Path

MACRO_ORDER = ["fakeregfile_64x64", "fakeregfile_128x64", "fakeregfile_32x46"]
TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.5
PLACED_UTILIZATION_MAX = 60.0
CHAIN_COUNT = 8
SIGNAL_LAYERS = ("M2", "M6")
SUPPLY_PIN_LAYER = "M6"
FILL_PREFIXES = ("FILLER", "DECAP")
REPEATERS = ("BUF", "HB", "INV", "CKINV")
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) > 3 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "supply_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    design["die"] = die

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        if place is not None:
            entry.update(status=words[place], x=int(words[place + 2]) / units,
                         y=int(words[place + 3]) / units, orient=words[place + 5])
        design["components"][name] = entry

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = next((i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM")), None)
        entry = {"layer": layer, "x": None, "y": None}
        if place is not None:
            entry.update(x=int(words[place + 2]) / units, y=int(words[place + 3]) / units)
        design["pins"][words[1]] = entry

    for words in statements(section("BLOCKAGES")):
        if words[0] == "-" and "RECT" in words:
            at = words.index("RECT")
            box = [int(words[at + i]) / units for i in (2, 3, 6, 7)]
            kind = words[2] if words[1] == "LAYER" else "PLACEMENT"
            design["blockages"].append((kind, box))

    for words in statements(section("SPECIALNETS")):
        for i, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW") and i + 1 < len(words):
                design["supply_layers"].add(words[i + 1])

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words[2:]))
        design["nets"][words[1]] = [(c.replace("\\", ""), p) for c, p in connections]
    return design


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_utilization(check, design, sizes, settings):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    halo = float(settings["MACRO_HALO"])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    blocked = 0.0
    for entry in design["components"].values():
        width, height = sizes[entry["master"]]
        if entry["master"] in MACRO_ORDER:
            blocked += (width + 2 * halo) * (height + 2 * halo)
        elif not entry["master"].startswith(FILL_PREFIXES):
            cell_area += width * height
    # Count the blockage only inside the core, since it reaches the outline
    for kind, box in design["blockages"]:
        if kind == "PLACEMENT":
            blocked += max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * \
                max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
    placed = 100 * cell_area / (core_area - blocked)
    planned = float(settings["PLANNED_UTILIZATION"])
    print(f"check: utilization planned {planned:.1f}%, placed {placed:.1f}%")
    check.expect(abs(planned - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization: planned {planned:.1f}%, target {TARGET_UTILIZATION}%")
    check.expect(placed <= PLACED_UTILIZATION_MAX, f"utilization: placed {placed:.1f}% over {PLACED_UTILIZATION_MAX}%")


def check_macros(check, design, sizes, settings):
    core = [float(v) for v in settings["CORE_AREA"].split()]
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["MACRO_CHANNEL"])
    macros = sorted((entry["x"], name, entry) for name, entry in design["components"].items()
                    if entry["master"] in MACRO_ORDER)
    check.expect(len(macros) == 11, f"macros: {len(macros)} found, 11 expected")
    kinds = [entry["master"] for _, _, entry in macros]
    check.expect(kinds == sorted(kinds, key=MACRO_ORDER.index), "macros: not in data-flow order from west to east")
    for index, (x, name, entry) in enumerate(macros):
        width, height = sizes[entry["master"]]
        check.expect(entry["status"] == "FIXED", f"macros: {name} is {entry['status']}")
        check.expect(entry["orient"] in ("N", "FN"), f"macros: {name} in {entry['orient']}, not R0 or MY")
        top = entry["y"] + height
        check.expect(core[3] - halo - 0.3 <= top <= core[3] - halo + 0.3,
                     f"macros: {name} top at {top:.2f}, not under the north edge")
        # A mirrored macro has its pins on the east edge, R0 on the west edge
        if entry["orient"] == "FN" and index + 1 < len(macros):
            gap = macros[index + 1][0] - (x + width)
            check.expect(gap >= channel - 0.01, f"macros: {name} pins face {gap:.2f} um, channel is {channel:.2f}")
        if entry["orient"] == "N":
            gap = x - (macros[index - 1][0] + sizes[macros[index - 1][2]["master"]][0]) if index else x - core[0]
            check.expect(gap >= channel - 0.01, f"macros: {name} pins face {gap:.2f} um, channel is {channel:.2f}")
    print(f"check: {len(macros)} macros")

    # Keep cells out of the halos and the blockage
    keep_out = [(entry["x"] - halo, entry["y"] - halo, entry["x"] + sizes[entry["master"]][0] + halo,
                 entry["y"] + sizes[entry["master"]][1] + halo) for _, _, entry in macros]
    keep_out += [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    inside = 0
    for name, entry in design["components"].items():
        if entry["master"] in MACRO_ORDER or entry["x"] is None:
            continue
        width, height = sizes[entry["master"]]
        for lx, ly, ux, uy in keep_out:
            if entry["x"] < ux - 1e-3 and entry["x"] + width > lx + 1e-3 and \
               entry["y"] < uy - 1e-3 and entry["y"] + height > ly + 1e-3:
                inside += 1
                if inside <= 5:
                    check.failures.append(f"keep-out: {name} at {entry['x']:.2f} {entry['y']:.2f}")
    check.expect(inside == 0, f"keep-out: {inside} cells inside a halo or the blockage")


def check_blockage(check, design, settings):
    side = float(settings["BLOCKAGE_SIDE"])
    die = design["die"]
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    routing = sorted((kind, box) for kind, box in design["blockages"] if kind != "PLACEMENT")
    if not check.expect(len(placement) == 1, "blockage: one placement blockage expected"):
        return None
    lx, ly, ux, uy = placement[0]
    print(f"check: blockage {lx:.3f} {ly:.3f} {ux:.3f} {uy:.3f}")
    check.expect(abs(ux - lx - side) < 0.01 and abs(uy - ly - side) < 0.01,
                 f"blockage: {ux - lx:.2f} x {uy - ly:.2f} um, {side} expected")
    check.expect(abs((lx + ux) / 2 - (die[0] + die[2]) / 2) < 0.06, "blockage: not centred on the south edge")
    check.expect(abs(ly - die[1]) < 0.01, f"blockage: starts {ly - die[1]:.2f} um above the outline's south edge")
    check.expect([kind for kind, box in routing] == BLOCKED_LAYERS, f"blockage: routing blocked on {[k for k, b in routing]}")
    for kind, box in routing:
        check.expect(same_box(box, placement[0]), f"blockage: {kind} obstruction does not cover the placement blockage")
    return placement[0]


def same_box(first, second):
    return all(abs(a - b) < 0.01 for a, b in zip(first, second))


def check_top_strips(check, design, sizes, side):
    die = design["die"]
    partitions = sorted((name, entry) for name, entry in design["components"].items() if entry["master"] == "pcs_port")
    check.expect(len(partitions) == 4, f"strips: {len(partitions)} partitions found, 4 expected")
    strips = []
    for name, entry in partitions:
        centre = entry["x"] + sizes["pcs_port"][0] / 2
        strip = (centre - side / 2, die[1], centre + side / 2, entry["y"])
        strips.append(strip)
        print(f"check: {name} strip {strip[0]:.3f} {strip[1]:.3f} {strip[2]:.3f} {strip[3]:.3f}")
        missing = [kind for kind in ["PLACEMENT"] + BLOCKED_LAYERS
                   if not any(k == kind and same_box(box, strip) for k, box in design["blockages"])]
        check.expect(not missing, f"strips: {name} has no blockage on {' '.join(missing)} down to the outline")

    # Keep the top's cells out of the strips
    inside = 0
    for name, entry in design["components"].items():
        if entry["master"] == "pcs_port" or entry["x"] is None:
            continue
        width, height = sizes[entry["master"]]
        for lx, ly, ux, uy in strips:
            if entry["x"] < ux - 1e-3 and entry["x"] + width > lx + 1e-3 and \
               entry["y"] < uy - 1e-3 and entry["y"] + height > ly + 1e-3:
                inside += 1
                if inside <= 5:
                    check.failures.append(f"strips: {name} at {entry['x']:.2f} {entry['y']:.2f}")
    check.expect(inside == 0, f"strips: {inside} cells inside a strip")


def read_pin_order(path):
    sections = {}
    section = None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        if bus:
            sections[section] += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
        elif re.match(r"^[a-z-]+$", line):
            section = line
            sections[section] = []
        else:
            sections[section].append(line)
    return sections


def check_pins(check, design, order, blockage):
    die = design["die"]
    placed = 0
    for section, names in order.items():
        xs = []
        for name in names:
            pin = design["pins"].get(name)
            if not check.expect(pin is not None and pin["x"] is not None, f"pins: {name} missing or unplaced"):
                continue
            placed += 1
            xs.append(pin["x"])
            north = abs(pin["y"] - die[3]) < 0.5
            south = abs(pin["y"] - die[1]) < 0.5
            if section == "north":
                check.expect(north, f"pins: {name} not on the north edge")
            elif section == "south-west":
                check.expect(south and blockage and pin["x"] < blockage[0], f"pins: {name} not south-west of the blockage")
            elif section == "south-east":
                check.expect(south and blockage and pin["x"] > blockage[2], f"pins: {name} not south-east of the blockage")
        check.expect(xs == sorted(xs), f"pins: {section} not in the order of the pin file")
    listed = {name for names in order.values() for name in names}
    supplies = {name for name, pin in design["pins"].items() if name in ("VDD", "VSS")}
    check.expect(set(design["pins"]) - supplies <= listed, "pins: ports missing from the pin file: "
                 + " ".join(sorted(set(design["pins"]) - supplies - listed)[:5]))
    print(f"check: {placed} pins in order")


def check_chains(check, design):
    pins_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pins_of[(component, pin)] = net
    nets = design["nets"]
    components = design["components"]
    flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")}
    plain = [name for name, entry in components.items() if entry["master"].startswith("DFF")]
    check.expect(not plain, f"chains: {len(plain)} flops without scan, such as {plain[:1]}")

    # Loads of a net, seen through the buffers and inverters that repair put in
    def loads(net, depth=0):
        found = []
        for component, pin in nets.get(net, []):
            master = components[component]["master"] if component != "PIN" else ""
            if pin == "A" and master.startswith(REPEATERS) and depth < 32:
                found += loads(pins_of.get((component, "Y")), depth + 1)
            elif pin not in ("Y", "QN"):
                found.append((component, pin))
        return found

    seen = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        net = pins_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        last = None
        while net is not None:
            reached = loads(net)
            if ("PIN", f"scan_out[{chain}]") in reached:
                break
            following = [c for c, p in reached if p == "SI" and c in flops]
            if not check.expect(len(following) == 1, f"chains: chain {chain} forks or stops at net {net}"):
                net = None
                break
            last = following[0]
            check.expect(last not in seen, f"chains: {last} in two chains")
            seen.add(last)
            length += 1
            net = pins_of.get((last, "QN"))
        check.expect(net is not None, f"chains: chain {chain} does not reach scan_out[{chain}]")
        check.expect(last is None or "stage1" not in last, f"chains: chain {chain} ends on a synchronizer's first stage")
        lengths.append(length)
    check.expect(seen == flops, f"chains: {len(flops - seen)} scan flops on no chain")
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) <= 1.1 * min(lengths), f"chains: unbalanced lengths {lengths}")
    print(f"check: chain lengths {lengths}")

    # Follow each scan enable pin back through its tree to the port
    # The repair builds the tree of buffers and pairs of inverters.
    unreached = 0
    for flop in flops:
        net = pins_of.get((flop, "SE"))
        inversions = 0
        for _ in range(64):
            if net is None or ("PIN", "scan_en") in nets[net]:
                break
            drivers = [c for c, p in nets[net] if p == "Y" and components[c]["master"].startswith(REPEATERS)]
            net = pins_of.get((drivers[0], "A")) if drivers else None
            inversions += bool(drivers) and "INV" in components[drivers[0]]["master"]
        if net is None or ("PIN", "scan_en") not in nets[net] or inversions % 2:
            unreached += 1
    check.expect(unreached == 0, f"chains: {unreached} scan enable pins not fed from scan_en through a tree")


def check_layers(check, design, settings, pdn_script):
    check.expect(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0] and
                 settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[1],
                 f"layers: signals on {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}, "
                 f"{SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]} expected")
    grid = Path(pdn_script).read_text()
    check.expect(re.search(rf"define_pdn_grid .*-pins {SUPPLY_PIN_LAYER}\b", grid) is not None,
                 f"layers: supply pins not on {SUPPLY_PIN_LAYER}")
    check.expect(all(design["pins"].get(n, {}).get("layer") == SUPPLY_PIN_LAYER for n in ("VDD", "VSS")),
                 f"layers: supply pins in the layout not on {SUPPLY_PIN_LAYER}")
    high = {layer for layer in design["supply_layers"] if re.match(r"M([7-9])$", layer)}
    check.expect(not high, f"layers: supply wires on {sorted(high)}, which the top keeps")
    signal_pins = {pin["layer"] for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    check.expect(signal_pins <= {"M4", "M5", "M6"}, f"layers: signal pins on {sorted(signal_pins)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="the partition's flow settings")
    parser.add_argument("--floorplan", required=True, help="settings written by floorplan.py")
    parser.add_argument("--pins", help="the partition's pin order")
    parser.add_argument("--port-lef", help="the partition's abstract, to check the top")
    args = parser.parse_args()
    if not args.port_lef and not (args.settings and args.pins):
        parser.error("a partition needs --settings and --pins")

    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    lefs = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [lef_dir / f"{macro}.lef" for macro in MACRO_ORDER]
    design = read_def(args.def_file)
    print(f"check: {len(design['components'])} components in {args.def_file}")
    check = Checker()

    if args.port_lef:
        sizes = read_lef_sizes(lefs + [args.port_lef])
        settings = read_settings([args.floorplan])
        check_top_strips(check, design, sizes, float(settings["BLOCKAGE_SIDE"]))
    else:
        sizes = read_lef_sizes(lefs)
        settings = read_settings([args.settings, args.floorplan])
        check_utilization(check, design, sizes, settings)
        check_macros(check, design, sizes, settings)
        blockage = check_blockage(check, design, settings)
        check_pins(check, design, read_pin_order(args.pins), blockage)
        check_chains(check, design)
        flow_dir = Path(__file__).resolve().parents[1] / "flow"
        pdn_script = settings["PDN_TCL"].replace("$(FLOW_CONFIG_DIR)", str(flow_dir))
        check_layers(check, design, settings, pdn_script)

    for failure in check.failures:
        print(f"check: FAIL {failure}")
    if check.failures:
        print(f"check: {len(check.failures)} failures")
        sys.exit(1)
    print("check: floorplan targets met" if args.port_lef else "check: floorplan and scan targets met")


if __name__ == "__main__":
    main()
