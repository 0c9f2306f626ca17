#!/usr/bin/env python3
#==============================================================================
# check_replicas.py : replicas kept distinct in a synthesized netlist
#==============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

REGISTER = re.compile(r"^sky130_fd_sc_hd__(s?df|s?edf|dl[xr])")
PASS_THROUGH = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)")


def fail(message):
    print(f"check_replicas: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--replicas", default="u_rep0,u_rep1,u_rep2")
parser.add_argument("--liberty", default=os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"),
    "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
arguments = parser.parse_args()
replicas = arguments.replicas.split(",")

#------------------------------------------------------------------------------
# Flat netlist
#------------------------------------------------------------------------------

# Yosys flattens the kept hierarchy without optimizing, so every cell keeps
# its instance path and no two cells are merged by the reading itself.
with tempfile.TemporaryDirectory(dir="/tmp") as scratch:
    flat = os.path.join(scratch, "flat.json")
    script = (f"read_liberty -lib {arguments.liberty}; read_verilog {arguments.netlist}; "
              f"hierarchy -check -top {arguments.top}; flatten; write_json {flat}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read the netlist:\n{result.stderr}{result.stdout}")
    design = json.load(open(flat))

module = design["modules"][arguments.top]
cells = module["cells"]
if not cells:
    fail("the netlist holds no cells")


def owner(name):
    for replica in replicas:
        if name.startswith(replica + ".") or name.startswith(replica + "/"):
            return replica
    return None


def relative(name):
    return name.split(".", 1)[1] if "." in name else name.split("/", 1)[1]


drivers = {}
for port in module["ports"].values():
    if port["direction"] in ("input", "inout"):
        for bit in port["bits"]:
            drivers[bit] = ("port", None)
for name, cell in cells.items():
    if "port_directions" not in cell:
        fail(f"cell {name} of type {cell['type']} has no port directions")
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "output":
            for bit in bits:
                drivers[bit] = (name, pin)

#------------------------------------------------------------------------------
# Registers
#------------------------------------------------------------------------------

registers = collections.defaultdict(set)
for name, cell in cells.items():
    if REGISTER.match(cell["type"]):
        registers[owner(name)].add(relative(name) if owner(name) else name)

print(f"{'scope':10s} {'registers':>10s} {'cells':>8s}")
counts = collections.Counter(owner(name) for name in cells)
for scope in replicas + [None]:
    print(f"{scope or 'common':10s} {len(registers[scope]):10d} {counts[scope]:8d}")

errors = []
reference = registers[replicas[0]]
if not reference:
    errors.append(f"{replicas[0]} holds no registers")
for replica in replicas[1:]:
    missing = reference - registers[replica]
    extra = registers[replica] - reference
    if missing or extra:
        sample = sorted(missing)[:5] + sorted(extra)[:5]
        errors.append(f"{replica} differs from {replicas[0]} in {len(missing)} missing and "
                      f"{len(extra)} extra registers, such as {', '.join(sample)}")

#------------------------------------------------------------------------------
# Cross-replica inputs
#------------------------------------------------------------------------------

# An input of a replica's cell may come from another replica only as a
# register's output, through buffers or inverters of that replica at most.
def source_register(bit):
    seen = set()
    while bit in drivers:
        name, pin = drivers[bit]
        if name == "port" or name in seen:
            return None
        seen.add(name)
        cell = cells[name]
        if REGISTER.match(cell["type"]):
            return name
        if not PASS_THROUGH.match(cell["type"]):
            return None
        inputs = [b for p, b in cell["connections"].items() if cell["port_directions"][p] == "input"]
        if len(inputs) != 1 or len(inputs[0]) != 1:
            return None
        bit = inputs[0][0]
    return None


read = collections.defaultdict(lambda: collections.defaultdict(set))
combinational = collections.Counter()
common_inputs = collections.Counter()
for name, cell in cells.items():
    reader = owner(name)
    if reader is None:
        continue
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] != "input":
            continue
        for bit in bits:
            if not isinstance(bit, int) or bit not in drivers:
                continue
            driver, _ = drivers[bit]
            source = owner(driver) if driver != "port" else None
            register = source_register(bit)
            if register is not None and owner(register) is not None:
                read[reader][relative(register)].add(owner(register))
            if source is None:
                common_inputs[reader] += 1
            elif source != reader and (register is None or owner(register) != source):
                combinational[(reader, source)] += 1
                if combinational[(reader, source)] <= 3:
                    errors.append(f"{name} ({reader}) is driven by {driver} of {source}, "
                                  f"which is not a register")

voted = {}
for replica in replicas:
    voted[replica] = {register for register, sources in read[replica].items()
                      if sources - {replica}}
    partial = {register for register in voted[replica] if read[replica][register] != set(replicas)}
    for register in sorted(partial)[:5]:
        errors.append(f"{replica} reads {register} of {', '.join(sorted(read[replica][register]))} only")
    if not voted[replica]:
        errors.append(f"{replica} reads no register of another replica, so it holds no voter")

for replica in replicas[1:]:
    if voted[replica] != voted[replicas[0]]:
        difference = sorted(voted[replica] ^ voted[replicas[0]])[:5]
        errors.append(f"{replica} and {replicas[0]} vote on different registers, such as {', '.join(difference)}")

print()
print(f"{'replica':10s} {'voted':>8s} {'from_common':>12s} {'bad_cross':>10s}")
for replica in replicas:
    bad = sum(count for (reader, _), count in combinational.items() if reader == replica)
    print(f"{replica:10s} {len(voted[replica]):8d} {common_inputs[replica]:12d} {bad:10d}")
print()

if errors:
    for error in errors:
        print(f"check_replicas: {error}")
    fail(f"{len(errors)} findings")
print(f"check_replicas: PASS: {len(replicas)} replicas of {len(reference)} registers each, "
      f"{len(voted[replicas[0]])} voted in every replica")
