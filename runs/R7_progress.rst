.. ==========================================================================
.. R7_progress.rst : clean make signoff of the mended top RTL
.. ==========================================================================

=====================================================
Run R7: clean make signoff of the mended top RTL
=====================================================

1 Set-up
========

``make -j3 signoff`` was started at 16:05 UTC on a fresh clone of commit
3f4b801, with ``build/`` an empty folder under ``/var/cache``. The commit
holds the mends of the top's RTL (the last single pass clears ``MODE`` in
the cycle that decides it, the bank injection clears its arm in the cycle
of the injected write, and the ring node's request fields have no reset),
the shift constraints with ``scan_en`` free, and the limits with the power
corner at ss_100C_1v60. The lane's RTL and its flow settings are those of
run R6. A full run takes about seven hours, so this record gives the steps
that had ended at the hand-in.

The commits after 3f4b801 change the testbench, the documents, the port
budget check and the top's shift SDC. No layout stage reads any of them,
so the databases of this run stand for them too.

2 Lane
======

The lane repeats run R6. Its placed DEF is the same file (MD5 prefix
5a5f651a), the clock tree and global route give the same figures (16,984
cells after the tree, setup +0.082 ns and hold +0.101 ns at global route
in the flow's view), and the detailed route left the same markers after
every pass, 797 after the twelfth. The route took 5,712 s against run R6's
4,528 s, since probes ran beside it.

The first lane ECO round repeated run R6's: 64 cells new or resized, 9
resizes undone, 147 nets routed again, 393 markers after it, and setup
from -0.524 to -0.405 ns in the flow's view (TNS -10.887 to -4.920 ns),
in 3,834 s.

The second round also repeated run R6's: 18 cells new or resized, 10
resizes undone, 24 nets routed again, and setup from -0.403 to -0.545 ns
(TNS -5.188 ns), in 3,769 s, so it again left setup worse than it found
it. The finish stage repeated run R6's too (223 markers, setup -0.255 ns
in the flow's view, 3,395 s).

The lane's sign-off (``make signoff-lane-run`` inside the run, 11.4
minutes) ended SIGNOFF OPEN with 20 groups passing, every failure on the
pending list, and the figures of run R6 in ``func``: setup -0.255 ns (11
endpoints), output setup -0.068 ns, port skew 0.472 ns, 59 shorts, 31 lvs
shorts, 266 antenna nets, 54 drc violations (m1.2 36, m2.2 17, m1.7 1),
and the slew and load pins of ``fw_addr[0]``'s flop. Every item of
``shift`` passes, ``scan_en`` to ``scan_out[1]`` by +0.507 ns at
ss_100C_1v60: the finish stage's load repair had sized ``scan_out_gate_1``
to ``and2_2`` (114 fF at a 0.91 ns slew). Power is 11.98 mW and the IR
drop 0.047% (VGND, 0.749 mV) at ss_100C_1v60.

Sign-off's slack, power and IR groups were run as a probe on the first
round's database (a copy of the lane's configuration that names it),
with the constraints of this run:

=================================== =========================================
Item                                Result
=================================== =========================================
setup in ``func`` at ss_100C_1v60   -0.403 ns, ``in_valid`` to
                                    ``u_rep2/_7309_/GATE``, 22 of 6,058
                                    endpoints
output setup in ``shift`` at        -0.422 ns, ``scan_en`` to
ss_100C_1v60                        ``scan_out[1]``, 1 of 147 endpoints
hold                                +0.102 ns at worst
power (workload, ss_100C_1v60)      11.97 mW, 0.110 mW of it leakage
static IR drop at ss_100C_1v60      VGND 0.047% (0.747 mV), VPWR 0.029%
                                    (0.458 mV), limit 1%
=================================== =========================================

With ``scan_en`` free in ``shift``, its path to ``scan_out[1]`` runs
through the buffers of its tree to the chain-end gate ``scan_out_gate_1``,
an ``and2_1`` that drives 128 fF at a 1.93 ns slew (1.82 ns), and then the
port buffer. The input's 20 ns and the chain end's 25 ns leave the lane
4.6 ns of the 50 ns period for that path, and it takes 5.0 ns. The lane's
flow times ``scan_en`` at the functional period with setup repair kept
off it, so no stage has sized that gate for this path. It is listed as a
miss on that database. On the final lane it passes (below).

3 Top
=====

The top was synthesized from the mended RTL and placed and routed on the
lane's early views. The following table gives the flow's figures, at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup after placement           +1.776 ns
Setup and hold after the tree   +0.677 ns, +0.101 ns
Global route                    0 congested gcells, 2,982 antenna diodes,
                                setup +0.541 ns, hold +0.002 ns
