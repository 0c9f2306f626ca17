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

![Top level after its last ECO round in run R5](runs/img/R5_top_final.png)

The picture shows the top of run R5 after its last ECO round, with the four
lanes and the four banks as abstracts (`make top-layout-image`); the routed
lane of the same run, with its three replicas in red, green and blue, is
`runs/img/R5_lane_final.png` (`make lane-layout-image`).

**Current design.** The commits after release 1.1 change the top's RTL,
the scan-mode constraints and the power corner, so the figures of release
1.1 are not those of the current design. Its lane has been laid out and
signed off again (SIGNOFF OPEN, run R7). Its top is routed with no
marker through its clock leaf step (run R8), but its final ECO rounds had
not ended at the hand-in, so it has no final layout and no sign-off of
its own; a probe sign-off of the clock leaf database is given below.

- The sequencer clears `MODE` at the end of a single pass in the cycle in
  which it decides that end, so that a ring write of `CTRL` performed in
  that cycle wins over the clear (3f4b801). Before, the clear was
  registered and landed a cycle later, so such a write was answered OK but
  lost its `MODE` field and started no load or pass. The bank injection
  cleared its arm a cycle after the injected write in the same way, and
  now clears it in that cycle. The ring node's request direction, address
  and data have no reset, so that a ring reset under an access that the
  core has taken drops only the request, and the core performs the access
  as it was sent; before, the core could load cleared or partly cleared
  fields. The testbench's runs `modes`, `resets` and `bank` hold a case
  for each of the three, and each case fails on the RTL before the mends
  (a872a04, dfdd8bc). Sign-off's bench (12 runs), coverage (97.8% of
  lines, 97.5% of branches) and mutants (26 of 30, 18 of 20) pass on the
  mended RTL with the same survivors as before.
- In `shift` both levels hold `test_mode` alone by case analysis, and
  `scan_en` is timed against its 20 ns budget to every SE and SCE pin
  (3f4b801). At the top the budget counts from `clk`, so its paths to the
  129 SCE pins of chain 20 and its gates on `ring_clk` fall under the
  crossing bound of 13.333 ns with the 20 ns included: on run R7's top at
  global route they miss by up to 35.764 ns (`scan_en` to `scan_out[20]`),
  while every other path of `shift` meets setup and hold (+0.151 ns). A
  second budget from `ring_clk` with the crossing cut (dd6c66c) met them,
  but sign-off's constrained group refused the cut, since a crossing must
  keep a bound of at most one core period, so it was taken out again and
  the miss is listed in `signoff/pending`. The lane meets it: its
  sign-off in run R7 passes every item of `shift`, `scan_en` at worst by
  +0.507 ns to `scan_out[1]` at ss_100C_1v60, through a chain-end gate that
  the finish stage's load repair sized to `and2_2` (on the first ECO
  round's database, with the `and2_1`, it missed by 0.422 ns). The port budget check
  compares the reset and test inputs in `shift` as well (94dcf75).
- Sign-off's power and IR groups and the idle power check take the
  requirements' corner, ss_100C_1v60, from the limits.
- Run R7, a clean `make -j3 signoff` of 3f4b801 (`runs/R7_progress.rst`),
  lays these changes out. Its lane repeated run R6's placement, route
  (797 markers) and first ECO round (393 markers, setup -0.405 ns in the
  flow's view). Its top routed with no marker and ended its finish stage
  with no antenna net, but the top's first ECO round started its detailed
  route from 28,177 markers (run R6: 12,810) and was stopped as not
  converging, so no top sign-off was made. Its lane's second ECO round
  again took setup from -0.403 to -0.545 ns, and the lane's sign-off
  gave run R6's figures, now SIGNOFF OPEN (20 groups pass, every miss on
  the pending list), with `shift` and the power corner included: IR drop
  0.047% at ss_100C_1v60. Probes on the top's finish database gave an IR
  drop of 0.060% and, with the lane's route database, an idle power ratio
  of 12.92% at ss_100C_1v60.
