#!/usr/bin/env python3
#==============================================================================
# budget_lib.py : lane Liberty whose arcs are the port budgets
#==============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

#------------------------------------------------------------------------------
# Budget arcs
#------------------------------------------------------------------------------

# T, U and V are the period and the setup and hold uncertainty of the clock
# table in the sign-off configuration, and C is the clock arrival at the
# lane's clk pin. A budget [Bmin, Bmax] counts from the lane's mean register
# clock arrival C + L. The implementation Liberty holds only the bounds of L
# (min_clock_tree_path and max_clock_tree_path on clk, rising edge), so each
# arc takes the bound that keeps it at least as strict as the budget. With an
# ideal clock OpenSTA takes the same bounds back out of each arc, so the top
# then sees the budgets as they stand. Note that the views are written
# without the driving cell that the lane's constraints put on clk, so these
# bounds can sit below the insertion that the lane's sign-off sees behind it.
#
# Inputs. The lane's sign-off captures data that reaches the pin no earlier
# than C + L + Bmin and no later than C + L + Bmax, and it has already spent
# U and V on its own paths. The top checks A <= C + T - setup - U and
# A >= C + hold + V with the same U and V, so setup = T - Lmin - Bmax - U and
# hold = Lmax + Bmin - V hand back the uncertainty that it applies again.
#
# Outputs. The lane's sign-off delivers data no later than C + T + L - Bmax - U
# and no earlier than C + L - Bmin + V. Two rising_edge arcs carry
# T + Lmax - Bmax - U and Lmin - Bmin + V, so the longest and shortest paths
# through the cell are the latest and earliest data that the budget allows,
# and the top applies its own uncertainty once, at the register that
# captures. Cell derates at the top scale both arcs, which only adds margin.


def setup_arc(period, insertion, budget, uncertainty):
    return period - insertion["min"] - budget[1] - uncertainty["setup"]


def hold_arc(insertion, budget, uncertainty):
    return insertion["max"] + budget[0] - uncertainty["hold"]


def latest_output(period, insertion, budget, uncertainty):
    return period + insertion["max"] - budget[1] - uncertainty["setup"]


def earliest_output(insertion, budget, uncertainty):
    return insertion["min"] - budget[0] + uncertainty["hold"]


#------------------------------------------------------------------------------
# Liberty reader and writer
#------------------------------------------------------------------------------

class Group:
    def __init__(self, name, args):
        self.name, self.args, self.items = name, args, []

    def groups(self, name=None):
        return [item for item in self.items if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Simple) and item.name == name:
                return item.value
        return None

    def label(self):
        return self.args[0].strip('"') if self.args else ""


class Simple:
    def __init__(self, name, value):
        self.name, self.value = name, value


class Complex:
    def __init__(self, name, args):
        self.name, self.args = name, args


