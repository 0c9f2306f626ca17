#==============================================================================
# margin_correlation.py : extracted against estimated load and slew
#==============================================================================

import bisect
import math
import sys

estimate_file, extraction_file, report_file = sys.argv[1:4]
repair_files = sys.argv[4:]

MARGINS = [0, 5, 10, 15, 20, 25, 30, 35]
LONG_UM = 100.0
NEAR_LIMIT = 0.5

#------------------------------------------------------------------------------
# Data
#------------------------------------------------------------------------------

def read_nets(path, kind):
    nets = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "source " + kind:
        sys.exit(f"margin_correlation: {path} is not a {kind} dump")
    first = 1
    if kind == "repair":
        if len(lines) < 2 or not lines[1].startswith("repair "):
            sys.exit(f"margin_correlation: {path} has no repair line")
        nets[""] = lines[1]
        first = 2
    for number, line in enumerate(lines[first:], first + 1):
        words = line.split()
        if len(words) != 9 or words[0] != "net":
            sys.exit(f"margin_correlation: {path}:{number}: unparsed line: {line}")
        name, driver = words[1], words[2]
        cap_limit, cap, slew, slew_ratio = (float(word) for word in words[3:7])
        nets[name] = {
            "driver": driver, "cap_limit": cap_limit, "cap": cap, "slew": slew,
            "slew_ratio": slew_ratio, "cap_ratio": cap / cap_limit if cap_limit > 0 else 0.0,
            "pins": int(words[7]), "length": float(words[8]),
        }
    if not nets:
        sys.exit(f"margin_correlation: {path} holds no net")
    return nets

estimate = read_nets(estimate_file, "estimate")
extraction = read_nets(extraction_file, "extraction")
common = sorted(set(estimate) & set(extraction))
unmeasured = [name for name in common if extraction[name]["length"] < 0 or estimate[name]["length"] < 0]
if unmeasured:
    sys.exit(f"margin_correlation: no routed length for {len(unmeasured)} nets, such as {unmeasured[:3]}")

def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]

out = open(report_file, "w")

def write(text=""):
    out.write(text + "\n")

write(f"Nets: {len(estimate)} estimated, {len(extraction)} extracted, {len(common)} in both")
write(f"Only estimated: {len(set(estimate) - set(extraction))}, only extracted: {len(set(extraction) - set(estimate))}")
drivers = sum(1 for name in common if estimate[name]["driver"] != extraction[name]["driver"])
if drivers:
    sys.exit(f"margin_correlation: {drivers} nets have another driver in the extraction")
write()

#------------------------------------------------------------------------------
# Ratio distribution
#------------------------------------------------------------------------------

classes = [
    ("all", common),
    (f"over {LONG_UM:.0f} um", [name for name in common if extraction[name]["length"] > LONG_UM]),
    (f"{LONG_UM:.0f} um or less", [name for name in common if extraction[name]["length"] <= LONG_UM]),
]
write(f"Extracted over estimated; nets classed by their length in route.odb; length is routed over global-route length")
write(f"{'quantity':<10} {'nets':<16} {'count':>6} {'median':>7} {'p90':>7} {'p95':>7} {'p99':>7} {'max':>7}  worst net")
for key, label in (("cap", "load"), ("slew", "slew"), ("length", "length")):
    for class_name, names in classes:
        ratios = [(extraction[name][key] / estimate[name][key], name) for name in names if estimate[name][key] > 0]
        values = [ratio for ratio, name in ratios]
        worst = max(ratios)
        write(f"{label:<10} {class_name:<16} {len(values):>6} {percentile(values, 0.5):>7.3f} {percentile(values, 0.9):>7.3f} "
              f"{percentile(values, 0.95):>7.3f} {percentile(values, 0.99):>7.3f} {worst[0]:>7.3f}  {worst[1]}")
write()

#------------------------------------------------------------------------------
# Limit crossings
#------------------------------------------------------------------------------

# A net is held within its limit by margin m when its estimate is at most
# limit / (1 + m), the form of the question, or limit * (1 - m), the form
# in which repair_design reads -slew_margin and -cap_margin.
def crossings(key, margin, form):
    bound = 1.0 / (1.0 + margin / 100.0) if form == "over" else 1.0 - margin / 100.0
    held = [name for name in common if estimate[name][key] <= bound]
    over = [name for name in held if extraction[name][key] > 1.0]
    return held, over