- Run R8 (`runs/R8_top_eco.rst`) continues run R7's build with the ECO
  commits dddb904 and 128b9e1; the content stamps of the top's stages
  through its finish equal run R7's. Run R7's finish stage had left 1,088
  router markers in `final.odb` without counting them (its antenna rounds
  stalled there for 48 passes), and the ECO's incremental global route
  gave new guides to over 1,400 nets that a round had not touched, which
  the router then routed again in the crowded centre of the die. The ECO
  now first takes up and routes again the nets of the finish stage's
  markers (`eco/clean.odb`, no marker left), puts back the guides of the
  untouched nets after each incremental route, and takes up the nets of
  any markers that a route leaves, up to three times. The clock leaf step
  then routed with no marker (13 passes, 1,906 s). The first final round
  (round 3) routed 959 nets again and was still in its detailed route at
  the hand-in (216 markers after 16 passes, over two and a half hours). A sign-off of the clock leaf database, as a
  probe before the final rounds' repair, passed 22 groups, among them
  routing, clocks, power (77.48 mW) and IR (0.145% at ss_100C_1v60), and
  gatesim (24 of 24 runs); it failed slack (-0.524 ns in `func`),
  electrical (398 slew pins), antenna (9 nets), drc and lvs (the lane's),
  and crossings, which b6cbe99 mends with entries for the resets in
  `shift`.

**Release 1.1** is commit 091dae3. Its figures come from run R5, a `make
-j3 signoff` of a fresh clone of that commit with an empty `build/`, which
ran from start to end in one session (6 hours 44 minutes) with no stop, no
fix and no step run again. Its RTL, constraints and flow are those of
commit abc2e29, and the commits between change only documents and a
comment. Release 1.1 is **not signed off**: both levels end SIGNOFF FAIL,
and `signoff/pending` lists every miss with its figure and cause. The
record of the run is `runs/R5_release.rst`.

- The lane (20 groups pass, gatesim, mutants, equiv, crossings, power and
  ir among them) is routed in 12 passes to 1,309 markers, which its two ECO
  rounds take to 990 and 667 and its finish stage's load repair to 608 (412
  in `u_rep1`, all but 2 at x 100 to 300 um). Sign-off fails on drc (169
  rule violations there), setup (-0.258 ns in `func` at ss_100C_1v60, 7
  endpoints) and port skew (0.348 ns against 0.3 ns), and routing (137
  shorts), lvs (38 shorts), antenna (283 nets) and electrical (one load pin
  at 20.74 fF against 20.15 fF) are open.
- The top (21 groups pass, electrical, clocks, routing, ir, power and
  mutants among them) is routed with no marker. Sign-off fails on gatesim,
  crossings and constrained, which the commits after the release close on
  the same databases (below), on setup in `func` (-0.151 ns, `str_valid`
  to the lanes' `in_valid`) and in `shift` (-0.198 ns, `rst_n` through the
  reset tree), on 2 antenna nets, and on drc inside the lanes; lvs and
  levels rest on the lane.
- Own checks: the four-state reset of the final netlists, the lookup
  bound, idle power (11.47%), the netlist proof, the scan shift through the
  lane and the floorplan and separation checks pass; the top's scan shift,
  flat timing and port budgets fail.

Run R5 repeated run R4's lane route pass for pass, but not its top, whose
placement differed from the first iteration of the initial placement on
the same files. Run T11 found the cause: OpenROAD's result depends on the
size of its process environment (below).

