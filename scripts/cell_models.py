#!/usr/bin/env python3
"""ASAP7 cell models for netlist simulation"""

import argparse
import os
import re
import sys
from pathlib import Path

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
THRESHOLDS = ("R", "L", "SL")

PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b[^\n]*\n", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\b[^\n]*\n", re.S | re.M)
DIRECTIVE = re.compile(r"^`[^\n]*\n", re.M)


def model_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / "platforms/asap7/verilog/stdcell"


def write_models(output):
    """Write every kit cell at each threshold, with one copy of the primitives"""
    folder = model_folder()
    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        text = (folder / name).read_text()
        # Keep the first definition of each primitive
        for match in PRIMITIVE.finditer(text):
            primitive = match.group(0).split()[1].split("(")[0]
            primitives.setdefault(primitive, match.group(0))
        text = DIRECTIVE.sub("", PRIMITIVE.sub("", text))
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)

    # Rename each cell for the other thresholds
    parts = ["`timescale 1ns/10ps\n"]
    parts.extend(primitives.values())
    for threshold in THRESHOLDS:
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            if threshold != "R":
                text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{threshold}", text)
            parts.append(text)
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("\n".join(parts))
    count = sum(1 for name in modules if name.endswith("_ASAP7_75t_R"))
    print(f"cells: {count} cells at {len(THRESHOLDS)} thresholds, {len(primitives)} primitives in {output}")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="Verilog file to write")
    arguments = parser.parse_args()
    try:
        count = write_models(arguments.output)
    except OSError as error:
        print(f"cells: cannot write the models: {error}", file=sys.stderr)
        return 1
    return 0 if count else 1


if __name__ == "__main__":
    sys.exit(main())
