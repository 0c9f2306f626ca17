#!/usr/bin/env python3
#==============================================================================
# lookup_bound.py : golden lookup cycles of every lane and bank
#==============================================================================

import argparse
import collections
import re
import sys

LANES = ["u_lane_nw", "u_lane_ne", "u_lane_sw", "u_lane_se"]
BANKS = [f"u_bank{index}/u_sram" for index in range(4)]
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LANE = "cfg_lane"
LOOKUP_CYCLES = 6

# Scan inputs are held by scan_en in function, so they carry no lookup data.
SCAN_PINS = {"SCD", "SCE"}
CAPTURE_TYPES = {"setup_rising": "rise", "setup_falling": "fall"}
LAUNCH_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
COMBINATIONAL_TYPES = {"", "combinational", "combinational_rise", "combinational_fall",
                       "three_state_enable", "three_state_disable",
                       "three_state_enable_rise", "three_state_enable_fall",
                       "three_state_disable_rise", "three_state_disable_fall"}


def fail(message):
    print(f"lookup_bound: FAIL: {message}")
    sys.exit(1)


#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------

class Pin:
    def __init__(self):
        self.direction = None
        self.capture = None
        self.launch = None
        self.inputs = set()
        self.gate_enable = False


def expand_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if high <= low else -1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def read_liberty(path, cells):
    """Pin directions and timing arcs of every cell in one Liberty file."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*(\{|;)|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))')
    stack = []
    position = 0
    cell = None
    bus = None
    pins = []
    timing = None
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}: cannot read near '{text[position:position + 60].strip()}'")
            break
        position = match.end()
        group, argument, opener, key, value, closer = match.groups()
        if group and opener == "{":
            argument = argument.strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = cells.setdefault(argument, {})
            elif group == "bus" and cell is not None:
                bus = Pin()
                pins = [bus]
            elif group == "pin" and cell is not None:
                pins = [cell.setdefault(name, Pin()) for name in expand_bus(argument)]
                for pin in pins:
                    if bus is not None and pin.direction is None:
                        pin.direction = bus.direction
            elif group == "timing":
                timing = {"related_pin": "", "timing_type": ""}
        elif closer:
            if not stack:
                fail(f"{path}: unbalanced braces")
            group = stack.pop()
            if group == "cell":
                cell = None
            elif group == "bus":
                bus = None
                pins = []
            elif group == "pin":
                pins = [bus] if bus is not None else []
            elif group == "timing" and timing is not None:
                kind = timing["timing_type"]
                for pin in pins:
                    if kind in CAPTURE_TYPES:
                        pin.capture = CAPTURE_TYPES[kind]
                    elif kind in LAUNCH_TYPES:
                        pin.launch = LAUNCH_TYPES[kind]
                    elif kind in COMBINATIONAL_TYPES:
                        pin.inputs.update(timing["related_pin"].split())
                timing = None
        elif key:
            value = value.strip().strip('"')
            if timing is not None and key in timing:
                timing[key] = value
            elif key == "direction":
                for pin in pins:
                    pin.direction = value
            elif key == "clock_gate_enable_pin" and value == "true":
                for pin in pins:
                    pin.gate_enable = True
    if stack:
        fail(f"{path}: {len(stack)} groups are not closed")
    return cells


#------------------------------------------------------------------------------
# Verilog netlist
#------------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|=|#)")


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    position = 0
    result = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"{path}: cannot read near '{text[position:position + 60].strip()}'")
            return result
        result.append(match.group(1))
        position = match.end()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_verilog(path):
    """Modules of a flat netlist: ports with their bits, and each instance's pin nets."""
    words = tokens(path)
    modules = {}
    index = 0
    module = None

    def expression(start):
        """Net names of one connection, most significant first, and the next index."""
        if words[start] == "{":
            names = []
            position = start + 1
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                part, position = expression(position)
                names += part
            return names, position + 1
        name = words[start]
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", name):
            bits = name.split("'")[1][1:].replace("_", "")
            width = int(name.split("'")[0])
            return [f"const:{bit}" for bit in bits.rjust(width, "0")[-width:]], start + 1
        if words[start + 1] == "[":
            if words[start + 3] == "]":
                return [f"{net_name(name)}[{words[start + 2]}]"], start + 4
            high, low = int(words[start + 2]), int(words[start + 4])
            step = 1 if high <= low else -1
            return [f"{net_name(name)}[{bit}]" for bit in range(high, low + step, step)], start + 6
        base = net_name(name)
        if module is not None and base in module.widths:
            high, low = module.widths[base]
            step = 1 if high <= low else -1
            return [f"{base}[{bit}]" for bit in range(high, low + step, step)], start + 1
        return [base], start + 1

    while index < len(words):
        word = words[index]
        if word == "module":
            module = Module(net_name(words[index + 1]))
            modules[module.name] = module
            index = words.index(";", index) + 1
        elif word == "endmodule":
            module = None
            index += 1
        elif word in ("input", "output", "inout", "wire"):
            end = words.index(";", index)
            span = None
            position = index + 1
            if words[position] == "[":
                span = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            for name in words[position:end]:
                if name == ",":
                    continue
                name = net_name(name)
                if span:
                    module.widths[name] = span
                if word != "wire":
                    if span:
                        high, low = span
                        step = 1 if high <= low else -1
                        bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        bits = [name]
                    module.ports[name] = (word, bits)
            index = end + 1
        elif word == "assign":
            fail(f"{path}: assign statements are not read")
        elif module is not None:
            cell = net_name(word)
            name = net_name(words[index + 1])
            if words[index + 2] != "(":
                fail(f"{path}: cannot read instance near {word} {words[index + 1]}")
            position = index + 3
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    fail(f"{path}: named connection expected in {name}")
                pin = net_name(words[position + 1])
                if words[position + 3] == ")":
                    position += 4
                    continue
                nets, position = expression(position + 3)
                if words[position] != ")":
                    fail(f"{path}: cannot read pin {pin} of {name}")
                pins[pin] = nets
                position += 1
            module.instances.append((cell, name, pins))
            index = words.index(";", position) + 1
        else:
            index += 1
    return modules


