#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist"""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\d*xp\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
MACRO_MODELS = "models/fakeregfile_*.v"
SHIFT_PERIOD_NS = 10
EXTRA_CYCLES = 200
BUFFER_DEPTH = 64


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.aliases = {}


def net_name(text):
    """Normalise a net reference: escaped names lose the backslash and the space"""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


def parse_netlist(paths):
    """Read modules, ports, cell instances and assigns of flat or hierarchical netlists"""
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            name = body.split("(")[0].split()[0]
            module = Module(name)
            header_end = body.index(";")
            for statement in body[header_end + 1:].split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                words = statement.split()
                if words[0] in ("input", "output", "inout"):
                    width = 1
                    rest = words[1:]
                    if rest and rest[0] == "wire":
                        rest = rest[1:]
                    if rest and rest[0].startswith("["):
                        high, low = re.match(r"\[(\d+):(\d+)\]", rest[0]).groups()
                        width = abs(int(high) - int(low)) + 1
                        rest = rest[1:]
                    for port in " ".join(rest).split(","):
                        port = net_name(port)
                        module.widths[port] = width
                        (module.inputs if words[0] == "input" else module.outputs).append(port)
                elif words[0] == "assign":
                    match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                    target, source = net_name(match.group(1)), net_name(match.group(2))
                    module.aliases.setdefault(source, []).append(target)
                elif words[0] in ("wire", "reg", "supply0", "supply1"):
                    continue
                else:
                    match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
                    if not match:
                        raise ValueError(f"{path}: cannot read statement in {name}: {statement[:80]}")
                    cell, instance, pins_text = match.groups()
                    pins = {}
                    for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", pins_text):
                        if net:
                            pins[pin] = net_name(net)
                    module.instances.append((cell, net_name(instance), pins))
            modules[name] = module
    return modules


def index_loads(modules):
    """List the scan-relevant loads of each net: SI pins, repeater inputs, block inputs"""
    for module in modules.values():
        for number, (cell, instance, pins) in enumerate(module.instances):
            if cell in modules:
                pins = expand_block_pins(modules[cell], pins, instance)
                module.instances[number] = (cell, instance, pins)
                relevant = {bit for port in modules[cell].inputs for bit in port_bits(modules[cell], port)}
            elif SCAN_FLOP.match(cell):
                relevant = {"SI"}
            elif BUFFER.match(cell) or INVERTER.match(cell):
                relevant = {"A"}
            else:
                continue
            for pin, net in pins.items():
                if pin in relevant:
                    module.loads.setdefault(net, []).append((number, pin))


def expand_block_pins(block, pins, instance):
    """Split a block's bus connections into one net a bit, named like the block's port bits"""
    expanded = {}
    for pin, text in pins.items():
        bits = port_bits(block, pin) if pin in block.widths else [pin]
        if text.startswith("{"):
            nets = [net_name(part) for part in text.strip("{}").split(",")][::-1]
        elif len(bits) == 1:
            nets = [text]
        else:
            select = re.match(r"(.+)\[(\d+):(\d+)\]$", text)
            if select:
                name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
                step = 1 if high >= low else -1
                nets = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
            else:
                nets = [f"{text}[{bit}]" for bit in range(len(bits))]
        if len(nets) != len(bits):
            raise ValueError(f"{instance}: {len(nets)} nets on the {len(bits)} bits of {pin}")
        expanded.update(zip(bits, nets))
    return expanded


def port_bits(module, port):
    width = module.widths[port]
    if width == 1:
        return [port]
    return [f"{port}[{bit}]" for bit in range(width)]


def count_scan_flops(modules, name, memo):
    if name in memo:
        return memo[name]
    module = modules[name]
    total = 0
    for cell, _, _ in module.instances:
        if SCAN_FLOP.match(cell):
            total += 1
        elif cell in modules:
            total += count_scan_flops(modules, cell, memo)
    memo[name] = total
    return total


