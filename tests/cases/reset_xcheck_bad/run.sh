#!/usr/bin/env bash
#==============================================================================
# run.sh : reset check on a lane whose fw_valid lacks its reset
#==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=build/verif/reset_xcheck_bad
rm -rf "$out"
mkdir -p "$out"

# The lane clock is stopped from reset until load mode, so without its reset
# fw_valid stays unknown through the bank initialization
sed '/^ *fw_valid <= 1.b0;$/d' rtl/cfg_lane.sv > "$out/cfg_lane.sv"
removed=$(diff rtl/cfg_lane.sv "$out/cfg_lane.sv" | grep -c '^<' || true)
if [ "$removed" -ne 1 ]; then
  echo "reset_xcheck_bad: expected to remove one line of rtl/cfg_lane.sv, removed $removed"
  exit 1
fi
diff rtl/cfg_lane.sv "$out/cfg_lane.sv" || true

if scripts/reset_xcheck.sh --out "$out/run" --replace "$out/cfg_lane.sv"; then
  echo "reset_xcheck_bad: the check passed a lane without the fw_valid reset"
  exit 1
fi
if ! grep -q '^reset_xcheck: UNKNOWN lane [0-3] fw_valid' "$out/run/sim.log"; then
  echo "reset_xcheck_bad: the check failed, but not on fw_valid (see $out/run/sim.log)"
  exit 1
fi
echo "reset_xcheck_bad: the check failed the lane without the fw_valid reset, as it must"
