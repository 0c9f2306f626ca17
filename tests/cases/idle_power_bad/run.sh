#!/usr/bin/env bash
#==============================================================================
# run.sh : idle power ratio with the lanes clocked through the pause
#==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=build/idle_power/bad
top_database=${1:-build/upland_cfg/final.odb}
lane_database=${2:-build/cfg_lane/final.odb}
rm -rf "$out"
mkdir -p "$out"

# The netlist run of the idle window forces each lane's clock pin to the
# core clock, as if the lanes' root clock gates had stayed open, so the
# idle activity must read far more than 15% of the sustained one.
status=0
scripts/idle_power.sh --out "$out/run" --top-database "$top_database" --lane-database "$lane_database" \
  --idle-plusargs +lane_clocks_free > "$out/idle_power.log" 2>&1 || status=$?
grep '^idle_power:' "$out/idle_power.log" || true
if [ $status -eq 0 ]; then
  echo "idle_power_bad: the check passed an idle window whose lanes keep their clock"
  exit 1
fi
if ! grep -q '^idle_power: sustained .* mW, idle .* mW, ratio .* FAIL$' "$out/idle_power.log"; then
  echo "idle_power_bad: the check failed, but not on the ratio (see $out/idle_power.log)"
  exit 1
fi
echo "idle_power_bad: the check failed the idle window whose lanes keep their clock, as it must"
