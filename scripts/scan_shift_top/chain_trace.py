#!/usr/bin/env python3
#==============================================================================
# chain_trace.py : scan chain lengths traced through the netlists
#==============================================================================

# Each chain is followed from its scan_in port, net by net, through buffers,
# inverters and the lanes' own chains, to the scan flops whose SCD pin it
# reaches. Every step must reach exactly one chain member. The plusargs for
# the testbench go to standard output and the report to standard error.

import argparse
import re
import sys
from collections import defaultdict

LANES = {"u_lane_nw": 0, "u_lane_ne": 1, "u_lane_sw": 2, "u_lane_se": 3}
TOP_CHAINS = 21
LANE_CHAINS = 4

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+$")
AND2 = re.compile(r"sky130_fd_sc_hd__and2_\d+$")


class TraceError(Exception):
    pass


#------------------------------------------------------------------------------
# Netlist reader
#------------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.aliases = {}
        self.scan_outputs = {}
        self.drivers = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_expression(module, tokens, position):
    """Bits of one connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        base = token.split("'")[1].lstrip("sS")[0].lower()
        digits = token.split("'")[1].lstrip("sS")[1:].replace("_", "")
        width = int(token.split("'")[0] or 32)
        if base == "b" and re.fullmatch(r"[01]+", digits):
            value = digits.zfill(width)[-width:]
            return [f"1'b{bit}" for bit in value], position + 1
        if base in "hd" and re.fullmatch(r"[0-9a-fA-F]+", digits):
            value = format(int(digits, 16 if base == "h" else 10), f"0{width}b")[-width:]
            return [f"1'b{bit}" for bit in value], position + 1
        return ["1'bx"] * width, position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if tokens[position] == "[" and not token.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def read_netlist(path):
    modules = {}
    tokens = tokens_of(path)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif module is None:
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if width:
                        module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = read_expression(module, tokens, position + 1)
            if tokens[position] != "=":
                raise TraceError(f"{path}: cannot read an assign near token {position}")
            right, position = read_expression(module, tokens, position + 1)
            for target, source in zip(left, right):
                module.aliases[target] = source
            position += 1
        else:
            cell = token
            name = tokens[position + 1].lstrip("\\")
            position += 2
            if tokens[position] == "#":
                raise TraceError(f"{path}: instance {name} has parameters, which a netlist must not have")
            if tokens[position] != "(":
                raise TraceError(f"{path}: cannot read the statement at '{cell} {name}'")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise TraceError(f"{path}: {name} connects a pin by position")
                pin = tokens[position + 1].lstrip("\\")
                position += 3
                bits = []
                if tokens[position] != ")":
                    bits, position = read_expression(module, tokens, position)
                pins[pin] = bits
                position += 1
            position += 2
            module.instances[name] = (cell, pins)
    for module in modules.values():
        if module.directions.get("scan_out") == "output":
            for bit in module.bits("scan_out"):
                module.scan_outputs.setdefault(module.net(bit), []).append(int(bit[9:-1]))
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    label = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    module.loads[module.net(bit)].append((name, label))
                    if pin in ("X", "Y"):
                        module.drivers[module.net(bit)] = name
    return modules


#------------------------------------------------------------------------------
# Chain members
#------------------------------------------------------------------------------

def is_scan_flop(cell):
    return re.fullmatch(r"sky130_fd_sc_hd__s\w*df\w+_\d+", cell) is not None


def is_plain_state(cell):
    return re.fullmatch(r"sky130_fd_sc_hd__(e?df\w+|dl[a-z]*(?<!clkp))_\d+", cell) is not None


def flop_outputs(pins):
    return [(pin, pin == "Q_N") for pin in ("Q", "Q_N") if pins.get(pin)]


def from_scan_enable(module, net):
    """True when a net is the scan_en port, or is driven from it through buffers."""
    seen = set()
    net = module.net(net)
    while net not in seen:
        seen.add(net)
        if net == module.net("scan_en"):
            return True
        name = module.drivers.get(net)
        if name is None:
            return False
        cell, pins = module.instances[name]
        if not BUFFER.match(cell) or not pins.get("A"):
            return False
        net = module.net(pins["A"][0])
    return False


def members(module, net, lane_module):
    """Chain members that a net reaches through repeaters, with inversions."""
    found = []
    queue = [(module.net(net), 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for index in module.scan_outputs.get(net, []):
            found.append(("port", index, inversions))
        for name, pin in module.loads.get(net, []):
            cell, pins = module.instances[name]
            if is_scan_flop(cell) and pin == "SCD":
                found.append(("flop", name, inversions))
            elif lane_module is not None and cell == lane_module.name and pin.startswith("scan_in["):
                found.append(("lane", (name, int(pin[8:-1])), inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = pins.get("X") or pins.get("Y")
                if output:
                    queue.append((module.net(output[0]), inversions + (1 if INVERTER.match(cell) else 0)))
            elif pin in ("A", "B") and AND2.match(cell):
                # A chain's last flop reaches scan_out through an and2 whose
                # other input is the scan enable (either pin, since repair
                # may swap them); it passes the chain only in shift.
                other = pins.get("B" if pin == "A" else "A")
                output = pins.get("X")
                if other and output and from_scan_enable(module, other[0]):
                    queue.append((module.net(output[0]), inversions))
    return found


def trace(module, start, lane_module=None, lane_chains=None, path=None, limit=20000):
    """Follow one chain; returns (end port, flops here, lane steps, inversions)."""
    net = start
    flops = 0
    lanes = []
    inversions = 0
    last = start
    visited = set()
    for _ in range(limit):
        found = members(module, net, lane_module)
        if len(found) != 1:
            if not found:
                raise TraceError(f"stops after {last}, which reaches no scan input and no scan_out port")
            names = ", ".join(str(item[1]) for item in found[:3])
            raise TraceError(f"branches after {last} into {len(found)} members ({names})")
        kind, target, count = found[0]
        inversions += count
        if kind == "port":
            return target, flops, lanes, inversions
        if kind == "lane":
            name, bit = target
            if lane_chains is None:
                raise TraceError(f"reaches lane {name} with no lane netlist")
            if (name, bit) in visited:
                raise TraceError(f"passes {name}/scan_in[{bit}] twice")
            visited.add((name, bit))
            if bit not in lane_chains:
                raise TraceError(f"reaches {name}/scan_in[{bit}], whose lane chain could not be traced")
            lane_bit, lane_flops, lane_inversions = lane_chains[bit]
            lanes.append((name, bit, lane_bit, lane_flops))
            inversions += lane_inversions
            _, pins = module.instances[name]
            outputs = pins.get("scan_out", [])
            if len(outputs) != LANE_CHAINS:
                raise TraceError(f"{name} has {len(outputs)} scan_out bits connected")
            net = module.net(outputs[LANE_CHAINS - 1 - lane_bit])
            last = f"{name}/scan_out[{lane_bit}]"
            continue
        if target in visited:
            raise TraceError(f"meets {target} twice")
        visited.add(target)
        if path is not None:
            path.append(target)
        flops += 1
        _, pins = module.instances[target]
        outputs = flop_outputs(pins)
        if len(outputs) != 1:
            raise TraceError(f"{target} drives {len(outputs)} outputs, so the chain cannot be followed")
        pin, inverted = outputs[0]
        inversions += 1 if inverted else 0
        net = module.net(pins[pin][0])
        last = target
    raise TraceError(f"is longer than {limit} steps")


#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the top and its lanes.")
    parser.add_argument("--top", required=True, help="netlist of upland_cfg")
    parser.add_argument("--lane", required=True, help="netlist of cfg_lane")
    options = parser.parse_args()

    top_modules = read_netlist(options.top)
    lane_modules = read_netlist(options.lane)
    if "upland_cfg" not in top_modules:
        sys.exit(f"chain_trace: no module upland_cfg in {options.top}")
    if "cfg_lane" not in lane_modules:
        sys.exit(f"chain_trace: no module cfg_lane in {options.lane}")
    top = top_modules["upland_cfg"]
    lane = lane_modules["cfg_lane"]
    errors = 0

    # Lane chains
    lane_chains = {}
    lane_flops = sum(1 for cell, _ in lane.instances.values() if is_scan_flop(cell))
    for bit in range(LANE_CHAINS):
        try:
            end, flops, _, inversions = trace(lane, f"scan_in[{bit}]")
        except TraceError as error:
            print(f"chain_trace: lane chain {bit} {error}", file=sys.stderr)
            errors += 1
            continue
        lane_chains[bit] = (end, flops, inversions)
        if end != bit:
            print(f"chain_trace: lane chain {bit} ends on scan_out[{end}]", file=sys.stderr)
        print(f"chain_trace: lane chain {bit} {flops} flops to scan_out[{end}]"
              f"{', inverting' if inversions % 2 else ''}", file=sys.stderr)
    traced = sum(flops for _, flops, _ in lane_chains.values())
    if len(lane_chains) == LANE_CHAINS and traced != lane_flops:
        print(f"chain_trace: the lane chains hold {traced} of the lane's {lane_flops} scan flops", file=sys.stderr)
        errors += 1

    # Top chains
    lanes_present = [name for name in LANES if name in top.instances and top.instances[name][0] == lane.name]
    if len(lanes_present) != len(LANES):
        print(f"chain_trace: the top holds lanes {lanes_present}, not all of {list(LANES)}", file=sys.stderr)
        errors += 1
    top_flops = sum(1 for cell, _ in top.instances.values() if is_scan_flop(cell))
    total = 0
    plusargs = []
    for index in range(TOP_CHAINS):
        try:
            end, flops, lanes, inversions = trace(top, f"scan_in[{index}]", lane, lane_chains)
        except TraceError as error:
            print(f"chain_trace: chain {index} {error}", file=sys.stderr)
            plusargs.append(f"+length{index}=0")
            errors += 1
            continue
        length = flops + sum(step[3] for step in lanes)
        total += length
        faults = []
        if end != index:
            faults.append(f"ends on scan_out[{end}]")
        expected_lane = [(name, index % LANE_CHAINS) for name, number in LANES.items() if number == index // LANE_CHAINS]
        route = [(name, bit) for name, bit, _, _ in lanes]
        if index < 4 * len(LANES) and route != expected_lane:
            faults.append(f"passes {route or 'no lane'} in place of {expected_lane}")
        if index >= 4 * len(LANES) and route:
            faults.append(f"passes the lanes {route}")
        for name, bit, lane_bit, _ in lanes:
            if lane_bit != bit:
                faults.append(f"leaves {name} on scan_out[{lane_bit}]")
        if length == 0:
            faults.append("holds no flop")
        through = " ".join(f"{name}/{bit}" for name, bit, _, _ in lanes) or "-"
        print(f"chain_trace: chain {index:2d} {length:5d} flops ({flops} top), through {through}"
              f"{', inverting' if inversions % 2 else ''}{'; ' + '; '.join(faults) if faults else ''}",
              file=sys.stderr)
        errors += 1 if faults else 0
        plusargs.append(f"+length{index}={length if not faults else 0}")
        plusargs.append(f"+invert{index}={inversions % 2}")

    for label, module in (("top", top), ("lane", lane)):
        plain = sum(1 for cell, _ in module.instances.values() if is_plain_state(cell))
        print(f"chain_trace: {plain} flops and latches without scan in the {label}", file=sys.stderr)

    flops = top_flops + len(LANES) * lane_flops
    print(f"chain_trace: {total} of {flops} scan flops on the traced chains "
          f"({top_flops} in the top, {lane_flops} in each lane)", file=sys.stderr)
    if total != flops:
        errors += 1
        print("chain_trace: the chains do not hold every scan flop exactly once", file=sys.stderr)
    print(" ".join(plusargs))
    if errors:
        print(f"chain_trace: {errors} faults", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
