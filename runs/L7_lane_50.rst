.. ==========================================================================
.. L7_lane_50.rst : the lane at 50% starting utilization
.. ==========================================================================

============================================
Run L7: the lane at 50% starting utilization
============================================

1 Causes
========

Runs L3, L4 and L6 placed one netlist on one power grid in several
arrangements, and none routed at 50%. Run L7 changes three things that
those runs left as they were. Each was measured at global route on the die
of 693.68 x 462.40 um (50.02% of the core), with the platform's adjustment
of 0.2 on met1 to met4.

* **Power grid.** Run L6 had 25 stripe pairs at 26.78 um, each stripe with
  a via stack from met1 to met4 on every rail of its net. Its static drop
  was 0.008% against the lane's share of 1%. Rail drop grows with the
  square of the pitch, so a pitch four times as wide gives about 0.13%.
  The grid now has 7 power and 6 ground stripes at 104.18 um (nominal 108.8 um), the same in
  all four placements. Global route gains 12.9% of the met2 tracks, 4.4%
  of met3 and 14.0% of met4.
* **Pin access and wire demand.** The area of ``u_rep1`` that held 364 of
  run L6's 445 markers (x 100 to 300 um, y 200 to 300 um) held about 450
  ``nand2`` cells, the trees into which ABC had split the voters. Generic
  synthesis split every voter into two or three gates and merged them with
  the logic that reads the voted bit, so a voted bit's three register
  outputs ran to several cells in the reading replica. Every voter is now one ``maj3`` cell
  (``flow/common/majority_map.v``). The lane falls from 17,002 to 15,707
  cells and from 56,321 to 52,007 cell pins, and the first global route
  needs 12.4% less wire (157,646 against 180,005 gcell edges).
* **Placement.** Cells are no longer padded, and the global placement
  density is 0.62. Run L6 padded the replica cells and still left 364 of
  its 445 markers in one area of ``u_rep1``, and padding takes area that
  fences at 55.9% do not have.

2 Attempts at 50%
=================

Three attempts were made. Attempt 1 has the new grid with the voters
synthesized as gates (``SYNTH_MAJORITY_MAP=flow/common/majority_gates.v``).
Attempt 2 adds the ``maj3`` voters, and is the delivered lane. Attempt 3
puts the netlist of attempt 2 in a tee arrangement, where ``u_rep1`` and
``u_rep2`` sit side by side under ``u_rep0`` and each pair of replicas
shares a long boundary. An earlier trial of attempt 1 with replica cells
padded by one site and a density of 0.70 overflowed on 738 edges; its
database was not kept and it is not drawn.

