#!/usr/bin/env bash
#==============================================================================
# idle_power.sh : idle to sustained standard-cell power ratio
#==============================================================================

set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/idle_power/run
top_database=build/upland_cfg/final.odb
lane_database=build/cfg_lane/final.odb
idle_plusargs=
while [ $# -gt 0 ]; do
  case $1 in
    --out)           out=$2; shift 2 ;;
    --top-database)  top_database=$2; shift 2 ;;
    --lane-database) lane_database=$2; shift 2 ;;
    --idle-plusargs) idle_plusargs=$2; shift 2 ;;
    *)               echo "usage: scripts/idle_power.sh [--out DIR] [--top-database ODB] [--lane-database ODB]" \
                       "[--idle-plusargs ARGS]" >&2; exit 2 ;;
  esac
done

limit_pct=15
annotated_min_pct=95
bare_drivers_max_pct=1
threads=3

# A failure also stops the replays still running.
declare -A job=()
fail() {
  echo "idle_power: FAIL $*" >&2
  for pid in "${job[@]}"; do
    pkill -P "$pid" 2> /dev/null || true
  done
  exit 1
}
trap 'fail "command at line $LINENO stopped the script"' ERR

for tool in python3 openroad sta verilator iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
kit_models=$kit/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$top_database" "$lane_database" $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v \
    $sram_model scripts/idle_power/idle_power_ports.svh scripts/idle_power/idle_power_record.sv \
    scripts/idle_power/idle_power_replay.sv designs/upland_cfg.json signoff/upland_cfg.toml; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

#------------------------------------------------------------------------------
# Corner and bench settings
#------------------------------------------------------------------------------

corner=$(python3 -c '
import sys, tomllib
corner = "tt_025C_1v80"
for path in sys.argv[1:]:
    corner = tomllib.load(open(path, "rb")).get("power", {}).get("corner", corner)
print(corner)' signoff/upland_cfg.toml signoff/upland_cfg.limits.toml)
kit_lib=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
sram_lib=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
[ -f "$kit_lib" ] || fail "no kit Liberty for the power corner $corner"
[ -f "$sram_lib" ] || fail "$sram_lib is missing"
echo "idle_power: corner $corner"

mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/upland_cfg.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("designs/upland_cfg.json"))["bench"]["files"]))')
period_ns=$(python3 -c 'import json; print(json.load(open("designs/upland_cfg.json"))["clocks"][0]["period_ns"])')
run_args() {
  python3 -c '
import json, sys
runs = [run for run in json.load(open("designs/upland_cfg.json"))["bench"]["plusargs"]
        if "+test=" + sys.argv[1] in run.split()]
print(runs[0] if runs else "")' "$1"
}
workload_args=$(run_args workload)
idle_args=$(run_args idle)
[ -n "$workload_args" ] || fail "the testbench has no workload run"
[ -n "$idle_args" ] || fail "the testbench has no idle run"

#------------------------------------------------------------------------------
# Netlists and parasitics
#------------------------------------------------------------------------------

for level in upland_cfg cfg_lane; do
  database=$top_database
  if [ $level = cfg_lane ]; then
    database=$lane_database
  fi
  IDLE_POWER_DB=$database IDLE_POWER_NETLIST=$out/$level.v IDLE_POWER_SPEF=$out/$level.spef \
    openroad -threads $threads -no_init -exit scripts/idle_power/parasitics.tcl > "$out/parasitics_$level.log" 2>&1 \
    || { tail -20 "$out/parasitics_$level.log"; fail "openroad could not write the netlist and parasitics of $database"; }
  grep '^parasitics:' "$out/parasitics_$level.log" | sed 's/^/idle_power: /'
done

#------------------------------------------------------------------------------
# Testbench on RTL, with its port traffic recorded
#------------------------------------------------------------------------------

verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style --top-module idle_power_record \
  -DFUNCTIONAL -DUNIT_DELAY= -Iscripts/idle_power -Mdir "$out/rtl" \
  $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v $sram_model "${rtl[@]}" "${bench[@]}" \
  scripts/idle_power/idle_power_record.sv > "$out/rtl_build.log" 2>&1 \
  || { tail -20 "$out/rtl_build.log"; fail "Verilator could not build the RTL bench"; }