Detailed route                  0 markers after 17 passes, 2,670 s
Finish                          126 antenna nets, 7 after the first
                                repair, 0 after the second; setup
                                +0.414 ns, hold -0.006 ns; 2,636 s
=============================== ==========================================

The picture of the finish database is ``img/R7_top_finish.png``, with the
four lanes and the four banks as abstracts. The centre, where the spines
cross, holds the densest routing of the die.

The top's ``shift`` constraints were read on the global-route database
with the early lane views and the router's parasitic estimate, as a probe
of ``scan_en`` free in that mode. Every path of the core clock meets
setup, ``scan_en`` at worst by +3.856 ns (to ``scan_out[18]``), and hold
by +0.151 ns (``scan_en`` +0.811 ns). The budget of ``scan_en`` counts
from ``clk``, so its paths to the ``ring_clk`` side fall under the
crossing bound of 13.333 ns with the 20 ns budget included: 129
endpoints miss, by up to 35.764 ns (TNS -2,353.270 ns), 56 of them the
SCE pins of ``u_ring.line_data``, and the worst ``scan_out[20]`` through
its output gate. A second budget from ``ring_clk`` with the crossing cut
for the other clock's launch met all of them (commit dd6c66c), but
sign-off's early run in CI refused it (constrained: "ring_clk to clk: no
bound on the paths to u_cg_bank/u_cell/SCE ... and 11 more"), and a
bound of one scan period instead broke the SDC limit of 13.333 ns on
``set_max_delay``. The constraints of 3f4b801 were restored, and the miss
is listed.

4 Top ECO round
===============

The first ECO round upsized 119 port-0 drivers to ``buf_16``, put 9 driver
buffers on nets over a limit, resized or added 232 cells in all, and
routed 835 nets again (845 cells new, resized or moved). Its detailed
route started from 28,177 markers after the first pass, against 12,810 in
run R6 and none in run R5, so the step was stopped as not converging, and
the steps that need it (the top's final ECO rounds, GDS and sign-off, and
the own checks on the final top) were not run.

Probes on this run's finish database, each through
``flow/common/openroad.sh`` with the round's settings and stopped after
the first pass:

=========================================== ============ ===============
Probe                                       Nets routed  Markers after
                                            again        the first pass
=========================================== ============ ===============
The finish database, routed again as it is  0            0
The round as in the flow (6 threads)        835          28,177 (12,968
                                                         in the report)
The round without the port-0 upsizing       440          7,907 (3,033 in
(6 threads)                                              the report)
The round with no cell free to move beside  585          28,124 (12,927
the changed ones (``TOP_ECO_ROOM_UM=0``, 6               in the report)
threads)
=========================================== ============ ===============

The report of the round as in the flow puts 12,330 of its 12,968 markers
in the die's centre (x 600 to 1,200 um, y 800 to 1,200 um), where the
spines cross and most of the error log, the sequencer and part of the
crossbar sit.
Most are met1 and met2 shorts (5,653 and 3,896), and the nets with the
most markers are high-fanout buffer nets of that area (``net3720``, 38
pins, from a ``buf_4`` at 778, 1,085 um). Of the 835 nets routed again,
619 touch that area and 181 are over 500 um long (213,383 um of
half-perimeter in all). Without the port-0 upsizing the round changes 178
cells and routes 440 nets again, and the centre still holds 2,717 of the
3,033 markers. With no other cell free to move, the round changes 252
cells and routes 585 nets again, and starts from as many markers as in
the flow, so the moves of legalization are not the cause. The centre
therefore has too little room at the detailed
level for a reroute of a few hundred nets, although the global route saw
no congested gcell there. What makes run R5's centre route again without
a marker, and runs R6 and R7's not, was not found, and no fix was tried
on a full round.

5 Idle power at ss_100C_1v60
============================

The idle power check was run as a probe on this run's top finish
database (before its ECO) and the lane's route database, at the corner
that the limits now give (``scripts/idle_power.sh`` with both databases
named, 2,523 s). It gave 4.874 mW idle against 37.730 mW sustained, a
ratio of 12.92% against the limit of 15%; at tt_025C_1v80 run R5 gave
11.47% on its final databases. Every net of both databases was routed and
extracted, and the netlist's outputs equalled the RTL's in all three
windows. The figure is not a sign-off figure, since neither database is
final.

Sign-off's power and IR groups were run as a probe on the top's finish
database, with the lane's early views and its final GDS (a copy of the
top's configuration that names the early views): 29.34 mW on the
workload at ss_100C_1v60, with the lanes and banks only as their views
state, and a static IR drop of 0.060% on VPWR (0.956 mV) and 0.053% on
VGND (0.846 mV) against 2%. With the lane's 0.047% the two levels give
0.107% against 3%.
