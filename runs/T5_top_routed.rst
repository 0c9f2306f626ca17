.. ==========================================================================
.. T5_top_routed.rst : the top on the lane of run L6
.. ==========================================================================

=====================================
Run T5: the top on the lane of run L6
=====================================

Run T5 repeats the floorplan settings of run T4. The lane views that it is
placed and routed against are those that ``views.tcl`` writes from the
global route of run L6 (estimated wires). They are copied to a folder
outside the lane's build, so that make does not build the lane again with
its default settings. Their abstract now obstructs the whole lane outline on
met1 to met4, as the routed lane's does (run L6, section 1). The die is
1786.18 x 2380.00 um, as in run T4.

The stages gave the figures in the following table (flow estimates at the
slow and fast corners).

=============================== ===================================================
Stage                           Figures
=============================== ===================================================
Place                           27,123 cells, 131,808 um2, setup +2.612 ns
Clock tree                      setup +1.804 / +4.570 ns, hold +0.229 / +0.100 ns,
                                flops at 5.36 / 5.60 / 6.38 ns; lane pins at
                                3.17 to 3.22 ns, their flops at about 5.49 to
                                5.54 ns
Global route                    no overflow, setup +1.871 / +4.632 ns, hold
                                +0.084 / +0.048 ns, 2,453 diodes
Detailed route                  no marker, 27 minutes
Finish                          117 antenna violations, 1 after two repair rounds
=============================== ===================================================

The finish stage stopped after it wrote its database. The new extraction
step found 166 drivers without parasitics: the SRAMs' unused port-0 outputs
and the banks' tie cells. Such drivers now pass, and only loaded drivers
fail.

The project's own checks on the routed top, with the routed lane of run L6
in each of the four placements, gave the following results.

=============================== =============================================
Check                           Result
=============================== =============================================
Flat timing, ss_100C_1v60       setup -0.130 ns (4 endpoints, inside a lane),
                                hold +0.226 ns; 8,871 slew pins, 8,722 of
                                them inside the lanes
Flat timing, tt_025C_1v80       setup +3.842 ns, hold +0.138 ns
Flat timing, ff_n40C_1v95       setup +4.489 ns, hold +0.061 ns
Lookup bound                    6 cycles for all 16 lane and bank pairs
Scan shift                      all 21 chains shift their length (Icarus,
                                458 s)
Idle power ratio                8.69%: 46.24 mW in a window of the scrub
                                pass, 4.02 mW in the pause (limit 15%)
Floorplan check                 fails: 19 decode and return registers outside
                                the hub, one bank port-1 address pin without
                                a register within 25 um
=============================== =============================================

Sign-off of the top (``signoff run signoff/upland_cfg.toml --record``),
timed through the routed lane's final views, passed 23 groups, slack and
clocks among them. Setup was +1.229 ns (func) and +0.453 ns (shift) at the
slow corner, and hold was +0.061 ns at the fast corner. Port skew was
0.313 ns, clock-pin slew at the typical corner 145 ps, and the worst static
drop 0.046%. The hold miss of run T4 (-0.971 ns) is gone: it came from the
lane's views, which had been written with no parasitics (run L6, section
1). The run failed only on the pending rows of slack, clocks and record,
which no longer had a miss and were removed. Antenna (one net), electrical
(154 slew pins at the slow corner), drc, lvs and levels stayed open. All 69
drc markers lie inside the lane, and the top's own layout has none. Lvs and
levels wait for a lane that signs off on its own. The summary lines are in
``L6_T5_signoff.txt``.
