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

The design is **not signed off**. Both levels have a routed database and a
GDS from runs L6 and T5, and `signoff run` has been made on both, with every
miss listed in `signoff/pending`. The top routes with no marker, and its
timing through the lane's views is met in every mode and corner. The lane
routes only at 35% starting utilization instead of the required 50%. Its
detailed route was stopped after 13 passes with 445 markers, and it has no
ECO or antenna repair, so its layout, and the top's GDS that holds it, are
not clean.

**RTL freeze.** The RTL of both levels is frozen at commit 3f49519. None of
the runs of this pass called for an RTL change, apart from the open
question of the lane's wiring (see Open items). The floorplan gives the
following outline: a die of 1786.18 x 2380.00 um (4.251 mm2) for the top,
and 832.60 x 554.88 um for the lane at 35% starting utilization. The lane's
required 50% (693.68 x 462.40 um) is not met, and the outline stays subject
to that decision.

## Targets and results

The targets of the requirements are compared with the measured results in
the following table. Every figure names the run (see `runs/README.md`) and
the commit whose files reproduce it. The SRAM has a typical-only Liberty, so
every figure through a bank is an estimate. The top of run T5 was placed
and routed on the lane's views from its global route, and signed off with
the routed lane's views.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 13.333 ns at ss_100C_1v60 | sign-off: setup -0.338 ns (16 endpoints, `in_valid` to a replica's clock gate) at ss_100C_1v60, hold met; no ECO | L6, 18652cd |
| Core clock, top | as above, in every mode and corner | sign-off through the lane's views: setup +1.229 ns (func) and +0.453 ns (shift) at ss_100C_1v60, hold +0.061 ns at ff_n40C_1v95; flat timing with the lanes' own netlist and SPEF: setup -0.130 ns on 4 endpoints inside a lane, hold +0.061 ns | T5, 18652cd |
| Stream throughput (`bench_load_gbps`) | at least 9.6 Gb/s | 9.600, no gap in a full load with 29 injected upsets | B2, 3f49519 |
| Full device scrub (`bench_scrub_cycles`) | at most 33,000 cycles | 32,773 | B2, 3f49519 |
| Golden lookup | at most 6 cycles, equal for every lane and bank | exactly 6 for all 16 pairs in the routed top's netlist with the routed lane's netlist (`make check-lookup-bound`), and asserted in RTL | T5, 18652cd |
| Lane size | about 17,000 cells | 17,088 at DEPTH 22 | D1, ddd6353 |
| Top's own logic | about 12,000 cells | 9,234 | T1, 846c4a7 |
| Lane outline | one rectangle, 1.5:1 at 50% | **unmet**: 832.60 x 554.88 um, 1.501, 35.00%; at 50% (693.68 x 462.40 um) the lane does not route on met1 to met4, and with padded cells it overflows in global route at 50% and 42% | L4, L6, 18652cd |
| Replica separation | separate regions 20 um apart, no shared cells | the separation script passes on the routed lane: gaps 21.76, 21.76 and 201.28 um, 64 port nets and 561 voter nets reach two replicas, no other net | L6, 18652cd |
| Channel between lanes | at most 30 um | 20.24 um | T5, 18652cd |
| Spine tracks | under 60% | 32.6% from the netlist, about 55% once placed | T3, T4 |
| Die outline | set at RTL freeze | 1786.18 x 2380.00 um (4.251 mm2), at RTL freeze (3f49519) | T5, 18652cd |
| Mutants | 85% of 30, 70% of 20 | lane 28 of 30 and 20 of 20; top 26 of 30 and 16 of 20 | M2, 0605c75 |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 97.8% and 97.5% with two unreachable defaults excluded | C1, 0605c75 |
| Idle power ratio | at most 15% | 8.69% (46.24 mW sustained scrub, 4.02 mW idle) from the routed databases with extracted wires and gate-level activity of the bench's workload and idle runs (`make check-idle-power`, zero delay, tt_025C_1v80) | T5, 18652cd |
| Static IR drop | at most 3% per rail (1% lane, 2% top) | 0.008% (0.15 mV) in the lane and 0.046% (0.83 mV) at the top (sign-off's static runs) | L6, T5 |
| Scan | every chain shifts | all 21 chains shift their length (915, 248, 503, 502, 126 flops) through the routed top and the routed lane's netlist (`make check-scan-top`, Icarus) | T5, 18652cd |
| Routing, lane | no overflow, no DRC marker | no overflow; 445 markers after 13 passes (215 met1 shorts, 147 met1 spacing), 364 of them in one area of `u_rep1`; run L5 left 2,685 after six | L6, 18652cd |
| Routing, top | no overflow, no DRC marker | no overflow, no marker | T5, 18652cd |
| Sign-off | SIGNOFF PASS at both levels | not signed off. Lane: SIGNOFF FAIL, failed only on its record row, which no longer had a miss and was removed; 20 groups pass, and routing, antenna, drc, lvs, slack, clocks and electrical are open. Top: SIGNOFF FAIL, failed only on the pending rows of slack, clocks and record, which no longer had a miss and were removed; 23 groups pass, and antenna (1 net), electrical (154 slew pins), drc (69 markers, all inside the lane), lvs and levels (both on the lane) are open. Every miss is in `signoff/pending` | L6, T5 |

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
checkout. The routed results of runs L6 and T5 are rebuilt with the
following commands. The lane's default utilization stays at the required
50%, which CI checks, and the routed lane overrides it, so a make command
that builds the lane must repeat the lane's settings. The top's commands
hash the lane's files without building them. The thread count is part of
the recipe: the detailed route repeats exactly only at the same count.

    L6="LANE_UTILIZATION=0.35 LANE_PAD_SITES=1 LANE_DETAIL_PAD_SITES=1 LANE_PLACE_DENSITY=0.50 \
        LANE_ROUTE_ITERATIONS=12 LANE_THREADS=5 LANE_ECO=0 LANE_ANTENNA_ROUNDS=0"
    make $L6 lane-gds lane-views lane-views-early
    mkdir -p build/top_lane_views
    cp build/cfg_lane/views_early/cfg_lane.lef build/cfg_lane/views_early/cfg_lane_*.lib build/top_lane_views/
    make LANE_VIEWS=final LANE_FINAL=build/top_lane_views TOP_LANE_VIEWS=build/upland_cfg/views top-gds
    signoff run signoff/cfg_lane.toml
    signoff run signoff/upland_cfg.toml

`make top-eco` repairs the routed top on extracted parasitics with the
lane's final views and replaces `final.odb` in place (run T5 did not use it).

The project's own checks on the routed databases are `make
check-flat-timing`, `check-lookup-bound`, `check-idle-power` and
`check-scan-top`, each with a `-bad` twin that must fail, and `make
lane-separation`. They read the final databases and never build them.

## Open items

The design is not signed off. `signoff/pending` lists every miss of the
sign-off runs with its figure. The main open items are the following:

* the lane at the required 50% starting utilization has more wire than
  met1 to met4 can carry (run L4). With padded cells, global route
  overflows at 50% and at 42% (run L6). The delivered lane is built at 35%.
  Even there, detailed routing does not converge: 445 markers after the 13
  passes of run L6, most of them in one area of `u_rep1`. Fewer voted bits
  per replica, a lower buffer depth or a fifth routing layer in the lane are
  the candidates, and each needs the requirement owner's decision,
* the delivered lane has no ECO and no antenna repair. Its ECO on extracted
  parasitics repaired 311 slew violations, but the detailed route that
  followed did not end in the time left (run L6). The lane therefore misses
  setup by 0.338 ns, has 2,167 slew pins and 317 antenna nets at the slow
  corner, 7 port registers up to 0.313 ns from the mean clock arrival, and
  10 clock pins up to 151 ps,
* the blocked east and west margins of the lane give the router 34 spacing
  markers against the blockage itself, at the core's east edge. These are
  not drawn in the GDS, and the lane's drc does not find them. The blockage
  should stop a spacing short of the core,
* the top had no ECO round on extracted parasitics (154 slew pins at the
  slow corner, and 1 antenna net). `make top-eco` exists for this and was
  not run on T5,
* the idle power ratio rests on a zero-delay Verilator run, and Verilator
  measured the scan chains short at zero delay where Icarus agreed with the
  netlist, so that simulator's treatment of the gated clocks is not yet
  trusted. The lanes' figures come from one lane SPEF reused four times,
* the lane's replica scan chains hold 915 flops, above the planned 800,
  because of the buffer depth of 22 words,
* `check_floorplan_top.tcl` (now held to the floorplan's own settings) finds
  19 decode and return registers (`ev_syndrome` and the crossbar's
  correction flags) outside the hub, and one bank port-1 address pin
  (`u_bank2/u_sram/addr1[4]`) without a register within 25 um on the placed
  top of run T5.
