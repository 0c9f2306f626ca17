#!/usr/bin/env bash
#==============================================================================
# run.sh : flat timing on a cut clock and on missing parasitics
#==============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

build=${1:?usage: run.sh FLAT_BUILD}
corner=ss_100C_1v60
work=$build/$corner
out=$build/bad
rm -rf "$out"
mkdir -p "$out"
status=0

# $1 case name, $2 level, then VAR=value settings; the summary line is kept
run_case() {
  local name=$1 level=$2
  shift 2
  env FLAT_LEVEL=$level FLAT_CORNER=$corner FLAT_MODE=func FLAT_DIR=$work \
    FLAT_SRAM_LIB=$build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
    FLAT_REPORT=$out/$name.rpt "$@" \
    openroad -threads 2 -no_init -exit scripts/flat_timing.tcl > "$out/$name.log" 2>&1
}

# The count of setup endpoints that violate, from a summary line
setup_count() {
  sed -n 's/^flat_timing: .* setup WNS [^ ]* TNS [^ ]* (\([0-9]*\)).*/\1/p' "$out/$1.log" | tail -1
}

expect_failure() {
  local name=$1 pattern=$2
  if [ "$3" -eq 0 ]; then
    echo "flat_timing_bad: $name passed"
    status=1
  elif ! grep -q -- "$pattern" "$out/$name.log"; then
    tail -5 "$out/$name.log"
    echo "flat_timing_bad: $name failed, but not with '$pattern'"
    status=1
  else
    grep '^flat_timing: ' "$out/$name.log" | tail -2
    echo "flat_timing_bad: $name failed, as it must"
  fi
}

# Reference run of the lane as it stands
run_case lane_reference cfg_lane
grep '^flat_timing: ' "$out/lane_reference.log" | tail -1

# Lane clock cut from 13.333 ns to 5 ns
sed 's/func 13\.333 /func 5.0 /' constraints/cfg_lane.sdc > "$out/cfg_lane_5ns.sdc"
grep -q 'func 5.0 ' "$out/cfg_lane_5ns.sdc" || { echo "flat_timing_bad: the period was not cut"; exit 1; }
run_case lane_5ns cfg_lane FLAT_SDC=$out/cfg_lane_5ns.sdc
expect_failure lane_5ns "^flat_timing: setup: " $?
reference=$(setup_count lane_reference)
cut=$(setup_count lane_5ns)
if [ -z "$cut" ] || [ -z "$reference" ] || [ "$cut" -le "$reference" ]; then
  echo "flat_timing_bad: the cut clock gave ${cut:-no} violating endpoints against ${reference:-no} at 13.333 ns"
  status=1
fi

# Lane SPEF missing
run_case lane_no_spef cfg_lane FLAT_SPEF=$out/missing.spef
expect_failure lane_no_spef "missing.spef is missing" $?

# The top's SPEF read for the lane, which annotates none of its nets
run_case lane_top_spef cfg_lane FLAT_SPEF=$work/upland_cfg.spef
expect_failure lane_top_spef "loaded drivers without parasitics" $?

# The flat top with lane u_lane_se left out of the stitched SPEF
python3 scripts/flat_timing/stitch_spef.py --top "$work/upland_cfg.spef" \
  --block u_lane_nw="$work/cfg_lane.spef" --block u_lane_ne="$work/cfg_lane.spef" \
  --block u_lane_sw="$work/cfg_lane.spef" --out "$out/three_lanes.spef" > "$out/three_lanes_stitch.log" 2>&1 \
  || { cat "$out/three_lanes_stitch.log"; exit 1; }
run_case top_three_lanes upland_cfg FLAT_SPEF=$out/three_lanes.spef
expect_failure top_three_lanes "loaded drivers without parasitics" $?

exit $status
