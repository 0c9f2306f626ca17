#!/usr/bin/env bash
#==============================================================================
# run.sh : scan shift on a lane netlist with chain 1 cut
#==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

out=build/verif/scan_shift_bad
database=${1:-build/cfg_lane/placed.odb}
rm -rf "$out"
mkdir -p "$out"

[ -f "$database" ] || { echo "scan_shift_bad: $database is missing"; exit 1; }
cat > "$out/write_netlist.tcl" <<TCL
read_db $database
write_verilog $out/cfg_lane.v
TCL
openroad -threads 3 -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
  || { tail -20 "$out/write_netlist.log"; exit 1; }
python3 tests/cases/scan_shift_bad/cut_chain.py u_rep1 "$out/cfg_lane.v" "$out/cfg_lane_cut.v"

if scripts/scan_shift.sh --out "$out/run" --netlist "$out/cfg_lane_cut.v"; then
  echo "scan_shift_bad: the simulation passed a netlist whose chain 1 is cut"
  exit 1
fi
if ! grep -q '^scan_shift: chain 1 FAILED' "$out/run/sim.log" || grep -q '^scan_shift: chain [023] FAILED' "$out/run/sim.log"; then
  echo "scan_shift_bad: the simulation failed, but not on chain 1 alone (see $out/run/sim.log)"
  exit 1
fi
echo "scan_shift_bad: the simulation failed the cut chain, as it must"
