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
STAGE_AT_HANDIN when the work was handed in, and it ended with the session.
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
=========================== ======= ========= ================================

3 Results
=========

Top. Placement, finish and the first ECO round repeated run R1 and run T9
exactly: the finish stage left 2 antenna nets, +1.399 ns of setup and
+0.008 ns of fast hold in the flow's view, and the two ECO rounds gave
the figures of run T9 (678 and 48 nets routed again, 4 driver buffers in
the second round, no router marker, +1.461 ns of setup and +0.093 ns of
fast hold in the flow's view).

LANE_RESULTS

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
