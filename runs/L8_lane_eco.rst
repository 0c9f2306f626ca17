.. ==========================================================================
.. L8_lane_eco.rst : ECO of the routed lane of run L7
.. ==========================================================================

===================================
Run L8: ECO of the routed 50% lane
===================================

1 Cause
=======

The lane of run L7 was delivered from its detailed route, with no repair
after it. Sign-off found setup -0.523 ns from ``in_valid`` to a replica's
clock gate, 134 slew and 32 capacitance pins at ss_100C_1v60, and 203
router markers. The path report shows where the time went.

::

   0.7722   12.5873 ^ in_valid (in)
   0.6035   13.1907 ^ in_valid_in_u_rep0/X (sky130_fd_sc_hd__buf_4)
   0.9607   14.1514 v u_rep0/_6109_/Y (sky130_fd_sc_hd__nand3_1)
   1.3378   15.4891 ^ u_rep0/_6127_/Y (sky130_fd_sc_hd__nor2_1)
   0.0034   15.4925 ^ u_rep0/_7323_/GATE (sky130_fd_sc_hd__sdlclkp_2)
  -0.5226   14.9698   library setup time

Two gates of the smallest drive size give 1.1 ns of slew at the gate's
enable, and that slew also sets its 0.52 ns setup time. Sizing them is
the repair that global route could not make, since its estimate had the
path at +0.028 ns.

Of the 203 markers, 159 lay in the west part of ``u_rep1`` (x 100 to
320 um, y 150 to 300 um) and 44 in the east column. 30 of the latter are
met1 spacing against the east margin's blockage. The blockage is one wide
shape, so the router keeps wires from it by the table's wide-metal spacing
(0.28 um on met1 and met2), while the global-route stage had set it back
by the minimum spacing (0.14 um).

2 ECO stage
===========

``flow/cfg_lane/eco.tcl`` now runs as a stage of the default flow
(``LANE_ECO=1``). It reads the routed database and the kit's extraction,
sets the margin blockages back by the widest spacing of each layer's
table, and repairs slew, capacitance, setup and hold with every cell
locked. New and resized cells, and the cells within 2 um of them, are
then freed for legalization, and only the signal nets whose cells changed
or moved lose their wires and are routed again, in up to 13 passes.

A first try locked every unchanged cell through legalization, and
legalization failed (DPL-0033) on 53 resized cells with no free site
beside them.

3 Attempts
==========

Four variants were run on the database of run L7 (8 routing threads).
Variant B also padded every cell within 1.5 um of a marker by one site and
freed the cells within 12 um, to give the router room at the markers.

======= ================================= ======= ===== =========== ===============================
Variant Cells freed around changes        Moved   Nets  Markers     Result
======= ================================= ======= ===== =========== ===============================
B       6 um, and 1,007 at the markers    344     913   12,092 to   setup -1.058 ns (new path in
        (190 padded)                                    309 after   the common CRC logic)
                                                        13 passes
A       6 um (525 cells)                  127     442   7,496 to    stopped after 11 passes
                                                        417
C       2 um (111 cells)                  42      285   5,582 to    delivered (run L8)
                                                        239 after
                                                        13 passes
D       as C, resizer on placement        8       74    2,260 to    stopped: the estimates found no
        estimates                                       800         setup violation
======= ================================= ======= ===== =========== ===============================

A further 24 passes on the database of variant B stayed at 309 markers
for three passes and were stopped. In every variant the markers that were
left lie in the same area of ``u_rep1``, so spreading cells at the
markers does not remove them. The global-route congestion picture of run
L7 shows that area at 90 to 100% of its tracks: ``u_rep1`` lies between
the other two replicas, and the voter nets between ``u_rep0`` and
``u_rep2`` cross it. The first pass of each ECO route leaves thousands of
markers, since the rerouted nets cross that area, and the route then
stalls there as the main route did. Variant D shows that the resizer must
work on the extracted parasitics. Its own estimates from the placement
left the path above at a positive slack.

Variant C is reproduced exactly by a rerun at the same thread count (the
first three passes gave 5,582, 2,277 and 2,024 markers both times), and
its settings are the Makefile's defaults (``LANE_ECO_SPREAD=0``,
``LANE_ECO_ROOM_UM=2``, ``LANE_ECO_ITERATIONS=12``).

4 Results
=========

The ECO resized or added 73 cells (2 buffers), moved 42 and routed 285
nets again in 2,247 s. The finish stage places fill only, since antenna
rounds would need detailed-route passes over the same area
(``LANE_ANTENNA_ROUNDS=0``). The kit's extraction gave the following
figures.

=============================== ==================== ====================
Figure                          L7                   L8
=============================== ==================== ====================
Setup, ss_100C_1v60             -0.550 ns            +0.108 ns
Hold, ss_100C_1v60 / ff_n40C    +0.367 / +0.102 ns   +0.352 / +0.102 ns
Router markers                  203                  239, all in
                                                     ``u_rep1``
East column markers             44                   0
Antenna nets (finish)           242                  242
Cells                           17,150               17,152
=============================== ==================== ====================

5 Not done
==========

* The lane still has router markers, all in the congested area of
  ``u_rep1``. Removing them needs a placement that gives that area more
  tracks, such as a lower density in ``u_rep1`` or an arrangement in which
  no replica lies between the other two, and so a full rebuild of the lane
  and of the top on it. That was not run.
* No antenna round was run on the lane (242 nets).

6 Sign-off
==========

Sign-off of the lane of run L8 (``make signoff-lane-run``, which runs
``signoff run signoff/cfg_lane.toml --record``) ended SIGNOFF OPEN with 23
groups passed. Slack now passes in every mode and corner, and so do clocks,
ir, gatesim (24 of 24) and mutants. The open groups are the following.

=============================== ============================ ============================
Group                           L7                           L8
=============================== ============================ ============================
slack                           setup -0.523 ns, 43          passes
                                endpoints
electrical (ss_100C_1v60)       134 slew, 32 load pins       10 slew, 3 load pins (common
                                                             logic, worst 2.585 ns)
antenna                         242 nets                     242 nets
routing                         203 markers                  227 markers, all in ``u_rep1``
drc                             m1.2 49                      m1.2 66, m2.2 11, m1.7 2,
                                                             m2.7 1
lvs                             25 and 41 shorts             43 and 22 shorts
=============================== ============================ ============================

The surviving mutants are those of run L7: ``~voted.inj_spent`` stuck at 1
in ``u_rep2.armed`` among all 30, and two faults in the voters among the
20 of the control logic.
