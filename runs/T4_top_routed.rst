.. ==========================================================================
.. T4_top_routed.rst : the top routed on the lane of run L5
.. ==========================================================================

=====================================
Run T4: the top on the lane of run L5
=====================================

Run T4 repeats the floorplan settings of run T3 on the lane views that
``make lane-views-early`` writes from the global route of run L5
(832.60 x 554.88 um, estimated wires). The die becomes 1786.18 x 2380.00 um.
The GDS merges the SRAM's GDS from the kit and the lane's GDS of run L5.

The stages gave the figures in the following table (flow estimates, slow
and fast corner).

=============================== ===================================================
Stage                           Figures
=============================== ===================================================
Place                           27,124 cells, 131,780 um2, setup +2.584 ns
Clock tree                      setup +1.800 / +4.630 ns, hold +0.281 / +0.101 ns,
                                flops at 5.33 / 5.56 / 6.04 ns
Global route                    no overflow, setup +1.850 / +4.649 ns, hold
                                +0.026 / +0.009 ns, 2,384 diodes
Detailed route                  no marker, 29 minutes
Finish                          102 antenna violations, 1 after two repair rounds
=============================== ===================================================

Sign-off (``signoff run signoff/upland_cfg.toml``) passed lock, size,
design, structure, equiv, bench, crossings, placement, coverage, parasitics,
corners, grid, routing, constrained, exceptions, sdc, macros, gatesim, rtl
and mutants. Power and ir failed only because their pending rows no longer
had a miss, and the worst static drop was 0.05%. It failed antenna (one
net), electrical (131 slew pins at the slow corner) and slack. Drc, lvs,
clocks and levels had not reported when the run was recorded.

The slack check found hold -0.971 ns from the lanes' status outputs to the
error log's registers, through the lane's Liberty view. The project's flat
timing of the same databases, with each lane's own netlist and SPEF, gave
hold +0.368 ns there at the slow corner and +0.067 ns at the fast one, so
the lane's view is the first suspect. Flat setup at the slow corner was
-0.370 ns on 12 endpoints.

The lookup bound from the routed netlist is 6 cycles for all 16 lane and
bank pairs, and the scan shift check passes all 21 chains with the lane's
global-route netlist. The idle power check ran the routed netlists of both
levels under the testbench and gave 42.89 mW of standard-cell power in a
window of the scrub pass and 3.83 mW in the pause, a ratio of 8.93% against
the limit of 15%. Excerpts are in ``T4_checks.txt``.
