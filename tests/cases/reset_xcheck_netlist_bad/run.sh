#!/usr/bin/env bash
#==============================================================================
# run.sh : netlist reset check on a lane whose fw_valid flop lacks its reset
#==============================================================================

set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

if [ $# -ne 3 ]; then
  echo "usage: tests/cases/reset_xcheck_netlist_bad/run.sh TOP_ODB LANE_ODB OUT_DIR" >&2
  exit 2
fi
top_database=$1
lane_database=$2
out=$3

fail() {
  echo "reset_xcheck_netlist_bad: FAIL $*" >&2
  exit 1
}

for database in "$top_database" "$lane_database"; do
  [ -f "$database" ] || fail "$database is missing, so it cannot be checked"
done
rm -rf "$out"
mkdir -p "$out"

#------------------------------------------------------------------------------
# Netlists
#------------------------------------------------------------------------------

for level in upland_cfg cfg_lane; do
  database=$lane_database
  [ $level = upland_cfg ] && database=$top_database
  NETLIST_DB=$database NETLIST_OUT=$out/$level.v \
    openroad -threads 2 -no_init -exit scripts/reset_xcheck/write_netlist.tcl > "$out/netlist_$level.log" 2>&1 \
    || { tail -20 "$out/netlist_$level.log"; fail "openroad could not write the netlist of $database"; }
done

# The lane clock is stopped from reset until load mode, so a fw_valid flop
# without its reset stays unknown through the bank initialization
python3 tests/cases/reset_xcheck_netlist_bad/drop_reset.py "$out/cfg_lane.v" fw_valid "$out/cfg_lane_bad.v" \
  || fail "the fw_valid flop could not be found in the lane netlist"
changed=$(diff "$out/cfg_lane.v" "$out/cfg_lane_bad.v" | grep -c '^<' || true)
[ "$changed" -eq 1 ] || fail "expected to change one line of the lane netlist, changed $changed"
diff "$out/cfg_lane.v" "$out/cfg_lane_bad.v" || true

#------------------------------------------------------------------------------
# Check
#------------------------------------------------------------------------------

if scripts/reset_xcheck.sh --out "$out/run" --top-netlist "$out/upland_cfg.v" --lane-netlist "$out/cfg_lane_bad.v"; then
  fail "the check passed a lane netlist without the fw_valid reset"
fi
if ! grep -q '^reset_xcheck: UNKNOWN lane [0-3] fw_valid' "$out/run/sim.log"; then
  fail "the check failed, but not on fw_valid (see $out/run/sim.log)"
fi
echo "reset_xcheck_netlist_bad: the check failed the lane netlist without the fw_valid reset, as it must"
