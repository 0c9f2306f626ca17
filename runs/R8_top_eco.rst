.. ==========================================================================
.. R8_top_eco.rst : the top's ECO, GDS and sign-off on run R7's layout
.. ==========================================================================

=================================================================
Run R8: the top's ECO, GDS and sign-off on run R7's layout
=================================================================

1 Set-up
========

Run R7, the clean ``make -j3 signoff`` of commit 3f4b801, built both
levels through the top's finish stage and the lane's sign-off, and its
top's first ECO round was stopped (``R7_progress.rst``). Its build folder
was kept. This run continues it with the flow commits dddb904 and 128b9e1,
which change only the top's ECO (``clean.tcl``, ``route_clean.tcl``,
``guides.tcl``, ``eco.tcl``, ``clock_leaf.tcl`` and the ECO targets). The
content stamps of every earlier top stage were computed again with the
new commits and equalled run R7's, so the databases through the finish
stage are those that a clean run of 128b9e1 makes, at the same thread
counts. The lane's databases, GDS, views and sign-off are run R7's.

The steps ran as ``make signoff-step-NAME``, which passes the same
variables as ``make signoff``, with ``TOP_ECO_EARLY_ROUNDS=0`` in the
environment: the lane's final views existed, so the two rounds on its
early views were left out and the final rounds started from the cleaned
finish database. Every OpenROAD stage ran at 6 threads.

2 Markers left by the finish stage
==================================

The finish stage of run R7 ended both of its antenna rounds with 1,088
router markers (915 shorts, 160 spacing, 12 minimum width, one cut short),
unchanged over the last 48 of 64 passes, and wrote them into
``final.odb``; the stage did not count them. Run R7's record gives a probe
that routed the finish database again as it is with no marker: a router
session that routes no net checks no region, so that probe showed
nothing. The first ECO round therefore started from a database with
shorts, mostly in the die's centre (x 800 to 1,000 um, y 800 to 1,200 um).

A probe took up the wires of the 522 nets named in those markers (45 of
them clock nets) and routed them again: 8,312 markers after the first
pass, 1,288 after the fourth, 0 after the 22nd (28 minutes at 6 threads).
The step ``eco/clean.odb`` (``clean.tcl``) does the same on the report of
the finish stage's last antenna round and fails if a marker is left; it
gave the probe's counts pass for pass and ended with no marker and 7
antenna nets (1,755 s). It ran inside ``make top-eco`` of dddb904; when
128b9e1 made it a step with a content stamp of its own, with
``clean.tcl`` and ``route_clean.tcl`` unchanged, the stamp was written and
the database's date was set by hand, so that make kept the database
instead of making it again.

3 Guides of the untouched nets
==============================

Each ECO round frees the nets of its new, resized and moved cells and
routes them with an incremental global route. Probes of the first round
on the cleaned database, stopped after two router passes:

=============================================== ========== ==========
Probe                                           First pass Second pass
=============================================== ========== ==========
Round as in run R7 (817 nets routed again)      29,651     16,382
Same, with the guides of untouched nets put     19,019     7,960
back (1,424 nets)
=============================================== ========== ==========

In the first probe 8,927 of the 13,168 markers in the report lay between
two nets that the round had not touched: the incremental global route had
ripped up and rerouted 1,424 other nets in congested gcells, so their
wires lay outside their new guides and the router routed them again. Each
round and the clock leaf step now save every net's guides ahead of the
incremental route and put those of the untouched nets back after it.

Taking up a single net of the centre (``net3717``, on the cleaned
database) and routing it again gave 103 shorts after the first pass, all
with that net: the centre's tracks are nearly all used, so each rerouted
net starts with many shorts, and the router's later passes clear them.

4 Final rounds
==============

The clock leaf step (``clock_leaf.tcl``) on the cleaned database, with the
routed lane's views, found 97 clock pins over 150 ps at the typical corner
(worst 297 ps at ``u_lane_se/clk``), resized 17 ``clkbuf_8`` to
``clkbuf_16``, routed 34 nets again and put back the guides of 416
untouched nets. Its route went from 6,196 markers after the first pass to
none after the 13th (1,906 s): 6,196, 2,536, 2,117, 826, 425, 229, 149,
39, 22, 15, 10, 10, 0. The four lane clock pins stay at about 297 ps,
each driven by a ``clkbuf_16`` that has no larger size. The picture of
this database is ``img/R8_top_clock_leaf.png``, with the lanes and banks
as abstracts; the cells of the hub fill the centre, where the spines
cross.

The first final round (round 3) read the clock leaf database with the
routed lane's views: setup -0.509 ns (TNS -0.580 ns) at ss_100C_1v60 and
hold -0.011 ns at ff_n40C_1v95 in the flow's view. It upsized 117 port-0
drivers, put 9 driver buffers on nets over a limit, changed 283 cells in
all, moved or changed 1,053 and routed 959 nets again, with the guides of
1,548 untouched nets put back. Its route's markers after each pass were
21,931, 9,702, 8,210, 5,038, 2,927, 2,223, 1,755, 1,355, 1,070, 926, 472,
264 and 249; the passes after the tenth took 7 to 12 minutes each, with
about one of the 6 threads busy, on the last markers in the centre.