**Since release 1.1** the following commits change the flow. Each was
measured on run R5's databases (run T11, `runs/T11_top_on_R5.rst`) or on
trial layouts (runs L20, L21); run R6, a clean `make -j3 signoff` of
commit 2a6611b, was started with all of them and had not ended at the
hand-in (`runs/R6_progress.rst`). In run R6 the lane routed to 797
markers (1,309 in run R5), its two ECO rounds left 393 and 308 (990 and
667), and its sign-off failed with 20 groups passing, 54 drc violations
(169), 59 shorts (137), 31 lvs shorts (38), 266 antenna nets (283), setup
-0.255 ns (-0.258 ns) and port skew 0.472 ns (0.348 ns); its steps from
the clock tree to the finish took 3.8 hours (5.7). The second lane ECO
round left setup worse than it found it (-0.403 to -0.545 ns in the
flow's view), and the top's first ECO round, routed with no marker in run
R5, stood at 570 markers after 18 router passes (469 after 15) when the records were written,
so no top sign-off was made.

- The top's scan-shift check follows the AND gate with `scan_en` that ends
  each chain (c34e3bf): all 21 chains shift on run R5's databases.
- The lane's views are written in the flow mode, with `scan_en` free, so
  they hold the arcs from the clock to `scan_out` (244be8b): the top's
  crossings and constrained groups pass.
- Sign-off simulates each hardened lane inside the top as its RTL, whose
  flops miss the reset edge from one random start (12 of 24 runs fail in
  run R5). Giving the lane's routed netlist as its `[[macro]]` model
  (2fffa93) passed 24 of 24 runs, but the model then replaced the RTL in
  every simulation of the top, and the clean check failed the top's design,
  bench and mutants groups; 95a4f33 took it out again. The top's gatesim
  group stays open with a `tool:` reason, and `make check-gatesim-lanes`
  stands in: sign-off's gatesim group alone, with the lanes as their routed
  netlists (`signoff/upland_cfg_gates.toml`), 24 of 24 runs on run R5's
  databases.
- Every OpenROAD stage runs in a fixed environment (4b817f4): two top
  placements from the same files gave different DEFs when only the parent
  environment differed, and the same DEF through the wrapper.
- The lane's placement can pad the small gates of crowded bins
  (`LANE_PAD_PIN_DENSITY`, 6ad3356), on by default since 2a6611b: run L20
  routed the lane with it to 797 markers in 12 passes against run R4's
  1,309, and its first ECO round to 615 (run R5: 990) with setup improving
  from -0.455 to -0.413 ns; run L21 repeated its placement and route pass
  for pass under the fixed environment.
- The top's ECO reads the SDC after the parasitics, as sign-off does
  (862650f): read before them, the port delays counted from another
  reference register, and the flow's view of the last round was 0.4 ns
  better than sign-off's. Its repair also times the reset bypass with
  `test_mode` free, runs up to four antenna repairs, and `make
  top-eco-final` runs up to four rounds after the clock leaves, ending at
  a round whose extraction shows nothing to repair. On run R5's databases
  the fourth round's sign-off passed slack (45 of 45 items) and antenna,
  and left 4 slew pins at 1.516 ns and one load pin at 199.1 fF that its
  reroute made; a fifth round repaired them and a sixth found nothing to
  repair, but the fifth round's sign-off did not end.
- The lane's ECO and finish stages read the SDC after the parasitics too
  (2a6611b); no run has yet measured the lane's ECO with it.

**Release 1.0** is commit fb95df8, with the figures of run R3, a `make
signoff` made in parts over two sessions. Its lane ended SIGNOFF OPEN with
23 groups passing (9 met1 shorts, 6 lvs shorts, 218 antenna nets and one
load pin open) and its top SIGNOFF OPEN with 27 groups passing (lvs and
levels open on the lane). A clean run of fb95df8 on another machine of the
same kind routed the lane differently (run L13), and run R4, a `make -j3
signoff` of e5ae0a6 stopped twice by faults of the flow, reached no
sign-off. Their records are `runs/R3_release.rst`, `runs/L13_route_repeat.rst`
and `runs/R4_release.rst`.

**RTL freeze.** The RTL of both levels was frozen at commit 3f49519. It has
changed three times since, each time with its reason in the commit and the
run's record: every voter became one `majority` instance that synthesis
maps onto a `maj3` cell, and the ring read data now survive a core reset
(0568c96, run L7); the top holds the stream data at zero while `str_ready`
is low (eb160dc, run T7); and the top's three mends above (3f4b801, run
R7). The outline is a die of 1786.18 x 2197.76 um
(3.926 mm2) for the top and 693.68 x 462.40 um for the lane at the
required 50% starting utilization.

## Targets and results