#------------------------------------------------------------------------------
# Connectivity
#------------------------------------------------------------------------------

class Design:
    """Drivers and loads of every net of one flat module."""

    def __init__(self, module, cells, blocks):
        self.cells = cells
        self.blocks = blocks
        self.instances = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        self.top = module.name
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drivers[bit].append((self.top, bit))
                else:
                    self.loads[bit].append((self.top, bit))
        for cell, name, pins in module.instances:
            self.instances[name] = cell
            if cell in blocks:
                directions = blocks[cell]
                for pin, nets in pins.items():
                    bits = directions.get(("bits", pin))
                    if bits is None or len(bits) != len(nets):
                        fail(f"{name} ({cell}): pin {pin} has {len(nets)} nets, the block {0 if bits is None else len(bits)}")
                    for bit, net in zip(bits, nets):
                        self.connect(name, bit, net, directions[bit])
            elif cell in cells:
                library = cells[cell]
                for pin, nets in pins.items():
                    bits = expand_pin(library, pin, len(nets))
                    for bit, net in zip(bits, nets):
                        if bit not in library or library[bit].direction is None:
                            fail(f"{name} ({cell}): pin {bit} is not in the Liberty")
                        self.connect(name, bit, net, library[bit].direction)
            elif pins:
                fail(f"{name}: cell {cell} is in no Liberty file and no netlist")

    def connect(self, instance, pin, net, direction):
        if net.startswith("const:"):
            return
        self.pin_net[(instance, pin)] = net
        if direction == "output":
            self.drivers[net].append((instance, pin))
        elif direction == "input":
            self.loads[net].append((instance, pin))
        else:
            fail(f"{instance}/{pin}: direction {direction} is not read")

    def library_pin(self, instance, pin):
        cell = self.instances.get(instance)
        if cell in self.cells:
            return self.cells[cell].get(pin)
        return None

    def outputs_of(self, instance, pin):
        """Output pins that a combinational arc joins to this input."""
        cell = self.cells.get(self.instances[instance], {})
        return [name for name, item in cell.items()
                if item.direction == "output" and pin in item.inputs]

    def launch_pins(self, instance):
        cell = self.cells.get(self.instances[instance], {})
        return [(name, item.launch) for name, item in cell.items()
                if item.direction == "output" and item.launch]


def expand_pin(library, pin, count):
    if count == 1 and pin in library:
        return [pin]
    bits = [name for name in library if name.startswith(pin + "[")]
    bits.sort(key=lambda name: -int(name[len(pin) + 1:-1]))
    if len(bits) != count:
        fail(f"pin {pin} has {count} nets and {len(bits)} bits in the Liberty")
    return bits