for key, label in (("cap_ratio", "load"), ("slew_ratio", "slew")):
    total = sum(1 for name in common if extraction[name][key] > 1.0)
    write(f"{label}: {total} nets over the limit in the extraction, "
          f"{sum(1 for name in common if estimate[name][key] > 1.0)} in the estimate")
    write(f"{'margin':>6} {'form':>10} {'held':>6} {'over':>5} {'share':>8} {'worst':>6}  worst net")
    for margin in MARGINS:
        for form in ("over", "minus"):
            held, over = crossings(key, margin, form)
            share = 100.0 * (len(held) - len(over)) / len(held) if held else 0.0
            worst = max(((extraction[name][key], name) for name in over), default=(0.0, "-"))
            name = "1/(1+m)" if form == "over" else "1-m"
            write(f"{margin:>5}% {name:>10} {len(held):>6} {len(over):>5} {share:>7.2f}% {worst[0]:>6.3f}  {worst[1]}")
    write()

#------------------------------------------------------------------------------
# Nets repaired to the margined limit
#------------------------------------------------------------------------------

# repair_design leaves a net at up to (1 - m) of its limit. Among the nets
# that the estimate already puts near a limit, the share whose ratio exceeds
# 1 / (1 - m) is the share of such nets that the extraction takes over it.
near = {
    "cap_ratio": [extraction[name]["cap"] / estimate[name]["cap"] for name in common
                  if estimate[name]["cap_ratio"] >= NEAR_LIMIT and estimate[name]["cap"] > 0],
    "slew_ratio": [extraction[name]["slew_ratio"] / estimate[name]["slew_ratio"] for name in common
                   if estimate[name]["slew_ratio"] >= NEAR_LIMIT],
}
write(f"Nets at {NEAR_LIMIT:.0%} of a limit or more in the estimate: {len(near['cap_ratio'])} on load, {len(near['slew_ratio'])} on slew")
for key, label in (("cap_ratio", "load"), ("slew_ratio", "slew")):
    values = near[key]
    write(f"{label} ratio: median {percentile(values, 0.5):.3f}, p90 {percentile(values, 0.9):.3f}, "
          f"p95 {percentile(values, 0.95):.3f}, p99 {percentile(values, 0.99):.3f}, max {max(values):.3f}")
write(f"{'margin':>6} {'ratio':>6} {'load over':>9} {'slew over':>9}")
for margin in MARGINS + [40]:
    bound = 1.0 / (1.0 - margin / 100.0)
    shares = [100.0 * sum(1 for ratio in near[key] if ratio > bound) / len(near[key]) for key in ("cap_ratio", "slew_ratio")]
    write(f"{margin:>5}% {bound:>6.3f} {shares[0]:>8.1f}% {shares[1]:>8.1f}%")
write()

# Each net of a repair trial is taken over its limit with the share of
# near-limit nets whose ratio exceeds limit / estimate. This is a forecast
# for nets that were never routed, not a count.
def forecast(nets, key):
    ratios = sorted(near[key])
    total = 0.0
    for net in nets:
        if net[key] > 0:
            total += (len(ratios) - bisect.bisect_right(ratios, 1.0 / net[key])) / len(ratios)
    return total

write("Forecast of nets over a limit once extracted, against the count where one exists")
write(f"{'database':<62} {'est >1':>6} {'est >1':>6} {'load':>6} {'slew':>6} {'count':>5} {'count':>5}")
write(f"{'':<62} {'load':>6} {'slew':>6} {'fcst':>6} {'fcst':>6} {'load':>5} {'slew':>5}")
trials = [("global_route.odb of the run", list(estimate.values()),
           [str(sum(1 for net in extraction.values() if net[key] > 1.0)) for key in ("cap_ratio", "slew_ratio")])]
for path in repair_files:
    trial = read_nets(path, "repair")
    trials.append((trial.pop("").removeprefix("repair "), list(trial.values()), ["-", "-"]))
for label, nets, counted in trials:
    over = [sum(1 for net in nets if net[key] > 1.0) for key in ("cap_ratio", "slew_ratio")]
    write(f"{label:<62} {over[0]:>6} {over[1]:>6} {forecast(nets, 'cap_ratio'):>6.1f} {forecast(nets, 'slew_ratio'):>6.1f} "
          f"{counted[0]:>5} {counted[1]:>5}")
write()

#------------------------------------------------------------------------------
# Nets over the limit once extracted
#------------------------------------------------------------------------------

write("Nets over a limit in the extraction (utilization = value / limit)")
write(f"{'net':<40} {'driver':<36} {'length':>7} {'load est':>8} {'load ext':>8} {'slew est':>8} {'slew ext':>8}")
for name in common:
    net_estimate, net_extraction = estimate[name], extraction[name]
    if net_extraction["cap_ratio"] > 1.0 or net_extraction["slew_ratio"] > 1.0:
        write(f"{name:<40} {net_extraction['driver']:<36} {net_extraction['length']:>7.1f} "
              f"{net_estimate['cap_ratio']:>8.3f} {net_extraction['cap_ratio']:>8.3f} "
              f"{net_estimate['slew_ratio']:>8.3f} {net_extraction['slew_ratio']:>8.3f}")
out.close()
print(open(report_file).read(), end="")