The targets of the requirements are compared with the measured results of
release 1.1 (run R5 on commit 091dae3, flow of abc2e29) in the following
table; where a figure comes from another run, the row names it (see
`runs/README.md`). R6 is the clean run of commit 2a6611b, which had
ended the lane's sign-off but not the top's at the hand-in, and R7 the clean run of commit 3f4b801 with the mended top RTL, whose figures are probes on databases that are not final. T11 stands for sign-off runs and own checks on run R5's
databases with the commits after the release. The SRAM has a typical-only
Liberty, so every figure through a bank is an estimate.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 13.333 ns at ss_100C_1v60 | sign-off: setup -0.258 ns in `func` at ss_100C_1v60 (`in_valid` to `u_rep2/_7319_/GATE`, 7 of 6,058 endpoints), +2.241 ns at tt_025C_1v80, +20.757 ns in `shift`; hold +0.055 ns at worst (ff_n40C_1v95); clock slew 119.7 ps; port skew 0.348 ns against 0.3 ns (`sts_resync_rep[0]`, 20 of 2,993 port registers over). Release 1.0: setup +0.032 ns, port skew 0.157 ns. Run R6: setup -0.255 ns (11 endpoints), output setup -0.068 ns (`fw_addr[0]` to `rb_addr[0]`), port skew 0.472 ns. Run R7 (`scan_en` free in `shift`): as run R6 in `func`; `shift` passes, `scan_en` to `scan_out[1]` +0.507 ns | R5; R6; R7 |
| Core clock, top | as above, in every mode and corner | sign-off through the lane's views: setup -0.151 ns in `func` (`str_valid` to `u_lane_se/in_valid`, 2 endpoints) and -0.198 ns in `shift` (`rst_n` through the reset tree, 44 endpoints), recovery -0.133 ns in `shift` (29 endpoints), all at ss_100C_1v60; hold +0.071 ns at worst; clock slew 134.9 ps (at most 150), port skew 0.235 ns (at most 0.5). Flat timing with the four lanes' routed netlist and SPEF: setup -0.017 ns in `func` at ss_100C_1v60, hold -0.179, -0.114 and -0.065 ns at the three corners (2 endpoints each), 3 slew pins in the lanes (`make check-flat-timing`) | R5 |
| Core clock, top, with 862650f | as above | on run R5's databases after the fourth final ECO round: slack passes, 45 of 45 items; electrical fails on 4 slew pins at 1.516 ns and one load pin at 199.1 fF against 198.7 fF, left by the round's reroute; a fifth round repaired them, its sign-off did not end | T11 |
| Stream throughput (`bench_load_gbps`) | at least 9.6 Gb/s | 9.600 | sign-off bench, R5 |
| Full device scrub (`bench_scrub_cycles`) | at most 33,000 cycles | 32,773 | sign-off bench, R5 |
| Golden lookup | at most 6 cycles, equal for every lane and bank | exactly 6 for all 16 pairs in the routed netlists of both levels (`make check-lookup-bound`), and asserted in RTL | R5 |
| Lane size | about 17,000 cells | 15,707 after synthesis, 17,203 routed (179,880 um2 of cells, 58.84% of the core) | R5 |
| Top's own logic | about 12,000 cells | 9,385 after synthesis | R5 |
| Lane outline | one rectangle, 1.5:1 at 50% | 693.68 x 462.40 um, 1.500, 50.02% at the floorplan (320,757 um2, goal at most 330,000) | L7, 8efd569; R5 |
| Replica separation | separate regions 20 um apart, no shared cells | passes on the routed lane and in each of its four placements at the top (`make lane-separation`, `make separation-top`) | R5 |
| Channel between lanes | at most 30 um | 20.24 um | R3 (floorplan unchanged) |
| Spine tracks | under 60% | 32.6% from the netlist, about 55% once placed | T3, T4 |
| Die outline | set at RTL freeze | 1786.18 x 2197.76 um (3,925,595 um2, goal at most 3,950,000) | R5 |
| Mutants | 85% of 30, 70% of 20 | lane 29 of 30 and 20 of 20; top 26 of 30 and 18 of 20 (sign-off's mutants group); the seven mutants left are given with their reasons in the specification, section 4.5 | R5 |
| Coverage | 90% of lines and branches | lane 100% and 100%, top 97.8% and 97.5% (sign-off's coverage group) | R5 |
| Idle power ratio | at most 15% | 11.47% at tt_025C_1v80: 5.39 mW idle against 46.97 mW with all four lanes scrubbing, from the Icarus replay of the bench's idle and workload runs on the final netlists, SRAM macros excluded (`make check-idle-power`, 2,377 s); the clock-gate edges agree between Verilator and Icarus on run R5's final databases in both windows (`make check-idle-activity`, 869 s) Probe at ss_100C_1v60, the requirements' corner now set in the limits: 12.92%, 4.87 mW idle against 37.73 mW, on run R7's top finish database (before its ECO) and lane route database; 12.91%, 4.875 mW against 37.770 mW, on run R8's top clock leaf database (before the final rounds) and the lane's final database; neither is final | R5; R7; R8 |
| Static IR drop | at most 3% per rail (1% lane, 2% top) | lane 0.043% (0.78 mV) and top 0.138% (2.49 mV) on the worse rail, 0.181% with both added (sign-off's static runs) (at tt_025C_1v80). At ss_100C_1v60: lane 0.047% (0.749 mV, VGND), run R7's lane sign-off; top 0.060% (0.956 mV, VPWR), the ir group as a probe on run R7's top finish database with the lane's early views and final GDS, 0.107% with both added; top 0.145% (2.32 mV, VGND) in run R8's probe sign-off of the clock leaf database with the routed lane's views, 0.192% with the lane's added | R5; R7; R8 |
| Scan | every chain shifts | release 1.1: the check stopped in its chain tracer, at the AND gate that ends each chain. With c34e3bf, all 21 chains shift their length through run R5's routed top and lane, 14,108 scan flops (2,136 in the top, 2,993 in each lane), 215 s (`make check-scan-top`, Icarus) | R5; T11 |
| Replica distinctness in the netlist (optional) | synthesis keeps the three replicas distinct | proved by k-induction on the synthesized lane netlist: an upset of any state registers of one replica stays in it and is repaired in the next cycle (`make check-netlist-proof`, 7.3 minutes) | P1, abdb48b; R5 |
| Four-state reset | no control output unknown after reset | passes on the RTL (`make check-reset-x`) and on the final netlists of both levels, 31 s (`make check-reset-x-netlist`) | R5 |
| Port budgets | one set of lane constraints in all four placements | misses in `func` at ss_100C_1v60: `in_valid` and `in_data` up to 0.901 ns and `rb_valid` up to 0.880 ns over 8.0 ns, `rst_n` up to 0.231 ns over 5.333 ns, `sts_resync_frame[0]` and `[7]` 0.392 and 0.208 ns before their 0 ns minimum; at ff_n40C_1v95 four status outputs before 0 ns, by up to 0.220 ns; in `shift` every chain output without a timed pin (`make check-port-budgets`). With the flow-mode lane views, on run R5's databases after the third final ECO round: `shift` passes (least margin 0.425 ns at ss_100C_1v60, 0.181 ns at ff_n40C_1v95); `func` 12 misses at ss_100C_1v60 (worst -0.934 ns) and 4 at ff_n40C_1v95 (worst -0.216 ns). Probe on run R8's top clock leaf database (before the final rounds' repair): `func` 12 misses at ss_100C_1v60 (worst `in_valid` -1.295 ns) and 4 at ff_n40C_1v95; in `shift` with `scan_en` free the lanes' `scan_en` arrives at up to 28.378 ns against their 20 ns budget | R5; T11; R8 |
| Routing, lane | no overflow, no DRC marker | no overflow at global route; 1,309 markers after 12 detailed-route passes, 990 and 667 after the two ECO rounds, 608 after the finish stage's load repair; in sign-off 169 rule violations (drc), 137 shorts (routing) and 38 lvs shorts, at x 100 to 300 um; 283 antenna nets, since the finish stage runs no antenna round. Run R6 (padded placement): 797 after the route, 393 and 308 after the ECO rounds, 223 after the finish; 54 rule violations, 59 shorts, 31 lvs shorts, 266 antenna nets | R5; R6 |
| Routing, top | no overflow, no DRC marker | no overflow, no router marker after the route (17 passes) and every ECO round; 2 antenna nets after the last ECO round (`sts_resync_frame[9]` and `[11]`). Run R7's finish stage left 1,088 markers, cleared in run R8 (0 after the clean step and the clock leaf step; routing passes in the probe sign-off) | R5; R8 |
| Sign-off | SIGNOFF PASS at both levels | not signed off. Lane: SIGNOFF FAIL, 20 groups pass; drc, slack and clocks fail; routing, lvs, antenna and electrical are open. Top: SIGNOFF FAIL, 21 groups pass; gatesim, crossings, constrained, slack, antenna and drc fail, lvs and levels are open. On the same databases with the commits after the release, crossings and constrained pass, slack and antenna pass after the fourth final ECO round (electrical then fails on 5 pins), and the gatesim stand-in passes 24 of 24 runs. Run R6: lane SIGNOFF FAIL, 20 groups pass (drc, slack, clocks fail; routing, lvs, antenna, electrical open); no top sign-off. Run R7 (mended top RTL): lane SIGNOFF OPEN, 20 groups pass (routing, antenna, drc, lvs, slack, clocks, electrical open, as in run R6); no top sign-off, since the top's first ECO round was stopped at 28,177 markers. Run R8: probe sign-off of the top's clock leaf database (before the final rounds' repair) SIGNOFF FAIL, 22 groups pass; slack, electrical, antenna, crossings (mended since), drc and lvs (the lane's) fail, levels open; no sign-off of a final top | R5; T11; R6; R7; R8 |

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

`make -j3 signoff` rebuilds both levels from a clean checkout to GDS with the
committed settings, ECOs included, runs `signoff run --record` on
`signoff/cfg_lane.toml` and `signoff/upland_cfg.toml`, and then every own
check of the project. It writes `build/signoff/summary.txt`, a line for
each step, and fails when any step fails or cannot run. The top is placed
and routed on the views that the lane writes after its global route
(`build/cfg_lane/views_early`), so that it is built while the lane is
routed (each step waits for the steps it needs, and make's `-j` sets how
many run at once; run R5 used three). The top's last ECO round (`make top-eco-final`) waits for the routed
lane's views, sizes the clock leaf drivers for the clock slew limit at the
typical corner and repairs once more on those views. The top's ECO
starts from `eco/clean.odb`, in which the nets of the finish stage's
remaining router markers are routed again; `TOP_ECO_EARLY_ROUNDS=0`
leaves out the two rounds on the lane's early views, which serve only
while the lane is still routed (run R8 used it). The top's sign-off and
own checks read the routed lane. The
thread counts are part of the settings, since a detailed route repeats
exactly only at the same count (8 for the lane, 6 for the top). Every
OpenROAD stage runs through `flow/common/openroad.sh`, which gives it the
same environment whatever the caller's, since OpenROAD's result depends on
the size of its environment (run T11).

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

* The lane's detailed route does not end without markers. In run R5 the
  route left 1,309 markers after 12 passes and the finish stage 608, all
  but 2 at x 100 to 300 um in the three stripes (412 in `u_rep1`), from
  which follow its drc, routing and lvs misses and its setup and port-skew
  misses (their cells sit in the same area). Run L10 measured the middle
  stripe's global-route hot spot, and four placements were tried against
  it (runs L12, L14, L15 to L18). Run L20 found that run R4's markers
  follow the signal pins per area of 20 um bins (from 17 markers in the 175
  bins under 0.15 pins/um2 to 547 in the 14 bins at 0.35 to 0.40) and not
  the area density, which is 0.65 to 0.70 everywhere: the route is bound by
  met1 pin access where the replicas' small gates crowd. Padding those gates
  by two sites where a bin holds over 0.28 pins/um2 routed to 797 markers
  in 12 passes against 1,309, with setup +0.082 ns at global route; one ECO
  round on it left 615. It is on by default since 2a6611b. Run R6 carried
  it to the lane's sign-off: 223 markers after the finish, 54 drc
  violations, 59 shorts and 31 lvs shorts, still at x 100 to 300 um. A
  lower threshold (0.25 pins/um2, run L22) routed worse from its first
  pass; more sites were not tried.
* The lane has no antenna round (283 nets in run R5, 266 in run R6), since
  each round needs detailed-route passes over the same area. Diodes put in
  at global route (887 on run R6's clock tree, run L23) stop its
  incremental route with GRT-0232, as in run L7; diodes placed at
  placement were not tried.
* A clean `make signoff` takes 6 hours 44 minutes (run R5), of which the
  lane's clock tree to finish take 5.7 hours (route 6,395 s, ECO rounds
  5,213 s and 4,511 s, finish 4,392 s, each slowed by a trial that ran
  beside it). It fits a session only with no time left to record it, so a
  release run needs a faster lane route first. In run R6 the lane's clock
  tree to finish took 3.8 hours, and the run still did not end within the
  session, since the top's first ECO round did not converge (below).
* The lane's first ECO round left setup worse than it found it in run R5
  (from -0.536 to -0.769 ns in the flow's view); the second recovered to
  -0.214 ns, which sign-off read as -0.258 ns. On the padded placement of
  run L20 the first round improved setup (-0.455 to -0.413 ns). The lane's
  ECO now reads the SDC after the parasitics (2a6611b). In run R6 the
  first round took setup from -0.524 to -0.405 ns, and the second from
  -0.403 to -0.545 ns (`in_valid` through a `nand3_1` of 1.22 ns into a
  clock gate of `u_rep1`), so a round can still leave setup worse; no
  round rejects its own result yet.
* The top's ECO rounds route slowly in the die's centre, where the spines
  cross and the hub's cells fill every track: a single net taken up there
  and routed again starts from about 100 shorts. Run R7's finish stage
  left 1,088 markers, and the incremental global route of each round
  rerouted over 1,400 untouched nets; both are mended (run R8), and the
  routes now converge, but a round of about 1,000 nets still takes over
  two and a half hours of router passes at 6 threads without ending (216
  markers after 16 passes in run R8), and the clock leaf step's 34 nets
  took 32 minutes. Ending the passes early and routing the leftover
  markers' nets again did not go faster (a probe of run R8). Room in the
  centre (a lower density there, or cells of the hub moved out) was not
  tried; it needs the top placed and routed again.
* At the top, `scan_en`'s budget counts from `clk`, and its paths to the
  `ring_clk` side (chain 20 and its gates) cannot meet the crossing bound
  with the budget included (-35.764 ns at global route, run R7). Timing
  them needs a budget from `ring_clk` that sign-off accepts beside the
  crossing bound, or a scan enable of chain 20 that is taken from the ring
  side; neither exists yet.
* The top's and the lane's `shift` budgets of `scan_en` are both 20 ns, so
  the top's tree to the lanes (about 8 ns) has no budget of its own: on
  run R8's clock leaf database the lanes' `scan_en` arrives at up to
  28.378 ns against the lane's 20 ns (`make check-port-budgets` as a
  probe). One of the two budgets has to change.
* The lane's flow keeps setup repair off `scan_en`, so its `shift` timing
  rests on the finish stage's load repair: in run R7 it sized the gate on
  the worst path (`scan_en` to `scan_out[1]`), which then passed sign-off
  by 0.507 ns and had missed by 0.422 ns before.
* Run R6's lane sign-off found 12 slew and 3 load pins over their limits,
  the worst the `fw_addr[0]` flop's Q at 240 fF, and an output-setup miss
  from that flop to `rb_addr[0]`; a short that joins those nets is the
  likely reading, not traced.
* The top misses setup by 0.151 ns in `func` on the path from `str_valid`
  to the four lanes' `in_valid` (a 5.3 ns input budget, then 2.8 ns across
  the die through an `inv_16` and a `buf_16` of 527 and 611 fF) and by
  0.198 ns in `shift` through its reset tree, five buffers in series behind
  the core reset synchronizer's output gate (run R5). The flow's view after
  the last ECO round gave +0.249 ns, since the ECO read the SDC before the
  parasitics and its port delays counted from another reference register.
  With 862650f, a fourth final round on run R5's databases passed slack
  and antenna in sign-off (run T11); no clean run has made it yet.
* Each top ECO round times the wires that it reads and not those its own
  reroute makes: on run R5's databases the third final round's reroute left
  one slew pin and the fourth's five slew and load pins over their limits
  (run T11). `make top-eco-final` now runs up to four rounds, until one
  finds nothing to repair; the sign-off of the round that did so did not
  end, so the electrical group of the top is not shown clean.
* The top's gatesim group fails from one random start, because sign-off
  simulates a hardened lane as its RTL (`tool:` row in `signoff/pending`);
  `make check-gatesim-lanes` stands in. Tried again with sign-off 1.6d on
  run R6's synthesized netlist, the group's runs passed from all four of
  its starts, but the same compiled bench failed the same way from two of
  37 other random seeds (run R6), so the cause stands.
* Port budgets: the stream inputs and `rb_valid` arrive up to 0.90 ns after
  their 8.0 ns in `func` at ss_100C_1v60, `rst_n` 0.23 ns after its
  5.333 ns, and four status outputs leave before their 0 ns minimum at both
  corners (run R5; 0.93 ns at worst in run T11, where `shift` passes).
* The flow's result depends on the size of OpenROAD's process environment
  (run T11). Since 4b817f4 every stage runs in a fixed environment; run
  R6 is the first clean run with it, so its figures differ from run R5's.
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
* The and2 rule of the scan-shift check's chain tracer has no bad input of
  its own.
