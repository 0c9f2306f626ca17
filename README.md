# Upland-CFG

Upland-CFG is the triple-redundant configuration and scrub controller of a
space FPGA, built in sky130hd at 75 MHz. It loads 64-word configuration frames
into the four fabric quadrants, keeps a golden CRC-16 of every frame in four
SEC-DED protected SRAM banks, and scrubs the quadrants continuously. Each of
the four lanes (`cfg_lane`, hardened once and placed four times) holds three
lockstep replicas of its control logic with a majority voter on every state
register, so a single upset is outvoted and repaired in the next cycle. The
top level (`upland_cfg`) holds the lanes, the banks, the crossbars with their
6-cycle golden lookup, the scrub sequencer with root clock gates, the error
log and the register ring node.

![Final top level](runs/img/upland_cfg_final.png)

The design is **not signed off**. Both levels have a routed database and a GDS from runs L7 and T7, and
`signoff run --record` has been made on both, with every miss listed in
`signoff/pending`. The lane now routes at the required 50% starting
utilization on met1 to met4, its clocks and outline pass sign-off, and its
slew misses fell from 2,167 pins to 134. Its detailed route still ends
with 203 markers, so its layout, and the top's GDS that holds it, are not
clean, and it misses setup by 0.523 ns on one path class. The top routes
with no marker and meets setup, hold and its clock targets in sign-off
through the lane's views. The project's own checks are listed in the
table below with their results.

**RTL freeze.** The RTL of both levels was frozen at commit 3f49519. It has
changed twice since, each time with its reason in the commit and the run's
record: every voter became one `majority` instance that synthesis maps onto
a `maj3` cell, and the ring read data now survive a core reset (0568c96,
run L7); and the top holds the stream data at zero while `str_ready` is low
(eb160dc, run T7). The outline is a die of 1786.18 x 2197.76 um
(3.926 mm2) for the top and 693.68 x 462.40 um for the lane at the
required 50% starting utilization.

## Targets and results

