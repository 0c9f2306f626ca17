#!/usr/bin/env python3
#==============================================================================
# add_stage.py : one extra register on one lane and bank path
#==============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import lookup_bound as bound

STAGE_CELL = "sky130_fd_sc_hd__dfxtp_1"
STAGE_NAME = "lookup_bound_bad_stage"
STAGE_NET = "lookup_bound_bad_net"


def fail(message):
    print(f"add_stage: FAIL: {message}")
    sys.exit(1)


def sources(design, net):
    """Registers and block pins that drive a net through logic alone."""
    found = set()
    seen = {net}
    queue = [net]
    while queue:
        current = queue.pop()
        for instance, pin in design.drivers.get(current, []):
            item = design.library_pin(instance, pin)
            if item is None or item.launch:
                found.add(instance)
                continue
            for name in item.inputs:
                other = design.pin_net.get((instance, name))
                if other and other not in seen:
                    seen.add(other)
                    queue.append(other)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--lane", required=True)
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--lane-index", type=int, default=2)
parser.add_argument("--bank-index", type=int, default=1)
parser.add_argument("--side", choices=["request", "return"], default="return")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

design, lane_module = bound.load_design(arguments.top, arguments.lane, arguments.liberty)
lane = bound.LANES[arguments.lane_index]
bank = bound.BANKS[arguments.bank_index]

#------------------------------------------------------------------------------
# Registers of the chosen pair
#------------------------------------------------------------------------------

if arguments.side == "return":
    # The bank's corrected data registers, two stages after dout1, feed the
    # return registers that drive each lane's gl_rd_data pins.
    dout = [design.pin_net[pin] for pin in bound.pins(design, bank, ["dout1"])]
    first, ends = bound.cone(design, dout)
    origins = set()
    for instance, edge in first:
        nets = [design.pin_net[(instance, pin)] for pin, edge in design.launch_pins(instance)]
        origins |= {name for name, edge in bound.cone(design, nets)[0]}
    owners = {}
    for other in bound.LANES:
        owners[other] = set()
        for pin in bound.pins(design, other, ["gl_rd_data", "gl_rd_uncorr"]):
            owners[other] |= sources(design, design.pin_net[pin])
    owner = lane
else:
    # The lane's request pins feed the request registers that drive each
    # bank's read address.
    origins = {lane}
    owners = {}
    for other in bound.BANKS:
        owners[other] = set()
        for pin in bound.pins(design, other, ["addr1"]):
            owners[other] |= {name for name in sources(design, design.pin_net[pin]) if name not in bound.LANES}
    owner = bank


def exclusive(instance):
    """True when every output of a cell reaches the chosen registers alone."""
    nets = [design.pin_net[(instance, name)] for name, item in design.cells[design.instances[instance]].items()
            if item.direction == "output" and (instance, name) in design.pin_net]
    registers, ends = bound.cone(design, nets)
    return bool(registers) and not ends and {name for name, edge in registers} <= owners[owner]


#------------------------------------------------------------------------------
# Path to cut
#------------------------------------------------------------------------------

# Walk back from one of the owner's registers to the first cell input whose
# every source belongs to the other end of the pair. The cells on the way are
# kept, because synthesis shares multiplexer levels between lanes and banks,
# and the shared part is copied for this pair alone.
chain = None
for register in sorted(owners[owner]):
    if design.library_pin(register, "D") is None:
        continue
    parent = {(register, "D"): None}
    queue = [(register, "D")]
    while queue and chain is None:
        instance, pin = queue.pop(0)
        net = design.pin_net[(instance, pin)]
        found = sources(design, net)
        if not found & origins:
            continue
        if found <= origins and instance != register:
            chain = []
            step = (instance, pin)
            while step is not None:
                chain.append(step)
                step = parent[step]
            break
        for driver, output in design.drivers.get(net, []):
            item = design.library_pin(driver, output)
            if item is None or item.launch:
                continue
            for name in sorted(item.inputs):
                if (driver, name) in design.pin_net and (driver, name) not in parent:
                    parent[(driver, name)] = (instance, pin)
                    queue.append((driver, name))
    if chain is not None:
        break
if chain is None:
    fail(f"no path between {lane} and {bank} on the {arguments.side} side")

# chain[0] is the input at the far end, chain[-1] the register's D pin.
cells_on_path = chain[:-1]
shared = [index for index, (instance, pin) in enumerate(cells_on_path) if not exclusive(instance)]
copies = cells_on_path[:max(shared) + 1] if shared else []
consumer = chain[len(copies)]
cut_instance, cut_pin = chain[0]
cut_net = design.pin_net[(cut_instance, cut_pin)]
clock_net = design.pin_net[(chain[-1][0], "CLK")]
print(f"add_stage: {cut_instance}/{cut_pin} on net {cut_net} joins {lane} and {bank} on the {arguments.side} side")
print(f"add_stage: {len(copies)} shared cells on the way are copied for this pair, "
      f"and {consumer[0]}/{consumer[1]} takes the copy")

#------------------------------------------------------------------------------
# Edited netlist
#------------------------------------------------------------------------------


def reference(name):
    return f"\\{name} "


def output_pin(instance):
    names = [name for name, item in design.cells[design.instances[instance]].items()
             if item.direction == "output" and (instance, name) in design.pin_net]
    if len(names) != 1:
        fail(f"{instance} has outputs {names}")
    return names[0]


text = open(arguments.top).read()


def reconnect(text, instance, pin, net):
    """The netlist text with one pin of one instance moved to another net."""
    header = re.compile(r"^\s*\S+\s+(?:" + re.escape(instance) + r"|\\" + re.escape(instance) + r")\s+\(", re.M)
    found = header.search(text)
    if not found:
        fail(f"instance {instance} not found in {arguments.top}")
    end = text.index(";", found.end())
    body = text[found.start():end]
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((?:[^()\\]|\\\S+ )*\)")
    if len(connection.findall(body)) != 1:
        fail(f"pin {pin} of {instance} is not connected once in the netlist text")
    body = connection.sub(lambda match: f".{pin}({reference(net)})", body)
    return text[:found.start()] + body + text[end:]


added = []
wires = [STAGE_NET]
previous = STAGE_NET
for index, (instance, pin) in enumerate(copies):
    copy = f"{STAGE_NAME}_copy{index}"
    output = output_pin(instance)
    net = f"{STAGE_NET}_copy{index}"
    wires.append(net)
    connections = []
    for (owner, name), value in sorted(design.pin_net.items()):
        if owner != instance or design.cells[design.instances[instance]][name].direction != "input":
            continue
        connections.append(f".{name}({reference(previous if name == pin else value)})")
    connections.append(f".{output}({reference(net)})")
    added.append(f" {design.instances[instance]} {copy} ({', '.join(connections)});\n")
    previous = net

if copies:
    text = reconnect(text, consumer[0], consumer[1], previous)
else:
    text = reconnect(text, cut_instance, cut_pin, STAGE_NET)
added.insert(0, f" {STAGE_CELL} {STAGE_NAME} (.CLK({reference(clock_net)}), .D({reference(cut_net)}), "
                f".Q({reference(STAGE_NET)}));\n")

position = text.index("\n wire ") + 1
text = text[:position] + "".join(f" wire {reference(name)};\n" for name in wires) + text[position:]
position = text.rindex("endmodule")
text = text[:position] + "".join(added) + text[position:]
with open(arguments.out, "w") as out:
    out.write(text)
print(f"add_stage: wrote {arguments.out} with {STAGE_NAME} clocked from {clock_net}")
