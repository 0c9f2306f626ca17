#!/usr/bin/env bash
#==============================================================================
# run.sh : lookup bound on netlists with one stage added
#==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

build=${1:?usage: run.sh BUILD_DIR LIBERTY...}
shift
liberty=()
for path in "$@"; do liberty+=(--liberty "$path"); done
out=$build/bad
rm -rf "$out"
mkdir -p "$out"

for netlist in "$build/upland_cfg.v" "$build/cfg_lane.v"; do
  [ -f "$netlist" ] || { echo "lookup_bound_bad: $netlist is missing"; exit 1; }
done

status=0

# $1 side, $2 lane index, $3 lane, $4 bank: one stage more on that pair alone
bad_case() {
  local side=$1 index=$2 lane=$3 bank=$4
  local case_dir=$out/$side
  mkdir -p "$case_dir"
  python3 tests/cases/lookup_bound_bad/add_stage.py --top "$build/upland_cfg.v" --lane "$build/cfg_lane.v" \
    "${liberty[@]}" --side "$side" --lane-index "$index" --bank-index "$bank" --out "$case_dir/upland_cfg.v" \
    || { echo "lookup_bound_bad: the $side netlist was not made"; status=1; return; }
  if python3 scripts/lookup_bound.py --top "$case_dir/upland_cfg.v" --lane "$build/cfg_lane.v" "${liberty[@]}" \
      > "$case_dir/lookup_bound.log" 2>&1; then
    cat "$case_dir/lookup_bound.log"
    echo "lookup_bound_bad: the check passed an extra $side stage between $lane and bank $bank"
    status=1
    return
  fi
  grep -v '^u_lane.* 6$' "$case_dir/lookup_bound.log" || true

  # The miss must be that pair's and no other.
  local misses
  misses=$(grep -c '^lookup_bound: u_lane' "$case_dir/lookup_bound.log" || true)
  if ! grep -q "^lookup_bound: $lane and bank $bank: \[6, 7\] cycles, not 6\$" "$case_dir/lookup_bound.log" \
      || [ "$misses" != 1 ]; then
    echo "lookup_bound_bad: the check failed, but not on the $side side of $lane and bank $bank alone"
    status=1
    return
  fi
  echo "lookup_bound_bad: the check failed the extra $side stage between $lane and bank $bank, as it must"
}

# Corrected data of bank 1 reaches lane 2 a cycle late, and the request of
# lane 1 reaches bank 3 a cycle late.
bad_case return 2 u_lane_sw 1
bad_case request 1 u_lane_ne 3
exit $status
