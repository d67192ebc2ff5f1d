#!/usr/bin/env python3
import json
import re
import sys

CLASSES = [
    ("buffer", re.compile(r"^sg13g2_(buf|dlygate)")),
    ("tie", re.compile(r"^sg13g2_tie(hi|lo)$")),
    ("flop", re.compile(r"^sg13g2_s?df")),
    ("latch", re.compile(r"^sg13g2_dl")),
    ("clock_gate", re.compile(r"^sg13g2_s?lgcp")),
    ("macro", re.compile(r"^RM_IHPSG13_")),
    ("logic", re.compile(r"^sg13g2_")),
]


def classify(cell_type):
    for name, pattern in CLASSES:
        if pattern.match(cell_type):
            return name
    raise SystemExit(f"cell_report: unknown cell type {cell_type}")


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: cell_report.py synth_stat.json")
    with open(sys.argv[1]) as handle:
        stat = json.load(handle)
    modules = stat["modules"]
    if len(modules) != 1:
        raise SystemExit(f"cell_report: expected one flat module, found {len(modules)}")
    (module,) = modules.values()
    counts = {name: 0 for name, _ in CLASSES}
    for cell_type, count in module["num_cells_by_type"].items():
        counts[classify(cell_type.lstrip("\\"))] += count
    if sum(counts.values()) != module["num_cells"]:
        raise SystemExit("cell_report: cell types do not add up to the cell count")
    logic_cells = counts["logic"] + counts["flop"] + counts["latch"] + counts["clock_gate"]
    print(f"{'class':<12}{'cells':>8}")
    for name, _ in CLASSES:
        print(f"{name:<12}{counts[name]:>8}")
    print(f"{'logic_cells':<12}{logic_cells:>8}   (logic, flops, latches and clock gates; no buffers, ties or macros)")
    print(f"{'area_um2':<12}{module['area']:>8.0f}   (standard cells with buffers and ties)")


if __name__ == "__main__":
    main()
