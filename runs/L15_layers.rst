.. ==========================================================================
.. L15_layers.rst : layer reserves, a taller middle stripe, input budgets
.. ==========================================================================

========================================================
Run L15: layer reserves, a taller middle stripe, budgets
========================================================

1 Ideas
=======

Run L10 found the hot part of ``u_rep1`` bound on its vertical layers,
met2 and met4, while met4 over the whole lane was used to 55.7% only. The
global route kept 20% of every layer in reserve, the same on met3 and met4
as on the pin layers met1 and met2, where the detailed router needs room to
reach the pins. Run L15 kept 10% of met3 and 5% of met4
(``LANE_LAYER_ADJUST="met1 0.20 met2 0.20 met3 0.10 met4 0.05"``), on the
clock-tree database of the control lane of run L14, so that only the route
differs. A second trial also gave the middle stripe two rows of each outer
stripe (``LANE_MIDDLE_ROWS=2``), which lowers ``u_rep1``'s own density from
55.9% to 51.5% and raises the outer ones to 58.4%, as in run L9. The
global-route stage of both trials was run with its incremental routes
allowing congestion from their start, since every trial of run L14 had
stopped there with GRT-0232. Every figure below is at 6 router threads,
and every route started from the DEF (run L13).

2 Results
=========

The first global route and the first detailed-route passes gave the figures
in the following table. Run R3's lane, routed again from its DEF, is the
reference.

========================== =========== =========== =========== ============= ============
Figure                     R3 (DEF)    Control     Reserves    Reserves and  Control,
                                       (L14)                   taller middle budgets 0 ns
========================== =========== =========== =========== ============= ============
Minimum input budgets      0 ns        -0.7/-0.2   -0.7/-0.2   -0.7/-0.2     0 ns
Overflow, first route      0           76          0           0             78
Setup after the stage,     +0.028 ns   -2.713 ns   -3.416 ns   -0.761 ns     -0.788 ns
ss_100C_1v60
Markers after pass 1       30,255      51,904      40,937      37,203        32,882
Markers after pass 2       24,101      -           33,069      -             -
========================== =========== =========== =========== ============= ============

The lower reserves on met3 and met4 took the control's first route from 76
to no overflow and its first detailed-route pass from 51,904 to 40,937
markers on the same placement, so they are now the default. The taller
middle stripe, on a placement of its own, gave 37,203 markers, and its
congestion picture (below) is the first with no gcell over capacity.

The control with every minimum input budget at 0 ns left 32,882 markers,
against 51,904 with the budgets of run B3, which had put delay cells on
the ``in_data`` and ``ctl_inj`` branches inside every replica. The lane's
stream, bank and sequencer inputs are therefore back at a 0 ns minimum,
and the quadrant inputs, whose delay cells sit in the common logic, keep
-0.7 ns (``constraints/cfg_lane.sdc`` gives the reason).

No trial reached the 30,255 markers of run R3's own placement. The setup
figures are those of the stage with a second slew and load repair after
its timing rounds (run L11), which was then dropped. They show that the stage's legalization still moves repair buffers by
140 to 270 um into their driver's fence, so the stage's end slack swings
by several ns between placements; a trial that repaired slew and load once
more in each timing round ended at -4.131 ns and was dropped, as was the
second repair after the rounds (-0.761 ns against -0.214 ns before it).

.. image:: img/L15_congestion.png

The picture is the first global route of the trial with reserves and a
taller middle stripe, recomputed from its clock tree's database. Its
placed layout is ``img/L15_placed.png``.
