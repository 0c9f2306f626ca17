#!/usr/bin/env bash
#==============================================================================
# run.sh : scan shift on a top netlist with broken chains
#==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

top_database=${1:-build/upland_cfg/final.odb}
lane_database=${2:-build/cfg_lane/final.odb}
out=${3:-build/scan_top/bad}
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "scan_shift_top_bad: FAIL $*"
  exit 1
}

for database in "$top_database" "$lane_database"; do
  [ -f "$database" ] || fail "$database is missing"
done
for level in upland_cfg cfg_lane; do
  database=$top_database
  if [ $level = cfg_lane ]; then
    database=$lane_database
  fi
  NETLIST_DB=$database NETLIST_OUT=$out/$level.v \
    openroad -threads 2 -no_init -exit scripts/lookup_bound/write_netlist.tcl > "$out/netlist_$level.log" 2>&1 \
    || { tail -20 "$out/netlist_$level.log"; fail "openroad could not write the netlist of $database"; }
done
python3 tests/cases/scan_shift_top_bad/break_chains.py "$out/upland_cfg.v" "$out/upland_cfg_broken.v" \
  || fail "the netlist could not be broken"

if scripts/scan_shift_top.sh --out "$out/run" --top-netlist "$out/upland_cfg_broken.v" \
    --lane-netlist "$out/cfg_lane.v" > "$out/scan_shift_top.log" 2>&1; then
  cat "$out/scan_shift_top.log"
  fail "the check passed a netlist with chain 17 cut and chains 9 and 10 swapped"
fi
grep -E '^scan_shift_top: (chain +(9|10|17) |FAIL)' "$out/scan_shift_top.log" || true

# The same bench runs again with the lengths of the intact netlist, so the
# simulation must find the broken chains without the trace's help.
python3 scripts/scan_shift_top/chain_trace.py --top "$out/upland_cfg.v" --lane "$out/cfg_lane.v" \
  > "$out/intact_plusargs.txt" 2> "$out/intact_trace.log" || fail "the intact netlist does not trace (see $out/intact_trace.log)"
# shellcheck disable=SC2046
vvp -n "$out/run/sim.vvp" $(cat "$out/intact_plusargs.txt") > "$out/intact_lengths_sim.log" 2>&1 || true
grep -E '^scan_shift_top: (chain +(9|10|17) |FAIL)' "$out/intact_lengths_sim.log" | sed 's/^/intact lengths: /' || true

# Both the trace and the simulation must name the broken chains, and no other
broken="9 10 17"
for chain in $(seq 0 20); do
  trace_line=$(grep -E "^chain_trace: chain +$chain " "$out/run/trace.log" || true)
  for log in "$out/run/sim.log" "$out/intact_lengths_sim.log"; do
    sim_line=$(grep -E "^scan_shift_top: chain +$chain netlist" "$log" || true)
    [ -n "$trace_line" ] && [ -n "$sim_line" ] || fail "chain $chain has no result (see $out)"
    if [[ " $broken " == *" $chain "* ]]; then
      [[ $sim_line == *"measured none"* && $sim_line == *FAIL ]] || fail "the simulation measured broken chain $chain ($log)"
    else
      [[ $sim_line == *PASS ]] || fail "the simulation failed chain $chain, which is intact ($log)"
    fi
  done
  if [[ " $broken " == *" $chain "* ]]; then
    [[ $trace_line == *" stops after "* || $trace_line == *"; ends on "* ]] || fail "the trace passed chain $chain"
  elif [[ $trace_line == *" stops after "* || $trace_line == *"; "* ]]; then
    fail "the trace failed chain $chain, which is intact"
  fi
done
echo "scan_shift_top_bad: the trace and the simulation failed chains 9, 10 and 17 alone, as they must"
