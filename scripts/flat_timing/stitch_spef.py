#!/usr/bin/env python3
#==============================================================================
# stitch_spef.py : block SPEFs merged into the top's SPEF
#==============================================================================

import argparse
import re
import sys

UNIT_KEYS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
NODE_BASE = 1000000


def fail(message):
    print(f"stitch_spef: FAIL: {message}")
    sys.exit(1)


#------------------------------------------------------------------------------
# Reading
#------------------------------------------------------------------------------

class Spef:
    """Header, name map and nets of one SPEF file, with *N references expanded."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.units = {}
        self.ports = []
        self.names = {}
        self.nets = []
        self._read()

    def expand(self, token):
        if not token.startswith("*") or len(token) < 2 or not token[1].isdigit():
            return token
        key, colon, rest = token.partition(":")
        if key not in self.names:
            fail(f"{self.path}: {key} is not in the name map")
        return self.names[key] + colon + rest

    def _read(self):
        section = "header"
        net = None
        with open(self.path) as source:
            for number, line in enumerate(source, 1):
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "*NAME_MAP":
                    section = "names"
                    continue
                if head == "*PORTS":
                    section = "ports"
                    continue
                if head == "*D_NET":
                    section = "net"
                    net = {"name": self.expand(words[1]), "cap": float(words[2]),
                           "conn": [], "cap_lines": [], "res_lines": []}
                    part = None
                    continue
                if head in ("*R_NET", "*D_PNET", "*R_PNET", "*INDUC"):
                    fail(f"{self.path}:{number}: {head} is not supported")
                if section == "header":
                    self.header.append(line.rstrip("\n"))
                    if head in UNIT_KEYS:
                        self.units[head] = " ".join(words[1:])
                elif section == "names":
                    self.names[head] = words[1]
                elif section == "ports":
                    self.ports.append(line.rstrip("\n"))
                elif section == "net":
                    if head in ("*CONN", "*CAP", "*RES"):
                        part = head
                    elif head == "*END":
                        self.nets.append(net)
                        net = None
                        section = "between"
                    elif part == "*CONN":
                        net["conn"].append([words[0], self.expand(words[1])] + words[2:])
                    elif part == "*CAP":
                        net["cap_lines"].append([self.expand(word) for word in words[1:]])
                    elif part == "*RES":
                        net["res_lines"].append([self.expand(word) for word in words[1:]])
                    else:
                        fail(f"{self.path}:{number}: unexpected line in net {net['name']}")
                elif section == "between":
                    fail(f"{self.path}:{number}: unexpected line between nets")
        if net is not None:
            fail(f"{self.path}: net {net['name']} has no *END")
        if not self.nets:
            fail(f"{self.path}: no nets")


def split_node(node):
    """(prefix, suffix, is_internal) of a node name, or (node, None, False) for a port."""
    prefix, colon, suffix = node.rpartition(":")
    if not colon:
        return node, None, False
    return prefix, suffix, suffix.isdigit()


#------------------------------------------------------------------------------
# Merging
#------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="SPEF of the top level")
parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF",
                    help="SPEF of a hardened block and the instance that it fills")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

top = Spef(arguments.top)
blocks = {}
for item in arguments.block:
    instance, equals, path = item.partition("=")
    if not equals:
        fail(f"--block {item} is not INSTANCE=SPEF")
    blocks[instance] = path

block_spefs = {}
for path in set(blocks.values()):
    block_spefs[path] = Spef(path)
    for key in UNIT_KEYS:
        if block_spefs[path].units.get(key) != top.units.get(key):
            fail(f"{path} has {key} {block_spefs[path].units.get(key)}, the top {top.units.get(key)}")

# Nets of each block by name, and its port nets by port name
block_nets = {path: {net["name"]: net for net in spef.nets} for path, spef in block_spefs.items()}
block_ports = {}
for path, spef in block_spefs.items():
    ports = {}
    for net in spef.nets:
        for entry in net["conn"]:
            if entry[0] == "*P":
                ports[entry[1]] = net
    block_ports[path] = ports

# Each block pin on a top net becomes one internal node of that net, and the
# block's port net is numbered from there.
junction = {}
port_junction = {}
bare_pins = []
for net in top.nets:
    merged = 0
    for entry in net["conn"]:
        if entry[0] != "*I":
            continue
        instance, port, internal = split_node(entry[1])
        if instance not in blocks:
            continue
        block_net = block_ports[blocks[instance]].get(port)
        merged += 1
        if block_net is None:
            # A port that nothing inside the block reads has no net there, so
            # its pin becomes a plain node at the end of the top net.
            bare_pins.append(f"{instance}:{port}")
            port_junction[(instance, port)] = (net["name"], NODE_BASE * merged)
            continue
        key = (instance, block_net["name"])
        if key in junction and junction[key][0] != net["name"]:
            fail(f"{instance} net {block_net['name']} joins top nets {junction[key][0]} and {net['name']}")
        junction[key] = (net["name"], NODE_BASE * merged)
        port_junction[(instance, port)] = junction[key]


# A divider inside a block's flat name is part of the name in the linked top,
# so it is escaped there.
def inner(instance, name):
    return instance + "/" + re.sub(r"(?<!\\)/", r"\\/", name)


def block_node(instance, node):
    prefix, suffix, internal = split_node(node)
    if suffix is None:
        if (instance, prefix) in port_junction:
            name, base = port_junction[(instance, prefix)]
            return f"{name}:{base}"
        port_net = block_ports[blocks[instance]].get(prefix)
        if port_net is None:
            fail(f"node {node} of {instance} is neither a port nor a pin")
        return f"{inner(instance, port_net['name'])}:{NODE_BASE - 1}"
    if internal:
        if int(suffix) >= NODE_BASE:
            fail(f"node {node} of {instance} is numbered beyond {NODE_BASE}")
        key = (instance, prefix)
        if key in junction:
            name, base = junction[key]
            return f"{name}:{base + int(suffix)}"
        return f"{inner(instance, prefix)}:{suffix}"
    return f"{inner(instance, prefix)}:{suffix}"


def top_node(node):
    prefix, suffix, internal = split_node(node)
    if internal and int(suffix) >= NODE_BASE:
        fail(f"top node {node} is numbered beyond {NODE_BASE}")
    if suffix is not None and not internal and prefix in blocks:
        if (prefix, suffix) not in port_junction:
            fail(f"top node {node} is a block pin that has no net inside the block")
        name, base = port_junction[(prefix, suffix)]
        return f"{name}:{base}"
    return node


#------------------------------------------------------------------------------
# Writing
#------------------------------------------------------------------------------

def write_net(out, name, cap, conn, caps, resistors):
    out.write(f"*D_NET {name} {cap:.6g}\n*CONN\n")
    for entry in conn:
        out.write(" ".join(entry) + "\n")
    out.write("*CAP\n")
    for index, words in enumerate(caps, 1):
        out.write(f"{index} {' '.join(words)}\n")
    out.write("*RES\n")
    for index, words in enumerate(resistors, 1):
        out.write(f"{index} {' '.join(words)}\n")
    out.write("*END\n\n")


def block_net_parts(instance, net):
    conn = []
    for entry in net["conn"]:
        if entry[0] == "*I":
            prefix, suffix, internal = split_node(entry[1])
            conn.append([entry[0], f"{inner(instance, prefix)}:{suffix}"] + entry[2:])
        elif entry[0] == "*N":
            conn.append([entry[0], block_node(instance, entry[1])] + entry[2:])
    caps = [[block_node(instance, word) for word in words[:-1]] + words[-1:] for words in net["cap_lines"]]
    resistors = [[block_node(instance, words[0]), block_node(instance, words[1])] + words[2:]
                 for words in net["res_lines"]]
    return conn, caps, resistors


counts = {"top": 0, "merged": 0, "inner": 0}
open_nets = []
with open(arguments.out, "w") as out:
    for line in top.header:
        out.write(line + "\n")
    out.write("\n*PORTS\n")
    for line in top.ports:
        words = line.split()
        out.write(" ".join([top.expand(words[0])] + words[1:]) + "\n")
    out.write("\n")

    # Top nets, each with the port nets of the blocks that it reaches
    block_by_top = {}
    for (instance, name), value in junction.items():
        block_by_top.setdefault(value[0], []).append((instance, name))
    for net in top.nets:
        conn = []
        for entry in net["conn"]:
            if entry[0] == "*I" and split_node(entry[1])[0] in blocks:
                continue
            if entry[0] == "*N":
                conn.append([entry[0], top_node(entry[1])] + entry[2:])
            else:
                conn.append(entry)
        caps = [[top_node(word) for word in words[:-1]] + words[-1:] for words in net["cap_lines"]]
        resistors = [[top_node(words[0]), top_node(words[1])] + words[2:] for words in net["res_lines"]]
        total = net["cap"]
        for instance, name in block_by_top.get(net["name"], []):
            block_net = block_nets[blocks[instance]][name]
            more_conn, more_caps, more_resistors = block_net_parts(instance, block_net)
            conn += more_conn
            caps += more_caps
            resistors += more_resistors
            total += block_net["cap"]
            counts["merged"] += 1
        write_net(out, net["name"], total, conn, caps, resistors)
        counts["top"] += 1

    # Nets inside the blocks. A port net that no top net reaches is left
    # out, since the flat netlist names it after a top net that the top's
    # SPEF does not hold.
    for instance, path in sorted(blocks.items()):
        for net in block_spefs[path].nets:
            if (instance, net["name"]) in junction:
                continue
            if any(entry[0] == "*P" for entry in net["conn"]):
                open_nets.append(f"{instance}/{net['name']}")
                continue
            conn, caps, resistors = block_net_parts(instance, net)
            write_net(out, inner(instance, net["name"]), net["cap"], conn, caps, resistors)
            counts["inner"] += 1

print(f"stitch_spef: {counts['top']} top nets, {counts['merged']} block port nets joined to them, "
      f"{counts['inner']} block nets in {arguments.out}")
print(f"stitch_spef: {len(open_nets)} block port nets reach no top net and are left out: {' '.join(sorted(open_nets))}")
print(f"stitch_spef: {len(bare_pins)} block pins on top nets have no net inside the block: {' '.join(sorted(bare_pins))}")