The targets of the requirements are compared with the measured results in
the following table. Every figure names the run (see `runs/README.md`) and
the commit whose files reproduce it. The SRAM has a typical-only Liberty, so
every figure through a bank is an estimate. The top of run T7 was placed
and routed on the lane's views from its global route, and signed off with
the routed lane's views.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 13.333 ns at ss_100C_1v60 | sign-off: setup -0.523 ns (43 endpoints, `in_valid` to a replica's clock gate) at ss_100C_1v60, hold met at every corner; no ECO | L7, 8efd569 |
| Core clock, top | as above, in every mode and corner | sign-off through the lane's views: setup and hold met in both modes at every corner, clock skew and slew met; flat timing with the four lanes' routed netlist and SPEF: setup -0.401 ns at ss_100C_1v60 in `func` (32 endpoints, from `str_valid` to a replica's clock gate inside the lanes), +3.561 ns at tt_025C_1v80, +4.573 ns at ff_n40C_1v95, hold met at every corner (+0.071 ns at ff_n40C_1v95) (`make check-flat-timing`) | T7, 8efd569 |
| Stream throughput (`bench_load_gbps`) | at least 9.6 Gb/s | 9.600 | bench on RTL, eb160dc |
| Full device scrub (`bench_scrub_cycles`) | at most 33,000 cycles | 32,773 | bench on RTL, eb160dc |
| Golden lookup | at most 6 cycles, equal for every lane and bank | exactly 6 for all 16 pairs in the routed netlists of both levels (`make check-lookup-bound`), and asserted in RTL | L7, T7, 8efd569 |
| Lane size | about 17,000 cells | 15,707 after synthesis, 17,150 routed | L7, 8efd569 |
| Top's own logic | about 12,000 cells | 9,088 after synthesis | T7, 8efd569 |
| Lane outline | one rectangle, 1.5:1 at 50% | 693.68 x 462.40 um, 1.500, 50.02% at the floorplan (320,757 um2, goal at most 330,000) | L7, 8efd569 |
| Replica separation | separate regions 20 um apart, no shared cells | passes on the routed lane and in each of its four placements at the top: gaps 21.76, 21.76 and 171.36 um, 64 port nets and 553 voter nets reach two replicas, no other net (`make lane-separation`, `make separation-top`) | L7, T7, 8efd569 |
| Channel between lanes | at most 30 um | 20.24 um | T7, 8efd569 |
| Spine tracks | under 60% | 32.6% from the netlist, about 55% once placed | T3, T4 |
| Die outline | set at RTL freeze | 1786.18 x 2197.76 um (3,925,558 um2, goal at most 3,950,000) | T7, 8efd569 |
| Mutants | 85% of 30, 70% of 20 | lane 29 of 30 and 18 of 20; top 26 of 30 and 17 of 20 | bench, b645173 and eb160dc |
| Coverage | 90% of lines and branches | top 97.8% of lines and 97.5% of branches; lane passes | bench, b645173 |
| Idle power ratio | at most 15% | 11.03% at tt_025C_1v80: 5.12 mW idle against 46.45 mW with all four lanes scrubbing (36.70 mW in the lanes), every cell pin annotated from the Icarus replay of the bench's idle and workload runs on the final netlists, SRAM macros excluded (`make check-idle-power`, 1,607 s). Before the stream data were held at zero in idle (eb160dc) the ratio was 20.51% | L7, T7, 8ebfd12 |
| Static IR drop | at most 3% per rail (1% lane, 2% top) | lane 0.03% (0.55 mV on VPWR, 0.61 mV on VGND), top 0.12% (2.15 mV) on VPWR and 0.14% (2.49 mV) on VGND; 0.15% and 0.17% per rail with both added (sign-off's static runs; the top's in a run of the ir group alone after its supply points were updated) | L7, T7 |
| Scan | every chain shifts | all 21 chains shift their length (915, 248, 503, 502, 126 flops) through the routed top and the routed lane's netlist, 237 s (`make check-scan-top`, Icarus) | T7, 8efd569 |
| Four-state reset | no control output unknown after reset | RTL: passes (`make check-reset-x`); final netlists: fails on `scan_out` only, which leaves the last flop of each lane chain, a data flop without reset (`make check-reset-x-netlist`) | L7, T7, 8efd569 |
| Port budgets | one set of lane constraints in all four placements | misses at ss_100C_1v60: `fw_data[6]` 0.006 to 0.031 ns over its 8.0 ns in three lanes, `in_valid` 0.060 ns over its 8.0 ns in one, and the scan ports over their 5.33 ns in mode `func` in every lane (by up to 2.08 ns); at ff_n40C_1v95 `rb_data[12]` and `sts_mismatch_count[2]` miss the 0 ns minimum by up to 0.243 ns in every lane; every other group holds (`make check-port-budgets`) | T7, 8efd569 |
| Routing, lane | no overflow, no DRC marker | no overflow at the first global route; 203 markers after 24 detailed-route passes, 159 of them in one area of `u_rep1` | L7, 8efd569 |
| Routing, top | no overflow, no DRC marker | no overflow, no marker | T7, 8efd569 |
| Sign-off | SIGNOFF PASS at both levels | not signed off. Lane: SIGNOFF FAIL, failed only on the pending rows of clocks and the outline goal, which no longer had a miss and were removed; 20 groups pass, and routing, antenna, drc, lvs, slack and electrical are open. Top: SIGNOFF FAIL, failed on the gate-level simulation of its synthesized netlist, on the pending row of its outline goal (removed) and on the static drop, whose supply points were those of the taller die of run T5 (the ir group alone then passed); 22 groups pass, slack and clocks among them, and antenna (3 nets), electrical (321 slew pins), drc (49 markers, all inside the lane), lvs and levels (both on the lane) are open. Every miss is in `signoff/pending` | L7, T7, 8efd569 |

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, formats, pipelines, modes, resets |
| `doc/interface.rst` | ports, protocols, ring messages, register map |
| `doc/floorplan.rst` | top floorplan, clocking, derived sizes, budgets |
| `doc/lane_floorplan.rst` | lane floorplan, replica fences, lane budgets |
| `doc/design_review.rst` | plan review findings and the tests that cover them |
| `runs/README.md` | table of runs and records of the runs that decided something |

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d was
used), which judges the design, together with Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the sky130A PDK
with its SRAM macros under `$PDK_ROOT`. `.ci/run` installs the Debian packages
that the scripts use and stops when a tool is missing.

## Build and test

The test command is `make ci`. It runs, in this order and failing on the
first miss:

1. `signoff run signoff/cfg_lane.toml --only lock,design,bench,mutants` and
   the same for `signoff/upland_cfg.toml` (the testbench's twelve runs on RTL,
   with mutants),
2. the lane's flow through placement (`make ci-lane`), which fails on an
   unconstrained endpoint, an unmatched constraint, an illegal placement or an
   unconnected supply, then holds the placed lane to its floorplan and scan
   targets (`scripts/check_floorplan_lane.tcl`), checks that synthesis kept the
   three replicas distinct (`scripts/check_replicas.py`), and runs
   `signoff run --early` on the placed lane,
3. the setup, replica, four-state reset and scan shift checks on their bad
   inputs, which must fail,
4. the top's synthesis and `signoff run --early` on its netlist
   (`make ci-top`),