5 Sign-off of the clock leaf database
=====================================

Sign-off was run on the clock leaf database as a probe, before the final
rounds' repair: a copy of the top's configuration naming ``eco/clock.odb``
and a GDS streamed from its DEF by ``flow/upland_cfg/gds.py`` with the
lane's final GDS, with the routed lane's views (``signoff run -j 4``,
1,295 s). It ended SIGNOFF FAIL with 22 groups passing, among them
routing, clocks, constrained, sdc, power, ir, gatesim (24 of 24 runs),
mutants and coverage:

=============== ============================================================
Group           Result
=============== ============================================================
crossings       failed 8 of 9: 644 crossings from ``rst_n`` and
                ``ring_rst_n`` in ``shift`` had no entry, since
                ``test_mode`` bypasses the synchronizers and the reset
                entries hold in ``func`` only. With an entry of scheme
                other for each reset in ``shift`` (b6cbe99) the group
                passes, 11 of 11 items, on the same database.
slack           setup -0.524 ns in ``func`` at ss_100C_1v60 (``str_valid``
                to ``u_lane_ne/in_valid``, 3 endpoints); removal -0.016 and
                -0.013 ns at tt_025C_1v80 and ff_n40C_1v95 (the core reset
                synchronizer to ``str_ready``); in ``shift`` ``scan_en`` to
                the ``ring_clk`` side, -20.297 ns to the SCE pins (128
                endpoints) and -36.232 ns to ``scan_out[20]``
electrical      398 slew and 45 load pins over at ss_100C_1v60, worst the
                SCD pin of ``u_xbar.g_bank[2].wr_port_csb`` at 5.747 ns
                and ``sram_wr_data[95]``'s flop at 384 fF
antenna         9 nets (7 after the clean step, 2 from the clock leaf
                step's reroute)
drc             the lane's 54 rule violations (m1.2 36, m2.2 17, m1.7 1)
lvs             error: the lane is not shown clean, since its own sign-off
                is OPEN
levels          open, on the lane
power           77.48 mW on the workload at ss_100C_1v60, 68.26 mW of it
                in the lanes (11.98 mW each, their own run) and banks
ir              VGND 0.145% (2.32 mV), VPWR 0.126% (2.01 mV), at most 2%
=============== ============================================================

The slack, electrical and antenna misses are what the final rounds
repair; the scan_en misses are the listed ``shift`` miss at the top.

Two own checks ran on the clock leaf database as probes, with the lane's
final database. ``make check-flat-timing`` (``FLAT_TOP_DB`` naming it):
the top with the four lanes flat misses setup by 0.471 ns in ``func`` at
ss_100C_1v60 (38 endpoints) and hold by 0.285, 0.138 and 0.073 ns at the
three corners, with 489 slew pins at ss_100C_1v60 (115 inside the lanes);
``shift`` shows the listed ``scan_en`` miss (-35.691 ns). ``make
check-port-budgets``: 12 rows fail in ``func`` at ss_100C_1v60 (worst
``in_valid`` at 9.295 ns against 8.0 ns) and 4 at ff_n40C_1v95 (worst
-0.289 ns); in ``shift`` at ss_100C_1v60 the lanes' ``scan_en`` arrives
at 27.165 to 28.378 ns against the lane's 20 ns budget, since the top's
own input budget of ``scan_en`` is 20 ns as well and its tree adds about
8 ns on the way to the lanes; ``shift`` at ff_n40C_1v95 passes. Both are
figures from before the final rounds' repair.

6 Idle power
============

The idle power check ran as a probe on the clock leaf database and the
lane's final database (``scripts/idle_power.sh`` with both named, at
ss_100C_1v60, 1,867 s): 4.875 mW idle against 37.770 mW sustained, a ratio
of 12.91% against the limit of 15%, with every net of both databases
routed and extracted and the netlists' outputs equal to the RTL's in all
three windows. It is not the final database's figure.

7 State at the hand-in
======================

At the hand-in the first final round was still in its detailed route,
with 216 markers after 16 passes (after the 12th: 264, 249, 242, 219,
216), more than two and a half hours after it started. The round's antenna
repair, the later final rounds, the top's GDS, its sign-off and the own
checks on a final top did not run, so the current design has no sign-off
of its top. Stopping the session ends the round; ``make top-eco-final``
runs the clock leaf step and the rounds again from ``eco/clean.odb``,
which the build keeps.

A probe repeated the round with its router passes ended after the 11th
(a copy of ``route_clean.tcl`` with ``-droute_end_iter 10``), which gave
the round's markers pass for pass (472), and then took up the 171 nets of
those markers (20 clock nets) and routed them again: 3,987 markers after
the first pass, then 2,384, 2,065 and 1,697, no faster than the round's
own passes. Taking up the nets of the markers left therefore does not
shorten a round in the centre.

Not tried: giving the centre more room (a lower density there, or cells
of the hub moved out), which would need the top placed and routed again.
