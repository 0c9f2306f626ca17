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

![Top level of run R9](runs/img/R9_top_final.png)

The picture shows the top of run R9 after its last ECO step, with the four
lanes and the four banks as abstracts (`make top-layout-image`); the routed
lane, with its three replicas in red, green and blue, is
`runs/img/R7_lane_final.png` (`make lane-layout-image`).

## Status

The design is **not signed off**. Both levels end SIGNOFF OPEN: every group
that does not pass is open under a row of `signoff/pending`, which gives
its figure and cause, and no group fails. The figures below come from the
layout of the current design, made by runs R7 (lane) and R9 (top).

- **RTL.** The RTL of both levels was frozen at commit 3f49519 and has
  changed four times since, each time with its reason in the commit and the
  run record: every voter is one `majority` instance mapped onto a `maj3`
  cell and the ring read data survive a core reset (0568c96, run L7); the
  top holds the stream data at zero while `str_ready` is low (eb160dc, run
  T7); the top's three mends of 3f4b801 (run R7); and the crossbar's lookup
  assertions (5364a7b). The sequencer clears `MODE` at the end of a single
  pass in the cycle in which it decides that end, and the bank injection
  clears its arm in the cycle of the injected write, so a ring write of
  `CTRL` or `INJB_CTRL` performed in that cycle wins over the clear. The
  ring node's request direction, address and data have no reset, so a ring
  reset under an access that the core has taken drops only the request. The
  crossbar's lookup assertions keep their history in registers that the core
  reset clears, so they hold across a reset of the minimum 4 cycles in test
  mode. The testbench's runs `modes`, `resets`, `bank` and `testmode` hold a
  case for each of these, and each case fails on the RTL before its mend.
- **Lane** (`runs/R7_progress.rst`, signed off again in run R9). Run R7, a
  clean `make -j3 signoff` of 3f4b801, laid the lane out. Its sign-off
  passes 21 groups, among them bench, gatesim, mutants, coverage, equiv,
  crossings, power, ir and `shift` timing, and leaves drc (54 rule
  violations), routing (59 shorts), lvs (31 shorts), antenna (266 nets),
  slack (setup -0.255 ns in `func` at ss_100C_1v60), clocks (port skew 0.472
  ns against 0.3 ns) and electrical (12 slew and 3 load pins) open, all from
  the detailed route's markers in the replicas' crowded area.
- **Top** (`runs/R9_top_density.rst`). Run R9 laid the top out again from
  synthesis at a placement density of 0.45 (21d5251), on the routed lane's
  views, and ended with the ECO step of a78e942. Its sign-off ends SIGNOFF
  OPEN with 25 groups passing, among them slack in `func` at all three
  corners, clocks, electrical, routing, crossings, constrained, power, ir,
  gatesim (24 of 24 runs), bench, mutants and coverage. Open are slack in
  `shift` (the `scan_en` miss on the `ring_clk` side, below), antenna (one
  net), and drc, lvs and levels, which rest on the lane. Run R9 built the
  top on the routed lane's views from placement on, which `make signoff`
  does not do. A clean `make signoff` of 0b6b9a5 builds it on the lane's
  early views and fails clocks on one pin, `u_log.waiting[62]$_DFF_P_/CLK`
  at 354.72 ps at tt_025C_1v80 against 150 ps. That run was not repeated
  here. Run T12 repeated its steps up to the final ECO, which it ran on the
  lane's early views, and there the pin reads 87.8 ps and the group passes,
  so the cause is not found (`runs/T12_clock_slew.rst`).
- **Own checks** on the final databases of both levels: the four-state reset
  of the final netlists, the lookup bound, the scan shift through all 21
  chains, replica separation alone and in the four placements, the floorplan
  checks and the netlist proof pass, and idle power is 13.19% against 15%. Flat
  timing fails on the lane's own setup paths, on the `shift` miss of
  `scan_en` and on one input hold path, and the port budgets fail in 22 rows
  (table below).

Release 1.1 (commit 091dae3, run R5) and release 1.0 (commit fb95df8, run
R3) came before these changes and ended SIGNOFF FAIL and SIGNOFF OPEN;
their records are `runs/R5_release.rst` and `runs/R3_release.rst`.

## Targets and results

