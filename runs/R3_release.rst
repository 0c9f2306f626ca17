.. ==========================================================================
.. R3_release.rst : make signoff from a clean checkout, third try
.. ==========================================================================

=====================================================
Run R3: make signoff from a clean checkout, in parts
=====================================================

1 Run
=====

``make -j3 signoff`` ran on a fresh clone of commit 2bb4237, whose flow and
settings are those of commit 596da6b (run R2), with ``build/`` an empty
folder under ``/var/cache``. It started at 00:06 UTC, at the beginning of a
session, on the machine of run R2. A third step at a time adds no thread to
any stage, whose thread counts are settings, so it changes no database. It
lets the sign-off runs and own checks after the lane's route run three at a
time.

On this machine a clean run takes longer than the six hours in which a
session's work must be handed in (run R2), so run R3 was meant to run in
parts: the stages that end in one session stay in the build folder, and the
same command on the same folder in the next session rebuilds nothing whose
inputs and settings are unchanged, since every stage's stamp holds the
content of its inputs. The build folder survives only while the machine is
kept.

The build folder of run R2 was still on the machine at the start of the
session, but it was removed when the folders of this run were prepared,
before that was noticed. Run R2 was therefore not continued, and run R3
repeated it from the start.

2 Steps
=======

The steps that had ended at the hand-in gave the following results, from
their status files. The seconds of run R2 are given beside them.

=========================== ======= ========= =========
Step                        Result  Seconds   Run R2
=========================== ======= ========= =========
check-reset-x               pass    4         3
lane-place                  pass    174       124
check-scan-lane             pass    21        15
lane-check-floorplan        pass    2         2
lane-views-early            pass    378       341
check-netlist-proof         pass    522       491
top-place                   pass    156       109
top-check-floorplan         pass    4         3
top-final                   pass    5,337     4,746
top-eco                     pass    3,518     2,944
lane-final                  pass    19,801    16,741
lane-gds                    pass    5
lane-views                  pass    72
lane-separation             pass    3
separation-top              pass    21
check-lookup-bound          pass    8
check-reset-x-netlist       FAIL    43
=========================== ======= ========= =========

The stages ran 10 to 40% longer than in run R2 on the same machine and at
the same thread counts; three steps at a time load the machine more than
two while the top's stages run beside the lane's route.

3 Repeatability
===============

Every figure compared repeated run R2 exactly.

* Top: the finish stage and both ECO rounds gave the figures of runs R2 and
  T9 (second round: 48 nets routed again, 4 driver buffers, no router
  marker, setup +1.461 ns and fast hold +0.093 ns in the flow's view).
* Lane: the detailed route left 29,674 markers after its first pass and
  108 after its 25th, as in runs R1 and R2. Its passes are given in the
  following table (8 threads, 14,347 s in all against 12,905 s in run
  R2).

====== ========= =========== ====== ========= ===========
Pass   Markers   Minutes     Pass   Markers   Minutes
====== ========= =========== ====== ========= ===========
0      29,674    7.6         13     415       8.5
1      23,091    7.3         14     343       11.5
2      22,357    7.0         15     301       15.1
3      11,421    12.0        16     236       14.6
4      6,256     6.3         17     650       6.2
5      4,286     4.8         18     260       16.8
6      3,354     4.0         19     250       3.9
7      2,898     4.3         20     180       5.8
8      2,193     6.0         21     156       5.3
9      1,865     8.2         22     145       3.8
10     955       8.7         23     136       36.9
11     785       14.9        24     108       9.0
12     508       9.0
====== ========= =========== ====== ========= ===========

The first 16 passes took 135 minutes and left 236 markers. The last nine
took 102 minutes and removed 128 more, and the 24th (pass 23) spent 37
minutes on about one thread, its processor time equal to its elapsed
time::

   [INFO DRT-0267] cpu time = 00:37:32, elapsed time = 00:36:55, memory = 2307.55 (MB), peak = 4273.96 (MB)

* Lane ECO: the first round repeated run R2's first round (77 cells new or
  resized, 43 moved, 285 nets routed again, 120 markers, setup -2.566 ns in
  the flow's view), in 2,990 s against 2,017 s, with the antenna trial of
  section 4 running beside it. The second round then found the same 120
  markers and 26 cells to repair (9 moved, 102 nets routed again), as in
  run R2.
  The second round ended as in run R2: 128 markers after its 13 passes,
  setup +0.034 ns and hold +0.360 ns slow, +0.100 ns fast in the flow's
  view, in 2,395 s.

4 Antenna round
===============

The lane's finish stage runs no antenna round (``LANE_ANTENNA_ROUNDS=0``),
and runs R1 and R2 left 222 and 218 antenna nets. One round was tried on
the routed lane of this run, before its ECO, in a folder of its own and
beside the run's ECO::

   LANE_BUILD_DIR=/var/cache/upland-ant/cfg_lane LANE_ANTENNA_ROUNDS=1 \
     LANE_REPAIR_ITERATIONS=12 LANE_ROUTE_THREADS=6 \
     openroad -threads 6 -no_init -exit flow/cfg_lane/finish.tcl

with the routed database copied in as the stage's input. The round found
233 nets over the rule and put 734 diodes on them::

   [INFO ANT-0002] Found 233 net violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 734 diodes.

The detailed route that connects them began again from 10,662 markers,
against 108 before the round, and fell as given in the following table.

====== ========= =========
Pass   Markers   Minutes
====== ========= =========
0      10,662    5.2
1      4,425     2.6
2      4,010     2.5
3      2,903     10.4
4      2,210     6.5
5      1,996     5.7
6      1,815     7.0
7      1,751     7.4
8      1,719     11.0
====== ========= =========

The trial was stopped at the hand-in, after its ninth pass with 1,719 markers, so the
antenna count after the round was not read. After nine passes (58
minutes at 6 threads) the round still had 16 times the markers with which
the route had ended. A round at this cost does not fit a clean run on this
machine, and it was not made part of the flow. Where the new markers lie
was not read.

5 Other results
===============

Two readings were taken on the top of this run once its ECO had ended.
Both are sessions of OpenSTA on the top's final database with the kit's
extraction of one corner and the lane's views from its global route (the
lane was not yet routed); they are analyses, not steps of the run.

