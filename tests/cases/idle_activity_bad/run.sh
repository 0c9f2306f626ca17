#!/usr/bin/env bash
#==============================================================================
# run.sh : gated clock comparison with one lane gate held open
#==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

top_database=${1:-build/upland_cfg/final.odb}
lane_database=${2:-build/cfg_lane/final.odb}
out=${3:-build/idle_activity/bad}
gate=u_cg_lane0/u_cell
rm -rf "$out"
mkdir -p "$out"

# Only the Icarus replay holds lane 0's root gate open, so lane 0 keeps its
# clock through the pause there and not in Verilator. The comparison must
# fail on that gate, with more edges in Icarus.
status=0
scripts/idle_activity.sh --out "$out/run" --top-database "$top_database" --lane-database "$lane_database" \
  --windows idle --open-gate $gate > "$out/idle_activity.log" 2>&1 || status=$?
grep '^idle_activity:' "$out/idle_activity.log" || true
if [ $status -eq 0 ]; then
  echo "idle_activity_bad: FAIL the comparison passed with $gate held open in Icarus"
  exit 1
fi
row=$(awk -F '\t' -v gate=$gate '$1 == gate { print $2, $3 }' "$out/run/idle.gates.tsv" 2> /dev/null || true)
if ! echo "$row" | awk 'NF == 2 && $1 < $2 { found = 1 } END { exit !found }'; then
  echo "idle_activity_bad: FAIL the comparison failed, but not on $gate with more edges in Icarus" \
    "(see $out/idle_activity.log)"
  exit 1
fi
echo "idle_activity_bad: PASS the comparison failed on $gate, held open in Icarus alone" \
  "(rising edges Verilator ${row% *}, Icarus ${row#* })"
