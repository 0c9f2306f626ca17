#!/usr/bin/env python3
#==============================================================================
# cell_count.py : leaf cells and area of a synthesized netlist
#==============================================================================

import json
import sys

statistics = json.load(open(sys.argv[1]))
modules = {name.lstrip("\\"): entry for name, entry in statistics["modules"].items()}


def leaf(name):
    cells, area, flops, gates, buffers = 0, 0.0, 0, 0, 0
    for cell, count in modules[name]["num_cells_by_type"].items():
        if cell in modules:
            sub = leaf(cell)
            cells += count * sub[0]
            flops += count * sub[2]
            gates += count * sub[3]
            buffers += count * sub[4]
            continue
        cells += count
        if "__df" in cell or "__sdf" in cell:
            flops += count
        elif "dlclkp" in cell:
            gates += count
        elif "__buf_" in cell or "__clkbuf_" in cell:
            buffers += count
    return cells, modules[name]["area"], flops, gates, buffers


tops = [name for name in modules
        if not any(name in other["num_cells_by_type"] for other in modules.values())]
if len(tops) != 1:
    sys.exit(f"cell_count: expected one top module, found {tops}")

print(f"{'module':40s} {'cells':>8s} {'flops':>7s} {'gates':>6s} {'buffers':>8s} {'area_um2':>11s}")
for name in tops + sorted(set(modules) - set(tops)):
    cells, area, flops, gates, buffers = leaf(name)
    print(f"{name:40s} {cells:8d} {flops:7d} {gates:6d} {buffers:8d} {area:11.1f}")
