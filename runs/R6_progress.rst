.. ==========================================================================
.. R6_progress.rst : the first clean make signoff after release 1.1
.. ==========================================================================

=========================================================
Run R6: the first clean make signoff after release 1.1
=========================================================

1 Set-up
========

``make -j3 signoff`` was started at 16:45 UTC on a fresh clone of commit
2a6611b, with ``build/`` an empty folder under ``/var/cache``. It is the
first clean run with every change since release 1.1: the fixed environment
of each OpenROAD stage (4b817f4), the lane views in the flow mode
(244be8b), the scan-shift tracer (c34e3bf), the gatesim stand-in
(95a4f33), the top's ECO (862650f), and the lane's padded placement and
SDC order (2a6611b). A full run takes about seven hours, so it had not
ended at the hand-in; this record gives the steps that had ended, and
section 8 what had not.

2 Lane to global route
======================

The lane's placed DEF is the same file as those of run L20's trial C and
run L21 (checksum 5a5f651a): 91 bins of 20 um at 0.28 signal pins per um2
or more, 2,137 cells marked and padded by two sites, 11 of which lost
their padding in legalization. The clock tree and global route give the
figures of trial C.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Cells after the clock tree      16,984 (174,566 um2, 57.10%)
Clock arrival at slow           2.837 min, 3.010 mean, 3.187 max ns
                                (2,993 flops)
Setup after the tree (flow)     +0.510 ns slow, +3.047 ns fast
Hold after the tree (flow)      +0.132 ns slow, +0.104 ns fast
Cells after global route        17,178 (179,301 um2, 58.65%)
Setup at global route (flow)    +0.082 ns slow
Hold at global route (flow)     +0.341 ns slow, +0.101 ns fast
Overflow                        0
=============================== ==========================================

The clock tree took 49 s and the global route 64 s.

3 Lane detailed route
=====================

The detailed route ran its 12 passes at 8 threads in 4,528 s (run R5:
6,395 s beside other work) and gave the markers of run L20's trial C after
every pass, and of run L21 as far as that was read, to 797 after the
twelfth. The global route's picture is ``img/R6_lane_congestion.png``.

===== ======== ========
Pass  R5 (R4)  R6
===== ======== ========
1     27,838   28,428
2     22,267   21,918
3     21,661   20,827
4     12,588   10,989
5     -        7,290
6     6,306    4,983
7     -        4,323
8     4,480    3,476
9     -        3,332
10    3,241    2,116
11    1,552    1,315
12    1,309    797
===== ======== ========

A dash marks a pass that run R5's record does not give.

4 Lane ECO rounds
=================

Both rounds now read the SDC after the kit's extraction (commit 2a6611b),
so their view before the first round, -0.524 ns, differs from the -0.455
ns that run L20's trial C read on the same route with the old order. The
figures are the flow's, at ss_100C_1v60 for setup and ff_n40C_1v95 for
hold, on the kit's extraction.

=============================== ================ ================
Figure                          Round 1          Round 2
=============================== ================ ================
Markers before                  797              393
Cells new or resized            64               18
Resizes undone (moved > 10 um)  9                10
Nets routed again               147              24
Markers after                   393              308
Setup before                    -0.524 ns        -0.403 ns
                                (TNS -10.887)    (TNS -4.888)
Setup after                     -0.405 ns        -0.545 ns
                                (TNS -4.920)     (TNS -5.188)
Hold after                      +0.102 ns        +0.101 ns
Time                            3,100 s          2,988 s
=============================== ================ ================

The first round improved setup and halved the markers (run R5: 990 after
its first round, with setup from -0.536 to -0.769 ns). The second round
left setup worse than it found it: after it, the worst path runs from
``in_valid`` through ``u_rep1/_6109_`` (a ``nand3_1``, 1.220 ns) and
``u_rep1/_6127_`` (a ``nor2_2``, 1.185 ns) to the clock gate
``u_rep1/_7323_``, whose clock arrives 2.403 ns after the source against
the mean of 3.718 ns from which the input's 8.0 ns budget counts. After
the first round the worst path was the same structure in ``u_rep0``
(-0.403 ns). The round's log names neither cell, so the cause of the
change (a rerouted net or a neighbour's resize) was not read.

A probe session that read the route database, the round's SPEF and the
SDC in the round's order gave -0.572 ns at ss_100C_1v60 where the round
printed -0.524 ns; reading the SPEF once more after the SDC changed
nothing. The 0.048 ns between the two sessions was not explained.

The finish stage's load repair resized or added 8 cells and routed 30 nets
again; its 12 router passes went from 1,213 markers to 231 after the fifth
and stayed there, 223 after the last. It ran no antenna round (266 nets
over the rule) and ended at setup -0.255 ns (TNS -1.843 ns) and hold
+0.101 ns in the flow's view, in 3,192 s. The lane's steps from the clock
tree to the finish took 3 hours 50 minutes (run R5: 5.7 hours).

Lane sign-off
-------------

The lane's sign-off (``make signoff-lane-run``, with the clone's
``signoff/pending`` of commit 2a6611b) ended SIGNOFF FAIL with 20 groups
passing, among them gatesim (24 of 24), mutants, equiv, crossings,
constrained, power and ir.

=================== ============================== ==============================
Group               Run R5                         Run R6
=================== ============================== ==============================
drc (fails)         169 rule violations            54: m1.2 36, m2.2 17, m1.7 1
slack (fails)       setup -0.258 ns, 7 endpoints   setup -0.255 ns, 11 endpoints
                                                   (``in_valid`` to
                                                   ``u_rep2/_7323_/GATE``);
                                                   output setup -0.068 ns
                                                   (``fw_addr[0]`` flop to
                                                   ``rb_addr[0]``)