The targets of the requirements are compared with the measured results of
the current design in the following table: the lane of run R7, signed off
again in run R9, and the top of run R9 (see `runs/README.md`). Every
figure is at ss_100C_1v60 unless a corner is named. The SRAM has a
typical-only Liberty, so every figure through a bank is an estimate.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, lane | 13.333 ns at ss_100C_1v60 | sign-off: setup -0.255 ns in `func` (`in_valid` to `u_rep2/_7323_/GATE`, 11 of 6,058 endpoints) and output setup -0.068 ns (`fw_addr[0]` to `rb_addr[0]`); `shift` passes, `scan_en` to `scan_out[1]` by +0.507 ns; hold +0.103 ns at worst; port skew 0.472 ns against 0.3 ns (`sts_resync_rep[2]`, 12 of 2,993 port registers over) | R7, R9 |
| Core clock, top | as above, in every mode and corner | sign-off: `func` passes at every corner, setup +0.369 ns at ss_100C_1v60 (`str_valid` to `u_lane_se/in_valid`), hold +0.058 ns at ff_n40C_1v95, removal +0.142 ns at ff_n40C_1v95; clock slew 132.35 ps at tt_025C_1v80 (at most 150), port skew 0.264 ns (at most 0.5). The top that a clean `make signoff` of 0b6b9a5 builds misses the clock slew limit at one pin, 354.72 ps at `u_log.waiting[62]$_DFF_P_/CLK` (run T12, cause not found). `shift` misses setup from `scan_en` to the `ring_clk` side, -18.280 ns to 128 SCE pins and -36.037 ns to `scan_out[20]`, and meets every other item. Flat timing with the four lanes' routed netlist and SPEF (`make check-flat-timing`): `func` setup +0.440 ns in the top's own paths and the lane's -0.254 ns; hold -0.030 and -0.012 ns at ss_100C_1v60 and tt_025C_1v80 from `scan_in[18]` to the head of its chain (+0.278 ns in sign-off, whose port delays count from another reference register), +0.004 ns at ff_n40C_1v95; 49 slew and 12 load pins, all inside the lanes | R9 |
| Stream throughput (`bench_load_gbps`) | at least 9.6 Gb/s | 9.600 | sign-off bench, R9 |
| Full device scrub (`bench_scrub_cycles`) | at most 33,000 cycles | 32,773 | sign-off bench, R9 |
| Golden lookup | at most 6 cycles, equal for every lane and bank | exactly 6 for all 16 pairs in the routed netlists of both levels (`make check-lookup-bound`), and asserted in RTL | R9 |
| Lane size | about 17,000 cells | 15,707 after synthesis, 17,181 routed (179,556 um2 of cells) | R7 |
| Top's own logic | about 12,000 cells | 9,540 kit cells after synthesis, 152,280 um2 of cells at sign-off | R9 |
| Lane outline | one rectangle, 1.5:1 at 50% | 693.68 x 462.40 um, 1.500, 50.02% at the floorplan (320,757 um2, goal at most 330,000) | R7 |
| Replica separation | separate regions 20 um apart, no shared cells | passes on the routed lane and in each of its four placements at the top, closest lanes 20.24 um apart (`make lane-separation`, `make separation-top`) | R7, R9 |
| Channel between lanes | at most 30 um | 20.24 um (`make top-check-floorplan`) | R9 |
| Spine tracks | under 60% | 32.6% from the netlist, about 55% once placed; not measured again on run R9's placement | T3, T4 |
| Die outline | set at RTL freeze | 1786.18 x 2197.76 um (3,925,595 um2, goal at most 3,950,000) | R9 |
| Mutants | 85% of 30, 70% of 20 | lane 29 of 30 and 20 of 20 (run R9); top 26 of 30 and 18 of 20 (sign-off's mutants group, run B4); the seven mutants left are given with their reasons in the specification, section 4.5 | R9, B4 |
| Coverage | 90% of lines and branches | lane 100% and 100% (run R9), top 99.3% and 99.4% of lines and branches (run B4) (sign-off's coverage group) | R9, B4 |
| Idle power ratio | at most 15% | 13.19%: 5.025 mW idle against 38.094 mW with all four lanes scrubbing at ss_100C_1v60, from the Icarus replay of the bench's idle and workload runs on the final netlists, SRAM macros excluded (`make check-idle-power`, 2,026 s) | R9 |
| Static IR drop | at most 3% per rail (1% lane, 2% top) | lane 0.047% (0.749 mV, VGND), top 0.145% (2.32 mV, VGND), 0.192% with both added (sign-off's static runs at ss_100C_1v60) | R9 |
| Scan | every chain shifts | all 21 chains shift their length through the routed top and lane (`make check-scan-top`, Icarus, 288 s) | R9 |
| Replica distinctness in the netlist (optional) | synthesis keeps the three replicas distinct | proved by k-induction on the synthesized lane netlist: an upset of any state registers of one replica stays in it and is repaired in the next cycle (`make check-netlist-proof`, 7.3 minutes) | P1; R7 |
| Four-state reset | no control output unknown after reset | passes on the RTL (`make check-reset-x`) and on the final netlists of both levels, 30 s (`make check-reset-x-netlist`) | R9 |
| Port budgets | one set of lane constraints in all four placements | `make check-port-budgets` fails 22 rows. In `func` at ss_100C_1v60: `rb_valid` up to 0.443 ns and `in_valid` up to 0.236 ns after their 8.0 ns, `rb_data` up to 0.089 ns and four status outputs up to 0.424 ns before their 0 ns minimum; at ff_n40C_1v95 four status outputs up to 0.221 ns before it. In `shift` at ss_100C_1v60 the lanes' `scan_en` arrives 3.245 to 5.531 ns after its 20 ns budget; `shift` at ff_n40C_1v95 passes | R9 |
| Routing, lane | no overflow, no DRC marker | no overflow at global route; 797 markers after 12 detailed-route passes, 393 and 308 after the two ECO rounds, 223 after the finish; in sign-off 54 rule violations (drc), 59 shorts (routing), 31 lvs shorts and 266 antenna nets, at x 150 to 300 um | R7 |
| Routing, top | no overflow, no DRC marker | no overflow; no router marker after the route (12 passes), the finish, every ECO round and the last ECO step; 1 antenna net (`core_rst_n`, met1 ratio 714.96 against 400) | R9 |
| Sign-off | SIGNOFF PASS at both levels | not signed off. Lane: SIGNOFF OPEN, 21 groups pass; routing, antenna, drc, lvs, slack, clocks and electrical open. Top: SIGNOFF OPEN, 25 groups pass; slack (`shift` only), antenna (1 net), drc, lvs and levels open. No group fails at either level in run R9. The top of a clean `make signoff` of 0b6b9a5 also misses the clock slew limit (clocks, listed in `signoff/pending`) | R9, T12 |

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

A clean run takes about 20 minutes on this machine (19 minutes 44 seconds
on commit 0ca13de).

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
many run at once; run R5 used three). The top's last ECO rounds (`make top-eco-final`) wait for the routed
lane's views, size the clock leaf drivers for the clock slew limit at the
typical corner, repair on those views in up to four rounds and end with
`eco_fix.tcl`, which moves the clock pin of a late scan chain head up its
branch, and then report the clock pin slew of `final.odb` at the typical
corner on the kit's extraction (`clock_slew.tcl`). The top's ECO starts from `eco/clean.odb`, in which the nets of
the finish stage's remaining router markers are routed again;
`TOP_ECO_EARLY_ROUNDS=0` leaves out the two rounds on the lane's early
views, which serve only while the lane is still routed. Once the lane's
final views exist, the whole top can be built on them, as run R9 did:

    make signoff-step-NAME TOP_ECO_EARLY_ROUNDS=0 \
      "SIGNOFF_TOP_VARS=LANE_VIEWS=final LANE_FINAL=build/cfg_lane/views TOP_LANE_VIEWS=build/cfg_lane/views"

The top's sign-off and own checks read the routed lane. The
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
sign-off runs and own checks with its figure and cause, and the following
are the main ones.

* The lane's detailed route does not end without markers: 797 after 12
  passes, 223 after the finish stage (run R7), all at x 150 to 300 um in
  the three replicas' stripes, from which follow its drc, routing, lvs and
  electrical misses and, since their cells sit in the same area, its setup
  and port-skew misses. The markers follow the signal pins per area of
  20 um bins and not the area density (run L20); padding the small gates
  of bins over 0.28 pins/um2 by two sites (on by default) took them from
  1,309 to 797. Other thresholds and more sites were not tried.
* The lane has no antenna round (266 nets), since each round needs
  detailed-route passes over the same area, and diodes put in at global
  route stop its incremental route with GRT-0232 (runs L7, L23). Diodes
  placed at placement were not tried.
* The lane's second ECO round can leave setup worse than it found it (run
  R7: from -0.403 to -0.545 ns in the flow's view), and no round rejects
  its own result yet.
* At the top, `scan_en`'s `shift` budget counts from `clk`, so its paths to
  the `ring_clk` side (the SCE pins of chain 20 and its gates, and
  `scan_out[20]`) cannot meet the crossing bound of 13.333 ns with the
  20 ns budget included (-36.037 ns). A second budget from `ring_clk` with
  the crossing cut met them, but sign-off refuses a crossing without a
  bound. Timing them needs a budget that sign-off accepts beside the
  crossing bound, or a scan enable of chain 20 taken from the ring side.
* The top's and the lane's `shift` budgets of `scan_en` are both 20 ns, so
  the top's tree to the lanes has no budget of its own: on run R9's top the lanes' `scan_en` arrives up to 5.531 ns after the lane's 20 ns in `shift` at ss_100C_1v60 (`make check-port-budgets`).
  One of the two budgets has to change.
* One net of the top, `core_rst_n`, stays over the antenna rule: the ECO
  rounds' four antenna repairs each add a diode in a row beside the flop
  whose pin breaks the rule, and the ratio stays (714.96 against 400 on
  met1).
* The top's gatesim group can fail from one random start, because
  sign-off simulates a hardened lane as its RTL, whose flops miss the
  reset edge when the lane's reset is already low (`tool:` row in
  `signoff/pending`); `make check-gatesim-lanes` stands in, with the lanes
  as their routed netlists. In run R9 the group itself passed 24 of 24 runs, and the stand-in passed too; the cause is unchanged, so the row and its stand-in stay.
* The top that a clean `make signoff` builds misses the clock slew limit
  at one flop, `u_log.waiting[62]$_DFF_P_/CLK` at 354.72 ps at
  tt_025C_1v80 (commit 0b6b9a5). Run T12 found the pin at 87.8 ps after
  every step that it could repeat, with the final ECO on the lane's early
  views, so the miss arises in the final ECO on the routed lane's views or
  in the sign-off of that database, and its cause is not found. `make
  top-eco-final` now ends with a report of each flop clock pin over the
  limit with its net and driver.
* A clean `make -j3 signoff` takes longer than a session: run R5 took 6
  hours 44 minutes, 5.7 of them in the lane's clock tree to finish, and
  runs R6 and R7 did not end. On the lane's final views, run R9's top
  took 37 minutes from scan insertion through the finish and 51 minutes
  for its final ECO rounds.
* The lane's Liberty views are written without the clock port's driving
  cell, while its budgets are counted behind it, so the hold and
  latest-output arcs are about 0.1 ns lenient at the slow corner.
* In Verilator an event that fired while no process waited on it stays
  fired, so a wait that counts event ticks can end a cycle early. The
  testbench's waits count the cycles of their clock instead, and each
  checks that it ended in the step of the cycle it asked for (`make
  check-bench-waits-bad` shows that check failing on waits that count
  ticks). Verilator 5.046 can also drop a testbench check on a class member
  that task calls inside a loop change. The messages of all checks are
  present in the generated bench, but a dropped assignment cannot be found
  that way.
* The bench is limited to twelve runs, so the run `testmode` took the slot
  of the run `rate`, whose scrub rate pass it repeats at its end; the run
  `rate` stays in the testbench. The core-reset sweep of the run `resets`
  (one offset a reset, in `func`) may not cut every lane's lookup, since
  the lanes' lookup order follows the bank slot counter.
* Voter faults on the replica state bits 64 to 179 cannot be reached by a
  port-level test, since the upset injection reaches the first 64 bits.
* Seven mutants of the sign-off's draw survive (four of the top's 30 and
  two of its 20 in control logic, one of the lane's 30). No test at the
  ports can catch them, and the specification, section 4.5, gives the reason
  for each.
* The and2 rule of the scan-shift check's chain tracer has no bad input of
  its own.