TOKEN = re.compile(r'''
    (?P<space>[ \t\r]+|\\\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens, line, fresh, position = [], 1, True, 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            sys.exit(f"budget_lib: {path}:{line}: unreadable text {text[position:position + 20]!r}")
        kind, value = match.lastgroup, match.group()
        line += value.count("\n")
        if kind == "newline":
            fresh = True
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line, fresh))
            fresh = False
        position = match.end()
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path.read_text(), path)
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        sys.exit(f"budget_lib: {self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None, 0, True)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            self.fail(f"expected {value or 'more text'}, found {token[1]!r}")
        self.index += 1
        return token

    def arguments(self):
        self.take("(")
        args, current = [], []
        while self.peek()[1] != ")":
            kind, value, _, _ = self.take()
            if value == ",":
                args.append(" ".join(current))
                current = []
            else:
                current.append(value)
        self.take(")")
        if current or args:
            args.append(" ".join(current))
        return args

    def statement(self):
        kind, name, _, _ = self.take()
        if kind not in ("word", "string"):
            self.fail(f"expected a name, found {name!r}")
        following = self.peek()
        if following[1] == ":":
            self.take(":")
            words = []
            while self.peek()[1] not in (";", "}", None) and not (words and self.peek()[3]):
                words.append(self.take()[1])
            if not words:
                self.fail(f"attribute {name} has no value")
            if self.peek()[1] == ";":
                self.take(";")
            return Simple(name, " ".join(words))
        if following[1] == "(":
            args = self.arguments()
            if self.peek()[1] == "{":
                return self.body(Group(name, args))
            if self.peek()[1] == ";":
                self.take(";")
                return Complex(name, args)
            if self.peek()[3] or self.peek()[1] == "}":
                return Complex(name, args)
        self.fail(f"unparsed statement at {name!r}")

    def body(self, group):
        self.take("{")
        while self.peek()[1] != "}":
            if self.peek()[0] is None:
                self.fail(f"group {group.name} is not closed")
            group.items.append(self.statement())
        self.take("}")
        return group

    def library(self):
        library = self.statement()
        if not isinstance(library, Group) or library.name != "library":
            self.fail("the file does not start with a library group")
        if self.peek()[0] is not None:
            self.fail(f"text after the library group: {self.peek()[1]!r}")
        return library


def write(item, out, depth=0):
    indent = "  " * depth
    if isinstance(item, Group):
        out.append(f"{indent}{item.name} ({', '.join(item.args)}) {{")
        for child in item.items:
            write(child, out, depth + 1)
        out.append(f"{indent}}}")
    elif isinstance(item, Complex):
        out.append(f"{indent}{item.name} ({', '.join(item.args)});")
    else:
        out.append(f"{indent}{item.name} : {item.value};")


def numbers(text):
    return [float(value) for value in text.strip('"').replace(",", " ").split()]


def table_values(group, path, where):
    values = [item for item in group.items if isinstance(item, Complex) and item.name == "values"]
    if len(values) != 1:
        sys.exit(f"budget_lib: {path}: {where} {group.name} has no single values()")
    return [number for row in values[0].args for number in numbers(row)]


#------------------------------------------------------------------------------
# Sign-off configuration
#------------------------------------------------------------------------------

def load_config(path):
    with path.open("rb") as source:
        config = tomllib.load(source)
    tables = {"port": [], "clock": []}
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, entries in load_config(Path(include)).items():
            tables[key] += entries
    for key in tables:
        tables[key] += config.get("timing", {}).get(key, [])
    return tables


def matches(entry, names, mode):
    patterns = entry.get("name", ["*"])
    patterns = [patterns] if isinstance(patterns, str) else patterns
    if mode not in entry.get("modes", [mode]):
        return False
    return any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in patterns)


def first_entry(entries, names, mode, keys):
    for entry in entries:
        if matches(entry, names, mode) and any(key in entry for key in keys):
            return entry
    return None


# A port that no table names gets the default budget of the lane's
# constraints, 40% of the period, and never keeps its implementation arcs.
def port_budget(entries, names, direction, mode, period):
    entry = first_entry(entries, names, mode, (f"{direction}_ns", f"{direction}_pct"))
    if entry is None:
        return [0.0, 0.4 * period], "no table, the constraints' default of 40% of the period"
    if f"{direction}_ns" in entry:
        budget = [float(value) for value in entry[f"{direction}_ns"]]
    else:
        budget = [float(value) * period / 100.0 for value in entry[f"{direction}_pct"]]
    return budget, "table " + ", ".join(entry["name"])


#------------------------------------------------------------------------------
# Pin rewriting
#------------------------------------------------------------------------------

def scalar(name, value):
    table = Group(name, ["scalar"])
    table.items.append(Complex("values", [f'"{value:.5f}"']))
    return table


def interpolate(index, values, load):
    if len(index) != len(values) or len(index) < 2:
        return None
    for position in range(1, len(index)):
        if load <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)
    return None


def transition_at(table, templates, load, path, where):
    if table.label() == "scalar":
        return table_values(table, path, where)[0]
    template = templates.get(table.label())
    index = [item for item in table.items if isinstance(item, Complex) and item.name == "index_1"]
    index = numbers(index[0].args[0]) if index else (template or {}).get("index_1")
    if template is None or template["variables"] != ["total_output_net_capacitance"] or index is None:
        sys.exit(f"budget_lib: {path}: {where} {table.name} is not a table of output load alone")
    value = interpolate(index, table_values(table, path, where), load)
    if value is None:
        sys.exit(f"budget_lib: {path}: {where} {table.name} has an index that does not fit its values")
    return value


def constraint_arc(arc, value):
    budget = Group("timing", [])
    for item in arc.items:
        if isinstance(item, Simple):
            budget.items.append(item)
        elif isinstance(item, Group) and item.name in ("rise_constraint", "fall_constraint"):
            budget.items.append(scalar(item.name, value))
    return budget


# OpenSTA folds timing groups that match in pins, type and condition into
# one arc, so each of the two output arcs carries its own sdf_cond label to
# keep the earliest one. The label has no use beyond SDF annotation.
def delay_arc(arc, value, transitions, label):
    budget = Group("timing", [])
    for item in arc.items:
        if isinstance(item, Simple) and item.name != "sdf_cond":
            budget.items.append(item)
    budget.items.append(Simple("sdf_cond", f'"{label}"'))
    for item in arc.groups():
        if item.name in ("cell_rise", "cell_fall"):
            budget.items.append(scalar(item.name, value))
        elif item.name in transitions:
            budget.items.append(scalar(item.name, transitions[item.name]))
    return budget


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="Write a Liberty of the lane whose arcs are its port budgets.")
parser.add_argument("config", type=Path, help="sign-off configuration, such as signoff/cfg_lane.toml")
parser.add_argument("implementation", type=Path, help="implementation Liberty of one corner")
parser.add_argument("output", type=Path, help="budget Liberty to write")
parser.add_argument("--mode", default="func", help="mode whose budgets are written")
arguments = parser.parse_args()

implementation = arguments.implementation
if not implementation.is_file():
    sys.exit(f"budget_lib: {implementation} is missing")
tables = load_config(arguments.config)
library = Reader(implementation).library()

# Units
if library.attribute("time_unit") != '"1ns"':
    sys.exit(f"budget_lib: {implementation}: time_unit is {library.attribute('time_unit')}, not 1ns")
units = [item.args for item in library.items if isinstance(item, Complex) and item.name == "capacitive_load_unit"]
if units != [["1", "pF"]]:
    sys.exit(f"budget_lib: {implementation}: capacitive_load_unit is not 1 pF")

templates = {}
for template in library.groups("lu_table_template"):
    variables = [template.attribute(f"variable_{n}") for n in (1, 2, 3) if template.attribute(f"variable_{n}")]
    index = [item for item in template.items if isinstance(item, Complex) and item.name == "index_1"]
    templates[template.label()] = {"variables": variables, "index_1": numbers(index[0].args[0]) if index else None}

cells = library.groups("cell")
if len(cells) != 1:
    sys.exit(f"budget_lib: {implementation} holds {len(cells)} cells, not one")
cell = cells[0]

pins = []
for item in cell.groups():
    if item.name == "pin":
        pins.append(item)
    elif item.name == "bus":
        if item.groups("timing"):
            sys.exit(f"budget_lib: {implementation}: bus {item.label()} has timing arcs of its own")
        pins += item.groups("pin")
    elif item.name not in ("pg_pin", "leakage_power"):
        sys.exit(f"budget_lib: {implementation}: cell {cell.label()} holds a {item.name} group")

# Clock insertion
clocks = [pin for pin in pins if pin.attribute("clock") == "true"]
if len(clocks) != 1:
    sys.exit(f"budget_lib: {implementation}: {len(clocks)} clock pins, not one")
clock = clocks[0]
insertion = {}
for arc in clock.groups("timing"):
    kind = arc.attribute("timing_type")
    side = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}.get(kind)
    if side is None:
        sys.exit(f"budget_lib: {implementation}: clock pin {clock.label()} has a {kind} arc, not a clock tree path")
    rise = arc.groups("cell_rise")
    if len(rise) != 1:
        sys.exit(f"budget_lib: {implementation}: the {kind} arc of {clock.label()} has no single cell_rise")
    insertion[side] = table_values(rise[0], implementation, f"{clock.label()} {kind}")[0]
if sorted(insertion) != ["max", "min"]:
    sys.exit(f"budget_lib: {implementation}: clock pin {clock.label()} lacks min_clock_tree_path or max_clock_tree_path")

# Period and uncertainty of the clock in the mode
entry = first_entry(tables["clock"], [clock.label()], arguments.mode, ("period_ns",))
if entry is None or "uncertainty_ns" not in entry:
    sys.exit(f"budget_lib: {arguments.config} has no period and uncertainty for {clock.label()} in mode {arguments.mode}")
period = float(entry["period_ns"])
uncertainty = {"hold": float(entry["uncertainty_ns"][0]), "setup": float(entry["uncertainty_ns"][1])}

print(f"budget_lib: {implementation.name} clock {clock.label()} insertion min {insertion['min']:.3f} "
      f"max {insertion['max']:.3f} ns, period {period:.3f} ns, uncertainty setup {uncertainty['setup']:.3f} "
      f"hold {uncertainty['hold']:.3f} ns, mode {arguments.mode}")

# Budget arcs per pin
groups, untimed = {}, []
for pin in pins:
    if pin is clock:
        continue
    name = pin.label()
    arcs = pin.groups("timing")
    if not arcs:
        untimed.append(name)
        continue
    direction = pin.attribute("direction")
    if direction not in ("input", "output"):
        sys.exit(f"budget_lib: {implementation}: pin {name} has timing arcs and direction {direction}")
    bus_name = name.split("[")[0]
    budget, source = port_budget(tables["port"], [name, bus_name], direction, arguments.mode, period)
    load_entry = first_entry(tables["port"], [name, bus_name], arguments.mode, ("load_ff",))
    load = float(load_entry["load_ff"]) / 1000.0 if load_entry else 0.0

    rewritten = []
    for arc in arcs:
        kind, related = arc.attribute("timing_type"), arc.attribute("related_pin")
        if related != f'"{clock.label()}"':
            sys.exit(f"budget_lib: {implementation}: pin {name} has an arc from {related}, not from the clock")
        if direction == "input" and kind == "setup_rising":
            value = setup_arc(period, insertion, budget, uncertainty)
            rewritten.append(constraint_arc(arc, value))
        elif direction == "input" and kind == "hold_rising":
            value = hold_arc(insertion, budget, uncertainty)
            rewritten.append(constraint_arc(arc, value))
        elif direction == "output" and kind == "rising_edge":
            transitions = {}
            for table in arc.groups():
                if table.name in ("rise_transition", "fall_transition"):
                    transitions[table.name] = transition_at(table, templates, load, implementation, name)
            latest = latest_output(period, insertion, budget, uncertainty)
            earliest = earliest_output(insertion, budget, uncertainty)
            if latest < earliest:
                sys.exit(f"budget_lib: pin {name}: budget {budget} leaves no output window ({earliest:.3f} to {latest:.3f} ns)")
            rewritten.append(delay_arc(arc, latest, transitions, "budget_latest"))
            rewritten.append(delay_arc(arc, earliest, transitions, "budget_earliest"))
        else:
            sys.exit(f"budget_lib: {implementation}: pin {name} has a {kind} arc, which a budget does not express")
    if direction == "input":
        window = setup_arc(period, insertion, budget, uncertainty) + hold_arc(insertion, budget, uncertainty)
        if window <= 0.0:
            sys.exit(f"budget_lib: pin {name}: budget {budget} leaves no input window")
    pin.items = [item for item in pin.items if not (isinstance(item, Group) and item.name == "timing")] + rewritten

    key = (direction, source, tuple(budget))
    groups.setdefault(key, []).append(name)

# Summary per budget
for (direction, source, budget), names in sorted(groups.items()):
    if direction == "input":
        arcs = (f"setup {setup_arc(period, insertion, budget, uncertainty):.3f} "
                f"hold {hold_arc(insertion, budget, uncertainty):.3f}")
    else:
        arcs = (f"clock to output max {latest_output(period, insertion, budget, uncertainty):.3f} "
                f"min {earliest_output(insertion, budget, uncertainty):.3f}")
    print(f"budget_lib: {len(names):3d} {direction:6s} pins [{budget[0]:.3f}, {budget[1]:.3f}] ns ({source}): {arcs} ns")
if untimed:
    print(f"budget_lib: no arcs in the implementation, none written: {' '.join(untimed)}")

# Library header
corner = library.label().removeprefix(f"{cell.label()}_")
library.args = [f"{cell.label()}_budget_{corner}"]
note = (f'"Port budgets of mode {arguments.mode} from {arguments.config}, written by flow/common/budget_lib.py '
        f'over {implementation.name}; clock insertion min {insertion["min"]:.5f} max {insertion["max"]:.5f} ns '
        f'from its clk clock tree paths"')
library.items = [Simple("comment", note) if isinstance(item, Simple) and item.name == "comment" else item
                 for item in library.items]
if library.attribute("comment") != note:
    library.items.insert(0, Simple("comment", note))

out = []
write(library, out)
arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n".join(out) + "\n")
print(f"budget_lib: wrote {arguments.output}")