def trace(modules, name, start, memo):
    """Follow a chain from an input bit to an output bit: (output, flops, inversions)"""
    key = (name, start)
    if key in memo:
        return memo[key]
    module = modules[name]
    outputs = set(port_bits(module, "scan_out")) if "scan_out" in module.widths else set()
    net = start
    flops = 0
    inversions = 0
    while True:
        # Search through repeaters and aliases for the next chain element
        ends = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            current, depth, flips = frontier.pop()
            if current in seen or depth > BUFFER_DEPTH:
                continue
            seen.add(current)
            if current in outputs and current != start:
                ends.append(("port", current, flips))
            for target in module.aliases.get(current, []):
                frontier.append((target, depth + 1, flips))
            # Take only scan inputs as chain ends, because a flop's QN also
            # feeds function logic, here and in the partitions
            for number, pin in module.loads.get(current, []):
                cell, instance, pins = module.instances[number]
                if SCAN_FLOP.match(cell):
                    if pin == "SI":
                        ends.append(("flop", number, flips))
                elif cell in modules:
                    if re.match(r"scan_in(\[|$)", pin):
                        ends.append(("block", (number, pin), flips))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    extra = 1 if INVERTER.match(cell) else 0
                    if "Y" in pins:
                        frontier.append((pins["Y"], depth + 1, flips + extra))
        if len(ends) != 1:
            found = ", ".join(str(end[1]) for end in ends[:4]) or "nothing"
            raise ValueError(f"{name}: chain from {start} splits or stops after {flops} flops at net {net}: {found}")
        kind, where, flips = ends[0]
        inversions += flips
        if kind == "port":
            memo[key] = (where, flops, inversions)
            return memo[key]
        if kind == "flop":
            cell, instance, pins = module.instances[where]
            flops += 1
            inversions += 1
            net = pins.get("QN")
            if net is None:
                raise ValueError(f"{name}: scan flop {instance} has no QN net")
        else:
            number, pin = where
            cell, instance, pins = module.instances[number]
            output, inner_flops, inner_inversions = trace(modules, cell, pin, memo)
            flops += inner_flops
            inversions += inner_inversions
            net = block_output_net(modules[cell], output, pins, instance)
        if net is None:
            raise ValueError(f"{name}: chain from {start} ends on an open pin after {flops} flops")


def block_output_net(block, output, pins, instance):
    if output in pins:
        return pins[output]
    raise ValueError(f"block {instance} leaves chain output {output} unconnected")


def find_top(modules):
    """Take the one module that no other instantiates"""
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"cannot tell the top among {', '.join(tops)}: give --top")
    return tops[0]


def chain_ports(module):
    """Pair scan_in and scan_out bits of the top"""
    if "scan_in" not in module.widths or "scan_out" not in module.widths:
        raise ValueError(f"{module.name} has no scan_in and scan_out ports")
    inputs = port_bits(module, "scan_in")
    outputs = port_bits(module, "scan_out")
    if len(inputs) != len(outputs):
        raise ValueError(f"{module.name}: {len(inputs)} scan inputs against {len(outputs)} outputs")
    return list(zip(inputs, outputs))