clocks (fails)      port skew 0.348 ns             port skew 0.472 ns
                                                   (``sts_resync_rep[2]``, 12 of
                                                   2,993 port registers over)
routing (open)      137 shorts                     59 shorts; met1 short 95,
                                                   met1 spacing 49, met2 short
                                                   36, met2 spacing 25, met3
                                                   short 1
lvs (open)          38 shorts                      31 shorts
antenna (open)      283 nets                       266 nets (worst ``_0005_``,
                                                   ratio 2,314.92 against 400)
electrical (open)   1 load pin                     12 slew and 3 load pins at
                                                   ss_100C_1v60, worst
                                                   ``fw_addr[0]`` flop's Q at
                                                   240 fF and 3.079 ns
=================== ============================== ==============================

The ``fw_addr[0]`` flop's Q and ``_0714_/Y`` carry about the same load
(240.0 and 244.7 fF) and slew, and the output-setup path runs from that
flop to ``rb_addr[0]``: the likely reading is a short that joins those nets
in the layout, one of the 59 of the shorts check; it was not traced.

5 Top
=====

The top was placed and routed on the lane's views of its global route,
as in run R5. Its placement gave setup +1.782 ns at ss_100C_1v60; after
the clock tree +0.641 ns, at global route +0.486 ns with hold +0.174 ns
at slow, and 0 congested gcells. The detailed route ended with no marker
(2,353 s; run R5: 17 passes, 2,280 s). The finish stage found 137
antenna violations after the route, 6 after its first repair and 1 after
its second, and its last router passes ended with no marker; setup
+0.364 ns at ss_100C_1v60 and hold +0.071 ns at ff_n40C_1v95 in the
flow's view (2,168 s).

The first ECO round, with the ECO of commit 862650f, upsized 117 port
drivers, resized 44 cells and put 18 buffers on 48 nets in its load and
slew repair (6 driver buffers), resized one cell for setup, and routed 693
nets again (828 cells new, resized or moved; run R5: 126 drivers, 726
nets). Its detailed route, unlike run R5's, started from many markers:
12,810 after the first pass (9,503 shorts, on every layer from met1 to
met5: 4,274 on met1, 3,358 on met2, 1,162 on met3), 1,717 after the tenth, 470 after the
fourteenth, 469 after the fifteenth and 570 after the eighteenth, at
about 4 to 5 minutes a pass.
The round's changes since run R5 touch timing only (the order of the SDC
and the parasitics, ``test_mode`` free during the setup repair, the
number of antenna repairs). The ECO script of release 1.1 (commit 091dae3)
was run on this run's finish database as a probe, once through
``flow/common/openroad.sh`` and once in the shell's own environment: both
made 186 new or resized cells, routed 690 nets again and left 12,796
markers after the first pass. The markers therefore come from this run's
top layout and not from the ECO's changes or the fixed environment; what
in the layout causes them was not found.
The round had not ended at the hand-in, so no later step of the top ran.

6 Antenna diodes at global route (run L23)
==========================================

The lane's finish stage runs no antenna round, since each round needs
detailed-route passes over the crowded area (283 nets over the rule in run
R5). Diodes planned before the detailed route avoid those passes. On a
copy of this run's lane folder, the global-route stage was run again with
``LANE_GRT_ANTENNA_ITERATIONS=5`` (the same placed DEF and clock tree):
repair_antennas put 773 diodes in its first iteration and 114 more later
(GRT-0243 on nets that already had diodes), and the incremental global
route after their legalization stopped with GRT-0232 (congestion too
high), as 697 diodes did in run L7 at the unpadded placement. No database
was written, and the trial was not carried further.

7 Gate simulation, tried again
==============================

Sign-off 1.6d was run with ``--only gatesim`` on this run's synthesized
top netlist, with a copy of the top's configuration that named the lane's
views of its global route (the final views did not exist yet); the final
netlist did not exist either, so that half of the group failed for want
of its file. The 12 runs on the synthesized netlist passed from all four
starts (seeds 1 to 3 and all ones), where run R5 failed every run from
seed 2 at 1 ns. The bench that sign-off had compiled was then run by hand
from 37 other Verilator seeds (4 to 40, test ``resets``): seeds 9 and 18
failed at core cycle 0 with "lane 0 quadrant port is not idle at once when
rst_n falls", the message of run R5, and seeds 9 and 18 failed the same
way in the tests ``idle`` and ``workload``. The cause of run T11, section
4, stands: a lane simulated as its RTL misses the reset when the core reset
synchronizer starts low. The ``tool:`` row stays in ``signoff/pending``,
and ``make check-gatesim-lanes`` stays the stand-in.

8 Timing views, one corner a session
====================================

With several corners loaded in one session, a block's fast view gets the
slow corner's clock-to-output and hides hold misses at the top. The
scripts were read for this, and no view was measured: the lane's views
(``flow/cfg_lane/views.tcl``) and the top's (``flow/upland_cfg/views.tcl``,
``flow/upland_cfg/lane_views.tcl``) each read one corner's Liberty, and
make's rules run them once per corner, each in an OpenROAD session of its
own.

9 Not run
=========

The run had reached the top's first ECO round (section 5) and had ended
the lane's sign-off when the records were written. The top's ECO on the
lane's final views, its GDS and sign-off, flat timing, port budgets, the
top's scan shift and idle power were not reached; the lane's steps and
own checks that ran passed (placement and floorplan checks, separation,
scan shift through the lane, four-state reset, netlist proof). The run ends
with the session, and nothing after this point is in this record.
