.. ==========================================================================
.. T7_top_50.rst : the top on the lane of 50%
.. ==========================================================================

====================================
Run T7: the top on the lane of 50%
====================================

1 Floorplan
===========

Run T7 builds the top on the lane of run L7, whose outline is 693.68 x
462.40 um. The top is placed and routed on the views that the lane wrote
after its global route (``build/cfg_lane/views_early``), as ``make signoff``
does. The die follows the lane: 1786.18 x 2197.76 um (3.926 mm2), against
1786.18 x 2380.00 um in run T5.

The two channels between the lane rows and the bank rows stay 120.36 and
122.76 um wide. They hold no cells, since soft blockages keep the placer
out of them, but they carry the stream and crossbar nets from the lanes'
inner ends to the spine: 157 nets cross the spine's edge in each of them,
on 327 and 333 horizontal tracks (48% and 47%). Run T2 had channels of about
40 um, whose nets overflowed and went over the macros, and run T3 sized
them to about half of their tracks. The lane of 50% changes neither the
net count nor the track count, so the channels keep that width.

2 Placement
===========

The first placement of run T7 put one decode register of the golden lookup,
``u_xbar.g_bank[2].corr_uncorr``, outside the hub, where the error log also
reads it (``check_floorplan_top``: 1 decode or return register outside the
hub). The decode registers that feed a return register are now held at
that return register's point. The floorplan check then passed all 67 of
its checks on the placed top. Its targets were also corrected: the kit's
delay buffers count as repeaters (a ``dlymetal6s2s_1`` sat on a bank's
read address in the placement that first showed it), and decode registers
that feed only the error log are not part of the lookup.

3 Stream isolation
==================

The idle power check now takes its gate-level activity from Icarus with a
1 ps delay on every flop output, since Verilator at zero delay let a lane's
flops take ``ctl_run`` on the edge where the lane's root gate opens, and its
waveform left out the changes of the inputs that the bench drives. On the
tree databases of this run's first build, the ratio was then 20.51%
(49.07 mW sustained, 10.06 mW idle), over the limit of 15%. Of the idle
power, 4.48 mW lay in the lanes: their stream input buffers and buffer
flops, which toggled with ``str_data``. The interface lets a source change
``str_data`` freely while ``str_ready`` is low, and the bench does so in
every idle cycle.

The top now holds the lanes' stream data at zero while ``str_ready`` is low
(commit eb160dc). The bench passes all 16 runs, and the mutant draw and
score are unchanged (26 of 30, 17 of 20). The top was rebuilt from
synthesis with this change, and the figures below are those of the
rebuilt top.

4 Stages
========

The stages gave the figures in the following table (flow estimates at the
slow and fast corners).

=============================== ===================================================
Stage                           Figures
=============================== ===================================================
Place                           30,705 cells, 137,060 um2, setup +1.936 ns
Clock tree                      setup +1.256 / +4.660 ns, hold +0.243 / +0.100 ns,
                                flops at 5.149 / 5.382 / 6.114 ns; lane pins at
                                3.161 to 3.203 ns
Global route                    no overflow, setup +1.406 / +4.746 ns, hold
                                +0.095 / +0.049 ns, 3,264 diodes
Detailed route                  no marker, 13 minutes
Finish                          145 antenna violations after detailed route, 9
                                after the first repair round, 3 after the second;
                                setup +1.394 / +4.763 ns, hold +0.206 / +0.063 ns
                                (kit extraction)
=============================== ===================================================

5 ECO
=====

``make top-eco`` reads the finished top with the kit's extraction and the
lane's global-route views, upsizes the banks' port-0 drivers (129 cells),
repairs slew, capacitance and hold, and routes only the nets that it
touched. On this top it found 56 slew and 2 capacitance violations,
resized 34 cells and inserted 19 buffers and 1 hold buffer, and its
incremental global route then stopped with GRT-0232.

Routed on with ``-allow_congestion``, the ECO ended with no router marker
in 397 s, but the antenna repair after it stopped the router on congested
guides (DRT-0352), and with that repair off, sign-off of the result found
setup -5.257 ns (``u_log.current[159]``, 13.49 ns of slew behind a 695 fF
repair wire), hold -2.541 ns at the slow corner (41 endpoints in
``u_xbar.g_bank[3]``), 1.76 ns of clock slew at 26 register clock pins and
port-register skew of 0.761 ns. The congested route had given some nets
long detours. The ECO therefore stops again on a congested incremental
route, the top was finished once more from its routed database, and its
GDS follows the finish stage. The ECO's own antenna rounds stay off
(``TOP_ECO_ANTENNA_ROUNDS``).

6 Sign-off and own checks
=========================

Sign-off of the top (``signoff run signoff/upland_cfg.toml --record``),
timed through the routed lane's final views, passed slack, clocks and
routing, among others: setup and hold are met in both modes at every
corner. Antenna (3 nets), electrical (321 slew and 37 capacitance pins at
the slow corner, led by the banks' ``din0`` pins, whose drivers only the
ECO upsizes), lvs (the lane inside is not clean on its own) and the
gate-level simulation of the synthesized netlist stay open. The routed
netlist passes all 12 gate-level runs. Drc finds the 49 m1.2 markers of the lane's layout and none in the top's own, and levels stays open on the lane's own sign-off. The run failed on the gate-level simulation, on the pending row of the outline goal, which no longer had a miss and was removed, and on the static drop, whose supply points in ``signoff/upland_cfg.toml`` were still those of the taller die of run T5. The points were copied again from ``build/upland_cfg/power_sources.toml`` and the drop was measured in a run of that group alone (0.12% on VPWR and 0.14% on VGND, against the top's 2%).

The project's own checks on the routed top, with the routed lane of run L7
in each of the four placements, gave the following results.

=============================== =============================================
Check                           Result
=============================== =============================================
Flat timing, ss_100C_1v60       setup -0.401 ns in ``func`` (32 endpoints,
                                ``str_valid`` to a replica's clock gate in
                                the lanes), +1.426 ns in ``shift``; hold
                                +0.332 ns; 914 slew pins, 611 inside the lanes
Flat timing, tt_025C_1v80       setup +3.561 ns, hold +0.144 ns
Flat timing, ff_n40C_1v95       setup +4.573 ns, hold +0.071 ns
Lookup bound                    6 cycles for all 16 lane and bank pairs
Scan shift                      all 21 chains shift their length (Icarus,
                                237 s)
Replica separation              passes in all four placements: cell and
                                fence gaps 21.76 um, 298 of 298 pins matched
Port budgets                    fails: ``fw_data[6]`` up to 0.031 ns and
                                ``in_valid`` 0.060 ns over 8.0 ns, the scan
                                ports in ``func`` up to 2.08 ns over 5.33 ns,
                                minimums missed by up to 0.243 ns at the
                                fast corner
Four-state reset, netlists      fails on ``scan_out`` only (the chains' last
                                flops hold data and have no reset)
Floorplan check                 67 checks, none failed
Idle power ratio                not measured: OpenSTA stopped reading the
                                sustained window's waveform of the Icarus
                                replay (``Error: stoll``)
=============================== =============================================
