#!/usr/bin/env bash
#==============================================================================
# run.sh : root clock gate edges in Verilator and Icarus
#==============================================================================

set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

lane_database=${1:-build/cfg_lane/final.odb}
out=${2:-build/gate_edge}
kit_models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tests/cases/gate_edge/gate_edge_tb.sv

fail() {
  echo "gate_edge: FAIL $*"
  exit 1
}

for tool in openroad verilator iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$lane_database" ] || fail "$lane_database is missing"
rm -rf "$out"
mkdir -p "$out"

NETLIST_DB=$lane_database NETLIST_OUT=$out/cfg_lane.v \
  openroad -threads 2 -no_init -exit scripts/lookup_bound/write_netlist.tcl > "$out/netlist.log" 2>&1 \
  || fail "openroad could not write the lane netlist (see $out/netlist.log)"
sources=("$kit_models/primitives.v" "$kit_models/sky130_fd_sc_hd.v" "$out/cfg_lane.v" "$bench")

# Icarus with 1 ps on every flop output, Verilator at zero delay, as in the
# idle power and idle activity checks
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.001 -DGATE_EDGE_LANE -s gate_edge_tb -o "$out/icarus.vvp" \
  "${sources[@]}" > "$out/icarus_build.log" 2>&1 || fail "iverilog could not compile the bench (see $out/icarus_build.log)"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module gate_edge_tb -DFUNCTIONAL -DUNIT_DELAY= \
  -DGATE_EDGE_LANE --x-initial unique --x-assign unique -Mdir "$out/verilator" "${sources[@]}" \
  > "$out/verilator_build.log" 2>&1 || fail "Verilator could not build the bench (see $out/verilator_build.log)"

# The bad input delays the lane's clock pin by 1 ns
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.001 -DGATE_EDGE_LANE -Pgate_edge_tb.LANE_CLOCK_DELAY_PS=1000 \
  -s gate_edge_tb -o "$out/icarus_bad.vvp" "${sources[@]}" > "$out/icarus_bad_build.log" 2>&1 \
  || fail "iverilog could not compile the bad bench (see $out/icarus_bad_build.log)"

(cd "$out" && vvp -n icarus.vvp +vcd) > "$out/icarus.log" 2>&1 || fail "the Icarus run crashed"
"$out/verilator/Vgate_edge_tb" +verilator+rand+reset+2 > "$out/verilator.log" 2>&1 || fail "the Verilator run crashed"
(cd "$out" && vvp -n icarus_bad.vvp) > "$out/icarus_bad.log" 2>&1 || fail "the bad Icarus run crashed"

# Icarus is the power check's simulator and must give the circuit's edges.
# Verilator's result is shown and not judged.
verdict=PASS
for run in icarus verilator icarus_bad; do
  grep -E '^GATE_EDGE (edge [4-6]|edge (9|12)|[lS]|PASS|FAIL)' "$out/$run.log" | sed "s/^GATE_EDGE/gate_edge: $run/"
done
grep -q '^GATE_EDGE PASS$' "$out/icarus.log" || verdict=FAIL
grep -q '^GATE_EDGE FAIL$' "$out/icarus_bad.log" || { echo "gate_edge: the bad input passed"; verdict=FAIL; }
echo "gate_edge: Verilator $(grep -E '^GATE_EDGE (PASS|FAIL)$' "$out/verilator.log" | cut -d' ' -f2) (not judged)"
echo "gate_edge: $verdict"
[ $verdict = PASS ]
