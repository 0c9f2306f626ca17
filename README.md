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

![Placed top level](runs/img/upland_cfg_placed_small.png)

The design is **not signed off**. Both levels are placed at 75 MHz and have
a clock tree, but neither routes yet: the lane's middle replica and the top's
channels between the lane rows and the bank rows overflow (runs L3 and T2).
No GDS, hand-off view or full sign-off run exists yet.

## Targets and results

The targets of the requirements are compared with the measured results in
the following table. Every figure names the run (see `runs/README.md`) and
the commit whose files reproduce it. Placed slacks use ideal clocks, and the
top's slack rests on estimated lane views and the SRAM's typical-only
Liberty, so they are estimates.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane placed | 13.333 ns at ss_100C_1v60, WNS >= about -0.67 ns at placement | WNS +0.520 ns, TNS 0 | L2, d9f1d3b |
| Core clock, top placed | as above | WNS +0.644 ns, TNS 0 (estimate) | T1, 846c4a7 |
| Stream throughput (`bench_load_gbps`) | at least 9.6 Gb/s | 9.600, no gap in a full load with 29 injected upsets | B2, 3f49519 |
| Full device scrub (`bench_scrub_cycles`) | at most 33,000 cycles | 32,773 | B2, 3f49519 |
| Golden lookup | at most 6 cycles, equal for every lane and bank | exactly 6, asserted in RTL in every bench run; not yet shown on the routed netlist | B2, 3f49519 |
| Lane size | about 17,000 cells | 17,088 at DEPTH 22 | D1, ddd6353 |
| Top's own logic | about 12,000 cells | 9,234 | T1, 846c4a7 |
| Lane outline | one rectangle, 1.5:1 at 50% | 693.68 x 462.40 um, 1.500, 50.01% | L2, d9f1d3b |
| Replica separation | separate regions 20 um apart, no shared cells | fenced stripes 20.24 um apart, distinct replicas in the netlist; not yet shown on the routed lane | L2, d9f1d3b |
| Channel between lanes | at most 30 um | 20.24 um | T1, 846c4a7 |
| Spine tracks | under 60% | 48.7% (counted from pins) | T1, 846c4a7 |
| Die outline | set at RTL freeze | 1626.10 x 2010.08 um at placement, not frozen | T1, 846c4a7 |
| Mutants | 85% of 30, 70% of 20 | lane 28 of 30 and 20 of 20; top 26 of 30 and 16 of 20 | M2, 0605c75 |
| Coverage | 90% of lines and branches | lane 100% and 100%; top 97.8% and 97.5% with two unreachable defaults excluded | C1, 0605c75 |
| Idle power ratio | at most 15% | not measured | - |
| Static IR drop | at most 3% per rail (1% lane, 2% top) | not measured | - |
| Routing, lane | no overflow, no DRC marker | global route overflow 1,189; detailed route stopped at 63,724 markers | L3, f26544c |
| Routing, top | no overflow, no DRC marker | global route overflow 4,698; detailed route stopped at 6,350 markers | T2, 8f11701 |
| Sign-off | SIGNOFF PASS at both levels | not run; only early sign-off (PARTIAL, no failing item) | L2, T1 |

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

A clean run takes about 15 minutes on this machine.

The stages of each level are make targets, each saving a database under
`build/LEVEL/`. `build/` should be a link to a cache folder outside the
checkout.

## Open items

Both levels have a clock tree and a global route, with overflow. Routing,
GDS, the hand-off views and a full `signoff run` have not been done, so
nothing is signed off. `signoff/pending` lists the misses that the runs so
far have shown. The following items are open:

* routing of the lane, whose middle replica carries the voter nets of the
  other two (run L3), and of the top, whose channels cannot carry the
  crossbar to the spine (run T2); then GDS, views and the full sign-off of
  both levels,
* the lane's replica scan chains hold 915 flops, above the planned 800,
  because of the buffer depth of 22 words,
* the project's own checks that need a routed database: flat timing across
  both levels, the lookup bound from the routed netlist, replica separation
  on the routed lane, the idle power ratio, scan shift through every chain
  and the four-state reset simulation,
* RTL freeze and the locked outline.