5. coverage at both levels (`signoff run --only coverage`), the four-state
   reset simulation of the top in Icarus (`make check-reset-x`) and the scan
   shift simulation through the placed lane's four chains
   (`make check-scan-lane`).

A clean run takes about 15 to 18 minutes on this machine.

The stages of each level are make targets, each saving a database under
`build/LEVEL/`. `build/` should be a link to a cache folder outside the
checkout. A stage runs again when the content of its inputs or its settings
change, not their dates.

`make -j2 signoff` rebuilds both levels from a clean checkout to GDS with the
committed settings, ECOs included, runs `signoff run --record` on
`signoff/cfg_lane.toml` and `signoff/upland_cfg.toml`, and then every own
check of the project. It writes `build/signoff/summary.txt`, a line for
each step, and fails when any step fails or cannot run. The top is placed
and routed on the views that the lane writes after its global route
(`build/cfg_lane/views_early`), so that it is built while the lane is
routed (each step waits for the steps it needs, and at most two run at
once). The top's ECO, sign-off and own checks read the routed lane. The
thread counts are part of the settings, since a detailed route repeats
exactly only at the same count (8 for the lane, 6 for the top).

The own checks are the following make targets. Each reads the final
databases as they stand, never builds them, and has a `-bad` twin that
must fail.

| Target | Check |
|---|---|
| `check-flat-timing` | setup and hold across both levels, the four lanes' routed netlist and SPEF inside the routed top, modes `func` and `shift`, slow, typical and fast corners |
| `check-port-budgets` | the lane's port budgets against the routed top's arrivals at each of the four lanes' pins |
| `check-lookup-bound` | golden lookup latency for all 16 lane and bank pairs in the routed netlists |
| `check-idle-power` | idle to sustained power ratio from gate-level activity of the bench's runs |
| `check-scan-top` | scan shift through every chain of the routed top (Icarus) |
| `check-reset-x-netlist` | four-state reset of the final netlists (Icarus) |
| `lane-separation`, `separation-top` | replica regions and spacing in the routed lane, alone and in its four placements |
| `top-check-floorplan`, `lane-check-floorplan` | floorplan, pipeline-register and scan targets |

`make check-idle-activity` compares the rising edges of every clock-gate
output in Verilator and in Icarus over an idle and a workload window. `make
handoff` writes the hand-off views of both levels from the final databases
into `build/handoff/`, and `make sram-slew` reports the slew at the banks'
address and mask pins.

## Open items

The design is not signed off. `signoff/pending` lists every miss of the
sign-off runs with its figure and cause, and the following are the main
ones.

* The lane routes at the required 50% on met1 to met4, but its detailed
  route did not end without markers: 203 after 25 passes (run L7), 159 of
  them in one area of `u_rep1` where run L6 also left most of its markers,
  and 30 met1 spacing markers against the blocked east margin, which one
  spacing of clearance did not clear. Its drc and lvs follow from them.
* Each detailed-route pass over those markers took 4 to 22 minutes, so the
  lane has no ECO and no antenna round after detailed routing. It keeps 242
  antenna nets, 134 slew and 32 capacitance pins at the slow corner, and
  setup of -0.523 ns from `in_valid` to a replica's clock gate, whose clock
  runs about 1.3 ns ahead of the registers' mean arrival that the stream
  budget counts from.
* The top's ECO stops on a congested incremental route (GRT-0232). Routed
  on through the congestion, it broke timing (run T7), so the top is
  delivered from its finish stage, with its slew and antenna misses.
* The four-state reset check on the final netlists finds `scan_out` unknown
  until the chains are loaded: each lane chain ends on a data flop without
  reset.
* The port-budget check finds the scan ports outside their 5.33 ns in mode
  `func` in every lane (the top's scan ports reach them through buffers
  only), `fw_data[6]` and `in_valid` up to 0.060 ns over their 8.0 ns, and
  minimum budgets of 0 ns missed by up to 0.243 ns at the fast corner.
* The lane's Liberty views are written without the clock port's driving
  cell, while its budgets are counted behind it, so the budget Liberty's
  hold and latest-output arcs are about 0.1 ns lenient at the slow corner.
* Four reset pulses in each run of the bench's `resets` test are shorter
  than the specified minimum (a ring reset of 3 `ring_clk` edges ahead of a
  lost write, twice, and a core reset of 3 `clk` edges at the first offset
  of the two sweeps with a core reset), found by reading the testbench and
  in a probe build of it (specification, section 4.3).
* Voter faults on the replica state bits 64 to 179 cannot be reached by a
  port-level test, since the upset injection reaches the first 64 bits.
