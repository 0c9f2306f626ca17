#!/usr/bin/env bash
#==============================================================================
# idle_activity.sh : gated clock edges, Verilator against Icarus
#==============================================================================

set -euo pipefail
export TMPDIR=/tmp

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/idle_activity/run
top_database=build/upland_cfg/final.odb
lane_database=build/cfg_lane/final.odb
windows="idle workload"
open_gate=
while [ $# -gt 0 ]; do
  case $1 in
    --out)           out=$2; shift 2 ;;
    --top-database)  top_database=$2; shift 2 ;;
    --lane-database) lane_database=$2; shift 2 ;;
    --windows)       windows=$2; shift 2 ;;
    --open-gate)     open_gate=$2; shift 2 ;;
    *)               echo "usage: scripts/idle_activity.sh [--out DIR] [--top-database ODB] [--lane-database ODB]" \
                       "[--windows 'idle workload'] [--open-gate GATE]" >&2; exit 2 ;;
  esac
done

threads=${IDLE_ACTIVITY_THREADS:-3}

fail() {
  echo "idle_activity: FAIL $*" >&2
  exit 1
}
trap 'fail "command at line $LINENO stopped the script"' ERR

for tool in python3 openroad verilator iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
kit_models=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$top_database" "$lane_database" $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v $sram_model \
    scripts/lookup_bound/write_netlist.tcl scripts/idle_power/idle_power_tb.sv scripts/idle_activity/flop_models.v \
    designs/upland_cfg.json; do
  [ -f "$file" ] || fail "$file is missing"
done
for window in $windows; do
  case $window in
    idle|workload) ;;
    *) fail "no window '$window', only idle and workload" ;;
  esac
done

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)

# timed FILE COMMAND...: runs the command and writes its wall time in seconds
timed() {
  local file=$1 begin status=0
  shift
  begin=$(date +%s)
  "$@" || status=$?
  echo $(( $(date +%s) - begin )) > "$file"
  return $status
}

mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("designs/upland_cfg.json"))["bench"]["files"]))')
period_ns=$(python3 -c 'import json; print(json.load(open("designs/upland_cfg.json"))["clocks"][0]["period_ns"])')
period_ps=$(python3 -c "print(round(1000 * $period_ns))")
declare -A args
for window in $windows; do
  args[$window]=$(python3 -c '
import json, sys
runs = [run for run in json.load(open("designs/upland_cfg.json"))["bench"]["plusargs"]
        if "+test=" + sys.argv[1] in run.split()]
print(runs[0] if runs else "")' $window)
  [ -n "${args[$window]}" ] || fail "the testbench has no $window run"
done

#------------------------------------------------------------------------------
# Netlists and clock gates
#------------------------------------------------------------------------------

for level in upland_cfg cfg_lane; do
  database=$top_database
  if [ $level = cfg_lane ]; then
    database=$lane_database
  fi
  NETLIST_DB=$database NETLIST_OUT=$out/$level.v \
    openroad -threads 2 -no_init -exit scripts/lookup_bound/write_netlist.tcl > "$out/netlist_$level.log" 2>&1 \
    || { tail -20 "$out/netlist_$level.log"; fail "openroad could not write the netlist of $database"; }
  [ -s "$out/$level.v" ] || fail "openroad wrote no netlist for $database"
  echo "idle_activity: $level netlist written from $database ($(sha256sum "$database" | cut -c1-12))"
done

force_args=()
if [ -n "$open_gate" ]; then
  force_args=(--force "$out/force.svh" --open-gate "$open_gate")
fi
python3 scripts/idle_activity/clock_nets.py --top "$out/upland_cfg.v" --lane "$out/cfg_lane.v" \
  --list "$out/gates.tsv" --dump "$out/dump.svh" "${force_args[@]}" > "$out/clock_nets.log" 2>&1 \
  || { cat "$out/clock_nets.log"; fail "the clock gates could not be listed"; }
sed 's/^clock_nets:/idle_activity:/' "$out/clock_nets.log"

#------------------------------------------------------------------------------
# Verilator: the power check's netlist bench, with its ports recorded
#------------------------------------------------------------------------------

# The options and trace settings are those of the idle power check, so that
# the edges counted here are those that its VCD gives. The kit's flip-flop
# UDPs are replaced by flop_models.v, which Verilator reads first, and the
# build must show that it discarded each of the kit's three.
flop_models=scripts/idle_activity/flop_models.v
printf '`verilator_config\ntracing_off -file "%s"\ntracing_off -file "%s"\n' "$kit_models/primitives.v" \
  "$flop_models" > "$out/trace.vlt"
verilator --binary --timing -j $threads -Wno-fatal -Wno-lint -Wno-style --top-module idle_activity_tb \
  -DFUNCTIONAL -DUNIT_DELAY= --trace-vcd --trace-underscore --x-initial unique --x-assign unique \
  -Iscripts/idle_activity -Mdir "$out/verilator" "$out/trace.vlt" $flop_models $kit_models/primitives.v \
  $kit_models/sky130_fd_sc_hd.v $sram_model "$out/cfg_lane.v" "$out/upland_cfg.v" "${bench[@]}" \
  scripts/idle_power/idle_power_tb.sv scripts/idle_activity/idle_activity_tb.sv > "$out/verilator_build.log" 2>&1 \
  || { tail -20 "$out/verilator_build.log"; fail "Verilator could not build the netlist bench"; }
for primitive in 'dff$P' 'dff$PR' 'dff$PS'; do
  grep -q -F "Duplicate declaration of primitive: 'sky130_fd_sc_hd__udp_$primitive'" "$out/verilator_build.log" \
    || fail "Verilator did not replace the kit's udp_$primitive with $flop_models"
done
echo "idle_activity: Verilator netlist bench built in $(( $(date +%s) - start )) s"

# Whole runs first, for the testbench's marks
declare -A job
for window in $windows; do
  # shellcheck disable=SC2086
  "$out/verilator/Vidle_activity_tb" ${args[$window]} +period_ns=$period_ns +verilator+rand+reset+2 \
    +window_from_ns=1e15 +window_to_ns=2e15 +stimulus=/dev/null +response=/dev/null \
    > "$out/plan_$window.log" 2>&1 &
  job[$window]=$!
done
declare -A dump_from count_from count_to dump_to
for window in $windows; do
  wait ${job[$window]} || fail "the Verilator run '${args[$window]}' crashed (see $out/plan_$window.log)"
  read -r dump_from[$window] count_from[$window] count_to[$window] dump_to[$window] \
    < <(python3 scripts/idle_activity/activity.py window --window $window --log "$out/plan_$window.log" \
        --period-ps $period_ps) || fail "no $window window from $out/plan_$window.log"
  ending=$(grep -E -m1 '^BENCH (PASS|FAIL)' "$out/plan_$window.log" || echo "no BENCH line")
  echo "idle_activity: $window window ${count_from[$window]} to ${count_to[$window]} ps of run" \
    "'${args[$window]}', whose netlist run in Verilator ends: $ending (not judged here)"
done

# Window runs, which stop where their dump ends
for window in $windows; do
  # shellcheck disable=SC2086
  timed "$out/verilator_$window.seconds" "$out/verilator/Vidle_activity_tb" ${args[$window]} \
    +period_ns=$period_ns +verilator+rand+reset+2 \
    +window_from_ns=$(python3 -c "print(${dump_from[$window]} / 1000)") \
    +window_to_ns=$(python3 -c "print(${dump_to[$window]} / 1000)") \
    +vcd="$out/verilator_$window.vcd" +stimulus="$out/$window.stimulus" +response="$out/verilator_$window.response" \
    > "$out/verilator_$window.log" 2>&1 &
  job[$window]=$!
done
for window in $windows; do
  wait ${job[$window]} || fail "the Verilator run of the $window window crashed (see $out/verilator_$window.log)"
  grep -q '^IDLE_POWER window ' "$out/verilator_$window.log" \
    || fail "the Verilator run of the $window window ended early (see $out/verilator_$window.log)"
  if grep -E -m1 '^(%Error|%Fatal|IDLE_ACTIVITY ERROR|IDLE_POWER ERROR)' "$out/verilator_$window.log"; then
    fail "the Verilator run of the $window window reported an error"
  fi
  [ -s "$out/verilator_$window.vcd" ] || fail "$out/verilator_$window.vcd is missing or empty"
done

#------------------------------------------------------------------------------
# Icarus: the recorded inputs replayed on the same netlists
#------------------------------------------------------------------------------

# Icarus gives every flop output a delay of 1 ps, so that a flop behind a
# clock gate samples the old value of a flop on the free clock, as the
# hardware does. The kit's 1 ns unit delay is not used, because it would
# also move the edge on which a clock crossing first sees a change.
flop_delay_ps=1
defines=()
if [ -n "$open_gate" ]; then
  defines=(-DIDLE_ACTIVITY_FORCE)
  echo "idle_activity: the Icarus replay holds $open_gate open from the start of each dump"
fi
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0.001 "${defines[@]}" -s idle_activity_replay -I "$out" -Iscripts/idle_activity \
  -o "$out/replay.vvp" $kit_models/primitives.v $kit_models/sky130_fd_sc_hd.v $sram_model \
  "$out/cfg_lane.v" "$out/upland_cfg.v" scripts/idle_activity/idle_activity_replay.sv > "$out/icarus_build.log" 2>&1 \
  || { tail -20 "$out/icarus_build.log"; fail "iverilog could not compile the replay"; }
if grep -q . "$out/icarus_build.log"; then
  head -5 "$out/icarus_build.log"
  fail "iverilog reported a problem (see $out/icarus_build.log)"
fi

for window in $windows; do
  timed "$out/icarus_$window.seconds" vvp -n "$out/replay.vvp" +stimulus="$out/$window.stimulus" \
    +response="$out/icarus_$window.response" +vcd="$out/icarus_$window.vcd" \
    +window_from_ps=${dump_from[$window]} +window_to_ps=${dump_to[$window]} > "$out/icarus_$window.log" 2>&1 &
  job[$window]=$!
done
expected='^(VCD info: dumpfile .* opened for output\.|IDLE_ACTIVITY window .*|IDLE_ACTIVITY gate .* held open'
expected+='|.*: \$finish called at [0-9]+ \(1ps\))$'
for window in $windows; do
  wait ${job[$window]} || fail "the Icarus replay of the $window window crashed (see $out/icarus_$window.log)"
  grep -q '^IDLE_ACTIVITY window ' "$out/icarus_$window.log" \
    || fail "the Icarus replay of the $window window ended early (see $out/icarus_$window.log)"
  if grep -v -E "$expected" "$out/icarus_$window.log" | head -5 | grep .; then
    fail "the Icarus replay of the $window window printed lines that are not expected"
  fi
done
echo "idle_activity: simulations done in $(( $(date +%s) - start )) s"

#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------

verdict=PASS
for window in $windows; do
  echo "idle_activity: $window window: Verilator $(cat "$out/verilator_$window.seconds") s," \
    "Icarus $(cat "$out/icarus_$window.seconds") s, from time zero to the end of the dump"
  python3 scripts/idle_activity/activity.py compare --window $window --gates "$out/gates.tsv" \
    --stimulus "$out/$window.stimulus" \
    --verilator "$out/verilator_$window.vcd" --verilator-scope idle_activity_tb.power.bench.dut \
    --verilator-response "$out/verilator_$window.response" \
    --icarus "$out/icarus_$window.vcd" --icarus-scope idle_activity_replay.dut \
    --icarus-response "$out/icarus_$window.response" \
    --from-ps ${count_from[$window]} --to-ps ${count_to[$window]} --period-ps $period_ps \
    --flop-delay-ps $flop_delay_ps --report "$out/$window.gates.tsv" 2>&1 \
    | sed 's/^activity:/idle_activity:/' || verdict=FAIL
done

echo "idle_activity: method: the idle power check's Verilator netlist bench (zero delay, flops updated by" \
  "non-blocking assignment) runs the testbench" \
  "and records every input of upland_cfg; Icarus (kit models, $flop_delay_ps ps on every flop output) replays" \
  "those inputs on the same netlists; rising edges of every sdlclkp GCLK of the top and of each lane instance" \
  "are counted in both VCDs, one settled value per time step, and must be equal (tolerance 0)"
echo "idle_activity: $verdict in $(( $(date +%s) - start )) s"
if [ $verdict != PASS ]; then
  exit 1
fi
