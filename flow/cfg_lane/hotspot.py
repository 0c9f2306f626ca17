#==============================================================================
# hotspot.py : hot gcell demand, net classes and cell functions
#==============================================================================

import bisect
import re
import sys
from collections import Counter, defaultdict

data_file, guide_file, report_file = sys.argv[1:4]

LAYERS = ["met1", "met2", "met3", "met4"]
REPLICAS = ["u_rep0", "u_rep1", "u_rep2"]

# Bits 115 to 84 of the replica state hold rd_word, the read word of the
# input buffer.
RD_WORD = range(84, 116)

#------------------------------------------------------------------------------
# Database dump
#------------------------------------------------------------------------------

fields = {}
fences = {}
direction = {}
usage = {}
capacity = {}
cells = {}
nets = {}
net = None
for number, line in enumerate(open(data_file), 1):
    key, _, rest = line.rstrip("\n").partition(" ")
    words = rest.split()
    if key == "pin":
        nets[net]["pins"].append((words[0], words[1], words[2]))
    elif key == "cell":
        name, master, area, x, y, group = words
        cells[name] = {"master": master, "area": float(area), "x": float(x), "y": float(y), "group": group}
    elif key == "net":
        net = words[0]
        nets[net] = {"type": words[1], "pins": [], "ports": []}
    elif key == "port":
        nets[net]["ports"].append((words[0], words[1], float(words[2]), float(words[3])))
    elif key == "usage":
        layer, row = words[0], int(words[1])
        values = [float(value) for value in words[2:]]
        for column in range(len(values) // 2):
            usage[layer, column, row] = values[2 * column]
            capacity[layer, column, row] = values[2 * column + 1]
    elif key == "layer":
        direction[words[0]] = words[1]
    elif key == "fence":
        fences[words[0]] = [float(value) for value in words[1:]]
    elif key in ("database", "guides", "threshold", "dbu", "die", "gridx", "gridy"):
        fields[key] = rest
    else:
        sys.exit(f"hotspot.py: {data_file}:{number}: unknown line '{key}'")

for key in ("database", "threshold", "dbu", "gridx", "gridy"):
    if key not in fields:
        sys.exit(f"hotspot.py: {data_file} has no '{key}' line")
if set(direction) != set(LAYERS) or set(fences) != set(REPLICAS) or not cells or not nets:
    sys.exit(f"hotspot.py: {data_file} lacks layers, fences, cells or nets")

dbu = int(fields["dbu"])
threshold = float(fields["threshold"])
xs = [int(value) for value in fields["gridx"].split()]
ys = [int(value) for value in fields["gridy"].split()]
columns = len(xs) - 1
rows = len(ys) - 1


def fence_of(x, y):
    for name, (x0, y0, x1, y1) in fences.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "common"


for cell in cells.values():
    cell["fence"] = fence_of(cell["x"], cell["y"])

#------------------------------------------------------------------------------
# Hot gcells
#------------------------------------------------------------------------------

# A gcell's value is the router's usage over its capacity summed over the
# four layers, as in the congestion picture. The last column has no
# horizontal value and the last row no vertical one.
def counted(layer, column, row):
    if direction[layer] == "HORIZONTAL":
        return column < columns - 1
    return row < rows - 1


hot = defaultdict(list)
gcell_fence = {}
for row in range(rows):
    for column in range(columns):
        x = (xs[column] + xs[column + 1]) / 2 / dbu
        y = (ys[row] + ys[row + 1]) / 2 / dbu
        fence = fence_of(x, y)
        gcell_fence[column, row] = fence
        layers = [layer for layer in LAYERS if counted(layer, column, row)]
        used = sum(usage[layer, column, row] for layer in layers)
        total = sum(capacity[layer, column, row] for layer in layers)
        if fence in fences and total > 0 and 100.0 * used / total >= threshold and len(layers) == 4:
            hot[fence].append((column, row))
hot_set = {gcell: fence for fence in hot for gcell in hot[fence]}

#------------------------------------------------------------------------------
# Guides
#------------------------------------------------------------------------------

# A wire guide spans the gcells of one segment, and the router counts it on
# the edges between them, which the congestion data keep at the west or
# south gcell of each edge. A guide of one gcell is a via or pin access and
# uses no edge.
def index(lines, value):
    return min(max(bisect.bisect_right(lines, value) - 1, 0), len(lines) - 2)


demand = defaultdict(set)
guided = set()
name = None
for number, line in enumerate(open(guide_file), 1):
    words = line.split()
    if len(words) == 1 and words[0] not in "()":
        name = words[0]
        guided.add(name)
    elif len(words) == 5:
        layer = words[4]
        if layer not in direction:
            continue
        x0, y0, x1, y1 = (int(value) for value in words[:4])
        column0, column1 = index(xs, x0 + 1), index(xs, x1 - 1)
        row0, row1 = index(ys, y0 + 1), index(ys, y1 - 1)
        if direction[layer] == "HORIZONTAL":
            edges = [(column, row0) for column in range(column0, column1)]
        else:
            edges = [(column0, row) for row in range(row0, row1)]
        for gcell in edges:
            if gcell in hot_set:
                demand[layer, gcell].add(name)
    elif words not in (["("], [")"]):
        sys.exit(f"hotspot.py: {guide_file}:{number}: unknown line")
missing = [name for name, entry in nets.items() if name not in guided and len(entry["pins"]) + len(entry["ports"]) > 1]

#------------------------------------------------------------------------------
# Net classes
#------------------------------------------------------------------------------

CLOCK_MASTER = re.compile(r"clkbuf|clkinv|dlclkp|clkdlybuf")


def driver_of(entry):
    for inst, _, io in entry["pins"]:
        if io == "OUTPUT":
            return cells[inst]
    return None


def net_class(name, fence):
    entry = nets[name]
    driver = driver_of(entry)
    places = {cells[inst]["fence"] for inst, _, _ in entry["pins"]}
    if entry["type"] == "CLOCK" or (driver and CLOCK_MASTER.search(driver["master"])):
        kind = "clock"
    elif entry["ports"] or "common" in places:
        kind = "port or common band"
    elif places == {fence}:
        kind = "own replica only"
    elif driver and driver["fence"] != fence and fence in places:
        kind = "peer from " + driver["fence"] + (", on to the third" if len(places) == 3 else ", ends here")
    elif driver and driver["fence"] == fence:
        kind = "peer to " + ("both others" if len(places) == 3 else "one other")
    elif len(places) == 1:
        kind = "one other replica only"
    else:
        outer = {driver["fence"]} if driver else set()
        kind = "peer between the other two" if len(places) == 2 and outer else "other"
    return ("own pin" if fence in places else "passing") + ", " + kind


#------------------------------------------------------------------------------
# Cell functions
#------------------------------------------------------------------------------

REPAIR_NAME = re.compile(r"(^|/|_)(wire|load_slew|max_length|rebuffer|split|hold|clone|input|output)\d+$")
PORT_BRANCH = re.compile(r"_in_(u_rep\d|common)$")


def register_kind(name):
    base = name.split("/", 1)[-1].replace("\\", "")
    match = re.match(r"(state|export_state)\[(\d+)\]", base)
    if match and match.group(1) == "state" and int(match.group(2)) in RD_WORD:
        return "state rd_word"
    if match:
        return "state"
    if base.startswith("buffer["):
        return "buffer"
    if base.startswith("differ"):
        return "differ"
    if base.startswith(("inj_", "rb_valid_q")):
        return "captured inputs"
    return "other register"


def is_register(master):
    return bool(re.search(r"__(s?df|edf|dl[x]?[rt]|dlclkp|sdlclkp)", master))


drivers = {}
loads = defaultdict(list)
for name, entry in nets.items():
    source = None
    for inst, pin, io in entry["pins"]:
        if io == "OUTPUT":
            source = inst
    for inst, pin, io in entry["pins"]:
        if io == "INPUT" and source:
            loads[source].append((inst, pin))
            drivers.setdefault(inst, {})[pin] = source

# A clock gate takes the kind of the flops behind it.
gate_kind = {}
for name, cell in cells.items():
    if "dlclkp" not in cell["master"]:
        continue
    kinds = Counter()
    stack, seen = [name], {name}
    while stack:
        for inst, pin in loads[stack.pop()]:
            if inst in seen:
                continue
            seen.add(inst)
            if pin == "CLK" and is_register(cells[inst]["master"]):
                kinds[register_kind(inst)] += 1
            elif CLOCK_MASTER.search(cells[inst]["master"]):
                stack.append(inst)
    gate_kind[name] = kinds.most_common(1)[0][0] if kinds else "other register"


def kind_of(name):
    return gate_kind.get(name) or register_kind(name)


# Cones stop at registers and leave out the scan and clock pins.
feeds = defaultdict(set)
fed_by = defaultdict(set)
for name, cell in cells.items():
    if not is_register(cell["master"]):
        continue
    kind = kind_of(name)
    stack = [source for pin, source in drivers.get(name, {}).items() if pin not in ("SCD", "SCE", "CLK")]
    while stack:
        inst = stack.pop()
        if kind in feeds[inst] or is_register(cells[inst]["master"]):
            continue
        feeds[inst].add(kind)
        stack.extend(drivers.get(inst, {}).values())
    stack = [inst for inst, pin in loads[name] if pin not in ("SCD", "SCE", "CLK")]
    while stack:
        inst = stack.pop()
        if kind in fed_by[inst] or is_register(cells[inst]["master"]):
            continue
        fed_by[inst].add(kind)
        stack.extend(inst_load for inst_load, pin in loads[inst])


def function(name):
    cell = cells[name]
    master = cell["master"]
    if "tapvpwrvgnd" in master or "__fill" in master:
        return None
    if is_register(master):
        kind = kind_of(name)
        return ("clock gate, " if "dlclkp" in master else "register, ") + kind
    if "maj3" in master:
        return "voter (maj3)"
    if CLOCK_MASTER.search(master) or name.startswith("clk"):
        return "clock tree"
    if "conb" in master:
        return "tie"
    if PORT_BRANCH.search(name):
        return "port branch buffer"
    if REPAIR_NAME.search(name):
        return "repair buffer or clone"
    if "buffer" in fed_by[name] and "state rd_word" in feeds[name]:
        return "input buffer read mux"
    if "buffer" in feeds[name]:
        return "input buffer write"
    if "differ" in feeds[name]:
        return "differ XOR tree"
    if "state" in feeds[name] or "state rd_word" in feeds[name]:
        return "next-state logic"
    return "other logic"


#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

out = open(report_file, "w")


def table(title, header, lines):
    widths = [max(len(str(row[index])) for row in [header] + lines) for index in range(len(header))]
    out.write(f"\n{title}\n\n")
    for row in [header] + lines:
        out.write("  ".join(str(value).rjust(width) if position else str(value).ljust(width)
                            for position, (value, width) in enumerate(zip(row, widths))).rstrip() + "\n")


def box(points):
    if not points:
        return "-", "-"
    x = [point[0] for point in points]
    y = [point[1] for point in points]
    return (f"{min(x):.1f} {min(y):.1f} {max(x):.1f} {max(y):.1f}",
            f"{sum(x) / len(x):.1f} {sum(y) / len(y):.1f}")


out.write(f"hotspot: {fields['database']}\n")
out.write(f"hotspot: guides {fields['guides']}\n")
out.write(f"hotspot: gcells {columns} x {rows}, pitch {(xs[1] - xs[0]) / dbu:.2f} um, hot at {threshold:.0f}% "
          f"of the capacity summed over {'-'.join([LAYERS[0], LAYERS[-1]])}\n")
out.write(f"hotspot: {len(missing)} nets of two or more pins without a guide\n")
for fence in REPLICAS:
    spots = hot[fence]
    if not spots:
        out.write(f"hotspot: {fence} has no gcell at {threshold:.0f}% or more\n")
        continue
    x0 = min(xs[column] for column, _ in spots) / dbu
    x1 = max(xs[column + 1] for column, _ in spots) / dbu
    y0 = min(ys[row] for _, row in spots) / dbu
    y1 = max(ys[row + 1] for _, row in spots) / dbu
    out.write(f"hotspot: {fence} {len(spots)} hot gcells within x {x0:.1f} to {x1:.1f} um, y {y0:.1f} to {y1:.1f} um\n")

for fence in REPLICAS:
    spots = hot[fence]
    if not spots:
        continue

    # Demand by layer and class
    classes = defaultdict(Counter)
    nets_by_class = defaultdict(set)
    for layer in LAYERS:
        for gcell in spots:
            for name in demand[layer, gcell]:
                label = net_class(name, fence)
                classes[label][layer] += 1
                nets_by_class[label].add(name)
    lines = []
    for label in sorted(classes):
        counts = classes[label]
        lines.append([label, len(nets_by_class[label])] + [counts[layer] for layer in LAYERS]
                     + [sum(counts.values())])
    wired = Counter()
    for layer in LAYERS:
        wired[layer] = sum(len(demand[layer, gcell]) for gcell in spots)
    used = {layer: sum(usage[layer, gcell[0], gcell[1]] for gcell in spots) for layer in LAYERS}
    cap = {layer: sum(capacity[layer, gcell[0], gcell[1]] for gcell in spots) for layer in LAYERS}
    lines.append(["all nets (guides)", sum(len(value) for value in nets_by_class.values())]
                 + [wired[layer] for layer in LAYERS] + [sum(wired.values())])
    lines.append(["router usage", ""] + [f"{used[layer]:.0f}" for layer in LAYERS] + [f"{sum(used.values()):.0f}"])
    lines.append(["usage less guides (blockage, adjustment)", ""]
                 + [f"{used[layer] - wired[layer]:.0f}" for layer in LAYERS]
                 + [f"{sum(used.values()) - sum(wired.values()):.0f}"])
    lines.append(["capacity", ""] + [f"{cap[layer]:.0f}" for layer in LAYERS] + [f"{sum(cap.values()):.0f}"])
    lines.append(["usage / capacity %", ""] + [f"{100 * used[layer] / cap[layer]:.1f}" for layer in LAYERS]
                 + [f"{100 * sum(used.values()) / sum(cap.values()):.1f}"])
    lines.append(["capacity per gcell", ""] + [f"{cap[layer] / len(spots):.1f}" for layer in LAYERS] + [""])
    table(f"{fence}: demand in its {len(spots)} hot gcells, in track-gcells (edges used) by layer and net class",
          ["class", "nets"] + LAYERS + ["all"], lines)

    # Cells by function
    totals = defaultdict(lambda: [0, 0.0])
    inside = defaultdict(lambda: [0, 0.0])
    spot_set = set(spots)
    for name, cell in cells.items():
        if cell["fence"] != fence:
            continue
        label = function(name)
        if label is None:
            continue
        totals[label][0] += 1
        totals[label][1] += cell["area"]
        column = index(xs, int(cell["x"] * dbu))
        row = index(ys, int(cell["y"] * dbu))
        if (column, row) in spot_set:
            inside[label][0] += 1
            inside[label][1] += cell["area"]
    hot_area = sum(xs[column + 1] - xs[column] for column, _ in spots) * (ys[1] - ys[0]) / dbu / dbu
    lines = []
    for label in sorted(totals, key=lambda key: -inside[key][1]):
        count, area = inside[label]
        lines.append([label, count, f"{area:.0f}", totals[label][0], f"{totals[label][1]:.0f}",
                      f"{100 * area / totals[label][1]:.1f}" if totals[label][1] else "-"])
    lines.append(["all", sum(value[0] for value in inside.values()), f"{sum(value[1] for value in inside.values()):.0f}",
                  sum(value[0] for value in totals.values()), f"{sum(value[1] for value in totals.values()):.0f}",
                  f"{100 * sum(value[1] for value in inside.values()) / sum(value[1] for value in totals.values()):.1f}"])
    table(f"{fence}: cells by function in its hot gcells ({hot_area:.0f} um2 of gcells) against the whole fence",
          ["function", "hot cells", "hot um2", "fence cells", "fence um2", "hot % of area"], lines)

# Usage by band of the stripe
lines = []
for fence in REPLICAS:
    for west in range(0, 700, 100):
        spots = [gcell for gcell, place in gcell_fence.items()
                 if place == fence and west <= xs[gcell[0]] / dbu < west + 100 and gcell[0] < columns - 1]
        if not spots:
            continue
        percents = []
        for layer in LAYERS:
            used = sum(usage[layer, column, row] for column, row in spots)
            total = sum(capacity[layer, column, row] for column, row in spots)
            percents.append(f"{100 * used / total:.1f}" if total else "-")
        lines.append([fence, f"{west}-{west + 100}", len(spots), sum(gcell in hot_set for gcell in spots)] + percents)
table("Router usage over capacity in % by layer, in bands of 100 um along each stripe",
      ["fence", "x (um)", "gcells", "hot"] + LAYERS, lines)

# Input buffer location
lines = []
for fence in REPLICAS:
    flops = [(cell["x"], cell["y"]) for name, cell in cells.items()
             if cell["fence"] == fence and is_register(cell["master"]) and register_kind(name) == "buffer"]
    muxes = [(cell["x"], cell["y"]) for name, cell in cells.items()
             if cell["fence"] == fence and function(name) == "input buffer read mux"]
    writes = [(cell["x"], cell["y"]) for name, cell in cells.items()
              if cell["fence"] == fence and function(name) in ("input buffer write", "clock gate, buffer")]
    branches = [(cell["x"], cell["y"]) for name, cell in cells.items()
                if re.match(rf"in_data_\d+_in_{fence}$", name)]
    for label, points in (("buffer flops", flops), ("read mux", muxes), ("write decode and gates", writes),
                          ("in_data branch buffers", branches)):
        extent, centre = box(points)
        lines.append([fence, label, len(points), extent, centre])
ports = [(port[2], port[3]) for entry in nets.values() for port in entry["ports"]
         if re.match(r"in_data\[\d+\]$|in_valid$", port[0])]
extent, centre = box(ports)
lines.append(["lane", "in_data and in_valid pins", len(ports), extent, centre])
table("Input buffer of each replica: cells, extent (x0 y0 x1 y1) and centroid in um",
      ["fence", "cells", "count", "extent", "centroid"], lines)
out.close()
print(f"hotspot.py: {report_file}")
