.. ==========================================================================
.. L19_eco_rounds.rst : why the lane's first ECO round loses setup
.. ==========================================================================

===================================================
Run L19: why the lane's first ECO round loses setup
===================================================

1 Question
==========

The first of the lane's two ECO rounds in run R3 took setup at
ss_100C_1v60 from -0.615 ns, read on the kit's extraction of the routed
lane, to -2.566 ns, and the second round brought it back to +0.034 ns. A
round must not leave timing worse than it found it. Run L19 repeated the
first round on run R3's routed database, with the ECO of commit 81dc9e6 and
3 threads, and changed one thing at a time.

2 Cause
=======

The worst path after run R3's first round starts at
``fw_data[24]$_DFF_PN0_``, an ``sdfrtp_1`` whose output takes 3.391 ns.
The round neither resized nor moved that flop. It resized a cell beside
``_1053_``, one of the flop's loads, and freed the cells within 2 um of it
(``LANE_ECO_ROOM_UM``), so legalization moved ``_1053_`` by 9 um. Every net
of a moved cell loses its wires and is routed again, and the flop's net
then took a long detour through the packed north band::

   net1721   route.odb          463.61 um
   net1721   after round 1    1,458.27 um
   _0390_    route.odb          106.06 um
   _0390_    after round 1      570.49 um

Over the 285 nets that the round routed again, the lane's wire grew from
1,159,685 to 1,176,722 um, about 60 um a net.

3 Trials
========

The trials are given in the following table. Each is the first round only,
with the route's 108 markers as its input (``eco_before``: setup
-0.615 ns, hold +0.099 ns at ff_n40C_1v95).

====== ============================= ======== ====== ======== ========== =========
Trial  Change                        Freed    Moved  Nets     Setup      Markers
                                     cells    cells  routed   after      after
====== ============================= ======== ====== ======== ========== =========
R3     none (run R3's round)         108      43     285      -2.566 ns  120
a      no congestion iterations in   108      43     285      -2.566 ns  120
       the incremental global route
b      ``LANE_ECO_ROOM_UM=0``        49       25     241      -4.456 ns  83
c      resize undone where a cell    108      42     254      -3.917 ns  48
       moved over 10 um
d      b and c together              49       30     216      -1.468 ns  83
====== ============================= ======== ====== ======== ========== =========

Trial a repeats run R3 exactly, so the detours do not come from the
incremental global route's congestion iterations, and the round repeats at
another thread count.
With no cell freed beyond those that abut a changed one (trial b),
legalization found room for an upsized ``o21ai_4`` only 158 um from its
place, and setup fell further. Undoing a resize whose cell moved more than
10 um (trial c, 12 cells) left the neighbours free, and the flop's net
grew to 1,923 um. Both together (trial d, 13 resizes undone) left
``net1721`` as routed and lost the least, with the worst path now through
``_1074_``, an ``o21ai_4`` whose own nets were routed again. Hold stays
met in every trial (+0.100 to +0.103 ns at ff_n40C_1v95).

4 Change
========

Trial d is now the lane's ECO: ``LANE_ECO_ROOM_UM=0`` and
``LANE_ECO_MOVE_LIMIT_UM=10``. The first round
still loses setup (-1.468 against -0.615 ns), so the requirement is not
met. What lengthens a rerouted net in the packed bands, the incremental
global route or the detailed router, was not found. The second round was
not run on any trial.
