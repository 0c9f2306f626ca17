#!/usr/bin/env python3
#==============================================================================
# activity.py : windows and gated clock edges of two runs
#==============================================================================

import argparse
import bisect
import re
import sys

FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$")
SAMPLE = re.compile(r"^(\d+) ([0-9a-fxz]+)$")
TIME_UNITS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1}
HEADER_BLOCKS = {"$date", "$version", "$comment", "$timescale"}
VALUE_KEYWORDS = {"$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"}

# Windows in core cycles from the testbench's own marks. The idle window
# takes in the 1000 scrub cycles ahead of the pause and the whole paused
# stretch that the power check reads. The workload window takes in the
# opening of the lane gates and the first 2900 cycles of the load. Each
# dump starts a few cycles ahead of its window and ends a few cycles past it.
WINDOWS = {
    "idle": (("idle_from_ns", -1000), ("idle_to_ns", 0)),
    "workload": (("load_from_ns", -100), ("load_from_ns", 2900)),
}
MARGIN_CYCLES = 10

# Inputs and outputs of upland_cfg in the order of the recorded lines
QUADRANTS = ["qnw", "qne", "qsw", "qse"]
STIMULUS = [("clk", 1), ("rst_n", 1), ("ring_clk", 1), ("ring_rst_n", 1), ("scan_en", 1), ("test_mode", 1),
            ("scan_in", 21), ("str_valid", 1), ("str_data", 128), ("ring_in_valid", 1), ("ring_in_data", 8)] \
    + [(f"{quadrant}_rb_valid", 1) for quadrant in QUADRANTS] + [(f"{quadrant}_rb_data", 32) for quadrant in QUADRANTS]
RESPONSE = [("str_ready", 1), ("ring_out_valid", 1), ("ring_out_data", 8), ("scan_out", 21)] \
    + [(f"{quadrant}_fw_{name}", width) for quadrant in QUADRANTS
       for name, width in (("valid", 1), ("addr", 9), ("word", 6), ("data", 32))] \
    + [(f"{quadrant}_rb_{name}", width) for quadrant in QUADRANTS
       for name, width in (("req", 1), ("addr", 9), ("word", 6))]
CLOCKS = ("clk", "ring_clk")


def fail(text):
    sys.exit(f"activity: FAIL {text}")


#------------------------------------------------------------------------------
# Window from the testbench's figures
#------------------------------------------------------------------------------

def window(options):
    values = {}
    for line in open(options.log):
        match = FIGURE.match(line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    bounds = []
    for mark, cycles in WINDOWS[options.window]:
        if mark not in values:
            fail(f"{options.log} lacks FIGURE {mark}")
        bounds.append(round(values[mark] * 1000.0) + cycles * options.period_ps)
    count_from, count_to = bounds
    dump_from = count_from - MARGIN_CYCLES * options.period_ps
    dump_to = count_to + MARGIN_CYCLES * options.period_ps
    if dump_from <= 0 or count_to - count_from < 1000 * options.period_ps:
        fail(f"the {options.window} window of {count_from} to {count_to} ps is not whole or under 1000 cycles")
    print(dump_from, count_from, count_to, dump_to)


#------------------------------------------------------------------------------
# Rising edges from a VCD
#------------------------------------------------------------------------------

def header(handle, path, scope, wanted):
    """Codes of the wanted signals, and the time unit in ps."""
    base = tuple(scope.split("."))
    stack = []
    codes = {}
    unit = None
    words = []
    for line in handle:
        words.extend(line.split())
        while words:
            keyword = words[0]
            if keyword == "$enddefinitions":
                if unit is None:
                    fail(f"{path} gives no timescale")
                return codes, unit
            if "$end" not in words:
                break
            block = words[:words.index("$end")]
            del words[:len(block) + 1]
            if keyword == "$scope" and len(block) == 3:
                stack.append(block[2].lstrip("\\"))
            elif keyword == "$upscope" and len(block) == 1:
                if not stack:
                    fail(f"{path} closes a scope that it never opened")
                stack.pop()
            elif keyword == "$var" and len(block) in (5, 6):
                if tuple(stack[:len(base)]) == base and block[4] == "GCLK":
                    key = " ".join(stack[len(base):])
                    if key in wanted:
                        if block[2] != "1":
                            fail(f"{path} gives {key} GCLK {block[2]} bits wide")
                        codes.setdefault(block[3], []).append(key)
            elif keyword == "$timescale":
                match = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps)", " ".join(block[1:]))
                if not match or int(match.group(1)) * TIME_UNITS[match.group(2)] < 1:
                    fail(f"{path} has timescale {' '.join(block[1:])}, which is not read")
                unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif keyword not in HEADER_BLOCKS:
                fail(f"{path} has a header entry that is not read: {' '.join(block)} $end")
    fail(f"{path} has no end of definitions")


