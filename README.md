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

![Top level after the ECO of run R2](runs/img/upland_cfg_final.png)

The picture shows the top after its two ECO rounds in run R2 (commit
596da6b), with the four lanes and the four banks as abstracts.

The design is **not signed off**, and release 1.0 has not been made. Both
levels route at the required outline, the lane at 50% starting utilization
on met1 to met4, and every sign-off run of either level has ended SIGNOFF
OPEN or worse, with its misses listed in `signoff/pending`. The lane's
detailed route leaves markers in one congested area of `u_rep1`, so the
layout of the lane, and the top's GDS that holds it, are not clean. The
last complete set of results for both levels is that of runs L8 and T8.
Those runs were built stage by stage, and their lane route and top
placement cannot be repeated from the committed files (runs R1 and T7).

Two clean `make -j2 signoff` runs from an empty `build/` followed, and
neither ended. Run R1 (061ec16) was cut off by a change of machine during
the top's sign-off. Its lane ended SIGNOFF FAIL at -2.570 ns of setup,
after an ECO round that lengthened one net from `fw_data[24]`, with 109
router markers and 222 antenna nets, and the top's one-round ECO left 25
slew or load pins on the kit's extraction. The ECOs of both levels now run
two rounds (runs T9 and R2). Run R2 (596da6b) ran on a machine about 1.5
times slower and did not end within the session, since its lane route
alone took over three and a half hours. It repeated run R1 up to the lane's
first ECO round, and the second round brought the lane's setup back to
+0.032 ns. The lane's sign-off ended SIGNOFF OPEN with 22 groups passing.
The flat timing of run R2 meets setup and hold at every corner and fails on
62 slew pins and 1 load pin at ss_100C_1v60, and its port-budget and
four-state reset checks fail. The top's sign-off and the idle power check
had not ended at the hand-in. A third clean run, R3 (commit 2bb4237, the
flow of 596da6b), started at the beginning of the next session on the same
machine and is meant to end in parts, since a clean run there takes longer
than a session's working time. Every figure that it reached repeated run
R2 exactly: the lane's route (108 markers after 25 passes, 14,347 s), the
lane's two ECO rounds (128 markers, setup +0.034 ns in the flow's view),
and the top through its two ECO rounds. It then passed the lane's finish,
GDS and views, both separation checks and the lookup bound, and failed
the netlist reset check on `scan_out` as before; the sign-off runs and the other checks
were running at the hand-in.
The figures below name the run that gave them.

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
the commit of the files that made it. Runs L8 and T8 were made stage by
stage, and a clean rebuild gives another lane route and top placement (run
R1), so their figures are not repeated exactly from their commit. The SRAM has a typical-only Liberty, so
every figure through a bank is an estimate. The top of runs T7 and T8 was placed
and routed on the lane's views from its global route, and signed off with
the routed lane's views.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 13.333 ns at ss_100C_1v60 | sign-off: setup +0.280 ns and hold +0.102 ns at worst, met in both modes at every corner, after the ECO on the routed lane (run L7 missed setup by 0.523 ns); the clean run R1 (one ECO round) missed setup in sign-off by 2.570 ns on 47 endpoints, `fw_data[24]` to `gl_wr_data[9]`; the clean run R2, whose ECO runs two rounds: setup +0.032 ns and hold +0.098 ns at worst, slack group PASS (42 of 42 items) in the lane's sign-off | L8, 48e3772; R1, 061ec16; R2, 596da6b |
| Core clock, top | as above, in every mode and corner | sign-off through the lane's views: setup +1.161 ns and hold +0.041 ns at worst, met in both modes at every corner, clock skew and slew met; flat timing with the four lanes' routed netlist and SPEF: setup +0.516 ns in `func` and +1.382 ns in `shift` at ss_100C_1v60, +3.911 ns at tt_025C_1v80, +4.582 ns at ff_n40C_1v95, hold met at every corner (+0.069 ns at ff_n40C_1v95); the flat check fails on 156 slew and 25 load pins at ss_100C_1v60 (`make check-flat-timing`); flat timing of the clean run R1: setup -2.466 ns at ss_100C_1v60 in `func` (182 endpoints, all behind the lane path of R1), hold met at every corner (+0.031 ns at ff_n40C_1v95); flat timing of the clean run R2: setup and hold met in both modes at every corner, setup +0.133 ns in `func` at ss_100C_1v60, hold +0.066 ns at ff_n40C_1v95; the check fails on 62 slew pins (46 inside the lanes) and 1 load pin at ss_100C_1v60 only. The top's own sign-off did not run in R2 | T8 on L8, 837e3c5; R1, 061ec16; R2, 596da6b |
| Stream throughput (`bench_load_gbps`) | at least 9.6 Gb/s | 9.600 | bench on RTL, eb160dc |
| Full device scrub (`bench_scrub_cycles`) | at most 33,000 cycles | 32,773 | bench on RTL, eb160dc |
| Golden lookup | at most 6 cycles, equal for every lane and bank | exactly 6 for all 16 pairs in the routed netlists of both levels (`make check-lookup-bound`), and asserted in RTL; 6 for all 16 pairs again in run R2 | L8, T8, 837e3c5; R2, 596da6b |
| Lane size | about 17,000 cells | 15,707 after synthesis, 17,152 routed | L8, 48e3772 |
| Top's own logic | about 12,000 cells | 9,088 after synthesis | T7, 8efd569 |
| Lane outline | one rectangle, 1.5:1 at 50% | 693.68 x 462.40 um, 1.500, 50.02% at the floorplan (320,757 um2, goal at most 330,000) | L7, 8efd569 |
| Replica separation | separate regions 20 um apart, no shared cells | passes on the routed lane and in each of its four placements at the top: gaps 21.76, 21.76 and 171.36 um, 64 port nets and 553 voter nets reach two replicas, no other net (`make lane-separation`, `make separation-top`); both pass again in run R2 | L8, T8, 837e3c5; R2, 596da6b |
| Channel between lanes | at most 30 um | 20.24 um | T8, 837e3c5 |
| Spine tracks | under 60% | 32.6% from the netlist, about 55% once placed | T3, T4 |
| Die outline | set at RTL freeze | 1786.18 x 2197.76 um (3,925,558 um2, goal at most 3,950,000) | T8, 837e3c5 |
| Mutants | 85% of 30, 70% of 20 | lane 29 of 30 and 20 of 20; top 26 of 30 and 18 of 20 (`signoff run --only mutants` at both levels with the testbench's checks for the survivors; the seven mutants left are given with their reasons in the specification, section 4.5); lane 29 of 30 and 18 of 20, top 26 of 30 and 17 of 20 before those checks (sign-off of runs L8 and T8) | bench, 755bfe4; 837e3c5 |
| Coverage | 90% of lines and branches | passes at both levels in sign-off (runs L8 and T8); top 97.8% of lines and 97.5% of branches when last read out (b645173) | bench, 837e3c5 |
| Idle power ratio | at most 15% | 11.03% at tt_025C_1v80: 5.13 mW idle against 46.52 mW with all four lanes scrubbing (36.74 mW in the lanes), every cell pin annotated from the Icarus replay of the bench's idle and workload runs on the final netlists, SRAM macros excluded (`make check-idle-power`, 1,915 s); 11.03% also on runs L7 and T7. Before the stream data were held at zero in idle (eb160dc) the ratio was 20.51% | L8, T8, 837e3c5 |
| Static IR drop | at most 3% per rail (1% lane, 2% top) | lane 0.034% (0.61 mV) and top 0.138% (2.49 mV) on the worse rail, 0.17% with both added (sign-off's static runs) | L8, T8, 837e3c5 |
| Scan | every chain shifts | all 21 chains shift their length (915, 248, 503, 502, 126 flops) through the routed top and the routed lane's netlist, 281 s (`make check-scan-top`, Icarus); all 21 chains again in run R2 (295 s) | T8, 837e3c5; R2, 596da6b |
| Replica distinctness in the netlist (optional) | synthesis keeps the three replicas distinct | proved by k-induction on the synthesized lane netlist: an upset of any state registers of one replica stays in it and is repaired in the next cycle (`make check-netlist-proof`, 131 s in run P1, passed again as a step of run R2) | P1, abdb48b; R2, 596da6b |
| Four-state reset | no control output unknown after reset | RTL: passes (`make check-reset-x`); final netlists: fails on `scan_out` only, which leaves the last flop of each lane chain, a data flop without reset (`make check-reset-x-netlist`); the same result in run R2 | L8, T8, 837e3c5; R2, 596da6b |
| Port budgets | one set of lane constraints in all four placements | misses at ss_100C_1v60: `fw_data[6]` 0.007 to 0.023 ns over its 8.0 ns, and the scan ports over their 5.33 ns in mode `func` in every lane (by up to 4.46 ns); at ff_n40C_1v95 `rb_data[12]` and `sts_mismatch_count[2]` miss the 0 ns minimum by up to 0.242 ns in every lane; every other group holds, `in_valid` among them (`make check-port-budgets`); run R2 misses more: at ss_100C_1v60 the scan ports up to 1.876 ns over 5.333 ns in `func`, `rb_valid` up to 0.684 ns and `fw_data[1]` up to 0.322 ns over 8.0 ns; at ff_n40C_1v95 `rb_data[12]`, `rb_data[13]`, `gl_wr_bank[0]` and `in_data[22]` up to 0.269 ns under 0 ns | T8 on L8, 837e3c5; R2, 596da6b |
| Routing, lane | no overflow, no DRC marker | no overflow at the first global route; 203 markers after 24 detailed-route passes (run L7), then 239 after the 13 passes of the ECO (227 in sign-off), all in one congested area of `u_rep1`, none at the margins; the clean run R1: 108 markers after 25 passes, 120 after its one ECO round, 109 in sign-off; run R2 (two ECO rounds): 108 after the route, 120 after the first round, 128 after the second; 218 antenna nets after the finish stage, which runs no antenna round | L8, 48e3772; R1, 061ec16; R2, 596da6b |
| Routing, top | no overflow, no DRC marker | no overflow, no marker after the ECO; the top's two ECO rounds on the finish stage of run R1: no marker, no antenna net, and no slew or load pin outside the SRAMs at ss_100C_1v60 on the kit's extraction | T8, 837e3c5; T9, 351ffd0 |
| Sign-off | SIGNOFF PASS at both levels | not signed off. Lane: SIGNOFF OPEN, 23 groups pass, slack, clocks, ir, gatesim and mutants among them; routing, drc and lvs (the markers in `u_rep1`), antenna (242 nets) and electrical (10 slew and 3 load pins) are open. Top: SIGNOFF OPEN, 26 groups pass, slack, clocks, routing, antenna, ir and gatesim among them; electrical (79 slew and 13 load pins) is open, and drc, lvs and levels rest on the lane. Every miss is in `signoff/pending`; the clean run R1: lane SIGNOFF FAIL (slack, besides routing 109 markers, drc, lvs, antenna 222 nets, electrical 71 slew and 16 load pins), 21 groups pass; the top's sign-off did not end; run R2: lane SIGNOFF OPEN, 22 groups pass (slack, clocks, ir, gatesim 24 of 24 and mutants among them), open routing (117 markers in `u_rep1`), drc and lvs from the same markers, antenna (218 nets) and electrical (1 load pin, 63.48 fF against 63.18); the top's sign-off had not ended at the hand-in | L8, T8, 837e3c5; R1, 061ec16; R2, 596da6b |

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, formats, pipelines, modes, resets |
| `doc/interface.rst` | ports, protocols, ring messages, register map |
| `doc/floorplan.rst` | top floorplan, clocking, derived sizes, budgets |
| `doc/lane_floorplan.rst` | lane floorplan, replica fences, lane budgets |
| `doc/design_review.rst` | plan review findings and the tests that cover them |
| `doc/integration.rst` | integration notes: views, placements, pins, supply, clocks, resets, scan, budgets and exceptions, with the figures of runs L8 and T8 |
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
| `check-netlist-proof` | k-induction proof (SymbiYosys, smtbmc with z3) on the synthesized lane netlist that an upset of any state registers of one replica is masked and repaired in the next cycle, the method of "Automated formal verification of hardware designs" (sections Solution and Certificate); its `-bad` twin proves a netlist in which one state bit's registers of `u_rep1` and `u_rep2` are merged into `u_rep0`'s, which must fail with the upset leaving its replica (run P1). It is a step of `make signoff` and is not run in CI |

`make check-idle-activity` compares the rising edges of every clock-gate
output in Verilator and in Icarus over an idle and a workload window. `make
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
characterized. `make sram-slew` gave the following slews over the 72 driven
address pins (the 16 `wmask0` pins are tied).

| Corner | Run T8 (837e3c5) | Run R3 (2bb4237), pins over 350 ps |
|---|---|---|
| ss_100C_1v60 | 0.125 to 0.433 ns | 0.123 to 0.424 ns, 2 (`u_bank2/u_sram/addr0[0]` worst) |
| tt_025C_1v80 | 0.075 to 0.269 ns | 0.075 to 0.267 ns, 0 |
| ff_n40C_1v95 | 0.054 to 0.183 ns | 0.056 to 0.185 ns, 0 |

Run R3's figures were read on its top after the two ECO rounds, with the
lane's views from its global route. The integration notes give the same
exception with the pin groups.

## Open items

The design is not signed off. `signoff/pending` lists every miss of the
sign-off runs with its figure and cause, and the following are the main
ones.

* The lane's detailed route does not end without markers: 203 after 25
  passes (run L7) and 239 after the ECO's 13 passes (run L8, 227 in
  sign-off), all in the west part of `u_rep1`; the clean runs R1 and R2
  end the route at 108 and the two ECO rounds at 128. That replica lies between
  the other two, the voter nets between `u_rep0` and `u_rep2` cross it, and
  global route uses 90 to 100% of its tracks there. Spreading the cells at
  the markers did not remove them (run L8). A placement that gives that area
  more tracks needs a full rebuild of the lane and the top, which was not
  run. The lane's drc and lvs follow from the markers.
* The lane has no antenna round (242 nets in run L8, 218 in run R2), since
  each round needs detailed-route passes over the same area. One round
  tried on the route of run R3 (trial A1) put 734 diodes on 233 nets, and
  its detailed route began again from 10,662 markers and still had 1,719
  after nine passes (58 minutes at 6 threads), against 108 before.
* Slew and load pins stay over their limits. In the recorded sign-off
  runs: 10 and 3 in the lane (run L8), 79 and 13 in the top at
  ss_100C_1v60 (run T8). The top's two-round ECO with driver buffers (runs
  T9 and R2) leaves none outside the SRAMs on the kit's extraction, and the
  flat timing of run R2 finds 62 slew pins (46 inside the lanes) and 1 load
  pin. The lane of run R2 has 1 load pin over in sign-off's electrical
  group (63.48 fF against 63.18).
* There is no release 1.0. Neither level is SIGNOFF PASS, and no clean
  `make signoff` has ended: run R1 was cut off by a change of machine, and
  runs R2 and R3 by the end of their sessions. On the machine of runs R2
  and R3 a clean run takes over six and a half hours, of which the lane's
  detailed route and two ECO rounds take about five (run R3: route 14,347
  s, first ECO round 2,990 s), so it cannot end within the six hours in
  which a session's work is handed in. Run R3 is kept on the machine to be
  continued with the same command, which rebuilds no stage whose inputs are
  unchanged. The figures of runs L8 and T8 were made stage by stage on
  `build/`.
* The lane's one-round ECO of run R1 ended at -2.570 ns of setup in
  sign-off (47 endpoints, `fw_data[24]` to `gl_wr_data[9]`): its reroute
  left the `sdfrtp_1` of `fw_data[24]` driving about 330 um. The lane's ECO
  now runs a second round on the extraction of the first round's routes,
  which in run R2 brought setup to +0.032 ns and added 8 router markers
  (128).
* The four-state reset check on the final netlists finds `scan_out` unknown
  until the chains are loaded: each lane chain ends on a data flop without
  reset.
* The port-budget check (run R2) finds the scan ports outside their
  5.333 ns in mode `func` in every lane (the top's scan ports reach them
  through buffers only), `rb_valid` up to 0.684 ns and `fw_data[1]` up to
  0.322 ns over 8.0 ns, and minimum budgets of 0 ns missed by up to
  0.269 ns at the fast corner. Run T8 missed fewer (`fw_data[6]` by
  0.023 ns, minimums by 0.242 ns). For `rb_valid` the cause was read from
  the paths of the top of run R3 (the top of runs T9 and R2) at
  ss_100C_1v60, with the lane's views from its global route: the top's hold
  repair put a `dlygate4sd3_1` on the `rb_valid` input of every lane
  (`hold5300` to `hold5303`, 1.19 to 1.20 ns at that corner), since that
  view asks 1.605 ns of hold at the pin (0.690 ns at `rb_data[12]`, which
  has no delay cell). The input then reaches the lane about 1.7 ns after
  the 7.3 ns port delay. At ff_n40C_1v95 the same cell gives 0.36 ns and
  leaves 0.40 ns of hold slack at the pin (the same session at that
  corner). In the same sessions, with the four cells replaced in place by
  `dlygate4sd1_1` (same wires, no reroute), the input reaches the lane
  0.72 ns earlier at ss_100C_1v60, which would cover the 0.684 ns miss by
  a few picoseconds, and 0.16 ns of hold slack remain at ff_n40C_1v95
  (`clkdlybuf4s15_1`: 0.85 ns earlier, 0.15 ns of hold). That change was
  not made in the flow. The other misses were not read from their
  paths.
* The port-budget check finds no clock path through 16 of the lane's bank
  outputs (`gl_rd_frame[1:0]` and `gl_wr_frame[1:0]` of each lane) and
  leaves them out.
* Verilator at zero delay lets a lane's flops take `ctl_run` on the edge
  where the lane's clock gate opens, and so differs from Icarus on 16 clock
  gates in the idle window (`make check-idle-activity` fails). The power
  check takes its activity from Icarus.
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