def write_bench(path, module, chains, cycles):
    """Write a bench that shifts the pattern file in and prints scan_out each cycle"""
    clocks = [port for port in module.inputs if port.startswith("clk")]
    if not clocks:
        raise ValueError(f"{module.name} has no clock input")
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for port in module.inputs + module.outputs:
        width = module.widths[port]
        kind = "reg" if port in module.inputs else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {kind} {vector}{port};")
    width = len(chains)
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{port}({port})" for port in module.inputs + module.outputs),
        "  );",
        "",
    ]
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};")
    lines += ["", "  initial begin", '    $readmemh("pattern.hex", pattern);']
    for port in module.inputs:
        if port in clocks or port == "scan_in":
            continue
        value = "1'b1" if port == "scan_en" or port.endswith("_n") else "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        "    scan_in = pattern[0];",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      @(negedge {clocks[0]});",
        '      $display("OUT %0d %b", cycle, scan_out);',
        f"      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def stub_physical_cells(modules, models_text, path):
    """Write empty modules for pinless physical cells, and fail on other unknown cells"""
    known = set(re.findall(r"^module\s+(\w+)", models_text, re.M)) | set(modules)
    stubs = set()
    for module in modules.values():
        for cell, instance, pins in module.instances:
            if cell in known or cell.startswith("fakeregfile_"):
                continue
            if pins:
                raise ValueError(f"no model for cell {cell} ({instance})")
            stubs.add(cell)
    Path(path).write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(stubs)))
    return len(stubs)


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The four-state simulator's command comes from SIMULATOR_CMD, in which {files} stands for "
               "a file list and {top} for the bench's module.")
    parser.add_argument("netlist", nargs="+", help="stitched netlist; a top's netlist comes with its partitions'")
    parser.add_argument("--top", help="top module (default: the one that no other instantiates)")
    parser.add_argument("--build", default="build/scan_shift", help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    work = Path(arguments.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    started = time.time()
    try:
        for path in arguments.netlist:
            if not Path(path).is_file():
                raise ValueError(f"no netlist {path}")
        modules = parse_netlist(arguments.netlist)
        top_name = arguments.top or find_top(modules)
        if top_name not in modules:
            raise ValueError(f"no module {top_name} in the netlists")
        top = modules[top_name]
        index_loads(modules)
        chains = chain_ports(top)
    except (OSError, ValueError, AttributeError) as error:
        print(f"scan: FAIL: {error}")
        return 1
    print(f"scan: read {len(modules)} modules in {time.time() - started:.0f} s; top {top_name}, {len(chains)} chains")

    # Trace each chain through the netlist
    memo = {}
    lengths = []
    failures = 0
    for scan_in, scan_out in chains:
        try:
            output, flops, inversions = trace(modules, top_name, scan_in, memo)
        except ValueError as error:
            print(f"scan: FAIL: {error}")
            failures += 1
            lengths.append(None)
            continue
        if output != scan_out or flops == 0:
            print(f"scan: FAIL: {scan_in} reaches {output} through {flops} flops, not {scan_out} through a chain")
            failures += 1
        lengths.append((flops, inversions % 2))
        print(f"scan: {scan_in} -> {output}: {flops} flops, {inversions} inversions")
    scan_flops = count_scan_flops(modules, top_name, {})
    on_chains = sum(length[0] for length in lengths if length)
    print(f"scan: {on_chains} of {scan_flops} scan flops on the chains")
    if failures or on_chains != scan_flops:
        print("scan: FAIL: the chains do not trace" if failures else "scan: FAIL: scan flops off the chains")
        return 1

    # Draw the pattern, long enough to pass the longest chain
    cycles = max(length[0] for length in lengths) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    with open(work / "pattern.hex", "w") as handle:
        for row in pattern:
            value = sum(bit << index for index, bit in enumerate(row))
            handle.write(f"{value:x}\n")

    # Write the bench and its file list
    try:
        cell_models.write_models(work / "cells.v")
        stubs = stub_physical_cells(modules, (work / "cells.v").read_text(), work / "physical.v")
        write_bench(work / "scan_shift_tb.sv", top, chains, cycles)
    except (OSError, ValueError, AttributeError) as error:
        print(f"scan: FAIL: {error}")
        return 1
    if stubs:
        print(f"scan: {stubs} physical cell types stand as empty modules")
    macros = sorted(str(path) for path in root.glob(MACRO_MODELS))
    sources = [str(work / "cells.v"), str(work / "physical.v")] + macros
    sources += [str(Path(path).resolve()) for path in arguments.netlist] + [str(work / "scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join(sources) + "\n")

    # Shift with scan_en at 1 in the four-state simulator
    template = os.environ.get("SIMULATOR_CMD", "")
    if "{files}" not in template or "{top}" not in template:
        print("scan: FAIL: SIMULATOR_CMD must be set and hold {files} and {top}")
        return 1
    command = template.replace("{files}", str(work / "files.f")).replace("{top}", "scan_shift_tb")
    print(f"scan: shifting {cycles} cycles at {SHIFT_PERIOD_NS} ns: {command}")
    started = time.time()
    with open(work / "shift.log", "w") as log:
        status = subprocess.call(command, shell=True, stdout=log, stderr=subprocess.STDOUT, cwd=work)
    text = (work / "shift.log").read_text()
    if status != 0 or "SHIFT DONE" not in text:
        print(f"scan: FAIL: the shift run ended with {status} (log {work / 'shift.log'})")
        print("\n".join(text.splitlines()[-10:]))
        return 1
    observed = {}
    for cycle, value in re.findall(r"^OUT (\d+) ([01xXzZ]+)$", text, re.M):
        observed[int(cycle)] = value.lower()
    print(f"scan: shifted {len(observed)} cycles in {time.time() - started:.0f} s")
    if len(observed) != cycles:
        print(f"scan: FAIL: {len(observed)} of {cycles} cycles printed")
        return 1

    # Compare each chain's output with its input, delayed by the chain and inverted by its parity
    for index, ((scan_in, scan_out), (flops, parity)) in enumerate(zip(chains, lengths)):
        bits = [output_bit(observed[cycle], index) for cycle in range(cycles)]
        inputs = [row[index] for row in pattern]
        misses = [cycle for cycle in range(flops - 1, cycles) if bits[cycle] != inputs[cycle - flops + 1] ^ parity]
        if misses:
            failures += 1
            seen = find_delay(bits, inputs)
            print(f"scan: FAIL: {scan_out}: {len(misses)} of {cycles - flops + 1} bits wrong from cycle {misses[0]}"
                  f"; expected delay {flops}{' inverted' if parity else ''}, {seen}")
        else:
            print(f"scan: {scan_out}: {cycles - flops + 1} bits after {flops} cycles{', inverted' if parity else ''}")
    if failures:
        print(f"scan: FAIL: {failures} of {len(chains)} chains")
        return 1
    print(f"scan: PASS: {len(chains)} chains, {on_chains} flops, {min(l[0] for l in lengths)} to "
          f"{max(l[0] for l in lengths)} a chain")
    return 0


def output_bit(value, index):
    """Read one bit of a printed binary vector; an unknown bit gives None"""
    digit = value[len(value) - 1 - index]
    return int(digit) if digit in "01" else None


def find_delay(bits, inputs):
    """Name the delay and polarity that the output shows, if any"""
    cycles = len(bits)
    for delay in range(1, cycles - 32):
        for parity in (0, 1):
            if all(bits[cycle] == inputs[cycle - delay + 1] ^ parity for cycle in range(delay - 1, cycles)):
                return f"seen delay {delay}{' inverted' if parity else ''}"
    return "no delay fits"


if __name__ == "__main__":
    sys.exit(main())