def rising_edges(path, scope, wanted, start_ps, end_ps):
    """Rising edges, zero-width pulses and unknown values of each GCLK in (start_ps, end_ps]."""
    handle = open(path)
    codes, unit = header(handle, path, scope, wanted)
    missing = sorted(wanted - {key for keys in codes.values() for key in keys})
    if missing:
        fail(f"{path} lacks {len(missing)} of the {len(wanted)} gate outputs, {missing[0]} first")

    # Each time step is settled before it is counted, because Verilator
    # writes one value per step where Icarus may write a pulse inside it.
    settled = {code: None for code in codes}
    pending = {}
    rising = dict.fromkeys(codes, 0)
    pulses = dict.fromkeys(codes, 0)
    unknown = dict.fromkeys(codes, 0)
    time = None
    first_time = None
    number = 0

    def settle():
        inside = time is not None and start_ps < time <= end_ps
        for code, levels in pending.items():
            before = settled[code]
            after = levels[-1]
            if inside:
                if before == "0" and after == "1":
                    rising[code] += 1
                if after in "xz":
                    unknown[code] += 1
                if len(levels) > 1 and before in levels[:-1] and after == before:
                    pulses[code] += 1
            settled[code] = after
        pending.clear()

    for number, line in enumerate(handle, 1):
        head = line[:1]
        if head == "#":
            settle()
            try:
                step = int(line[1:]) * unit
            except ValueError:
                fail(f"{path} value line {number} is not read: {line.strip()}")
            if time is not None and step < time:
                fail(f"{path} goes back in time at value line {number}")
            time = step
            if first_time is None:
                first_time = time
        elif head in ("0", "1", "x", "z", "X", "Z"):
            code = line[1:].rstrip("\n")
            if code in settled:
                pending.setdefault(code, []).append(head.lower())
        elif head in ("b", "B", "r", "R"):
            if len(line.split()) != 2:
                fail(f"{path} value line {number} is not read: {line.strip()}")
        elif head == "$":
            words = line.split()
            if words[0] not in VALUE_KEYWORDS and not (words[0] == "$comment" and words[-1] == "$end"):
                fail(f"{path} value line {number} is not read: {line.strip()}")
        elif line.strip():
            fail(f"{path} value line {number} is not read: {line.strip()}")
    settle()
    handle.close()

    if first_time is None or first_time > start_ps:
        fail(f"{path} starts after {start_ps} ps, so the window is not whole")
    if time < end_ps:
        fail(f"{path} ends at {time} ps, inside the window")
    for code, level in settled.items():
        if level is None:
            fail(f"{path} gives no value for {codes[code][0]} GCLK")
    counts = {}
    for code, keys in codes.items():
        for key in keys:
            counts[key] = (rising[code], pulses[code], unknown[code])
    return counts


#------------------------------------------------------------------------------
# Port values at the falling clock edge
#------------------------------------------------------------------------------

