#!/usr/bin/env python3
#==============================================================================
# clock_nets.py : clock gate outputs of both netlists
#==============================================================================

import argparse
import re
import sys

LANES = ["u_lane_nw", "u_lane_ne", "u_lane_sw", "u_lane_se"]
MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
GATE_CELL = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
PIN = re.compile(r"\.(\w+)\s*\(")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def fail(text):
    sys.exit(f"clock_nets: FAIL {text}")


def instances(path):
    """Cell and pins of every instance, by module."""
    modules = {}
    module = None
    current = None
    for number, line in enumerate(open(path), 1):
        match = MODULE.match(line)
        if match:
            module = modules.setdefault(match.group(1), {})
            continue
        if line.strip() == "endmodule":
            module = None
            continue
        if module is None:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            name = match.group(2).lstrip("\\")
            if name in module:
                fail(f"{path} line {number} repeats instance {name}")
            current = module[name] = (match.group(1), set())
        if current is not None:
            current[1].update(PIN.findall(line))
        if line.rstrip().endswith(";"):
            current = None
    return modules


def verilog_path(parts):
    return ".".join(part if IDENTIFIER.fullmatch(part) else f"\\{part} " for part in parts)


def main():
    parser = argparse.ArgumentParser(description="List every clock gate output of the top and its lanes.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--list", required=True, help="table of the gates")
    parser.add_argument("--dump", required=True, help="$dumpvars lines of the replay")
    parser.add_argument("--force", help="force lines of the replay")
    parser.add_argument("--open-gate", help="gate whose latched enable the force lines hold high")
    options = parser.parse_args()

    top = instances(options.top).get("upland_cfg")
    lane = instances(options.lane).get("cfg_lane")
    if top is None or lane is None:
        fail("the netlists lack module upland_cfg or cfg_lane")
    missing = [name for name in LANES if top.get(name, ("",))[0] != "cfg_lane"]
    if missing:
        fail(f"the top has no lane instance {' '.join(missing)}")

    # Top gates once, lane gates once per lane instance
    gates = [([name], cell) for name, (cell, _) in sorted(top.items()) if GATE_CELL.match(cell)]
    lane_gates = [(name, cell) for name, (cell, _) in sorted(lane.items()) if GATE_CELL.match(cell)]
    for instance in LANES:
        gates += [([instance, name], cell) for name, cell in lane_gates]
    top_count = len(gates) - len(LANES) * len(lane_gates)
    if top_count == 0 or not lane_gates:
        fail(f"{top_count} clock gates in the top and {len(lane_gates)} in the lane")
    for level, module in (("upland_cfg", top), ("cfg_lane", lane)):
        for name, (cell, pins) in module.items():
            if GATE_CELL.match(cell) and not {"CLK", "GATE", "SCE", "GCLK"} <= pins:
                fail(f"{level} gate {name} has pins {' '.join(sorted(pins))}")

    with open(options.list, "w") as handle:
        for parts, cell in gates:
            handle.write(f"{' '.join(parts)}\t{cell}\n")
    with open(options.dump, "w") as handle:
        for parts, _ in gates:
            handle.write(f"$dumpvars(0, dut.{verilog_path(parts)}.GCLK);\n")

    # The kit model ANDs the clock with m0n, the inverted latch output, so
    # holding m0n high keeps this one gate open whatever its enable does.
    if options.force:
        chosen = [parts for parts, _ in gates if " ".join(parts) == options.open_gate]
        if not chosen:
            fail(f"no clock gate {options.open_gate}")
        with open(options.force, "w") as handle:
            handle.write(f"force dut.{verilog_path(chosen[0])}.m0n = 1'b1;\n")
            handle.write(f"$display(\"IDLE_ACTIVITY gate {options.open_gate} held open\");\n")

    print(f"clock_nets: {len(gates)} clock gates, {top_count} in the top and {len(lane_gates)} in each of "
          f"{len(LANES)} lanes")


if __name__ == "__main__":
    main()
