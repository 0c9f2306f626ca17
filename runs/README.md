# Runs

Every run that decided something is listed in the following table, newest
last. Slacks are at ss_100C_1v60 in mode `func` with 5% OCV and 400 ps setup
uncertainty, with ideal clocks before the clock tree. A dash marks a figure
that the stage does not give. The commit is the one whose files reproduce
the run.

| Run | Commit | Level | Stage reached | WNS (ns) | TNS (ns) | Hold (ns) | Overflow | DRC | Cell area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| L0 | before d9f1d3b | cfg_lane, DEPTH 16 (early RTL) | placed | -1.518, then -0.528 | -6.583, then -2.711 | - | - | - | - | [L0](L0_lane_fence_repair.rst) |
| L1 | before d9f1d3b | cfg_lane, DEPTH 16 | placed | +0.643 | 0 | +0.010 | - | - | 138,666 | [L2](L2_lane_depth.rst) |
| D1 | ddd6353 | cfg_lane | synthesis, DEPTH 16 to 24 | - | - | - | - | - | 117,556 to 141,762 | [L2](L2_lane_depth.rst) |
| L2 | d9f1d3b | cfg_lane, DEPTH 22 | placed, early sign-off PARTIAL | +0.520 | 0 | +0.130 | - | - | 160,326 | [L2](L2_lane_depth.rst) |
| B1 | ddd6353 | upland_cfg RTL | bench, 11 of 12 runs pass | - | - | - | - | - | - | [B1](B1_bench_modes.rst) |
| B2 | 3f49519 | both levels, RTL | bench, 12 of 12 runs pass | - | - | - | - | - | - | [B1](B1_bench_modes.rst) |
| M1 | 3f49519 | both levels, RTL | mutants | - | - | - | - | - | - | [M1](M1_mutants.rst) |
| T1 | 846c4a7 | upland_cfg on estimated lane views | placed, early sign-off PARTIAL | +0.644 | 0 | - | - | - | 140,022 | [T1](T1_top_placed.rst) |
| M2 | 0605c75 | both levels, RTL | mutants with the extended bench | - | - | - | - | - | - | [M1](M1_mutants.rst) |
| C1 | 0605c75 | both levels, RTL | coverage | - | - | - | - | - | - | [M1](M1_mutants.rst) |
| L3 | f26544c | cfg_lane | clock tree, global route; detailed route stopped | -0.630 (global route) | -1.265 | +0.388 slow, +0.096 fast | 1,189 | 63,724 markers | 177,655 | [L3](L3_lane_route.rst) |
| T2 | 8f11701 | upland_cfg on estimated lane views | clock tree, global route; detailed route stopped | +0.072 (global route) | 0 | +0.224 slow, +0.015 fast | 4,698 | 6,350 markers | 144,039 | [T2](T2_top_route.rst) |
| L4 | 7732587 | cfg_lane, stacked stripes at 50% | global route; detailed route stopped | -0.541 (global route) | -2.929 | +0.261 slow, +0.092 fast | 0 at adjustments 0.10/0.10/0.05/0.05 | 62,526 after the first pass | 178,389 | [L4](L4_lane_stacked.rst) |
| T3 | 4491ce1 | upland_cfg on the lane views of run T2 | routed, ECO, sign-off of timing and layout | +0.031 (sign-off) | 0 | +0.062 fast | 0 | 0 | 155,841 | [T3](T3_top_channels.rst) |
| L5 | 8f00f6e | cfg_lane at 35% | routed in six passes, GDS, views, sign-off | -0.487 (flat timing) | -4.795 | +0.072 fast | 0 | 2,685 markers | 178,486 | [L5](L5_lane_routed.rst) |
| T4 | 8f00f6e | upland_cfg on the lane of run L5 | routed, GDS, sign-off, own checks | -0.370 (flat timing) | -3.088 | +0.067 fast (flat), -0.971 slow (sign-off) | 0 | 0 in the top's routing | 136,752 | [T4](T4_top_routed.rst) |
| L6 | 18652cd | cfg_lane at 35%, replica cells padded | routed in 13 passes, no ECO, GDS, views, sign-off | -0.338 (sign-off) | -1.693 | +0.113 fast | 0 | 445 markers | 180,986 | [L6](L6_lane_padded.rst) |
| T5 | 18652cd | upland_cfg on the lane of run L6 | routed, GDS, sign-off with the lane's final views, own checks | met in sign-off; -0.130 in flat timing, inside a lane | -0.522 (flat) | +0.061 fast (flat), met in sign-off | 0 | 0 in the top's routing | 131,808 (placed) | [T5](T5_top_routed.rst) |
| L7 g2 | ebb7c81 | cfg_lane at 50%, new grid, voters as gates | first global route | - | - | - | 735 (78.9%) | - | 153,863 (floorplan) | [L7](L7_lane_50.rst) |
| L7 t2 | ebb7c81 | cfg_lane at 50%, maj3 voters, tee arrangement | first global route | - | - | - | 250 (76.5%) | - | 152,930 (floorplan) | [L7](L7_lane_50.rst) |
| L7 | 8efd569 | cfg_lane at 50%, new grid, maj3 voters, stacked | routed in 25 passes, no ECO, GDS, views, sign-off | -0.523 (sign-off) | -10.38 | met in sign-off, +0.102 fast (flow) | 0 at the first route (69.6%) | 203 markers | 178,772 | [L7](L7_lane_50.rst) |
| T7 | 8efd569 | upland_cfg on the lane of run L7 | routed, finish, GDS, sign-off and own checks; its ECO broke timing and is not delivered | met in sign-off; -0.401 in flat timing, inside a lane | -5.693 (flat) | +0.071 fast (flat), met in sign-off | 0 | 0 in the top's routing | 134,199 (placed) | [T7](T7_top_50.rst) |
| L8 | 48e3772 | cfg_lane at 50%, ECO on the route of run L7 | ECO (13 passes), finish, GDS, views, sign-off | +0.280 (sign-off) | 0 | +0.102 (sign-off) | 0 at the first route (69.6%) | 239 markers (227 in sign-off) | 179,056 | [L8](L8_lane_eco.rst) |
| T8 | 837e3c5 | upland_cfg on the lane of run L8 | ECO on the finish stage of run T7, GDS, sign-off and own checks | +1.161 (sign-off); +0.516 in flat timing | 0 | +0.041 (sign-off), +0.069 fast (flat) | 0 | 0 in the top's routing | 145,216 | [T8](T8_top_eco.rst) |
| L9 | 061ec16 | cfg_lane at 50%, middle replica 2 rows taller | first global route; stopped in its repair (ODB-0373) | - | - | - | 0 (70.76%) | - | - | [L9](L9_lane_middle.rst) |
| P1 | abdb48b | cfg_lane, synthesized netlist | k-induction proof that an upset of one replica is masked (131 s) | - | - | - | - | - | - | [P1](P1_netlist_proof.rst) |
| R1 | 061ec16 | both levels, clean checkout | `make -j2 signoff` cut off by a machine change during the top's sign-off; lane sign-off FAIL | -2.570 (lane sign-off), -2.466 (flat, top) | -234.8 (flat, top) | +0.031 fast (flat) | 0 | lane 109 markers, top 0 | - | [R1](R1_release.rst) |
| T9a | eb98437 | upland_cfg, ECO on the finish stage of run R1 | two ECO rounds, no GDS | +1.461 (flow) | 0 | +0.093 fast (flow) | 0 | 0 | - | [T9](T9_top_eco.rst) |
| T9 | 351ffd0 | upland_cfg, ECO on the finish stage of run R1 | two ECO rounds with driver buffers, no GDS | +1.461 (flow) | 0 | +0.093 fast (flow) | 0 | 0 | - | [T9](T9_top_eco.rst) |
| R2 | 596da6b | both levels, clean checkout | `make -j2 signoff` cut off at the hand-in during the top's sign-off and the idle power check; lane sign-off OPEN (22 groups pass); lane through two ECO rounds, GDS and views; top through two ECO rounds (as run T9) and GDS; flat timing met | +0.032 (lane, sign-off slack group), +0.133 (flat, top) | 0 | +0.098 (lane, sign-off), +0.066 fast (flat) | 0 | lane 128 markers, top 0 | - | [R2](R2_release.rst) |
| M3 | 755bfe4 | both levels, RTL | bench with checked waits (16 of 16 top, 15 of 15 lane), mutants and coverage; mutants top 26 of 30 and 18 of 20, lane 29 of 30 and 20 of 20 | - | - | - | - | - | - | specification, sections 4.4 and 4.5 |
| R3 | 2bb4237, top's last ECO round 619521e, lane finish 81dc9e6 | both levels, clean checkout | `make -j3 signoff` in parts over two sessions on one build folder; repeats run R2 through the lane's ECO; the top's first sign-off SIGNOFF FAIL (clock slew 165 ps at 27 flops, 29 slew pins into the lanes), then the top's last ECO round (5 clock leaf drivers, a round on the lane's final views); the lane's first sign-off SIGNOFF OPEN (22 passed, 117 markers), then its finish with the load repair of trial L9b; final: lane SIGNOFF OPEN (23 passed, drc passes; routing 9 shorts, lvs 6, antenna 218, 1 net over load and slew), top SIGNOFF OPEN (27 passed; lvs and levels from the lane); flat timing fails on that lane net only; port budgets and netlist reset fail | +0.032 (lane), +1.355 (top) | 0 | +0.098 (lane), +0.069 (top) | 0 | lane 11 after the finish (9 met1 shorts in sign-off); top 0 | lane 179,179; top 144,355 | [R3](R3_release.rst) |
| A1 | 2bb4237 | cfg_lane, finish stage with one antenna round on the route of run R3 | one antenna round, 734 diodes on 233 nets, then its detailed route; stopped at the hand-in after nine passes | - | - | - | - | 10,662 after the first pass, 1,719 after the ninth | - | [R3](R3_release.rst) |
| L9 | 2bb4237 + lane finish with a load repair at 2% margin | cfg_lane, finish stage on the ECO database of run R3 | 8 capacitance nets, 5 buffers, 3 router passes | - | - | - | - | 367, 283, 271 | - | [R3](R3_release.rst) |
| L9b | 81dc9e6 | cfg_lane, finish stage on the ECO database of run R3 | 2 capacitance nets, 1 buffer, 13 router passes; its lane folder became run R3's | +0.034 (flow) | 0 | +0.100 fast (flow) | - | 367 after the first pass, 128, 92, 11 after the last | 179,179 | [R3](R3_release.rst) |
| L9c | finish.tcl with `LANE_FINISH_LOAD_ROUNDS=2` | cfg_lane, finish stage on the ECO database of run R3 | round 1 as L9b (11 markers); round 2: 1 cell resized, 10 nets, 13 passes; lane sign-off: 6 met1 and 1 met2 short (one with VGND), 4 lvs shorts, 1 load pin 20.38 fF against 20.15, drc passes | - | - | - | - | 263 after the first pass of round 2, 19 after the last | 179,186 | [R3](R3_release.rst) |
| L10 | ef0954d | cfg_lane, databases of run R3 | analysis of the hot gcells and of the area growth, no new layout | - | - | - | - | - | 152,930 to 179,172 | [L10](L10_hotspot.rst) |
| I1 | fb95df8 | both levels, final databases of run R3 | `make check-idle-activity` (FAIL, 16 and 45 gates) and the directed case `make check-gate-edge`; Verilator takes `ctl_run` into the lanes on its launch edge, Icarus one edge later as the RTL and the path's hold; the power check keeps Icarus | - | - | - | - | - | - | [I1](I1_idle_activity.rst) |
| L11 | 88690a5 | cfg_lane, databases of run R3 | global-route estimate against the kit's extraction per net, repair_design trials on cts.odb at eight margin pairs (101 to 188 buffers), no new layout | - | - | - | - | - | - | [L11](L11_margins.rst) |
| B3 | f631af5 | both levels, databases of run R3 | port-budget check with the new budgets and modes: 22 failures before, 9 after; the scan ports compared in shift (3.144 ns to spare of 25 ns), `fw_data[1]` 0.686 ns to spare of 9.0 ns, `rb_valid` still 0.687 ns over behind run R3's delay cell | - | - | - | - | - | - | [B3](B3_port_budgets.rst) |
| L12 | 4f5ebf4 with `LANE_BUFFER_ARRAY=1` | cfg_lane, input buffer as an array of rows | first global route; its repair stopped after 15 minutes | -3.659 (first route) | -98.87 | - | 8,944 (85.3%) | - | - | [L12](L12_buffer_array.rst) |
| L13 | 8be9a0e | cfg_lane, route of run R3 and of its rebuild | three router passes on each database and on their DEF: 29,674 (R3), 29,713 (rebuild), 30,255 (DEF) after the first | - | - | - | - | 30,255, 24,101, 22,001 (DEF) | - | [L13](L13_route_repeat.rst) |
| L14 | 4f5ebf4 with `LANE_PLACE_ROUTABILITY=1` | cfg_lane, routability-driven placement, and two control lanes | first global route; every stage stopped with GRT-0232 in its repair | -2.834 (first route; control -1.988) | -59.06 | - | 152 (control 76, budgets at 0 ns 78) | - | 178,802 (tree) | [L14](L14_routability.rst) |
| L15 | 253e9b2 with `LANE_LAYER_ADJUST` and `LANE_MIDDLE_ROWS=2` | cfg_lane, layer reserves 0.2/0.2/0.1/0.05 and a taller middle stripe | global route and first router passes | -0.761 (stage's end) | -4.634 | -0.413 fast | 0 | 37,203 after the first pass (control 51,904; reserves alone 40,937, 33,069; budgets at 0 ns 32,882) | 184,160 | [L15](L15_layers.rst) |
| L16 | 3856538 | cfg_lane, every change since release 1.0, middle stripe 2 rows taller, met3/met4 reserves 0.1/0.05 | global route, detailed route stopped after 12 passes | +0.096 (stage's end, flow) | 0 | +0.314 slow, +0.101 fast | 0 (70.2/69.6/69.2/54.9%) | 32,150, 26,245, 24,796 after the first three passes, 2,092 after the twelfth (R3: 785) | 180,337 | [L16](L16_lane_route.rst) |
| L17 | cd0baed with the lane constraints of release 1.0 (a) and with the quadrant inputs' minimum at 0 ns (b) | cfg_lane, input windows against the route | detailed route, first passes | - | - | - | - | (a) 28,126, 22,553, 20,884 after the first three passes, 2,362 after the eleventh; (b) 27,694, 22,744, 21,389, then 2,195 (R3: 955) | - | [L17](L17_budgets.rst) |
| T10 | 8d93a9a | upland_cfg, placement to finish again on run R3's netlist, floorplan and lane views, a fixed `buf_12` beside each of the 72 SRAM address pins | finish stage; first ECO round routed with no marker, stopped in its antenna round | +1.216 (flow) | 0 | +0.066 fast (flow) | 0 | 0 | 137,626 (placed) | [T10](T10_sram_drivers.rst) |
| L18 | d8f695e with `LANE_LAYER_ADJUST` | cfg_lane, clock tree of run L17b, met1 and met2 reserves raised to 0.40/0.20 and 0.45/0.30 | first global route; stages stopped in their repair | - | - | - | 150 and 736 (control 0) | - | - | [L18](L18_pin_layer_reserves.rst) |
| L19 | 81dc9e6 with the ECO changes of trials a to d | cfg_lane, first ECO round on the route of run R3 | four first rounds at 3 threads: the round lengthens the nets that it routes again (one from 464 to 1,458 um); freeing only abutting cells and undoing resizes moved over 10 um leaves -1.468 ns against run R3's -2.566 ns (before the round -0.615 ns) | -1.468 (flow, trial d) | -17.61 | +0.103 fast | - | 83 after the round (R3: 120) | - | [L19](L19_eco_rounds.rst) |
| R4 | e5ae0a6; top finish 6fdae2b, lane route cc51106, lane ECO abc2e29 | both levels, clean checkout | `make -j3 signoff` in parts on one build folder: the top's finish stopped with DRT-1231 and the lane's first ECO round found no parasitics after the route from the DEF, each fixed and run again; lane routed in 12 passes and through its first ECO round; top through its finish and two ECO rounds on the lane's early views; the lane's second ECO round stopped at the hand-in, no sign-off | -0.769 (lane, flow, after the first ECO round); +1.041 (top, flow) | -7.745 (lane) | +0.096 fast (lane), +0.085 fast (top) | 0 | lane 1,309 after the route, 990 after the first ECO round; top 0 | lane 17,196 cells | [R4](R4_release.rst) |
| L20 | 6ad3356 with `LANE_PAD_PIN_DENSITY` (trials B to D) | cfg_lane, route markers of run R4 against pin density; small gates of crowded 20 um bins padded in legalization | placement to global route for trials A to D; trial C (0.28 pins/um2, 2 sites) routed in 12 passes at 4 threads | +0.082 (trial C, global route, flow) | 0 | +0.101 fast | 0 (70.9/69.6/68.7/54.2%) | 28,428, 21,918, 20,827 after the first three passes, 797 after the twelfth (R4: 1,309) | 179,301 | [L20](L20_pin_density.rst) |
| R5 | 091dae3 (flow of abc2e29) | both levels, clean clone | `make -j3 signoff` from start to end in one session (6 h 44 min), no stop, fix or rerun; release 1.1; lane 5.7 h from clock tree to finish; SIGNOFF FAIL at both levels | -0.258 (lane, sign-off); -0.151 func, -0.198 shift (top, sign-off) | -0.857 (lane) | +0.055 fast (lane), +0.071 fast (top) | 0 | lane 1,309 after the route, 990 and 667 after the ECO rounds, 608 after the finish; 169 drc, 137 shorts, 38 lvs shorts, 283 antenna nets; top 0 markers, 2 antenna nets | lane 179,880 (17,203 cells); top 151,025 | [R5](R5_release.rst) |
| L21 | 4b817f4 with `LANE_PAD_PIN_DENSITY=0.28` and `LANE_PAD_PIN_SITES=2` | cfg_lane, trial C of run L20 again with every OpenROAD stage in the fixed environment | placement to detailed route, 12 passes | - | - | - | 0 | placed DEF and markers of every pass as trial C (28,428 after the first pass, 3,332 after the ninth); the last passes were not read before the machine was replaced | - | [L20](L20_pin_density.rst) |
| T11 | 4b817f4, then 862650f (top ECO) | upland_cfg on run R5's databases | sign-off of the top with lane views in the flow mode (crossings and constrained pass), gatesim with the lanes as their netlist (24 of 24), scan shift with the fixed tracer (21 chains); top placements in different environments; the top's final ECO rounds again: round 3 with the reset bypass timed and up to four antenna repairs, round 4 with the SDC read after the parasitics (sign-off: slack and antenna pass, 5 electrical pins), rounds 5 and 6 (nothing left to repair; sign-off lost) | met in sign-off after round 4 (45 of 45 slack items); before round 4 the flow's view -0.180 against sign-off's -0.187 | 0 | met in sign-off | 0 | 0 markers and 0 antenna nets in every round | - | [T11](T11_top_on_R5.rst) |
| L22 | 2a6611b with `LANE_PAD_PIN_DENSITY=0.25` (trial D of run L20) | cfg_lane, 3,136 small gates in 151 bins padded by two sites | global route, first four detailed-route passes at 6 threads, then stopped | -0.040 (global route, flow) | -0.076 | +0.101 fast | 0 (summed 79.6% mean) | 30,165, 24,304, 22,582, 13,241 after the first four passes (trial C and run R6: 28,428, 21,918, 20,827, 10,989) | 179,447 | [L20](L20_pin_density.rst) |
| L23 | 2a6611b with `LANE_GRT_ANTENNA_ITERATIONS=5` | cfg_lane, clock tree of run R6, antenna diodes at global route | global route: 887 diodes, then GRT-0232 in the incremental route after their legalization; no database | - | - | - | stopped (GRT-0232) | - | - | [R6](R6_progress.rst) |
| R6 | 2a6611b | both levels, clean clone | `make -j3 signoff` from 16:45 UTC; lane placement and route as trial C of run L20; lane through both ECO rounds, finish, GDS, views and sign-off (SIGNOFF FAIL, 20 groups pass); top through its finish, then its first ECO round, whose route stood at 570 markers after 18 passes (469 after 15) when the records were written | -0.255 (lane, sign-off); -0.545 after the second lane ECO round, -0.405 after the first (flow) | -1.843 (lane, finish, flow) | +0.103 (lane, sign-off) | 0 | lane 797 after the route, 393 and 308 after the ECO rounds, 223 after the finish; sign-off 54 drc, 59 shorts, 31 lvs shorts, 266 antenna nets; top 0 after the route and the finish | lane 179,556 (17,181 cells) | [R6](R6_progress.rst) |
| R7 | 3f4b801 | both levels, clean clone, mended top RTL | `make -j3 signoff` from 16:05 UTC; lane as run R6 through its route (797 markers), ECO rounds, finish and sign-off (SIGNOFF OPEN, 20 groups pass; `shift` passes with `scan_en` free); top routed with no marker and finished with no antenna net; the top's first ECO round started from 28,177 markers and was stopped; probes: ECO variants on the top's finish database, lane slack, power and ir at ss_100C_1v60, idle power at ss_100C_1v60 (12.92%) | +0.414 (top, finish, flow); -0.405 after the first lane ECO round (flow); -0.255 (lane, sign-off, `func`); +0.507 in `shift` (lane, `scan_en` to `scan_out[1]`) | -4.920 (lane, first ECO round, flow) | +0.103 (lane, sign-off); -0.006 fast (top, finish, flow) | 0 | lane 797 after the route, 393 and 308 after the ECO rounds, 223 after the finish; sign-off 54 drc, 59 shorts, 31 lvs shorts, 266 antenna nets; top 0 after the route and the finish, 28,177 after the first pass of its first ECO round | lane 179,492 (17,178 cells) after its first ECO round | [R7](R7_progress.rst) |
| R8 | dddb904, 128b9e1, b6cbe99 on run R7's build | upland_cfg, ECO of run R7's finish database | finish markers cleared (1,088 to 0, 522 nets); clock leaf step (34 nets, 0 markers after 13 passes); first final round routing 959 nets again, not ended at the hand-in (216 markers after 16 passes); probe sign-off of the clock leaf database SIGNOFF FAIL, 22 groups pass | -0.524 (probe sign-off, clock leaf database) | -0.613 | -0.016 removal tt (probe sign-off) | - | 0 after the clock leaf step | - | [R8](R8_top_eco.rst) |
| R9 | 21d5251, 566ca02, a78e942 on run R7's lane | upland_cfg laid out again at density 0.45 on the routed lane's views; lane signed off again | synthesis to GDS, final ECO rounds, last ECO step, sign-off and own checks; top SIGNOFF OPEN, 25 groups pass, none fails; lane SIGNOFF OPEN, 21 groups pass | +0.369 (sign-off, `func`), +0.440 (flat timing, top); `shift`: the listed `scan_en` miss (-36.037, sign-off) | 0 in `func` | +0.058 fast (sign-off); -0.030 slow in flat timing (an input path) | 0 | 0 after the route (12 passes), the finish and every ECO step; 1 antenna net | 148,753 after the finish | [R9](R9_top_density.rst) |
| B4 | e0df31a | upland_cfg RTL | bench with the log batch trials in the run `inject`, mutants, coverage; the bench on a copy with the mutant of `cfg_log.sv` line 126 | - | - | - | - | - | - | [B4](B4_log_batches.rst) |
| T12 | 0b6b9a5 and e0df31a (same flow files) | upland_cfg from a clean checkout with the steps of `make signoff`, final ECO on the lane's early views | lane to its early views; top through its finish and both early ECO rounds; final ECO (clock leaf step, rounds 3 to 6, last ECO step) on the lane's early views; sign-off's clocks group alone (PASS, 134.47 ps); lane route started and stopped | +1.104 (top, finish, flow); +0.931 (round 6, flow) | 0 | +0.052 fast (finish), +0.045 fast (round 6) | 0 | 0 after the route, the finish and every ECO round | 147,952 after the finish (16,809 cells) | [T12](T12_clock_slew.rst) |

The rows of `signoff/pending` are counted by class in the following table,
before run R3, after run R3, after run R5 (with the commits after it, as
measured in run T11), after run R9 and after run T12. Runs L10 to L21, B3, I1, T10 and R4 reached no
sign-off run.

| Class | Before run R3 (22b9f69) | After run R3 | After run R5 (and T11) | After run R9 | After run T12 |
|---|---|---|---|---|---|
| `cfg_lane` sign-off groups | 5: routing, drc, lvs, antenna, electrical | 4: routing, lvs, antenna, electrical | 7: routing, drc, lvs, antenna, electrical, slack, clocks | 7: routing, drc, lvs, antenna, electrical, slack, clocks | 7: the same |
| `upland_cfg` sign-off groups | 4: electrical, drc, lvs, levels | 2: lvs, levels | 6: gatesim (tool), slack, antenna, drc, lvs, levels; crossings and constrained closed by run T11 | 6: gatesim (tool; the group itself passes), slack (`shift` only), antenna, drc, lvs, levels | 7: those of run R9 and clocks (clock slew of the top that `make signoff` of 0b6b9a5 built) |
| Own checks | 4: flat timing, port budgets, netlist reset, idle activity | 4: the same | 2: flat timing, port budgets; netlist reset and idle activity pass on run R5's databases; the top's scan shift failed in run R5 and passes in run T11 | 2: flat timing, port budgets | 2: the same |

Pictures of the placed levels from runs L2 and T1, of the three lane attempts of run L7 (`L7_attempt*`), and of the final lane (`cfg_lane_final.png`, replicas in red, green and blue) and the top after its last ECO round (`upland_cfg_final.png`), both of run R3, of run R4's lane route and its global route's congestion (`R4_lane_route.png`, `R4_congestion.png`), of run L20's trial C congestion (`L20_C_congestion.png`) of run R5's final lane and top (`R5_lane_final.png`, `R5_top_final.png`), and of run R6's lane global route and final lane and run L22's global route (`R6_lane_congestion.png`, `R6_lane_final.png`, `L22_D_congestion.png`), and of run R7's top after its finish stage (`R7_top_finish.png`) are in `img/`.

Run R7's lane sign-off failed on the groups of run R5 and R6, every one
on the pending list, and no top sign-off ran. In run R9 both levels end
SIGNOFF OPEN, with no group failing.

`signoff.csv` is written by `signoff run ... --record` and holds the
figures of the last recorded sign-off runs, run R9's of both levels.