declare -A run_args=([sustained]=$workload_args [load]=$workload_args [idle]=$idle_args)
declare -A run_name=([sustained]=workload [load]=workload [idle]=idle)
for run in workload idle; do
  args=$workload_args
  if [ $run = idle ]; then
    args=$idle_args
  fi
  # shellcheck disable=SC2086
  "$out/rtl/Vidle_power_record" $args +period_ns=$period_ns \
    +stimulus="$out/$run.stimulus" +core="$out/$run.core" +ring="$out/$run.ring" \
    > "$out/rtl_$run.log" 2>&1 || fail "the RTL run '$args' crashed (see $out/rtl_$run.log)"
  grep -q '^BENCH PASS$' "$out/rtl_$run.log" || fail "the RTL run '$args' did not pass (see $out/rtl_$run.log)"
  if grep -m1 '^ERROR record' "$out/rtl_$run.log"; then
    fail "the RTL run '$args' was not recorded"
  fi
  for file in "$out/$run.stimulus" "$out/$run.core" "$out/$run.ring"; do
    [ -s "$file" ] || fail "the RTL run '$args' left $file missing or empty"
  done
done

declare -A window_from window_to
for window in sustained load idle; do
  read -r from_ns to_ns < <(python3 scripts/idle_power/windows.py plan $window \
    "$out/rtl_${run_name[$window]}.log" $period_ns) || fail "no $window window from the RTL run"
  window_from[$window]=$(python3 -c "print(round(1000 * $from_ns))")
  window_to[$window]=$(python3 -c "print(round(1000 * $to_ns))")
  echo "idle_power: $window window $from_ns to $to_ns ns of run '${run_args[$window]}'"
done

#------------------------------------------------------------------------------
# Gate-level replay in Icarus
#------------------------------------------------------------------------------

# Every flop output gets 1 ps, so that a flop behind a root clock gate takes
# the old value of a flop on the free clock, as the silicon does. Zero-delay
# netlist simulation lets it take the new one. The kit's 1 ns unit delay is
# not used because it moves the cycle in which a ring crossing sees a change.
flop_delay_ps=1
unit_delay_ns=$(python3 -c "print($flop_delay_ps / 1000)")
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#$unit_delay_ns -s idle_power_replay -Iscripts/idle_power \
  -o "$out/replay.vvp" $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v $sram_model \
  "$out/cfg_lane.v" "$out/upland_cfg.v" scripts/idle_power/idle_power_replay.sv > "$out/icarus_build.log" 2>&1 \
  || { tail -20 "$out/icarus_build.log"; fail "iverilog could not compile the replay"; }
if grep -q . "$out/icarus_build.log"; then
  head -5 "$out/icarus_build.log"
  fail "iverilog reported a problem (see $out/icarus_build.log)"
fi
echo "idle_power: netlist replay compiled in $(( $(date +%s) - start )) s"

if [ -n "$idle_plusargs" ]; then
  echo "idle_power: the idle window runs with $idle_plusargs"
fi
declare -A extra_args=([idle]=$idle_plusargs)
for window in sustained load idle; do
  run=${run_name[$window]}
  # shellcheck disable=SC2086
  ( begin=$(date +%s)
    status=0
    vvp -n "$out/replay.vvp" +stimulus="$out/$run.stimulus" +core="$out/$run.core" +ring="$out/$run.ring" \
      +vcd="$out/$window.vcd" +window_from_ps=${window_from[$window]} +window_to_ps=${window_to[$window]} \
      +flop_delay_ps=$flop_delay_ps ${extra_args[$window]:-} > "$out/icarus_$window.log" 2>&1 || status=$?
    echo $(( $(date +%s) - begin )) > "$out/icarus_$window.seconds"
    exit $status ) &
  job[$window]=$!
done

expected='^(VCD info: dumpfile .* opened for output\.|IDLE_POWER .*|.*: \$finish called at [0-9]+ \(1ps\))$'
for window in sustained load idle; do
  wait ${job[$window]} || fail "the netlist replay of the $window window crashed (see $out/icarus_$window.log)"
  summary=$(python3 scripts/idle_power/windows.py check $window "$out/icarus_$window.log") \
    || fail "the $window window of the netlist replay is not what it must be (see $out/icarus_$window.log)"
  if grep -v -E "$expected" "$out/icarus_$window.log" | head -5 | grep .; then
    fail "the netlist replay of the $window window printed lines that are not expected"
  fi
  [ -s "$out/$window.vcd" ] || fail "$out/$window.vcd is missing or empty"
  echo "idle_power: $window window on the netlist in Icarus, $(cat "$out/icarus_$window.seconds") s: $summary"
