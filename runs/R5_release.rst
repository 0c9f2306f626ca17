.. ==========================================================================
.. R5_release.rst : release 1.1, one clean make signoff
.. ==========================================================================

===============================================
Run R5: release 1.1 from one clean make signoff
===============================================

1 Run
=====

``make -j3 signoff`` started at 03:42 UTC on a fresh clone of commit
091dae3, with ``build/`` an empty folder under ``/var/cache``, at the
beginning of a session, and ran to its end without a stop, a fix or a
step run again. Its RTL, constraints and flow are those of commit abc2e29,
apart from a comment in the lane's global-route script (67b2c09); the
other commits after it change only documents. Release 1.1 takes its
figures from this run.

2 Lane route
============

The lane's route repeated run R4's route on the same machine pass for pass
(8 threads): 27,838, 22,267 and 21,661 markers after the first three
passes, 3,241 after the tenth and 1,309 after the twelfth. It took
6,395 s, against 5,852 s in run R4, since run L20's trial route ran beside
it at 4 threads (at the lowest priority from its fourth pass on) while the
top's stages ran.

3 Top
=====

The top did not repeat run R4. Its synthesis, scan insertion, floorplan and
the lane's early views were the same files, and its placement log is the
same up to the first iteration of the initial placement, whose residual
differs (0.00001173 in run R4, 0.00001154 here). The placed DEF then
differs, and so do the route (14,576 and 15,859 markers after the first
pass; both end at none) and every stage after it. The lane's placement,
at 4 threads, repeated exactly. The cause was not found; the top's
placement runs at 6 threads while other stages load the machine, so a
thread-dependent sum in the initial placement is a candidate that no run
has tested.

The top was routed with no marker in 17 passes (2,280 s). Its finish stage
found 142 antenna violations after the route, 11 after its first repair
round and 1 after its second, with setup +0.630 ns at ss_100C_1v60 and
hold +0.083 ns at ff_n40C_1v95 in the flow's view (run R4: 150, 6, 0,
+0.894 and +0.051 ns). Its first ECO round upsized 126 port drivers,
buffered 3 nets over a limit, routed 726 nets again with no marker and
ended with no antenna violation, at setup +0.809 ns and hold +0.084 ns;
the second upsized 3 drivers, buffered 1 net and routed 27 nets again,
with no marker and no antenna violation (run R4: 674 and 93 nets).

4 Lane ECO
==========

The lane's two ECO rounds repeated run R4's. The first resized or added 89
cells, undid 2 resizes whose cells legalization had moved over 10 um,
moved 13 other cells and routed 214 nets again; its 13 router passes left
990 markers, with setup -0.769 ns (TNS -7.745 ns) at ss_100C_1v60 and hold
+0.096 ns at ff_n40C_1v95 in the flow's view, on the kit's extraction
(before the round: -0.536 ns and +0.085 ns). It took 5,213 s against
3,539 s in run R4, since run L20's trial route shared the machine.
The second round changed 35 cells, undid 2 resizes, moved 4 other cells
and routed 80 nets again. Its 13 passes (906 markers after the ninth, as
in run R4) left 667 markers, with setup -0.214 ns (TNS -0.620 ns) and hold
+0.099 ns at ff_n40C_1v95, in 4,511 s. Over both rounds setup went from
-0.536 to -0.214 ns, but the first round left it 0.233 ns worse than it
found it.

The finish stage's load repair resized 2 cells and routed 7 nets again;
its 13 router passes took the markers from 667 to 608 (412 in ``u_rep1``,
138 in ``u_rep0``, 58 in ``u_rep2``, all at x 100 to 300 um except 2; 461
on met1, 353 shorts). The stage runs no antenna round and found 283 nets
over the antenna rule. It ended at setup -0.214 ns (TNS -0.619 ns) at
ss_100C_1v60 and hold +0.055 ns at ff_n40C_1v95 in the flow's view, with
17,203 cells (179,880 um2, 58.84%), after 4,392 s. The step lane-final,
from the clock tree to the finish, took 20,530 s (5.7 hours).

5 Steps
=======

The steps of ``make -j3 signoff`` are given in the following table, as its
summary gives them (minutes). The run took 6 hours 44 minutes of wall time
and 104,366 s of user time (433% of one core).

======================== ======== =========================================
Step                     Minutes  Result
======================== ======== =========================================
lane-place               2.5      pass
lane-views-early         2.4      pass
top-place                2.3      pass
top-final                75.0     pass
lane-final               342.2    pass (clock tree to finish)
lane-gds                 0.1      pass
lane-views               1.2      pass
top-eco                  56.1     pass
top-eco-final            15.5     pass
top-gds                  0.1      pass
signoff-lane             11.5     SIGNOFF FAIL
signoff-top              14.8     SIGNOFF FAIL
check-reset-x            0.1      pass
check-reset-x-netlist    0.5      pass
check-scan-lane          0.3      pass
lane-check-floorplan     0.0      pass
lane-separation          0.1      pass
separation-top           0.6      pass
top-check-floorplan      0.1      pass
check-scan-top           0.1      FAIL (the trace gave no chain lengths)
check-flat-timing        8.5      FAIL
check-port-budgets       3.7      FAIL
check-lookup-bound       0.1      pass
check-idle-power         39.6     pass
check-netlist-proof      7.3      pass
======================== ======== =========================================

The summary names the commit "with local changes": the one changed file of
the clone was ``runs/signoff.csv``, which sign-off's ``--record`` wrote
during the run.

6 Sign-off
==========

The lane: SIGNOFF FAIL, 20 groups passed (among them gatesim 24 of 24,
mutants, ir, power, equiv, crossings, constrained). The groups that fail
and are open are the following.