def samples(path, layout):
    width = sum(bits for _, bits in layout)
    digits = (width + 3) // 4
    values = []
    for number, line in enumerate(open(path), 1):
        match = SAMPLE.match(line.strip().lower())
        if not match or len(match.group(2)) != digits:
            fail(f"{path} line {number} is not a sample of {width} bits: {line.strip()}")
        text = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdef" else digit * 4
                       for digit in match.group(2))[-width:]
        fields = {}
        position = 0
        for name, bits in layout:
            fields[name] = text[position:position + bits]
            position += bits
        values.append((int(match.group(1)), fields))
    return values


def replayable(path):
    """Time steps, steps in which an input changes with a rising clock, and the closest rising edges."""
    steps = {}
    for time, fields in samples(path, STIMULUS):
        steps[time] = fields
    clashes = []
    rising = {clock: [] for clock in CLOCKS}
    before = None
    for time in sorted(steps):
        after = steps[time]
        if before is not None:
            clocks = [clock for clock in CLOCKS if before[clock] == "0" and after[clock] == "1"]
            changed = [name for name in after if name not in CLOCKS and after[name] != before[name]]
            if clocks and changed:
                clashes.append((time, clocks, changed))
            for clock in clocks:
                rising[clock].append(time)
        before = after
    closest = None
    for time in rising[CLOCKS[1]]:
        index = bisect.bisect_left(rising[CLOCKS[0]], time)
        for other in rising[CLOCKS[0]][max(index - 1, 0):index + 1]:
            if closest is None or abs(other - time) < closest:
                closest = abs(other - time)
    return len(steps), clashes, closest


def ports(verilator_path, icarus_path):
    """Falling edges of the runs, where known Icarus values differ, and the ports unknown in Icarus."""
    verilator = dict(samples(verilator_path, RESPONSE))
    icarus = dict(samples(icarus_path, RESPONSE))
    missing = [time for time in verilator if time not in icarus]
    if not verilator or missing:
        fail(f"{icarus_path} lacks {len(missing)} of the {len(verilator)} falling edges of the run")
    differ = []
    unknown = {}
    edges = 0
    for time in sorted(verilator):
        if any(set(value) - set("01") for value in verilator[time].values()):
            fail(f"{verilator_path} has an unknown value at {time} ps")
        names = []
        for name, value in icarus[time].items():
            if set(value) - set("01"):
                unknown[name] = unknown.get(name, 0) + 1
            elif value != verilator[time][name]:
                names.append(name)
        if names:
            differ.append((time, names))
        if any(set(value) - set("01") for value in icarus[time].values()):
            edges += 1
    return len(verilator), differ, (edges, unknown)


#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------

