.. ==========================================================================
.. T9_top_eco.rst : two ECO rounds with sized repair buffers
.. ==========================================================================

==========================================
Run T9: two ECO rounds, sized repair wires
==========================================

1 Cause
=======

The ECO of run T8 left 79 slew and 13 load pins over their limits at
ss_100C_1v60. Most of them were on nets that its own repair had made. The
resizer runs on the kit's extraction, but it has no estimate of its own in
the session (EST-0027), so it gives every net that it creates or changes a
wire-load model without wire. On the database of run T8 it put a
``clkbuf_1`` 41 um from the ``scan_in[5]`` input and let it drive the
remaining 1,000 um of the net to ``input183`` (3.7 ns after routing, 3.28
ns on placement estimates, 0.11 ns on the resizer's own view).

A second cause showed once the first was fixed. ``repair_design`` plans
its buffers on Steiner estimates, under which some routed nets pass that
the extraction shows over the limit. After two rounds with the first fix
(run T9a) it found 7 slew and 3 load nets on the extraction and changed
none of them. The worst was ``ctl_inj_bit[15]``, driven by an
``sdfrtp_4`` over about 1,400 um through the spine to ``u_lane_se`` (2.48
ns at ``place4503/A``). Removing the net's antenna diodes did not change
that result.

2 Fix
=====

``flow/upland_cfg/eco.tcl`` changes in three ways.

* After the repair on the extraction, each net that still has a pin over a
  limit gets a ``buf_12`` beside its driver that takes every load, unless a
  ``buf_12`` or ``buf_16`` drives it already. SRAM pins, nets with more than
  one driver and nets driven by a macro are left alone.
* After the timing repair, ``estimate_parasitics -placement`` and a second
  ``repair_design`` size the buffers that the first repair made.
* ``make top-eco`` runs two rounds. The second reads the kit's extraction of
  the first round's routes.

3 Results
=========

Each variant ran on the finish database of the clean ``make signoff`` run
(run R1, 061ec16) at 6 threads. The counts are the pins over a slew or load
limit at ss_100C_1v60 in mode ``func`` on the kit's extraction of the
result, SRAM pins left out, read with ``report_check_types -violators``.
The run's own ECO is the one-round ECO of runs T8 and R1.

============================ =============== =============== ===============
Figure                       R1 (one round)  T9a             T9
============================ =============== =============== ===============
Rounds                       1               2               2
Placement-estimate repair    no              yes             yes
Driver buffers               no              no              4 (round 2)
Pins over a limit            25              16              0
Nets routed again            676             678 + 19        678 + 48
Router markers, antenna nets 0, 0            0, 0            0, 0
Setup / hold, slow (flow)    +1.399 / +0.142 +1.461 / +0.292 +1.461 / +0.292
Hold, fast (flow)            +0.056          +0.093          +0.093
============================ =============== =============== ===============

The GDS and sign-off of this database were not run: the machine that held
it was replaced first. The ECO as committed (351ffd0) runs in release run
R2, whose sign-off of the top gives its figures.

4 Not done
==========

* The lane's ECO has the same wire-load view of its own nets, but the lane's
  10 slew and 3 load pins of run L8 have another cause: legalization moved
  a resized ``nor2_2`` (``_0757_``) 163 um along the full south band, so
  ``count_next[3]`` and ``_0109_`` each cross 240 um. The lane's ECO was not
  changed in this session.
* The ECO's repair on placement estimates sees every net on estimates, so a
  net that the estimate finds over the limit and the extraction does not is
  repaired too. No such net was counted.