The first global route of each attempt gave the figures in the following
table (``lane-congestion-image`` on the tree's database).

========== ============ ============ ========= ============ ============= =======================
Attempt    Cells (tree) Wire (m)     Usage     Overflow     Gcells over   Result
========== ============ ============ ========= ============ ============= =======================
1 (g2)     18,282       1.728        78.9%     735          600           repair's incremental
                                                                          route stopped (GRT-0232)
2 (L7)     16,954       1.464        69.6%     0            0             routed, see below
3 (t2)     17,017       1.602        76.5%     250          214           repair's incremental
                                                                          route stopped (GRT-0232)
========== ============ ============ ========= ============ ============= =======================

The per-layer demand of attempt 2 against its resources was met1 73.8%,
met2 71.7%, met3 70.6% and met4 55.7%. The tee arrangement shortens the
voter nets between ``u_rep1`` and ``u_rep2``, but the nets of ``u_rep0``
cross the whole width of both lower replicas to reach the south band, and
met3 overflows over the west half of ``u_rep1`` (picture below). Attempt 2
was therefore carried on.

.. image:: img/L7_attempt1_congestion.png
.. image:: img/L7_attempt2_congestion.png
.. image:: img/L7_attempt3_congestion.png

Placed layouts: ``img/L7_attempt1_placed.png``, ``img/L7_attempt2_placed.png``
and ``img/L7_attempt3_placed.png`` (one colour a replica).

3 Clock tree and global route of attempt 2
==========================================

The stream slot's budget is now 8.0 ns in place of 8.5 ns. The routed top
of run T5 delivered ``in_valid`` 4.4 ns after its launching register's
clock, and the lane's clock gates, which are clocked ahead of the flops'
mean, had missed setup from that port by 0.338 ns in run L6.

The tree's balance cells now go beside the flop of a leaf that lies
nearest the leaf's centre, since the centre of a leaf that runs along a
band and the column can lie in a fence. A balance cell ahead of a leaf
that ends more than 0.15 ns late is removed. Flop arrival at the slow
corner was 2.843, 3.000 and 3.095 ns (min, mean and max), against 2.912,
3.029 and 3.415 ns with the earlier tree on the same placement.

Global route repairs slew and capacitance with margins of 25% and 20%. Its
first try legalized the repair's 186 buffers before they joined a fence's
group, so they were legal only outside the fences. Cells moved up to
230 um, and setup fell to -5.07 ns. With the buffers adopted first, the
stage ends with the following figures.

=============================== ==========================================
Figure                          Global route
=============================== ==========================================
Cells                           17,150 (178,772 um2, 58.47% of the core)
Setup, ss_100C_1v60             +0.028 ns
Hold, ss_100C_1v60 / ff_n40C    +0.301 / +0.104 ns
Overflow                        0 at the first route; 15 gcells over
                                capacity after the repair's reroutes
=============================== ==========================================

A second try repaired antennas on the global routes (5 iterations, margin
30%). It inserted 105 jumpers and 697 diodes for 399 nets, and the
incremental route after legalizing them stopped with GRT-0232. Antennas
are therefore repaired in the finish stage, after detailed routing, as
before (``LANE_GRT_ANTENNA_ITERATIONS=0``).

4 Detailed route
================

The first detailed-route pass of attempt 2 left 29,713 markers, against
62,526 in run L4 at 50% and 29,039 in run L6 at 35%. The second left
24,346. The route fell as given in the following table (8 threads, 214
minutes in all).

=========== ========= ========= =========
Pass        L4 (50%)  L6 (35%)  L7 (50%)
=========== ========= ========= =========
0           62,526    29,039    29,713
1           -         20,703    24,346
3           -         7,434     11,390
5           -         2,439     4,436
8           -         1,145     2,396
10          -         579       1,134
12          -         445       513
14          -         -         454
16          -         -         417
17          -         -         758
18          -         -         414
20          -         -         253
22          -         -         246
23          -         -         237
24          -         -         203
=========== ========= ========= =========

From the twelfth pass on the route stalled at about 420 markers, and single
passes took up to 22 minutes, with one worker busy on one area while the
others waited. The route ended after pass 24, its 25th, with 203 markers, 159 of them in ``u_rep1`` at x 100 to 300 um, where run L6 left 364 of its 445, and 44 in the column at x 600 to 690 um.

The first try of this route, with up to 64 passes, was stopped in its
eleventh pass by mistake. The delivered route is a copy of the same
route with the same inputs and thread count and up to 24 passes, which
repeats it pass for pass (24,346 and 22,232 after the second and third
passes in both). The Makefile's default is therefore 24 passes
(``LANE_ROUTE_ITERATIONS``), and the ECO and antenna rounds are off
(``LANE_ECO=0``, ``LANE_ANTENNA_ROUNDS=0``), since each of their
detailed-route passes would cross the same area.

5 Finish and sign-off
=====================

The finish stage found 242 nets over the antenna rule and repaired none,
and the kit's extraction gave setup -0.550 ns and hold +0.102 ns. Sign-off
of the lane (``signoff run signoff/cfg_lane.toml --record``) gave the
following results against run L6.

=============================== ============================ ============================
Group                           L6 (35%)                     L7 (50%)
=============================== ============================ ============================
slack                           setup -0.338 ns, 16          setup -0.523 ns, 43 endpoints,
                                endpoints                    ``in_valid`` to a clock gate
clocks                          skew 0.313 ns, slew 151 ps   passes
electrical (ss_100C_1v60)       2,167 slew, 287 load pins    134 slew, 32 load pins
antenna                         317 nets                     242 nets
routing                         445 markers                  203 markers
drc                             m1.2 50, m2.2 15 and more    m1.2 49
lvs                             34 shorts                    25 and 41 shorts
ir                              0.008%                       0.03% (VPWR), 0.034% (VGND)
=============================== ============================ ============================

The run passed 20 groups: lock, design, size, structure, equiv, placement,
crossings, parasitics, corners, rtl, grid, bench, coverage, constrained,
exceptions, sdc, power, ir, gatesim and mutants (29 of 30 and 18 of 20).
It failed only on the pending rows of clocks and goals, which no longer had
a miss and were removed. Routing, antenna, drc, lvs, slack and electrical
stay open in ``signoff/pending``. The slack miss is the path of run L6: the
replicas' clock gates are clocked about 1.3 ns ahead of the registers' mean
arrival, from which the stream's budget of 8.0 ns is counted.

The outline meets the requirement (693.68 x 462.40 um, 320,757 um2 against
the goal of at most 330,000), and the replica separation passes on the
routed lane (gaps 21.76, 21.76 and 171.36 um).

6 Not done
==========

* No detailed route of the lane ended without markers. The 203 markers lie
  in the area of ``u_rep1`` that also held run L6's, and next to the
  blocked east margin, which one spacing of clearance did not clear.
* The lane has no ECO and no antenna round (``LANE_ECO=0``,
  ``LANE_ANTENNA_ROUNDS=0``): each of their detailed-route passes would
  cross the same area, at 4 to 22 minutes a pass.
* Attempts 1 and 3 were judged at the first global route only, since both
  overflowed, and their repair's incremental route stopped.
