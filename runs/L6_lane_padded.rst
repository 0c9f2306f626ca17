.. ==========================================================================
.. L6_lane_padded.rst : the lane with padded replica cells
.. ==========================================================================

==============================================
Run L6: the lane with padded replica cells
==============================================

1 Diagnosis of run L5
=====================

Run L5 stalled in detailed routing at 120 markers. Every marker of its
six-pass route (2,685) lay west of x = 400 um, where the replicas' small
gates cluster. There, a 50 x 50 um bin held 1,000 to 1,300 cell pins
(0.4 to 0.5 pins per um2) at 35 to 45% cell area, against 600 to 800 pins
east of it at the same area. The placer spreads cell area, not pins, and
met1 cannot reach that many pins.

The same run showed three faults of the flow, which this run mends:

* ``extract_parasitics`` keeps its result in the database, where the timer
  does not read it. The lane's final views, its ECO stage and both finish
  reports were timed with no wire at all: 18,660 drivers were unannotated.
  In the lane's slow view, the clock to ``sts_mismatch_frame[1]`` was
  2.37 ns. With the SPEF written and read back, the same database gives
  4.31 ns. This explains the top's hold miss of -0.971 ns in the sign-off
  of run T4, where the project's flat timing found +0.368 ns on the same
  path. A shared step in ``flow/common/kit.tcl`` now extracts each corner
  with the kit's rules for that corner, reads the SPEF back, and fails if
  drivers are left unannotated.
* All 662 clock pins over 150 ps (typical corner) were driven by the
  ``clkbuf_4`` heads that the lane's branch balance puts beside its flops.
  These heads drive a whole leaf of about 11 flops. The 2,112 pins behind
  the tree builder's ``clkbuf_16`` leaves had no miss. The heads are now
  ``clkbuf_16``.
* The routed lane's abstract obstructed from 0.525 um of its west edge,
  but the abstract written after global route obstructed only from
  11.5 um. Global route now blocks the east and west margins outside the
  core on met1 to met4, since they hold no pin. Both abstracts then
  obstruct the whole outline, and the top, placed against the early one,
  cannot route where lane wires lie.

2 Trials, judged at global route
================================

Each trial starts from the L5 floorplan at 35% (or the given utilization),
with the netlist unchanged. Trials from A to D pad every cell of the lane;
P and Q are the two candidates that were carried on.

===== ============ ================ ======== ========================= =================================
Trial Utilization  Padding (sites)  Density  Layer adjustments         Result
===== ============ ================ ======== ========================= =================================
A     35%          all, 2 and 1     0.70     0.5, 0.35, 0.2, 0.15      6,403 overflow, WNS -8.6 ns
A     35%          all, 2 and 1     0.70     0.2 on all                no overflow (64.4%), but common
                                                                       cells legalized far away:
                                                                       7.3 ns of clock at
                                                                       ``fw_data[25]``
B     50%          all, 1 and 1     0.80     0.2 on all                clock-tree legalization failed
                                                                       (DPL-0036)
B2    50%          all, 1 and 0     0.80     0.2 on all                3,691 overflow (87.3%)
C     42%          all, 2 and 1     0.80     0.2 on all                1,975 overflow (82.3%)
D     35%          all, 1 and 1     0.50     0.2 on all                legalization after repair failed
                                                                       in the south band (DPL-0036)
P     35%          replicas, 1, 1   0.50     0.2 on all                no overflow (61.8%), WNS +0.022 ns
Q     35%          none             0.45     0.2 on all                no overflow (60.4%), WNS -0.140 ns
L5    35%          none             0.60     0.2 on all                no overflow (58.1%), WNS -0.286 ns
===== ============ ================ ======== ========================= =================================

The common bands are four rows high, and padded cells do not fit there. The
flow therefore pads replica cells only (``LANE_PAD_SITES``,
``LANE_DETAIL_PAD_SITES``). At 50% and at 42%, global route overflows even
with every cell padded by only one site. The requirement of 50% stays unmet
with this netlist on met1 to met4.