def compare(options):
    gates = []
    for number, line in enumerate(open(options.gates), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            fail(f"{options.gates} line {number} is not a gate row")
        gates.append(fields[0])
    if not gates:
        fail(f"{options.gates} lists no clock gate")
    label = options.window
    start_ps = options.from_ps
    end_ps = options.to_ps
    period_ps = options.period_ps

    steps, clashes, closest = replayable(options.stimulus)
    verilator = rising_edges(options.verilator, options.verilator_scope, set(gates), start_ps, end_ps)
    icarus = rising_edges(options.icarus, options.icarus_scope, set(gates), start_ps, end_ps)
    edges, port_differ, port_unknown = ports(options.verilator_response, options.icarus_response)

    rows = [(gate, verilator[gate][0], icarus[gate][0], icarus[gate][1], icarus[gate][2]) for gate in gates]
    with open(options.report, "w") as handle:
        handle.write("gate\tverilator_rising\ticarus_rising\ticarus_pulses\ticarus_unknown\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    mismatches = [row for row in rows if row[1] != row[2]]
    unknown = [row for row in rows if row[4]]
    moving = sum(1 for row in rows if row[1] or row[2])

    # Summary
    print(f"activity: {label} window {start_ps} to {end_ps} ps, {(end_ps - start_ps) / period_ps:.0f} core cycles, "
          f"stimulus of {steps} time steps, {len(clashes)} with an input changing at a rising clock, "
          f"rising edges of {' and '.join(CLOCKS)} at least {closest} ps apart")
    print(f"activity: {label} {len(rows)} gates compared, {moving} toggling, rising edges Verilator "
          f"{sum(row[1] for row in rows)} Icarus {sum(row[2] for row in rows)}, {len(mismatches)} mismatches, "
          f"{len(unknown)} unknown in Icarus")
    for level in ["top"] + sorted({gate.split(" ")[0] for gate in gates if " " in gate}):
        group = [row for row in rows if (row[0].split(" ")[0] if " " in row[0] else "top") == level]
        print(f"activity: {label}   {level:<10} {len(group):4d} gates  Verilator {sum(row[1] for row in group):7d}  "
              f"Icarus {sum(row[2] for row in group):7d}  mismatches {sum(1 for row in group if row[1] != row[2]):4d}")
    for row in sorted(mismatches, key=lambda row: -abs(row[2] - row[1]))[:24]:
        print(f"activity: {label} differs: gate {row[0]} GCLK Verilator {row[1]} Icarus {row[2]}")
    if len(mismatches) > 24:
        print(f"activity: {label} {len(mismatches) - 24} more gates differ (see {options.report})")
    print(f"activity: {label} {sum(row[3] for row in rows)} zero-width pulses on gate outputs in Icarus (not judged)")

    # Ports from time zero, shown to locate where the two runs part
    text = f"activity: {label} ports differ at {len(port_differ)} of {edges} falling edges from time zero"
    if port_differ:
        time, names = port_differ[0]
        text += f", first at {time} ps (core cycle {time // period_ps}) on {' '.join(names[:6])}"
    unknown_edges, unknown_ports = port_unknown
    if unknown_edges:
        name = max(unknown_ports, key=unknown_ports.get)
        text += f", unknown in Icarus at {unknown_edges}, most often {name} ({unknown_ports[name]})"
    print(f"{text} (not judged)")

    errors = []
    if clashes:
        time, rising, changed = clashes[0]
        errors.append(f"the stimulus cannot be replayed exactly, {' '.join(changed[:3])} changes with "
                      f"rising {' '.join(rising)} at {time} ps")
    if closest is None or closest <= options.flop_delay_ps:
        errors.append(f"the rising edges of {' and '.join(CLOCKS)} come within {closest} ps, so the flop delay "
                      f"of {options.flop_delay_ps} ps in Icarus can change what a crossing samples")
    if moving == 0:
        errors.append("no gate output toggles, so nothing was compared")
    if mismatches:
        errors.append(f"{len(mismatches)} gates differ")
    if unknown:
        errors.append(f"{len(unknown)} gates are unknown in Icarus")
    if errors:
        fail(f"{label} " + ", ".join(errors))
    print(f"activity: {label} every gate output rises exactly as often in both simulators")


def main():
    parser = argparse.ArgumentParser(description="Compare the gated clocks of Verilator and Icarus on one window.")
    commands = parser.add_subparsers(dest="command", required=True)
    plan = commands.add_parser("window")
    plan.add_argument("--window", required=True, choices=sorted(WINDOWS))
    plan.add_argument("--log", required=True)
    plan.add_argument("--period-ps", type=int, required=True)
    check = commands.add_parser("compare")
    check.add_argument("--window", required=True)
    check.add_argument("--gates", required=True)
    check.add_argument("--stimulus", required=True)
    check.add_argument("--verilator", required=True)
    check.add_argument("--verilator-scope", required=True)
    check.add_argument("--verilator-response", required=True)
    check.add_argument("--icarus", required=True)
    check.add_argument("--icarus-scope", required=True)
    check.add_argument("--icarus-response", required=True)
    check.add_argument("--from-ps", type=int, required=True)
    check.add_argument("--to-ps", type=int, required=True)
    check.add_argument("--period-ps", type=int, required=True)
    check.add_argument("--flop-delay-ps", type=int, required=True)
    check.add_argument("--report", required=True)
    options = parser.parse_args()
    if options.command == "window":
        window(options)
    else:
        compare(options)


if __name__ == "__main__":
    main()
