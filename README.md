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

The design is **not signed off**. Both levels now have a routed database and
a GDS, and `signoff run` has been made on both (runs L5 and T4), with every
miss listed in `signoff/pending`. The top routes with no marker. The lane
routes only at 35% starting utilization instead of the required 50%, and
its detailed route was stopped after six passes with 2,685 markers, so its
layout, and the top's GDS that holds it, are not clean.

## Targets and results

The targets of the requirements are compared with the measured results in
the following table. Every figure names the run (see `runs/README.md`) and
the commit whose files reproduce it. The SRAM has a typical-only Liberty, so
every figure through a bank is an estimate, and the top of run T4 was placed
and routed on the lane's views from its global route.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 13.333 ns at ss_100C_1v60 | sign-off: setup -0.486 ns (35 endpoints, a voter path between stripes) at ss_100C_1v60, hold met; flat timing agrees (-0.487 ns) | L5, 8f00f6e |
| Core clock, top | as above, in every mode and corner | flat timing: setup -0.370 ns (12 endpoints) at ss_100C_1v60, hold +0.067 ns at ff_n40C_1v95; sign-off through the lane's Liberty view: hold -0.971 ns | T4, 8f00f6e |
| Stream throughput (`bench_load_gbps`) | at least 9.6 Gb/s | 9.600, no gap in a full load with 29 injected upsets | B2, 3f49519 |
| Full device scrub (`bench_scrub_cycles`) | at most 33,000 cycles | 32,773 | B2, 3f49519 |
| Golden lookup | at most 6 cycles, equal for every lane and bank | exactly 6 for all 16 pairs in the routed top's netlist (`make check-lookup-bound`), and asserted in RTL | T4, 8f00f6e |
| Lane size | about 17,000 cells | 17,088 at DEPTH 22 | D1, ddd6353 |
| Top's own logic | about 12,000 cells | 9,234 | T1, 846c4a7 |
| Lane outline | one rectangle, 1.5:1 at 50% | **unmet**: 832.60 x 554.88 um, 1.501, 35.00%; at 50% (693.68 x 462.40 um) the lane does not route on met1 to met4 | L4, L5, 8f00f6e |
| Replica separation | separate regions 20 um apart, no shared cells | stacked fences 21.76 um apart, distinct replicas in the netlist; on the routed lane the separation script fails on one repair buffer named after another replica | L5, 8f00f6e |
| Channel between lanes | at most 30 um | 20.24 um | T4, 8f00f6e |
| Spine tracks | under 60% | 32.6% from the netlist, about 55% once placed | T3, T4 |
| Die outline | set at RTL freeze | 1786.18 x 2380.00 um (4.251 mm2) | T4, 8f00f6e |
| Mutants | 85% of 30, 70% of 20 | lane 28 of 30 and 20 of 20; top 26 of 30 and 16 of 20 | M2, 0605c75 |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 97.8% and 97.5% with two unreachable defaults excluded | C1, 0605c75 |
| Idle power ratio | at most 15% | 8.93% (42.89 mW sustained scrub, 3.83 mW idle) from the routed databases with extracted wires and gate-level activity of the bench's workload and idle runs (`make check-idle-power`, zero delay, tt_025C_1v80) | T4, 8f00f6e |
| Static IR drop | at most 3% per rail (1% lane, 2% top) | 0.01% in the lane and 0.05% at the top (sign-off's static run) | L5, T4 |
| Scan | every chain shifts | all 21 chains shift their length (915, 248, 503, 502, 126 flops) in the routed top with the lane's global-route netlist | T4, 8f00f6e |
| Routing, lane | no overflow, no DRC marker | no overflow; 2,685 markers after six passes (a full run reached 120 after 15 passes and did not converge) | L5, 8f00f6e |
| Routing, top | no overflow, no DRC marker | no overflow, no marker | T4, 8f00f6e |
| Sign-off | SIGNOFF PASS at both levels | not signed off: SIGNOFF FAIL for the lane (20 groups pass; drc, lvs, clocks, electrical, record, slack, routing and antenna fail); the top fails antenna, electrical and slack, and its run was stopped during drc to land; every miss is in `signoff/pending` | L5, T4 |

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
checkout. The routed results of runs L5 and T4 are rebuilt with the
following commands. The lane's default utilization stays at the required
50%, which CI checks, and the routed lane overrides it.

    make LANE_UTILIZATION=0.35 LANE_ROUTE_ITERATIONS=5 LANE_ECO=0 LANE_ANTENNA_ROUNDS=0 \
         lane-gds lane-views lane-views-early
    make LANE_VIEWS=final LANE_FINAL=build/cfg_lane/views_early top-gds
    signoff run signoff/cfg_lane.toml
    signoff run signoff/upland_cfg.toml

The project's own checks on the routed databases are `make
check-flat-timing`, `check-lookup-bound`, `check-idle-power` and
`check-scan-top`, each with a `-bad` twin that must fail, and `make
lane-separation`. They read the final databases and never build them.

## Open items

The design is not signed off. `signoff/pending` lists every miss of the
sign-off runs with its figure. The main open items are the following:

* the lane at the required 50% starting utilization has more wire than
  met1 to met4 can carry (run L4). The delivered lane is built at 35%, and
  even there detailed routing did not converge (120 markers after 15 passes
  of a full run, 2,685 after the six passes of the delivered lane). Fewer
  voted bits per replica, a lower buffer depth or a fifth routing layer in
  the lane are the candidates, and each needs the requirement owner's
  decision,
* the top was routed against the lane's views from its global route. The
  routed lane's abstract blocks a slightly wider area (its obstruction
  starts at 0.525 um instead of 11.5 um from its west edge), so top wires
  near the lanes' edges may now overlap lane wires, which only the GDS
  checks show,
* the separation script fails on the routed lane because one buffer that
  repair added at placement is named after the replica of its loads while
  it sits in its driver's fence. The placement stage does not yet rename
  such cells, as the later stages do,
* the idle power ratio rests on a zero-delay Verilator run, and Verilator
  measured the scan chains short at zero delay where Icarus agreed with the
  netlist, so that simulator's treatment of the gated clocks is not yet
  trusted. The lanes' figures come from one lane SPEF reused four times,
* the lane's replica scan chains hold 915 flops, above the planned 800,
  because of the buffer depth of 22 words,
* `check_floorplan_top.tcl` still expects the spine and edge bands of the
  first floorplan, and found nine `ev_syndrome` decode registers outside the
  hub on run T3,
* RTL freeze: the RTL has not changed in this pass, and no change is
  pending from these runs other than the wiring question above. The outline
  that the floorplan gives is 1786.18 x 2380.00 um (4.251 mm2) for the top
  and 832.60 x 554.88 um for the lane; it is not locked while the lane's
  utilization is open.