done

for window in sustained load idle; do
  read -r reals dropped < <(python3 scripts/idle_power/drop_reals.py "$out/$window.vcd") \
    || fail "the real variables of $out/$window.vcd could not be removed"
  echo "idle_power: $window VCD without its $reals real variables of the SRAM model ($dropped values)"
done

# Flops without reset start unknown in Icarus, and OpenSTA takes changes to
# and from X into its activity, so their share is shown with the figures.
for window in sustained load idle; do
  read -r changes unknown signals < <(python3 scripts/idle_power/unknowns.py "$out/$window.vcd") \
    || fail "$out/$window.vcd could not be read"
  echo "idle_power: $window VCD $changes value changes, $unknown of them unknown on $signals signals (not judged)"
done

#------------------------------------------------------------------------------
# Power
#------------------------------------------------------------------------------

declare -A power
for window in sustained load idle; do
  IDLE_POWER_OUT=$out IDLE_POWER_WINDOW=$window IDLE_POWER_KIT_LIB=$kit_lib IDLE_POWER_SRAM_LIB=$sram_lib \
    sta -threads $threads -no_init -exit scripts/idle_power/power.tcl > "$out/power_$window.log" 2>&1 \
    || { tail -20 "$out/power_$window.log"; fail "OpenSTA stopped on the $window window"; }
  grep -q "^power: $window done" "$out/power_$window.log" || fail "OpenSTA did not finish the $window window"
  read -r milliwatts lanes_milliwatts annotated pins bare_drivers drivers \
    < <(python3 scripts/idle_power/power_summary.py "$out" $window) || fail "no power figures for the $window window"
  power[$window]=$milliwatts
  annotated_pct=$(python3 -c "print(f'{100.0 * $annotated / $pins:.1f}')")
  echo "idle_power: $window $milliwatts mW of standard cells ($lanes_milliwatts mW in the lanes)," \
    "$annotated of $pins pins annotated from the VCD ($annotated_pct%), $bare_drivers of $drivers drivers without parasitics"
  python3 -c "import sys; sys.exit(0 if $annotated >= $annotated_min_pct / 100.0 * $pins else 1)" \
    || fail "the $window activity annotates $annotated_pct% of the pins, under $annotated_min_pct%"
  python3 -c "import sys; sys.exit(0 if $bare_drivers <= $bare_drivers_max_pct / 100.0 * $drivers else 1)" \
    || fail "$bare_drivers of $drivers drivers have no parasitics, over $bare_drivers_max_pct% (see $out/$window.parasitics.rpt)"
done

echo "idle_power: method: the testbench runs on RTL in Verilator and its port traffic is recorded;" \
  "Icarus replays that traffic on the netlists written from $top_database and $lane_database (kit cell" \
  "models with $flop_delay_ps ps on every flop output and no other delay, behavioural SRAM), so glitches" \
  "are not counted, and every output that the testbench reads must match the RTL run up to the end of" \
  "each window; the activity of every window comes from Icarus: every cell pin dumped to VCD and read by" \
  "OpenSTA, pins it cannot name propagated from their drivers; internal, switching and leakage power of" \
  "the sequential, combinational and clock groups at $corner, SRAM macros excluded; full load is the" \
  "middle of the scrub pass with all four lanes scrubbing, the load window is shown and not judged"
load_ratio=$(python3 -c "print(f'{100.0 * ${power[idle]} / ${power[load]}:.2f}')")
echo "idle_power: load ${power[load]} mW, idle to load $load_ratio% (not judged)"
ratio=$(python3 -c "print(f'{100.0 * ${power[idle]} / ${power[sustained]}:.2f}')")
verdict=$(python3 -c "print('PASS' if ${power[idle]} <= $limit_pct / 100.0 * ${power[sustained]} else 'FAIL')")
echo "idle_power: sustained ${power[sustained]} mW, idle ${power[idle]} mW, ratio $ratio% (limit $limit_pct%) $verdict"
echo "idle_power: $(( $(date +%s) - start )) s"
if [ "$verdict" != PASS ]; then
  exit 1
fi
