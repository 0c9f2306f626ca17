.. ==========================================================================
.. R2_release.rst : make signoff from a clean checkout, second try
.. ==========================================================================

==================================================================
Run R2: make signoff from a clean checkout, cut off at the hand-in
==================================================================

1 Run
=====

``make -j2 signoff`` ran on a fresh clone of commit 596da6b whose
``build/`` was an empty folder under ``/var/cache``, with the machine's
tools and the sky130A PDK and nothing else. Commit 596da6b holds the
two-round ECO of each level (runs T9 and R1). The run started at 18:07 UTC
on a newly provided machine, and was meant to be release 1.0.

It did not end within the session. The machine is slower than the one of
run R1 on the same work, and the lane's detailed route, which every later
step of the lane and of the top's sign-off waits for, ran for over three
and a half hours against 2 h 20 min in run R1. The run was still in
the top's sign-off and the idle power check when the work was handed in,
and it ended with the session.
Release 1.0 therefore still has no clean run.

2 Steps that ended
==================

Each step's status file gave the following results.

=========================== ======= ========= ================================
Step                        Result  Seconds   Run R1
=========================== ======= ========= ================================
lane-place                  pass    124
lane-views-early            pass    341
check-scan-lane             pass    15
lane-check-floorplan        pass    2
check-reset-x               pass    3
check-netlist-proof         pass    491       not a step of run R1
top-place                   pass    109
top-check-floorplan         pass    3
top-final                   pass    4,746     3,151
top-eco                     pass    2,944     1,273 (one round)
lane-final                  pass    16,741    10,036 (one ECO round)
=========================== ======= ========= ================================

3 Results
=========

Top. Placement, finish and the first ECO round repeated run R1 and run T9
exactly: the finish stage left 2 antenna nets, +1.399 ns of setup and
+0.008 ns of fast hold in the flow's view, and the two ECO rounds gave
the figures of run T9 (678 and 48 nets routed again, 4 driver buffers in
the second round, no router marker, +1.461 ns of setup and +0.093 ns of
fast hold in the flow's view).

Lane. Placement, clock tree, global route and the 25 passes of the
detailed route repeated run R1 exactly (29,674 markers after the first
pass, 108 at the end). The first ECO round repeated run R1's one round
too. The second round, on the kit's extraction of the first round's
routes, is new. The flow's figures at ss_100C_1v60 in mode ``func``, on the
kit's extraction, are given in the following table.

========================== =============== =============== ===============
Figure                     Route           ECO round 1     ECO round 2
========================== =============== =============== ===============
Cells new or resized       -               77              26
Cells moved                -               43              9
Nets routed again          -               285             102
Router markers             108             120             128
Setup WNS (ns)             -0.615          -2.566          +0.034
Setup TNS (ns)             -15.764         -64.032         0
Hold WNS, slow / fast (ns) +0.364 / +0.099 +0.363 / +0.100 +0.360 / +0.100
Time (s)                   12,905          2,017           1,771
========================== =============== =============== ===============

The second round repaired the path from ``fw_data[24]`` that the first
round's reroute had lengthened, and left setup met in the flow's view. Its
router markers rose by 8 (met1 short 67, met1 spacing 51, met2 short 8,
met2 spacing 2). The finish stage ran no antenna round
(``LANE_ANTENNA_ROUNDS=0``, as in runs L7 and L8) and left 218 antenna nets.

The lane's sign-off (``signoff run signoff/cfg_lane.toml --record``) ended
SIGNOFF OPEN: 22 groups passed, slack among them with setup +0.032 ns and
hold +0.098 ns at worst (run R1: -2.570 ns), and clocks, ir, gatesim (24
of 24) and mutants. Routing (117 markers in ``u_rep1``: met1 short 57,
met1 spacing 50, met2 short 8, met2 spacing 2), drc (34 m1.2, 3 m1.7, 3
m2.2), lvs (15 shorts), antenna (218 nets) and electrical stayed open, each
on its row of ``signoff/pending``. The make step counts it as failed, since
only SIGNOFF PASS passes. Electrical failed one load pin in each mode at
ss_100C_1v60::

   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_rep0/_6105_/Y 63.48 fF (at most 63.18)

Own checks. The following steps ended before the hand-in.

=========================== ======= =========================================
Step                        Result  Figures
=========================== ======= =========================================
check-flat-timing           FAIL    setup and hold met in both modes at every
                                    corner (top ``func`` +0.133 ns at
                                    ss_100C_1v60, hold +0.066 ns at
                                    ff_n40C_1v95); 62 slew pins (46 inside the
                                    lanes) and 1 load pin over at ss_100C_1v60,
                                    none at the other corners (run R1: setup
                                    -2.466 ns, 397 slew and 68 load pins)
check-port-budgets          FAIL    at ss_100C_1v60 the scan ports in mode
                                    ``func`` up to 1.876 ns over 5.333 ns,
                                    ``rb_valid`` up to 0.684 ns and
                                    ``fw_data[1]`` up to 0.322 ns over 8.0 ns;
                                    at ff_n40C_1v95 ``rb_data[12]`` and
                                    ``rb_data[13]`` up to 0.269 ns,
                                    ``gl_wr_bank[0]`` 0.045 ns and
                                    ``in_data[22]`` 0.019 ns under the 0 ns
                                    minimum
signoff-lane                FAIL    SIGNOFF OPEN, see above
check-reset-x-netlist       FAIL    ``scan_out`` unknown after reset, as in
                                    runs T8 and R1
check-lookup-bound          pass    6 cycles for all 16 lane and bank pairs
check-scan-top              pass    21 chains, 295 s
lane-separation             pass
separation-top              pass
lane-gds, lane-views        pass
top-gds                     pass
=========================== ======= =========================================

The top's sign-off step and ``check-idle-power`` were running at the
hand-in. No ``summary.txt`` was written. ``runs/signoff.csv`` holds the
lane figures that this run recorded.

4 Time
======

The top's finish stage took 4,746 s against 3,151 s in run R1, on the same
inputs and thread counts, so this machine runs the flow about 1.5 times
slower. The lane's detailed route took 12,905 s against 8,414 s in run R1. Most of its passes
took 4 to 17 minutes, and its 24th pass spent 27 minutes in one region on
one thread::

   [INFO DRT-0267] cpu time = 00:35:45, elapsed time = 00:34:58, memory = 2286.77 (MB), peak = 4121.65 (MB)

At that speed a clean ``make -j2 signoff`` takes more than six hours, of
which the lane's route and ECO are over four and a half.

5 Not done
==========

* Sign-off of the top, the idle power check, ``make
  handoff`` and ``make sram-slew`` on the databases of this run.
* The cause of the port-budget misses that are larger than in run T8
  (``rb_valid``, ``fw_data[1]``) was not read from the paths.
* An antenna round in the lane's finish stage was not tried on this lane.