* ``make sram-slew`` gave 0.123 to 0.424 ns at ss_100C_1v60 (2 pins over
  350 ps, worst ``u_bank2/u_sram/addr0[0]``), 0.075 to 0.267 ns at
  tt_025C_1v80 and 0.056 to 0.185 ns at ff_n40C_1v95 over the 72 driven
  address pins.
* The path into each lane's ``rb_valid``, whose port budget run R2 missed
  by up to 0.684 ns at ss_100C_1v60, holds a ``dlygate4sd3_1`` that the
  top's hold repair put there (``hold5300`` to ``hold5303``), since the
  lane's view asks 1.605 ns of hold at that pin at that corner::

     7.316 v qnw_rb_valid (in)
     8.515 v hold5300/X (sky130_fd_sc_hd__dlygate4sd3_1)
     9.006 v input93/X (sky130_fd_sc_hd__buf_4)
     9.011 v u_lane_nw/rb_valid (cfg_lane)

  At ff_n40C_1v95 the cell adds 0.36 ns and leaves 0.40 ns of hold slack.
  Replacing the four cells in place, with the same wires, gave the
  following arrivals and slacks.

  ============================== ================== ===================
  Cell                           Arrival at ss (ns)  Hold at ff (ns)
  ============================== ================== ===================
  ``dlygate4sd3_1`` (as built)   14.32              +0.40
  ``dlygate4sd1_1``              13.60              +0.16
  ``clkdlybuf4s15_1``            13.47              +0.15
  ``buf_1``                      13.27              +0.10
  ============================== ================== ===================

  The arrivals are those of ``u_lane_nw`` with the clock tree propagated;
  those of ``u_lane_se`` differ by less than 0.02 ns. The change was not made in
  the flow.

6 Not done
==========

* The run was stopped at the hand-in, after the lane's finish, GDS and
  views, while the top's GDS, the sign-off runs and the idle power check
  were running. Its
  build folder (``/var/cache/upland-release-build``, clone in
  ``/var/cache/upland-release``) stays on the machine while the machine is
  kept, and the same command in that clone continues it: the stages whose
  inputs are unchanged are not rebuilt.
* The lane's GDS and views, both sign-off runs, the flat timing, port
  budget, idle power, scan, lookup, separation and netlist reset checks,
  ``make handoff`` and a lane picture of this run.
* The antenna round of section 4 was tried on the routed lane before its
  ECO, not after it, and at 6 threads, not at the flow's 8; it is not part
  of the flow.
* The shorter hold delay on ``rb_valid`` of section 5 was not made in the
  top's ECO.