#------------------------------------------------------------------------------
# Register stages
#------------------------------------------------------------------------------

def cone(design, start_nets):
    """Register captures and other ends reached from nets through logic alone.

    Returns (registers, ends): registers is a set of (instance, edge), ends a
    set of (instance, pin) on blocks, ports and clock-gate enables."""
    registers = set()
    ends = set()
    seen = set(start_nets)
    queue = list(start_nets)
    while queue:
        net = queue.pop()
        for instance, pin in design.loads.get(net, []):
            if instance == design.top or design.instances[instance] in design.blocks \
                    or design.instances[instance] == SRAM:
                ends.add((instance, pin))
                continue
            item = design.library_pin(instance, pin)
            if item is None:
                continue
            if pin in SCAN_PINS:
                continue
            if item.capture:
                if item.gate_enable:
                    ends.add((instance, pin))
                else:
                    registers.add((instance, item.capture))
                continue
            for output in design.outputs_of(instance, pin):
                next_net = design.pin_net.get((instance, output))
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    queue.append(next_net)
    return registers, ends


class Stages:
    """Register counts of every path from one set of nets to chosen ends."""

    def __init__(self, design):
        self.design = design
        self.memory = {}

    def step(self, instance):
        if instance not in self.memory:
            nets = [self.design.pin_net[(instance, pin)] for pin, edge in self.design.launch_pins(instance)
                    if (instance, pin) in self.design.pin_net]
            self.memory[instance] = cone(self.design, nets)
        return self.memory[instance]

    def counts(self, start_nets, targets):
        """{target: set of register counts} over all paths that visit no register twice."""
        found = collections.defaultdict(set)
        falling = set()
        loops = set()
        registers, ends = cone(self.design, start_nets)

        # Registers reachable from the start, then those of them that can
        # still reach a target, found by fixpoint so that loops count too
        reachable = {instance for instance, edge in registers}
        queue = list(reachable)
        while queue:
            for other, edge in self.step(queue.pop())[0]:
                if other not in reachable:
                    reachable.add(other)
                    queue.append(other)
        useful = {instance for instance in reachable if any(end in targets for end in self.step(instance)[1])}
        changed = True
        while changed:
            changed = False
            for instance in reachable - useful:
                if any(other in useful for other, edge in self.step(instance)[0]):
                    useful.add(instance)
                    changed = True

        def walk(instance, depth, path):
            next_registers, next_ends = self.step(instance)
            for end in next_ends:
                if end in targets:
                    found[end].add(depth)
            for other, edge in next_registers:
                if other == instance or other not in useful:
                    continue
                if other in path:
                    loops.add(other)
                    continue
                if edge != "rise":
                    falling.add(other)
                path.add(other)
                walk(other, depth + 1, path)
                path.discard(other)

        for end in ends:
            if end in targets:
                found[end].add(0)
        for instance, edge in registers:
            if instance not in useful:
                continue
            if edge != "rise":
                falling.add(instance)
            walk(instance, 1, {instance})
        return found, falling, loops


#------------------------------------------------------------------------------
# Lane side
#------------------------------------------------------------------------------

def lane_checks(lane_module, cells, report):
    """The lane's request outputs leave registers, and its return inputs enter one."""
    design = Design(lane_module, cells, {})
    outputs = ["gl_rd_req"] + lane_module.ports["gl_rd_frame"][1]
    inputs = ["gl_rd_valid", "gl_rd_uncorr"] + lane_module.ports["gl_rd_data"][1]
    problems = []

    # Backward from each output through logic alone
    for port in outputs:
        sources = set()
        seen = {port}
        queue = [port]
        while queue:
            net = queue.pop()
            for instance, pin in design.drivers.get(net, []):
                if instance == design.top:
                    sources.add(("port", pin))
                    continue
                item = design.library_pin(instance, pin)
                if item is not None and item.launch:
                    sources.add(("register", instance))
                    continue
                for name, other in design.cells[design.instances[instance]].items():
                    if other.direction != "input" or name not in item.inputs:
                        continue
                    next_net = design.pin_net.get((instance, name))
                    if next_net and next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
        kinds = {kind for kind, name in sources}
        if kinds != {"register"}:
            problems.append(f"lane output {port} is driven by {sorted(sources) or 'nothing'}, not by registers alone")

    for port in inputs:
        registers, ends = cone(design, [port])
        edges = {edge for instance, edge in registers}
        if not registers or ends or edges != {"rise"}:
            problems.append(f"lane input {port} reaches {len(registers)} registers on edges {sorted(edges)} and ends {sorted(ends)[:4]}")
    if not problems:
        report.append(f"lane netlist: {len(outputs)} request outputs leave registers, "
                      f"{len(inputs)} return inputs each reach a capture register")
    return problems


