#!/usr/bin/env python3
# Frozen table of an ECO revision

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] table of an ECO revision from its edit list.")
    parser.add_argument("--edits", required=True, help="edit list of the netlist patch")
    parser.add_argument("--start", required=True, help="the base's final DEF, as sign-off names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the removed cells and the new flops
    removed = []
    flops = []
    added = 0
    with open(args.edits) as edits:
        for number, line in enumerate(edits, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"(eco_\w+)\s+\{([^}]*)\}", line)
            if not match:
                sys.exit(f"frozen: FAIL: unparsed line {number} of {args.edits}: {line}")
            command, name = match.groups()
            if command == "eco_remove_cell":
                removed.append(name)
            elif command == "eco_scan":
                flops.append(name)
            elif command == "eco_add_cell":
                added += 1
    print(f"frozen: {added} cells added, {len(removed)} removed, {len(flops)} new flops in {args.edits}")

    # Write the table
    # Removed cells leave the placement, and new flops join the clock tree.
    names = removed + flops
    reasons = []
    if removed:
        reasons.append(f"the patch sweeps {len(removed)} base cells whose logic the change replaces")
    if flops:
        reasons.append(f"the change adds {len(flops)} flops, each on an existing leaf of its clock tree")
    reason = " and ".join(reasons) if reasons else "the change removes no cell and adds no flop"
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco_frozen.py from {args.edits}\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["clock_tree", "pins", "pin_order", "outline", "placement"]\n')
        out.write("except = [" + ", ".join('"' + name.replace("\\", "\\\\") + '"' for name in names) + "]\n")
        out.write(f'reason = "{reason}"\n')


if __name__ == "__main__":
    main()