- drc (fails): ct.2 1, m1.1 4, m1.2 115, m1.7 2, m2.2 40, m3.2 6, via.2 1,
  all at x 150 to 300 um, where the router's markers stay.
- slack (fails): setup -0.258 ns in func at ss_100C_1v60, ``in_valid`` to
  ``u_rep2/_7319_/GATE``, 7 of 6,058 endpoints, -0.857 ns in all. The
  flow's view after the second ECO round gave -0.214 ns.
- clocks (fails): port skew 0.348 ns against 0.3 ns in func at
  ss_100C_1v60, ``sts_resync_rep[0]$_DFF_PN0_/CLK`` at 3.924 ns against a
  mean of 3.575 ns; 20 of 2,993 port registers over. Run R3 passed it.
- routing (open): met1 short 267, met1 spacing 163, met2 spacing 68, met2
  short 51, met3 spacing 12, met3 short 4, cut spacing 2.
- lvs (open): 38 shorts, from the same markers.
- antenna (open): 283 nets over the rule (worst ``_0005_`` on met3 at
  ``_1395_/GATE``, ratio 1,418.72 against 400).
- electrical (open): ``u_rep1/_7184_/Y`` at 20.74 fF against 20.15 fF in
  both modes at ss_100C_1v60.

The top: SIGNOFF FAIL, 21 groups passed (among them electrical, clocks,
routing, grid, ir, power, bench, rtl, mutants, equiv). The groups that
fail and are open are the following.

- gatesim (fails): 12 of 24 runs. Every run from the random start of seed 2
  fails at 1 ns, on the final netlist and the synthesized one: lanes 0 to 2
  "quadrant port is not idle at once when rst_n falls"; the runs from all
  ones and from seeds 1 and 3 pass. The top's bench holds the lanes as
  their RTL, since the lane's [[macro]] gives no model. The core reset
  synchronizer is a pair of kit flops, which the simulation sets at
  power-on; from seed 2 it starts low, so ``rst_n`` falls on a lane reset
  that is already low and no edge reaches the lanes' RTL flops, which keep
  their random start. Runs R2 and R3 passed it, from random starts that
  did not put the synchronizer low.
- crossings (fails): 16 unlisted crossings, from ``u_lane_*.scan_out``
  (asynchronous) to the top's ``scan_out`` ports.
- constrained (fails): the same 16 ``scan_out`` ports are unconstrained
  endpoints in both modes. Both come from the lane's views: they are
  written in func mode, where the and2 with ``scan_en`` that ends each lane
  chain since commit 29ed95e holds ``scan_out`` at 0, so the views hold no
  arc to ``scan_out``.
- slack (fails): setup -0.151 ns in func at ss_100C_1v60, ``str_valid`` to
  ``u_lane_se/in_valid`` (2 of 5,171 endpoints); setup -0.198 ns in shift,
  ``rst_n`` to ``ANTENNA_3187/DIODE`` (44 of 5,226 endpoints); recovery
  -0.133 ns in shift, ``rst_n`` to ``u_regs.access_write$_DFF_PN0_/RESET_B``
  (29 of 659 endpoints).
- antenna (fails): 2 nets, ``sts_resync_frame[11]`` on met2 (ratio 532.50)
  and ``sts_resync_frame[9]`` on met4 (924.62), both routed again by the
  third ECO round on the lane's final views, which runs no antenna repair.
- drc (fails): the lane's markers, as above, seen inside the top.
- lvs, levels (open): they rest on the lane's sign-off.

7 Own checks
============

- check-reset-x-netlist passes on the final netlists of both levels (31 s):
  the and2 at the end of each chain holds ``scan_out`` known after reset.
- check-scan-top fails before any simulation: its chain tracer stopped at
  the and2 that ends every lane chain (it follows buffers and inverters
  only), and then stopped with a KeyError where a top chain reaches a lane
  chain that could not be traced.
- check-flat-timing fails. Lane: setup -0.256 ns in func at ss_100C_1v60
  (7 endpoints). Top with the lanes flat: setup -0.017 ns in func at
  ss_100C_1v60 (2 endpoints), hold -0.179 ns at ss_100C_1v60, -0.114 ns at
  tt_025C_1v80 and -0.065 ns at ff_n40C_1v95 (2 endpoints each), and 3 slew
  pins inside the lanes at ss_100C_1v60.
- check-port-budgets fails. In func at ss_100C_1v60, 12 of 72 rows: the
  stream's ``in_valid`` and ``in_data`` up to 0.901 ns over their 8.0 ns,
  ``rb_valid`` of each lane up to 0.880 ns over 8.0 ns, ``rst_n`` up to
  0.231 ns over 5.333 ns, and ``sts_resync_frame[0]`` and ``[7]`` 0.392 and
  0.208 ns before their 0 ns minimum. In func at ff_n40C_1v95, 4 of 36 rows
  below their minimum, worst ``sts_resync_frame[0]`` at -0.220 ns. In
  shift, every chain output row fails with "no pin timed", since the lane's
  views hold no arc to ``scan_out`` (the cause of the constrained group).
- check-lookup-bound, check-idle-power (11.47% of the sustained power when
  idle: 5.39 mW against 46.97 mW, 2,377 s), check-netlist-proof (7.3
  minutes), check-scan-lane and the floorplan and separation checks pass.
- check-idle-activity is not a step of ``make signoff``. Run after it on
  the run's final databases, it passes: every clock-gate output rises
  exactly as often in Verilator as in Icarus in the idle and the workload
  window (387 clock gates, 869 s). sram-slew was not run.