Trials P and Q then began their first detailed-route pass. They found
29,039 and 28,724 markers, against 30,364 in run L5. The first pass
therefore does not tell them apart. Both were carried through the whole
flow as runs of their own: P in ``build/cfg_lane`` with up to 64 passes,
and Q in ``build/cfg_lane_q`` with at most 21 passes, so that one of them
ends in time.

3 Detailed route
================

Run P fell as given in the following table, next to run L5. It was
faster to 2,500 markers, but from the eighth pass on it converged more
slowly than run L5. The late passes took 12 to 14 minutes each, with one
worker busy most of the time.

=========== ========= =========
Pass        L5        L6 (P)
=========== ========= =========
0           30,364    29,039
1           22,990    20,703
3           9,181     7,434
5           2,685     2,439
8           1,044     1,145
10          314       579
12          204       445
13          122       396
=========== ========= =========

Run P was stopped in its 15th pass, since it would not end in the time
left. The delivered lane, run L6, is its copy limited to 13 passes
(``LANE_ROUTE_ITERATIONS=12``). It is the same run up to that pass, at
the same thread count, and ends at 445 markers: 215 met1 shorts, 147 met1
spacing, 57 met2 shorts, 24 met2 spacing and 2 mcon cut spacing. Of them,
364 lie in one area of ``u_rep1`` (x 100 to 300 um, y 200 to 300 um).
Another 64 lie in the column (x 800 to 821 um), next to the blocked east
margin.

The ECO stage was then run on sign-off's own extraction rules. Before
repair, it found setup at -0.328 ns at the slow corner, with hold met. It
repaired 311 slew and 20 capacitance violations by resizing 299 cells and
adding 22 buffers, and then routed 948 nets again. That detailed route
first stopped on non-orthogonal wires (DRT-1010). Extraction in the same
session had changed the router's wires, so extraction before a route now
runs in a session of its own. With that fix, the ECO's detailed route
started again from 14,364 markers (5,187 and 4,740 after the next two
passes). It would not end in the time left and was stopped. The delivered
lane is therefore built with no ECO (``LANE_ECO=0``) and no antenna repair
(``LANE_ANTENNA_ROUNDS=0``). Its finish stage counts 317 antenna
violations.

4 Sign-off and own checks
=========================

Sign-off of the lane (``signoff run signoff/cfg_lane.toml --record``) passed
20 groups: lock, size, design, structure, equiv, crossings, placement, grid,
coverage, bench, parasitics, corners, rtl, power, ir (0.008% worst static
drop), exceptions, constrained, sdc, gatesim and mutants. Antenna (317
nets), lvs (34 shorts, from 177 in run L5), electrical (2,167 slew pins at
the slow corner), slack (setup -0.338 ns from ``in_valid`` to a replica's
clock-gate enable, 16 endpoints; hold met), routing, clocks and drc (69
markers in the layout, from more than 500 in run L5) stayed open under
their rows in ``signoff/pending``. Record failed only because its pending
row no longer had a miss, and that row was removed. The summary lines are
in ``L6_T5_signoff.txt``.

Both clock misses shrank with the ``clkbuf_16`` heads. Port-register skew
went from 0.799 ns (64 registers) to 0.313 ns (7 registers), and clock-pin
slew at the typical corner went from 268.6 ps (662 pins) to 151.2 ps
(10 pins).

The project's own checks on the routed lane gave the following results.

=============================== =============================================
Check                           Result
=============================== =============================================
Flat timing, ss_100C_1v60       setup -0.337 ns (16 endpoints), hold +0.385 ns
Flat timing, ff_n40C_1v95       setup +2.936 ns, hold +0.113 ns
Separation script               passes: gaps 21.76, 21.76 and 201.28 um; 64
                                port nets and 561 voter nets reach two
                                replicas, no other net
Early views against a rebuild   the views written from run L6's global route
                                are byte for byte those that run T5 used
=============================== =============================================
