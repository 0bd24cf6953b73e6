#!/usr/bin/env python3
"""Simulation models of the standard cells in a netlist, from the kit's Liberty."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.?)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "tri"}


def pinless_cells(netlist):
    """Cell names whose every instance has an empty pin list (fill, decap, tap)."""
    pinless = set()
    with_pins = set()
    with open(netlist) as stream:
        for line in stream:
            found = INSTANCE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            if found.group(3) == ")":
                pinless.add(found.group(1))
            else:
                with_pins.add(found.group(1))
    return sorted(pinless - with_pins)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path, help="Verilog file of the models")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for yosys")
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not path.is_file():
            print(f"cell-models: FAIL {path} is missing")
            return 1
    if shutil.which("yosys") is None:
        print("cell-models: FAIL yosys is not installed")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)

    # Logic cells
    # Clock gates have no function that read_liberty takes, so they are left
    # out here and come from their own models.
    liberty_models = args.out.with_suffix(".liberty.v")
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in args.liberty)
    log = args.out.with_suffix(".log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {liberty_models}"],
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"cell-models: FAIL yosys took more than {args.timeout} s, see {log}")
            return 1
    if result.returncode != 0:
        print(f"cell-models: FAIL yosys stopped with exit code {result.returncode}, see {log}")
        return 1
    text = liberty_models.read_text()
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.MULTILINE))

    # Physical cells
    # Fill, decap and tap cells are in no Liberty file. They have no pins, so
    # an empty module stands for each.
    physical = [cell for cell in pinless_cells(args.netlist) if cell not in defined]
    text += "".join(f"module {cell};\nendmodule\n" for cell in physical)

    args.out.write_text(text)
    liberty_models.unlink()
    print(f"cell-models: {len(defined)} cells from Liberty, {len(physical)} physical cells "
          f"({', '.join(physical) or 'none'}) in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
