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

![Top level after its last ECO round in run R3](runs/img/upland_cfg_final.png)

The picture shows the top of run R3 after its last ECO round, with the four
lanes and the four banks as abstracts (`make top-layout-image`).

**Release 1.0** is commit fb95df8. Its RTL and flow are those of commit
81dc9e6, and the commits between change only documents, `signoff/pending`
and a setting whose default leaves the flow's result unchanged. Its figures come from run R3, a `make signoff` that started from
a clean checkout of commit 2bb4237 with an empty `build/` and was made in
parts on the same build folder over two sessions, since a clean run on this
machine takes longer than a session (about seven hours). In its second part,
the top's first sign-off failed on clock slew and on slew pins at the lanes'
inputs, and commit 619521e added a last ECO round to the top (`make
top-eco-final`), which reads the lane's final views. The lane's first
sign-off left one load pin over its limit, and commit 81dc9e6 added a load
repair to the lane's finish stage. Each new stage ran on the saved database
of the stage before it, which every run that reached it has repeated
exactly, the lane's finish in a copy of the lane's folder (trial L9b) that
then replaced it, and every step after it ran again. The record of the run
is `runs/R3_release.rst`.

Release 1.0's figures come from a run that a clean run did not repeat. A
clean `make -j2 signoff` of commit fb95df8 on another machine of the same
kind routed the lane as run L7 had (29,713, 24,346 and 22,232 markers after
the first three passes) and not as runs R1 to R3 (29,674, 23,091 and
22,357). Stopped after the lane's route, it gave 203 markers after 25
passes in 15,820 s (159 in `u_rep1` at x 100 to 300 um, 44 at x 600 to
690 um), against 108 in run R3. The top's finish and ECO rounds differed
too: its second round routed 22 nets again and added no driver buffer,
with setup +1.318 ns and fast hold +0.076 ns in the flow's view, against
48 nets, 4 buffers, +1.461 and +0.093 ns in run R3. Its steps took 114 s
(lane placement), 316 s (the lane's early views), 414 s (netlist proof),
2,839 s (the top's finish) and 2,522 s (the top's ECO). Run L13 found the
cause: the lane's global-route database holds the same objects in an order
that depends on the machine, and the router follows it. Commit 8be9a0e
made the route start from the DEF, which lists them by name
(`runs/L13_route_repeat.rst`), and commit cc51106 undid it (run R4).

**Since release 1.0** the flow and constraints have changed on the way to
the next release, so main no longer rebuilds the figures of release 1.0.
Each chain now reaches `scan_out` through an AND gate with `scan_en`
(29ed95e), the lane's port budgets give the quadrant outputs 9.0 ns and
every input a 0 ns minimum, the top repairs hold at the quadrant inputs
only, and the port-budget check compares the chain ends in shift (run B3,
f7617bc to 2239632). The lane's global route repairs load with the same
25% margin as slew (run L11) and keeps less of met3 and met4 in reserve
(run L15), and the top's placement puts a fixed driver beside every SRAM
address pin (run T10). The lane's hot spot was read (run L10) and three
placements against it were tried (runs L12, L14 and L15 to L17). The last
is the default. Larger reserves on met1 and met2 overflow its global route
(run L18). The lane's detailed route now runs 12 passes ahead of its ECO
(e5ae0a6), the ECO frees only the cells that abut a changed one and undoes
a resize that legalization moved over 10 um (run L19, abc2e29), the top's
finish routes an antenna round again when the router finds a pin without
access (129f547, 6fdae2b), and the idle activity check gives Verilator
flop models that update by non-blocking assignment (run I1, 4c38bc4).

Run R4 was a `make -j3 signoff` of a clean checkout of e5ae0a6. Two faults
of the flow stopped steps, and each step ran again on the same build
folder after its fix, so no release was made from it. The second fault
undid run L13's route from the DEF, which had made the route repeat across
machines: a database read from DEF has no module hierarchy, and the ECO's
extraction could not be read back into it (cc51106). Run R4's lane was
routed in 12 passes to 1,309 markers, and its first ECO round left 990
markers with setup -0.769 ns in the flow's view. Its second ECO round had
906 markers after 9 of its 13 passes when the hand-in stopped it, so the lane did not reach its finish and neither
level reached sign-off. Its top was routed, finished and taken through its two ECO
rounds on the lane's early views with no marker and no antenna net. The
design figures below are those of release 1.0 where run R4 has none
(`runs/R4_release.rst`).

The design is **not signed off**. In release 1.0 (run R3) the lane's
sign-off ends SIGNOFF OPEN
with 23 groups passing, slack, clocks, drc, ir, gatesim and mutants among
them. Its detailed route leaves 9 met1 shorts in one congested area of
`u_rep1` (7 in sign-off's shorts check), from which its 6 lvs shorts
follow, and 218 nets break the antenna rule, since the lane's finish stage
runs no antenna round. One net of `u_rep1`, rerouted around that area by
the router's last pass, is over its load and slew limits (26.1 fF against
20.15 fF). The top's sign-off ends SIGNOFF OPEN with 27 groups passing, drc
among them, and its two open groups (lvs and levels) rest on the lane
alone, since no passing run of the lane shows its GDS clean. The top's own
layout has no marker, no antenna net and no slew, load or clock slew pin
over its limit. Flat timing across both levels meets setup and hold at
every corner in both modes, and fails only on that lane net (2 slew pins
and 1 load pin in each lane at ss_100C_1v60). The port-budget and the
netlist four-state reset checks fail too. Every miss is listed in
`signoff/pending` and under Open items below.

**RTL freeze.** The RTL of both levels was frozen at commit 3f49519. It has
changed twice since, each time with its reason in the commit and the run's
record: every voter became one `majority` instance that synthesis maps onto
a `maj3` cell, and the ring read data now survive a core reset (0568c96,
run L7); and the top holds the stream data at zero while `str_ready` is low
(eb160dc, run T7). The outline is a die of 1786.18 x 2197.76 um
(3.926 mm2) for the top and 693.68 x 462.40 um for the lane at the
required 50% starting utilization.

## Targets and results

The targets of the requirements are compared with the measured results of
release 1.0 in the following table, and with those of run R4 in the rows
marked "current flow". Every figure names the run (see
`runs/README.md`) and the commit of the files that made it. R3 stands for
run R3 on commit 2bb4237 (flow of 596da6b) with the top's last ECO round of
commit 619521e and the lane's finish of commit 81dc9e6. The SRAM has a typical-only Liberty, so every figure
through a bank is an estimate.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 13.333 ns at ss_100C_1v60 | sign-off: setup +0.032 ns (`fw_valid` to `gl_wr_data[15]`) and hold +0.098 ns (ff_n40C_1v95) at worst, met in both modes at every corner; clock slew 118.9 ps and port skew 0.157 ns | R3 |
| Core clock, top | as above, in every mode and corner | sign-off through the lane's views: setup +1.355 ns and hold +0.069 ns at worst, met in both modes at every corner; clock slew 134.3 ps (at most 150) and port skew 0.357 ns (at most 0.5); flat timing with the four lanes' routed netlist and SPEF: setup +0.133 ns in `func` and +1.436 ns in `shift` at ss_100C_1v60, +3.411 ns at tt_025C_1v80, +4.209 ns at ff_n40C_1v95, hold +0.325, +0.150 and +0.067 ns; the check fails on 2 slew pins and 1 load pin in each lane at ss_100C_1v60, all on the lane net `u_rep1/_6674_` (`make check-flat-timing`) | R3 |
| Stream throughput (`bench_load_gbps`) | at least 9.6 Gb/s | 9.600 | sign-off bench, R3 |
| Full device scrub (`bench_scrub_cycles`) | at most 33,000 cycles | 32,773 | sign-off bench, R3 |
| Golden lookup | at most 6 cycles, equal for every lane and bank | exactly 6 for all 16 pairs in the routed netlists of both levels (`make check-lookup-bound`), and asserted in RTL | R3 |
| Lane size | about 17,000 cells | 15,707 after synthesis, 17,155 routed (179,179 um2 of cells) | R3 |
| Top's own logic | about 12,000 cells | 9,385 after synthesis | R3 |
| Lane outline | one rectangle, 1.5:1 at 50% | 693.68 x 462.40 um, 1.500, 50.02% at the floorplan (320,757 um2, goal at most 330,000) | L7, 8efd569; R3 |
| Replica separation | separate regions 20 um apart, no shared cells | passes on the routed lane and in each of its four placements at the top: gaps 21.76, 21.76 and 171.36 um (`make lane-separation`, `make separation-top`) | R3 |
| Channel between lanes | at most 30 um | 20.24 um | R3 |
| Spine tracks | under 60% | 32.6% from the netlist, about 55% once placed | T3, T4 |
| Die outline | set at RTL freeze | 1786.18 x 2197.76 um (3,925,558 um2, goal at most 3,950,000) | R3 |
| Mutants | 85% of 30, 70% of 20 | lane 29 of 30 and 20 of 20; top 26 of 30 and 18 of 20 (sign-off's mutants group); the seven mutants left are given with their reasons in the specification, section 4.5 | R3 |
| Coverage | 90% of lines and branches | passes at both levels in sign-off | R3 |
| Idle power ratio | at most 15% | 11.18% at tt_025C_1v80: 5.21 mW idle against 46.59 mW with all four lanes scrubbing (36.95 mW in the lanes), every cell pin annotated from the Icarus replay of the bench's idle and workload runs on the final netlists, SRAM macros excluded (`make check-idle-power`, 3,170 s) | R3 |
| Static IR drop | at most 3% per rail (1% lane, 2% top) | lane 0.034% (0.61 mV, VGND) and top 0.139% (2.50 mV, VGND) on the worse rail, 0.173% with both added (sign-off's static runs) | R3 |
| Scan | every chain shifts | all 21 chains shift their length through the routed top and the routed lane's netlist, 14,108 scan flops (2,136 in the top, 2,993 in each lane), 461 s (`make check-scan-top`, Icarus) | R3 |
| Replica distinctness in the netlist (optional) | synthesis keeps the three replicas distinct | proved by k-induction on the synthesized lane netlist: an upset of any state registers of one replica stays in it and is repaired in the next cycle (`make check-netlist-proof`, 522 s) | P1, abdb48b; R3 |
| Four-state reset | no control output unknown after reset | RTL: passes (`make check-reset-x`); final netlists: fails on `scan_out` only, which leaves the last flop of every chain, a data flop without reset (`make check-reset-x-netlist`). Since commit 29ed95e every chain ends on an AND gate with `scan_en`; on placed netlists of both levels the check passes (41,062 samples, 0 unknown), and no final netlist has been built with it | R3; placed netlists of 29ed95e |
| Port budgets | one set of lane constraints in all four placements | misses at ss_100C_1v60: the scan ports over their 5.333 ns in mode `func` in every lane (up to 1.856 ns), `rb_valid` by up to 0.687 ns and `fw_data[1]` by up to 0.315 ns over 8.0 ns; at ff_n40C_1v95 `rb_data[12]`, `rb_data[13]`, `gl_wr_bank[0]` and `in_data[22]` under the 0 ns minimum by up to 0.266 ns; every other group holds (`make check-port-budgets`). With the budgets and modes of run B3 on the same databases: 9 failures instead of 22, the scan ports pass in `shift` and `fw_data[1]` against 9.0 ns, `rb_valid` is still 0.687 ns over behind run R3's delay cell; the new budgets need a rebuild of both levels | R3; B3 |
| Routing, lane | no overflow, no DRC marker | no overflow at global route; 108 markers after 25 detailed-route passes, 128 after the two ECO rounds, 11 after the 13 passes of the finish stage's load repair; in sign-off 9 met1 shorts and 7 in the shorts check, all in one congested area of `u_rep1`, and drc passes; 218 antenna nets after the finish stage, which runs no antenna round | R3 |
| Routing, lane (current flow) | as above | no overflow at global route (70/68/68/54% on met1 to met4); 1,309 markers after 12 detailed-route passes, 1,218 of them at x 100 to 300 um in the three stripes; 990 after the first ECO round, 906 after 9 of the second round's 13 passes; the rest of that round, the finish and sign-off not reached | R4, cc51106 and abc2e29 |
| Routing, top | no overflow, no DRC marker | no overflow; no marker, no antenna net and no open after the last ECO round, in the router and in sign-off | R3 |
| Routing, top (current flow) | as above | on the lane's early views: no overflow, no router marker; 150 antenna nets after the route, none after the finish stage's second antenna round; no marker and no antenna net after the two ECO rounds, setup +1.041 ns and hold +0.085 ns in the flow's view; last ECO round, GDS and sign-off not reached | R4, 6fdae2b |
| Sign-off | SIGNOFF PASS at both levels | not signed off. Lane: SIGNOFF OPEN, 23 groups pass, drc among them; routing (9 met1 shorts), lvs (6 shorts), antenna (218 nets) and electrical (1 net, 26.1 fF against 20.15 fF and 1.834 ns of slew) are open. Top: SIGNOFF OPEN, 27 groups pass, drc among them; lvs and levels are open and rest on the lane | R3 |

Earlier figures, such as those of the stage-by-stage runs L8 and T8 and of
the clean runs R1 and R2, are given in their records.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, formats, pipelines, modes, resets |
| `doc/interface.rst` | ports, protocols, ring messages, register map |
| `doc/floorplan.rst` | top floorplan, clocking, derived sizes, budgets |
| `doc/lane_floorplan.rst` | lane floorplan, replica fences, lane budgets |
| `doc/design_review.rst` | plan review findings and the tests that cover them |
| `doc/integration.rst` | integration notes: views, placements, pins, supply, clocks, resets, scan, budgets and exceptions, with the figures of run R3 |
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
3. the setup, replica, four-state reset, scan shift and testbench wait
   checks on their bad inputs, which must fail,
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
once). The top's last ECO round (`make top-eco-final`) waits for the routed
lane's views, sizes the clock leaf drivers for the clock slew limit at the
typical corner and repairs once more on those views. The top's sign-off and
own checks read the routed lane. The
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
| `check-netlist-proof` | k-induction proof (SymbiYosys, smtbmc with z3) on the synthesized lane netlist that an upset of any state registers of one replica is masked and repaired in the next cycle, the method of "Automated formal verification of hardware designs" (sections Solution and Certificate); its `-bad` twin proves a netlist in which one state bit's registers of `u_rep1` and `u_rep2` are merged into `u_rep0`'s, which must fail with the upset leaving its replica (run P1). It is a step of `make signoff` and is not run in CI |

`make check-idle-activity` compares the rising edges of every clock-gate
output in Verilator and in Icarus over an idle and a workload window, and
`make check-gate-edge` runs the directed case that shows which of the two
gives the circuit's edges (run I1). `make lane-hotspot`, `make
lane-area-growth` and `make lane-margin-correlation` write the reports of
runs L10 and L11 from the lane's saved databases. `make
handoff` writes the hand-off views of both levels from the final databases
into `build/handoff/`, and `make sram-slew` reports the slew at the banks'
address and mask pins.

## Exceptions

The SRAM macro's Liberty limits the transition at its `addr0`, `addr1` and
`wmask0` pins to 40 ps, which no sky130hd cell meets at the slow corner
(`buf_16` gives about 46 ps into the pin alone), and `repair_design` stops
on it. The top's flow therefore reads a copy of the view, generated at run
time, in which these pins ask 350 ps, and sign-off holds them to the
design's 1.5 ns limit in the SDC. The macro's setup and hold tables are
characterized only up to 40 ps, so its behaviour at the slews below is not
characterized. The top's placement puts a fixed `buf_12` beside each of the
72 driven address pins, with its output net kept from repair (the 16
`wmask0` pins are tied). `make sram-slew` gave the following slews over
those pins, before the drivers (run R3, final top) and with them (run T10,
finish stage).

| Corner | Run R3 | Run T10 |
|---|---|---|
| ss_100C_1v60 | 0.123 to 0.424 ns, 2 over 350 ps (`u_bank2/u_sram/addr0[0]` worst) | 0.060 to 0.099 ns, none over 350 ps (`u_bank3/u_sram/addr1[2]` worst) |
| tt_025C_1v80 | 0.075 to 0.267 ns, none over 350 ps | 0.038 to 0.059 ns, none over 350 ps, 8 within 40 ps |
| ff_n40C_1v95 | 0.056 to 0.185 ns, none over 350 ps | 0.028 to 0.044 ns, none over 350 ps, 67 within 40 ps |

Both were read with the routed lane's views. Run T10 rebuilt the top from
placement through its finish stage on run R3's netlist, floorplan and lane
views. Its ECO rounds, GDS and sign-off were not run to their end. The
integration notes give the same exception with the pin groups.

## Open items

The design is not signed off. `signoff/pending` lists every miss of the
sign-off runs with its figure and cause, and the following are the main
ones.

* The lane's detailed route does not end without markers. Runs R1, R2 and
  R3 end the route at 108 markers after 25 passes and the two ECO rounds
  at 128, all in the west part of `u_rep1`. Run L10 measured the cause on
  run R3's global route: `u_rep1`'s hot gcells are bound on met2 and met4,
  the vertical layers, by the state nets of all three replicas, whose state
  logic lines up over the west 60% of every stripe. Every outer replica's
  state net has a voter in `u_rep1`, so the middle stripe carries the
  traffic of all three. Three placements were tried against it at global
  route: the input buffer as an array of rows, to spread the state logic
  over the full width (run L12: a quarter more wire, overflow 8,944),
  routability-driven placement (run L14: 152 overflow against the
  control's 76), and lower met3 and met4 reserves with a taller middle
  stripe (runs L15 and L16), now the default. The last reaches about run
  R3's first router pass (32,185 markers against 30,255), not better. Run
  L16 routed that default for 12 passes (2,092 markers against run R3's
  785), and run L17 found part of the lag in a hold window on the quadrant
  inputs, since removed: the current default leaves 2,195 markers after
  eleven passes against run R3's 955, so the hot spot is reduced at global
  route but the detailed route is not yet faster. The finish stage's load repair of
  release 1.0 took the count to 11, and sign-off finds 9 met1 shorts and 6
  lvs shorts there. Run R4's route of the default (1,309 markers after 12
  passes) put 1,218 of its markers at x 100 to 300 um in all three stripes,
  where the replicas' small gates reach 0.59 to 0.65 pins per um2, while
  the global route of the outer stripes is hottest in their east halves.
  The route is therefore bound by met1 pin access where the pins are
  densest, which the attempts above did not address.
* The lane has no antenna round (218 nets in runs R2 and R3), since each
  round needs detailed-route passes over the same area. One round tried on
  the route of run R3 (trial A1) put 734 diodes on 233 nets, and its
  detailed route began again from 10,662 markers and still had 1,719 after
  nine passes (58 minutes at 6 threads), against 108 before. Diodes placed
  before the detailed route were not tried.
* One net of the lane is over its limits in sign-off and in the flat
  timing: the last router pass of the finish stage rerouted the net from
  `u_rep1/_6674_` (a `nor4_1`) to `u_rep1/_6675_` around the crowded area,
  and it carries 26.1 fF against 20.15 fF, with 1.834 ns of slew against
  1.5 ns. The load repair ran before that route and did not see it. The
  load pin that the repair closed (`u_rep0/_6105_/Y`, 63.48 fF against
  63.18 fF) was in the lane of the first lane sign-off.
* No clean `make signoff` has yet ended within a session. Release 1.0's
  run took about seven hours (run R3: route 14,347 s, ECO rounds 2,990 s
  and 2,395 s, finish with the load repair 1,903 s). With 12 route passes,
  run R4's lane route took 5,852 s and the top's finish and ECO 1,522 s and
  2,121 s, beside it. Its first ECO round took 3,539 s, so the two rounds
  alone take about two hours while the route leaves over 1,000 markers.
* The lane's first ECO round leaves setup worse than it found it: in run
  R3 from -0.615 to -2.566 ns, since a net that it routes again can take a
  long detour (464 to 1,458 um). Freeing only the cells that abut a changed
  one and undoing a resize moved over 10 um gave -1.468 ns on the same
  route (run L19), now the default, and the second round recovers. What
  lengthens the rerouted nets was not found.
* Since cc51106 the lane's route starts from its global route's database
  again, whose order of objects differed between two machines (run L13),
  so a route on another machine may differ from the figures here.
* The four-state reset check on the final netlists of run R3 finds
  `scan_out` unknown until the chains are loaded. Every chain now ends on an
  AND gate with `scan_en`, and the check passes on placed netlists; a final
  netlist with the gates has not been built.
* The port-budget check on run R3 finds `rb_valid` up to 0.687 ns over
  8.0 ns behind a `dlygate4sd3_1` that the top's hold repair put on every
  lane's `rb_valid` from the lane's early view, which asked 1.605 ns of
  hold there against the routed lane's 1.910 ns. The early views now scale
  the clock wires to the routed lane's resistance and capacitance (factors
  1.9, 1.7 and 1.5, fitted on run R3 only) and state 1.955 ns there. The
  top repairs hold at the quadrant inputs on those views and leaves the
  other lane inputs to the lanes. Windows before the lane's mean, repaired
  inside the lane, made its route much harder (runs L15 and L17), so every
  input keeps a 0 ns minimum, against which `in_data[22]` and
  `gl_wr_bank[0]` came 0.018 and 0.042 ns early at ff_n40C_1v95 in run R3;
  the top is expected to deliver them later once it balances to the routed
  insertion, which no run has shown, and the delay cell on `rb_valid` may
  again take it over its 8.0 ns.
* The port-budget check finds no clock path through 16 of the lane's bank
  outputs (`gl_rd_frame[1:0]` and `gl_wr_frame[1:0]` of each lane) and
  leaves them out.
* Verilator ran the kit's flop UDPs as blocking processes and let the
  lanes take `ctl_run` on the edge that launches it, so `make
  check-idle-activity` failed against Icarus on release 1.0. The Verilator
  bench now takes flop models that update by non-blocking assignment, and
  the check passes on copies of run R3's final databases (0 gate
  mismatches in both windows, run I1, section 6). It has not been run on a
  final database of the current flow. The power check keeps its activity
  from Icarus.
* The lane's Liberty views are written without the clock port's driving
  cell, while its budgets are counted behind it, so the budget Liberty's
  hold and latest-output arcs are about 0.1 ns lenient at the slow corner.
* In Verilator an event that fired while no process waited on it stays
  fired, so a wait that counts event ticks can end a cycle early. The
  testbench's waits count the cycles of their clock instead, and each checks
  that it ended in the step of the cycle it asked for (`make
  check-bench-waits-bad` shows that check failing on waits that count
  ticks). Verilator 5.046 can also drop a testbench check on a class member
  that task calls inside a loop change. The messages of all checks are
  present in the generated bench, but a dropped assignment cannot be found
  that way.
* Voter faults on the replica state bits 64 to 179 cannot be reached by a
  port-level test, since the upset injection reaches the first 64 bits.
* Seven mutants of the sign-off's draw survive (four of the top's 30 and
  two of its 20 in control logic, one of the lane's 30). No test at the
  ports can catch them, and the specification, section 4.5, gives the reason
  for each.