#------------------------------------------------------------------------------
# Top side
#------------------------------------------------------------------------------

def load_design(top_path, lane_path, liberty_paths):
    """The top's connectivity, with the lane as a block, and the lane's module."""
    cells = {}
    for path in liberty_paths:
        read_liberty(path, cells)
    if SRAM not in cells:
        fail(f"no Liberty holds {SRAM}")
    lane_modules = read_verilog(lane_path)
    if LANE not in lane_modules:
        fail(f"{lane_path} holds no module {LANE}")
    lane_module = lane_modules[LANE]
    blocks = {LANE: {}}
    for port, (direction, bits) in lane_module.ports.items():
        blocks[LANE][("bits", port)] = bits
        for bit in bits:
            blocks[LANE][bit] = direction
    top_modules = read_verilog(top_path)
    if "upland_cfg" not in top_modules:
        fail(f"{top_path} holds no module upland_cfg")
    design = Design(top_modules["upland_cfg"], cells, blocks)
    for lane in LANES:
        if design.instances.get(lane) != LANE:
            fail(f"{lane} is not an instance of {LANE}")
    for bank in BANKS:
        if design.instances.get(bank) != SRAM:
            fail(f"{bank} is not an instance of {SRAM}")
    return design, lane_module


def pins(design, instance, names):
    """Connected (instance, bit) pins of the named ports of a lane or bank."""
    found = []
    for name in names:
        if design.instances[instance] == LANE:
            bits = design.blocks[LANE].get(("bits", name), [name])
        else:
            library = design.cells[SRAM]
            bits = expand_pin(library, name, len([key for key in library if key == name or key.startswith(name + "[")]))
        found += [(instance, bit) for bit in bits if (instance, bit) in design.pin_net]
    return found


def read_clock_gate(design, bank):
    """The enable pin of the clock gate that drives a bank's clk1."""
    net = design.pin_net.get((bank, "clk1"))
    for hop in range(16):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            fail(f"clk1 of {bank} has {len(drivers)} drivers on {net}")
        instance, pin = drivers[0]
        item = design.library_pin(instance, pin)
        if instance == design.top or item is None:
            fail(f"clk1 of {bank} comes from {instance}/{pin}, not from a clock gate")
        cell = design.cells[design.instances[instance]]
        gate = [name for name, other in cell.items() if other.gate_enable]
        if gate:
            return (instance, gate[0])
        if len(item.inputs) != 1:
            fail(f"clk1 of {bank} passes {instance}, which is neither a buffer nor a clock gate")
        net = design.pin_net[(instance, next(iter(item.inputs)))]
    fail(f"clk1 of {bank} passes more than 16 buffers")


