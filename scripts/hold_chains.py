#!/usr/bin/env python3
"""Hold buffers on lane chains"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}
PARTITION_OUTPUT = re.compile(r"^(tx_data|tx_valid|sts_|stat_|scan_out)")
LANE_INPUT = re.compile(r"^\\?(rx_data|rx_valid|tx_ready)\[")
REPEATER = re.compile(r"^(BUF|HB)")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.loads = defaultdict(list)
        self.driver = {}
        for match in INSTANCE.finditer(Path(path).read_text()):
            cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
            if cell in {"module", "input", "output", "wire", "assign"}:
                continue
            self.cells[name] = cell
            for connection in CONNECTION.finditer(body):
                pin, nets = connection.group(1), connection.group(2)
                drives = pin in OUTPUT_PINS if cell != "pcs_port" else bool(PARTITION_OUTPUT.match(pin))
                for net in (net.strip() for net in nets.strip("{}").split(",")):
                    if not net:
                        continue
                    if drives:
                        self.outputs[name].append(net)
                        self.driver[net] = name
                    else:
                        self.inputs[name].append(net)
                        self.loads[net].append(name)

    def is_repeater(self, name):
        return bool(REPEATER.match(self.cells.get(name, "")))

    # Follow repeaters forward to a partition pin
    def reaches_partition(self, name, seen):
        for net in self.outputs[name]:
            for load in self.loads[net]:
                if self.cells.get(load) == "pcs_port":
                    return True
                if load not in seen and self.is_repeater(load):
                    seen.add(load)
                    if self.reaches_partition(load, seen):
                        return True
        return False

    # Follow repeaters back to a partition pin
    def fed_by_partition(self, name, seen):
        for net in self.inputs[name]:
            driver = self.driver.get(net)
            if self.cells.get(driver) == "pcs_port":
                return True
            if driver is not None and driver not in seen and self.is_repeater(driver):
                seen.add(driver)
                if self.fed_by_partition(driver, seen):
                    return True
        return False


# Count hold buffers behind the lane input ports of a partition
def partition_count(netlist):
    seen = set()
    stack = [net for net in netlist.loads if LANE_INPUT.match(net)]
    if not stack:
        sys.exit("hold_chains: FAIL: no lane input net found")
    while stack:
        net = stack.pop()
        for name in netlist.loads[net]:
            if name in seen or not netlist.is_repeater(name):
                continue
            seen.add(name)
            stack.extend(netlist.outputs[name])
    return sum(1 for name in seen if name.startswith("hold"))


# Count the top's hold buffers on repeater chains to or from a partition pin
def top_count(netlist):
    if "pcs_port" not in netlist.cells.values():
        sys.exit("hold_chains: FAIL: no pcs_port instance found")
    return sum(1 for name in netlist.cells if name.startswith("hold")
               and (netlist.reaches_partition(name, set()) or netlist.fed_by_partition(name, set())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    args = parser.parse_args()

    sys.setrecursionlimit(10000)
    netlist = Netlist(args.netlist)
    holds = sum(1 for name in netlist.cells if name.startswith("hold"))
    if holds == 0:
        sys.exit(f"hold_chains: FAIL: no hold buffers read from {args.netlist}")
    print(f"hold_chains: {len(netlist.cells)} cells read from {args.netlist}")
    if args.level == "partition":
        print(f"hold_chains: {partition_count(netlist)} of {holds} hold buffers behind the lane inputs")
    else:
        print(f"hold_chains: {top_count(netlist)} of {holds} hold buffers on chains to or from a partition pin")


if __name__ == "__main__":
    main()
