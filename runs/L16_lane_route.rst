.. ==========================================================================
.. L16_lane_route.rst : the lane's route with the taller middle stripe
.. ==========================================================================

====================================================
Run L16: the lane routed with a taller middle stripe
====================================================

1 Set-up
========

Run L16 is ``make lane-route`` from a clean checkout of the flow of commit
3856538, which carries every change since release 1.0: the scan output
gates, the input budgets of runs B3 and L15, the kept branch buffers and
the setup false path from ``scan_en`` in flow mode, the load margin of
25%, met3 and met4 reserves of 10% and 5% at global route, a middle stripe
two rows taller on each side, and the route from the DEF. The router ran
at 8 threads, the stages before it at 4.

2 Global route
==============

The first global route had no overflow (usage 70.2, 69.6, 69.2 and 54.9%
on met1 to met4, 1.475 m of wire). The stage ended at +0.096 ns of setup
and +0.314 ns (slow) and +0.101 ns (fast) of hold in the flow's view, with
17,264 cells (180,337 um2). The hot-spot report (``make lane-hotspot``) on
its database gives the figures in the following table against run R3.

=========================== ================ ================
Figure                      R3 (run L10)     L16
=========================== ================ ================
Hot gcells, u_rep0          581              602
Hot gcells, u_rep1          948              667
Hot gcells, u_rep2          611              431
u_rep1 hot, met2 / met4     96.8 / 92.5%     96.3 / 87.8%
u_rep1 hot, met1 / met3     95.9 / 90.9%     96.1 / 88.1%
=========================== ================ ================

The middle stripe's hot area shrank by 30% and its met4 usage there by
4.7 points, but met2 stays at 96%, and the outer stripes' own hot areas
are as large as before. The picture also shows a column over capacity at
x = 490 to 500 um through all three stripes, over the sequencer inputs'
pins: their port nets run unbuffered from the south edge to the branch
buffers of all three replicas, about 40 of them within a few tracks.

.. image:: img/L16_congestion.png

3 Detailed route
================

The detailed route gave the markers in the following table after each
pass, against run R3's route of its own database (run R3's record; its
DEF routes 30,255, 24,101 and 22,001 after the first three passes, run
L13). A route of the same clock tree with 20% reserves on every layer
(the earlier setting) left 36,046, 27,689, 26,316 and 15,518 markers after
its first four passes and was stopped there.

===== =========== =========== ===========
Pass  R3          L16         L16 pass
                              (minutes)
===== =========== =========== ===========
1     29,674      32,150      4.6
2     23,091      26,245      3.9
3     22,357      24,796      4.2
4     11,421      14,865      7.6
5     6,256       10,174      6.1
6     4,286       7,782       5.5
7     3,354       6,543       4.3
8     2,898       5,760       4.2
9     2,193       5,232       8.2
10    1,865       4,167       9.2
11    955         2,580       10.6
12    785         2,092       11.7
===== =========== =========== ===========

From its fourth pass on, the route of run L16 lags run R3's. It was
stopped after the twelfth pass, so that the cause could be looked for
(run L17): the quadrant inputs' window of 0.7 ns before the lane's mean,
repaired inside the lane, accounts for part of it, and the rest was not
found.

4 Antennas at global route
==========================

A trial on the clock tree of run L16 repaired antennas on the global routes
(``LANE_GRT_ANTENNA_ITERATIONS=5``) so that the detailed route would start
with the diodes in place. It found 438 violations, inserted 125 jumpers on
111 nets and then 761 diodes for the 352 that were left, and the
incremental route after legalizing them stopped:

::

   [INFO GRT-0015] Inserted 761 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

as run L7's had. The lane's antennas are still left to the finish stage,
which runs no antenna round.
