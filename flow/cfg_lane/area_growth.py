#==============================================================================
# area_growth.py : cell area added by each stage, by kind and fence
#==============================================================================

import re
import sys
from collections import defaultdict

data_file, report_file = sys.argv[1:3]

FENCES = ["u_rep0", "u_rep1", "u_rep2", "common"]
STEPS = {
    "placed": "placement",
    "cts": "clock tree stage",
    "global_route": "global route",
    "route": "detailed route",
    "eco_round1": "ECO round 1",
    "eco": "ECO round 2",
    "final": "finish",
}

#------------------------------------------------------------------------------
# Stage databases
#------------------------------------------------------------------------------

stages = []
cells = {}
for number, line in enumerate(open(data_file), 1):
    words = line.split()
    if words[0] == "stage":
        stages.append((words[1], words[2]))
        cells[words[1]] = {}
    elif words[0] == "cell" and len(words) == 5 and stages:
        cells[stages[-1][0]][words[1]] = (words[2], float(words[3]), words[4])
    else:
        sys.exit(f"area_growth.py: {data_file}:{number}: unknown line")
if [stage for stage, _ in stages][1:] != list(STEPS):
    sys.exit(f"area_growth.py: {data_file} does not hold the stages {', '.join(['floorplan'] + list(STEPS))}")


def kept(master):
    return not re.search(r"tapvpwrvgnd|__fill_|__decap_", master)


# OpenROAD names its new cells by purpose, and the flow names the branch and
# clock cells. Cells that repair put in a replica's group are renamed
# u_repN_NAME, so only the last part of a name is read.
def kind(name, master):
    base = re.sub(r"^u_rep\d_", "", name.rsplit("/", 1)[-1])
    if "conb" in master:
        return "tie"
    if base.startswith("clk_balance_"):
        return "clock balance cells"
    if re.match(r"(u_rep\d/)?(clk_root_|clkbuf_|clknet)", name):
        return "clock tree"
    if re.search(r"_in_(u_rep\d|common)$", base):
        return "port branch buffer"
    match = re.match(r"(input|output|wire|load_slew|max_length|max_cap|rebuffer|split|clone|hold|fanout|gain)\d+$", base)
    if match:
        return {"wire": "design repair (wire, load_slew, max_length)", "load_slew": "design repair (wire, load_slew, max_length)",
                "max_length": "design repair (wire, load_slew, max_length)",
                "max_cap": "design repair (wire, load_slew, max_length)", "fanout": "design repair (wire, load_slew, max_length)",
                "rebuffer": "setup repair (rebuffer, split, clone)", "split": "setup repair (rebuffer, split, clone)",
                "clone": "setup repair (rebuffer, split, clone)", "gain": "setup repair (rebuffer, split, clone)",
                "input": "port buffer", "output": "port buffer", "hold": "hold repair"}[match.group(1)]
    return "other new cell"


#------------------------------------------------------------------------------
# Growth by step
#------------------------------------------------------------------------------

growth = defaultdict(lambda: defaultdict(float))
counts = defaultdict(lambda: defaultdict(int))
totals = {}
for stage, _ in stages:
    totals[stage] = sum(area for master, area, _ in cells[stage].values() if kept(master))
for (before, _), (after, _) in zip(stages, stages[1:]):
    step = STEPS[after]
    old, new = cells[before], cells[after]
    for name, (master, area, fence) in new.items():
        if not kept(master):
            continue
        if name not in old:
            key = (step, kind(name, master))
            growth[key][fence] += area
            counts[key][fence] += 1
        elif old[name][0] != master:
            key = (step, "resized cells (area change)")
            growth[key][fence] += area - old[name][1]
            counts[key][fence] += 1
    for name, (master, area, fence) in old.items():
        if name not in new and kept(master):
            key = (step, "removed cells")
            growth[key][fence] -= area
            counts[key][fence] += 1

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

out = open(report_file, "w")
for stage, path in stages:
    out.write(f"area_growth: {stage:<13} {path}: {sum(kept(value[0]) for value in cells[stage].values())} cells, "
              f"{totals[stage]:.1f} um2 (taps and fill left out)\n")

header = ["step", "kind"] + [f"{fence} um2" for fence in FENCES] + ["cells", "all um2"]
lines = []
for step in STEPS.values():
    keys = sorted(key for key in growth if key[0] == step)
    for key in keys:
        lines.append([step, key[1]] + [f"{growth[key][fence]:.1f}" for fence in FENCES]
                     + [sum(counts[key].values()), f"{sum(growth[key].values()):.1f}"])
    step_sum = {fence: sum(growth[key][fence] for key in keys) for fence in FENCES}
    lines.append([step, "all"] + [f"{step_sum[fence]:.1f}" for fence in FENCES] + ["", f"{sum(step_sum.values()):.1f}"])
grand = {fence: sum(value[fence] for value in growth.values()) for fence in FENCES}
lines.append(["floorplan to final", "all"] + [f"{grand[fence]:.1f}" for fence in FENCES]
             + ["", f"{sum(grand.values()):.1f}"])

widths = [max(len(str(row[index])) for row in [header] + lines) for index in range(len(header))]
out.write("\nCell area added by each step, by kind and by the fence (group) of the cell\n\n")
for row in [header] + lines:
    out.write("  ".join(str(value).ljust(width) if position < 2 else str(value).rjust(width)
                        for position, (value, width) in enumerate(zip(row, widths))).rstrip() + "\n")

check = totals[stages[-1][0]] - totals[stages[0][0]]
out.write(f"\narea_growth: {check:.1f} um2 from {stages[0][0]} to {stages[-1][0]}, "
          f"{sum(grand.values()):.1f} um2 in the table\n")
out.close()
print(f"area_growth.py: {report_file}")
