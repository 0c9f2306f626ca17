.. ==========================================================================
.. L14_routability.rst : routability-driven placement and the control lane
.. ==========================================================================

=================================================
Run L14: routability-driven placement of the lane
=================================================

1 Idea and control
==================

Run L10 found the west part of ``u_rep1`` filled to 96.8% (met2) and
92.5% (met4) by the middle replica's own nets and by the state nets that
cross it. Routability-driven global placement inflates cells where its
congestion estimate is high, so it should thin the middle replica's own
cells where the crossing traffic runs. Run L14 placed the lane with
``LANE_PLACE_ROUTABILITY=1`` and the rest of the flow as committed at
4f5ebf4 (four threads).

The flow had changed since run R3 in ways that move the placement: the
scan output gates, the lane's new minimum input budgets (-0.7 ns for the
quadrant inputs and -0.2 ns for the others, from run B3), the setup false
path from ``scan_en`` in flow mode and the kept branch buffers. A control
lane was therefore built from the same commit without the attempt
(``LANE_PLACE_ROUTABILITY=0``), and a second control with the minimum
budgets set back to 0 ns.

2 Results
=========

The first global route of each, before repair, gave the figures in the
following table.

=========================== ============ ============ ============ ============
Figure                      R3           Control      Control,     L14
                                                      budgets 0 ns
=========================== ============ ============ ============ ============
Cells after the tree        16,954       17,329       16,989       17,342
Wire, first route           1.464 m      1.569 m      1.497 m      1.554 m
Usage met1 / met2 /         73.8 / 71.7  77.9 / 78.1  75.4 / 74.5  77.9 / 78.2
met3 / met4 (%)             70.6 / 55.7  72.6 / 60.5  70.5 / 56.8  70.8 / 57.1
Overflow                    0            76           78           152
Setup, ss_100C_1v60         -0.444 ns    -1.988 ns    -0.536 ns    -2.834 ns
Stage's end                 passed       GRT-0232     GRT-0232     GRT-0232
=========================== ============ ============ ============ ============

Routability-driven placement did not thin ``u_rep1``: its west part stays
at 90 to 100% with more gcells over capacity than the control, and the
wire is 1% shorter. It is not carried on. All three trials stopped in the
repair's incremental route with the following lines, although each of
those routes allowed congestion:

::

   [WARNING GRT-0704] Try reduce the layer adjustment from 20% to 11%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The control shows what the new minimum budgets cost: the clock-tree
stage's hold repair added 425 cells against 92 in run R3, 96 of them on the
``in_data`` branches, 32 on ``rb_data``, 81 on the ``ctl_inj_*`` inputs and
157 behind other delay cells, and the first route needed 7% more wire. With
the budgets at 0 ns the tree stage added 35 cells more than run R3's, and
the wire was 2% longer.

Both pictures also show a column over capacity at x = 490 to 500 um, from
the south edge through all three stripes. It lies over the sequencer
inputs (``ctl_*``), whose port nets run unbuffered from their pins on the
south edge to the branch buffers of all three replicas.

.. image:: img/L14_congestion.png
.. image:: img/L15_control_congestion.png

The first picture is run L14, the second the control with the new
budgets, both recomputed from the clock tree's database. The placed layout
of run L14 is ``img/L14_placed.png``.

3 Fix that followed
===================

The stage's incremental routes now allow congestion from their start, not
only at their end, and the stage then ends (run L15).
