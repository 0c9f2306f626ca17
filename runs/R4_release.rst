.. ==========================================================================
.. R4_release.rst : make signoff from a clean checkout, fourth try
.. ==========================================================================

====================================================
Run R4: make signoff from a clean checkout, in parts
====================================================

1 Run
=====

``make -j3 signoff`` started at 21:58 UTC on a fresh clone of commit
e5ae0a6, with ``build/`` an empty folder under ``/var/cache``, at the
beginning of a session. The commit routes the lane in 12 passes instead of
25, so that a clean run can end within a session. Two faults of the flow
stopped steps of the run. Each was fixed by a commit, the clone was
brought to it, and the step was run again on the same build folder with
``make signoff-step-NAME``, which rebuilds no stage whose inputs and
settings are unchanged. Run R4 is therefore not an uninterrupted run, and
no release was made from it.

* The top's finish stage stopped in its first antenna round with
  DRT-1231: the pin ``RESET_B`` of ``u_ring.reply_rdata[4]$_DFF_PN0_`` had
  no access point, though neither the flop, its neighbours nor its net
  had changed. Commit 129f547 takes up that net's wires and routes the
  round again, and commit 6fdae2b passes the router's command to ``tee`` as
  a list, since ``tee`` does not substitute variables (the second attempt
  had routed to its end and then stopped on the report's path). The stage
  then passed.
* The lane's first ECO round stopped at once: the timer read no
  parasitics on 15,434 drivers from the kit's extraction of the routed
  lane. Since commit 8be9a0e (run L13) the route had read the global
  route's DEF into a new database, which has no module hierarchy, and the
  extraction's names (``u_rep2/buffer\[15\]\[7\]$_DFF_P_``) no longer found
  their instances. Commit cc51106 routes from the global route's database
  again, and the lane's route ran again from the start. The route across
  machines therefore no longer repeats by construction (run L13).
* While the second route ran, run L19 changed the lane's ECO (commit
  abc2e29), and the clone was brought to that commit after the route and
  before the ECO.

2 Lane route
============

The markers after each detailed-route pass are given in the following
table, with run R3's route (25 passes) for reference. Both routes of run
R4 ran at 8 threads. The first, from the DEF, repeated run L17b's route at
6 threads pass for pass.

===== ============ ============ ============
Pass  R3           R4 from DEF  R4
===== ============ ============ ============
1     29,674       27,694       27,838
2     23,091       22,744       22,267
3     22,357       21,389       21,661
4     11,421       12,344       12,588
6     4,286        6,609        6,306
8     2,898        4,768        4,480
10    1,865        3,190        3,241
11    955          2,195        1,552
12    785          1,520        1,309
===== ============ ============ ============

The route took 5,727 s from the DEF and 5,852 s from the database. Its
1,309 markers lie as follows: 792 in ``u_rep1``, 249 in ``u_rep0``, 239 in
``u_rep2`` and 29 in the common bands. In each stripe they lie at x 100 to
300 um (1,218 of them). 1,091 are on met1, and 802 are shorts. The
global route's picture (``img/R4_congestion.png``, no gcell over capacity)
is hottest in the west of ``u_rep1`` and in the east of both outer stripes,
so the markers of the outer stripes do not follow the global route's
congestion. They follow the density of pins: the cells of each outer
stripe have 0.59 to 0.65 pins per um2 at x 150 to 300 um and 0.38 to 0.47
east of x 300 um, where their area density is higher (64 to 80%), and
``u_rep1`` 0.53 to 0.54 at x 150 to 300 um (global-route database, bins of
50 um).

.. image:: img/R4_congestion.png

.. image:: img/R4_lane_route.png

The second picture draws the placed cells of the routed lane (replicas in
red, green and blue), written from the route's database.

3 Top
=====

The top's stages ran on the lane's early views. Its detailed route ended
with no marker (1,278 s). The finish stage found 150 antenna violations
after the route, 6 after its first repair round and none after the second,
with setup +0.894 ns at ss_100C_1v60 and hold +0.051 ns at ff_n40C_1v95 in
the flow's view. The two ECO rounds upsized 127 port drivers and buffered
2 and then 8 nets over a limit, routed 674 and 93 nets again with no
marker and no antenna net, and ended at setup +1.041 ns and hold
+0.085 ns.

4 Steps
=======

The steps that ended are given in the following table, in seconds.

======================== ======== ==========================================
Step                     Seconds  Result
======================== ======== ==========================================
lane-place               138      pass
lane-views-early         157      pass
top-place                106      pass
check-netlist-proof      423      pass
check-reset-x            4        pass
check-scan-lane          16       pass
lane-check-floorplan     3        pass
top-check-floorplan      3        pass
top-final, first         1,680    FAIL (DRT-1231)
top-final                1,522    pass
top-eco                  2,121    pass
lane-final, first        5,748    FAIL (no parasitics after the DEF route)
======================== ======== ==========================================

5 Lane ECO
==========

The lane's first ECO round ran with the changes of run L19. The route's
1,309 markers were its input. The round resized or added 89 cells, undid
2 resizes whose cells legalization had moved over 10 um, moved 13 other
cells and routed 214 nets again, and its 13 router passes took 3,539 s
with 2 to 9 minutes each. It left 990 markers. Its timing in the flow's
view, on the kit's extraction before and after the round, is given in the
following table.

============================== ============ ============
Figure                         Before       After
============================== ============ ============
Setup WNS, ss_100C_1v60        -0.536 ns    -0.769 ns
Setup TNS, ss_100C_1v60        -7.847 ns    -7.745 ns
Hold WNS, ss_100C_1v60         +0.299 ns    +0.333 ns
Hold WNS, ff_n40C_1v95         +0.085 ns    +0.096 ns
Cells                          17,156       17,196
============================== ============ ============

The round lost 0.233 ns of setup at the worst endpoint, against 1.951 ns
in run R3's first round, and improved hold. The second round changed 35
cells, undid 2 resizes, moved 4 other cells and routed 80 nets again. It
had 906 markers after 9 of its 13 router passes, at 03:27 UTC, when the
hand-in stopped it.

6 Not run
=========

The lane's second ECO round was stopped at the hand-in, so the lane's
finish, GDS and views, the top's last ECO round and GDS, the sign-off runs
of both levels and the own checks that read the final databases (flat
timing, port budgets, netlist reset, lookup bound, scan of the top, the
replica separation of both levels, idle power) were not run. The
idle activity check was not run on this run's databases. The steps that
had not started are listed as not run in the run's status files.