def measure(design):
    """Rows of register counts for every lane and bank, and the problems found."""
    stages = Stages(design)
    problems = []
    rows = []
    valid_rows = []
    gate_pins = {bank: read_clock_gate(design, bank) for bank in BANKS}
    address_pins = {bank: pins(design, bank, ["csb1", "addr1"]) for bank in BANKS}

    # The row's top bits are the lane's own number, which the slot gives,
    # and frame[1:0] selects the bank, so neither comes from the lane.
    lane_bits = {bank: [pin for pin in address_pins[bank] if pin[1] not in ("addr1[8]", "addr1[7]")] for bank in BANKS}
    lane_frame = [f"gl_rd_frame[{bit}]" for bit in range(2, 9)]

    for lane_index, lane in enumerate(LANES):
        request_nets = [design.pin_net[pin] for pin in pins(design, lane, ["gl_rd_req"] + lane_frame)]
        return_pins = set(pins(design, lane, ["gl_rd_data", "gl_rd_uncorr"]))
        valid_pins = set(pins(design, lane, ["gl_rd_valid"]))
        targets = set(pin for bank in BANKS for pin in address_pins[bank]) | set(gate_pins.values())
        outbound, falling, loops = stages.counts(request_nets, targets)
        problems += [f"{lane}: request path passes a falling-edge register {name}" for name in sorted(falling)]
        problems += [f"{lane}: request path has a register loop through {name}" for name in sorted(loops)]

        valid_nets = [design.pin_net[pin] for pin in pins(design, lane, ["gl_rd_req"])]
        valid_found, falling, loops = stages.counts(valid_nets, valid_pins)
        valid_counts = set().union(*valid_found.values()) if valid_found else set()
        valid_rows.append((lane, valid_counts))
        problems += [f"{lane}: valid path passes a falling-edge register {name}" for name in sorted(falling)]
        if valid_counts != {LOOKUP_CYCLES - 1}:
            problems.append(f"{lane}: gl_rd_req reaches gl_rd_valid through {sorted(valid_counts) or 'no'} "
                            f"top registers, not {LOOKUP_CYCLES - 1}")

        for bank_index, bank in enumerate(BANKS):
            address = set()
            for pin in address_pins[bank]:
                address |= outbound.get(pin, set())
            gate = outbound.get(gate_pins[bank], set())
            dout = [design.pin_net[pin] for pin in pins(design, bank, ["dout1"])]
            inbound, falling, loops = stages.counts(dout, return_pins)
            problems += [f"{bank}: return path passes a falling-edge register {name}" for name in sorted(falling)]
            problems += [f"{bank}: return path has a register loop through {name}" for name in sorted(loops)]
            back = set()
            for pin in return_pins:
                back |= inbound.get(pin, set())

            # Edge 0 is the lane's request register, the SRAM captures its
            # address on clk1, and the lane's capture register adds the last edge.
            totals = sorted({a + 1 + b + 1 for a in address for b in back})
            rows.append((lane_index, bank_index, address, gate, back, totals))
            where = f"{lane} and bank {bank_index}"
            if totals != [LOOKUP_CYCLES]:
                problems.append(f"{where}: {totals or 'no path'} cycles, not {LOOKUP_CYCLES}")
            if gate != {1}:
                problems.append(f"{where}: the clk1 gate enable {gate_pins[bank][0]} is "
                                f"{sorted(gate) or 'not'} registers from the request, not 1")
            unreached = sorted(pin for name, pin in lane_bits[bank] if not outbound.get((name, pin)))
            if unreached:
                problems.append(f"{where}: {len(unreached)} read port pins get nothing from the lane, such as {unreached[0]}")
            starved = sorted(pin for name, pin in return_pins if not inbound.get((name, pin)))
            if starved:
                problems.append(f"{where}: {len(starved)} return pins get nothing from dout1, such as {starved[0]}")
    return rows, valid_rows, problems


def show(values):
    return ",".join(str(value) for value in sorted(values)) or "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="flat netlist of upland_cfg with the lanes as blocks")
    parser.add_argument("--lane", required=True, help="flat netlist of cfg_lane")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    design, lane_module = load_design(arguments.top, arguments.lane, arguments.liberty)
    rows, valid_rows, problems = measure(design)
    report = []
    problems += lane_checks(lane_module, design.cells, report)

    print(f"lookup_bound: top {arguments.top}, lane {arguments.lane}")
    print("lookup_bound: registers from the lane's request pins to the read port and to the clk1 gate's")
    print("lookup_bound: enable, the SRAM, registers from dout1 to the lane's return pins, the lane's capture")
    print()
    print(f"{'lane':<10} {'bank':>4} {'to SRAM':>8} {'clk1 gate':>10} {'SRAM':>5} {'to lane':>8} {'capture':>8} {'cycles':>7}")
    for lane_index, bank_index, address, gate, back, totals in rows:
        print(f"{LANES[lane_index]:<10} {bank_index:>4} {show(address):>8} {show(gate):>10} {1:>5} "
              f"{show(back):>8} {1:>8} {show(totals):>7}")
    print()
    print(f"{'lane':<10} {'gl_rd_req to gl_rd_valid':>25} {'cycles':>7}")
    for lane, counts in valid_rows:
        print(f"{lane:<10} {show(counts):>25} {show({count + 1 for count in counts}):>7}")
    print()
    for line in report:
        print(f"lookup_bound: {line}")
    for problem in problems:
        print(f"lookup_bound: {problem}")
    if problems:
        print(f"lookup_bound: FAIL: {len(problems)} of the checks above")
        sys.exit(1)
    print(f"lookup_bound: PASS: every one of the {len(rows)} lane and bank pairs takes {LOOKUP_CYCLES} cycles")


if __name__ == "__main__":
    main()
