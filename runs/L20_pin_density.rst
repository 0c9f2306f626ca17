.. ==========================================================================
.. L20_pin_density.rst : the lane's route markers against pin density
.. ==========================================================================

=====================================================
Run L20: the lane's route markers against pin density
=====================================================

1 Question
==========

Run R4 routed the lane in 12 passes to 1,309 markers, 1,218 of them at
x 100 to 300 um in all three stripes. The global route is hottest in the
west of ``u_rep1`` and in the east of the outer stripes, so the markers of
the outer stripes do not follow the global route's congestion. Run L20
asks what they follow, and whether padding the cells that cause it lowers
the count.

2 Markers against density
=========================

The cells of run R4's global-route database (which the detailed route does
not move) and the markers of its route were counted in bins of 20 um inside
the three fences. The bins are grouped by their signal pins per um2 of bin
area in the following table.

============== ====== ======== ============ ============
Signal pins    Bins   Markers  Markers per  Cell area
per um2                        bin          density
============== ====== ======== ============ ============
under 0.15     175    17       0.10         0.30
0.15 to 0.20   199    32       0.16         0.66
0.20 to 0.25   188    73       0.39         0.70
0.25 to 0.30   84     154      1.83         0.67
0.30 to 0.35   48     194      4.04         0.67
0.35 to 0.40   14     547      39.07        0.65
0.40 or more   7      261      37.29        0.69
============== ====== ======== ============ ============

The markers per bin rise a hundredfold with the pin density while the cell
area density of the groups stays between 0.65 and 0.70: the 21 bins of
0.35 pins per um2 or more hold 808 of the fences' 1,280 markers. Grouped by
cell area density instead, the bins of 0.5 to 0.6 hold the most markers
(717 in 148 bins) and those of 0.8 or more few (47 in 110 bins), so the
markers do not follow area.

The crowded bins lie at x 100 to 300 um in each stripe. There the replicas'
anonymous logic (the CRC and SEC-DED trees, ``xnor2_1``, ``nand2_1`` to
``nand4_1``, ``nor2_1``) and the voters (``maj3_1``) sit, 1,972 to 2,048
cells per stripe, with 0.23 to 0.27 signal pins per um2 on average against
0.17 to 0.19 further east, where the input buffer's 702 ``sdfxtp_1`` flops
per stripe take most of the area. The small gates have 0.8 signal pins per
um2 of their own area, a flop 0.15.

3 Padding the crowded cells
===========================

Global placement spreads cells by area, so it packs the small gates as
densely as the flops. The flow has padding for them (off by default in
commit 6ad3356):

* ``LANE_PAD_PIN_DENSITY``: after global placement, every replica cell in a
  20 um bin (``LANE_PAD_PIN_BIN_UM``) at this many signal pins per um2 or
  more, whose master has at least ``LANE_PAD_PIN_MASTER`` (0.6) signal pins
  per um2, gets the property ``pin_pad``, which the database keeps; every
  legalization from then on, in the clock tree, global route, ECO and
  finish stages too, pads it by ``LANE_PAD_PIN_SITES`` sites on each side.
  A marked cell that legalization cannot pad loses its mark and is
  legalized again (5, 11 and 19 cells in trials B, C and D).
* Global placement does not see the padding of single cells. A first trial
  padded every small gate of the replicas (7,707 cells) by one site: the
  placer's movable area stayed at 154,987 um2, and legalization failed its
  padding check on 16 cells. The placer's own option pads every cell
  (``LANE_PLACE_PAD_SITES``); at one site each outer fence would need
  65,321 um2 against the 51,815 um2 that the placer counts free (GPL-0301,
  trial A).

The trials ran placement, clock tree and global route at 2 threads on a
clean checkout. Their global routes are compared in the following table
with run R4's (same commit otherwise). The last column applies run R4's
markers per bin of each pin-density group to the trial's bins; it is a
crude estimate and no route.

===== ========================= ====== ========= ========== ========== ====== ==========
Trial Setting                   Marked Overflow  Wire (um)  Setup      Bins   Estimate
                                cells                       (flow)     >=0.35
===== ========================= ====== ========= ========== ========== ====== ==========
R4    none                      0      0         1,455,078  +0.038 ns  21     1,278
B     0.28 pins/um2, 1 site     2,137  0         1,460,695  +0.059 ns  17     1,136
C     0.28 pins/um2, 2 sites    2,137  0         1,483,672  +0.082 ns  8      823
D     0.25 pins/um2, 2 sites    3,136  0         1,508,995  -0.040 ns  2      605
===== ========================= ====== ========= ========== ========== ====== ==========

Setup is the flow's figure at ss_100C_1v60 at the end of the global-route
stage. Padding by one site lowers the crowded bins little; two sites take
the bins of 0.35 pins per um2 or more from 21 to 8 (C) or 2 (D), for 2%
and 4% more wire. Trial C keeps setup and was carried to the detailed
route.

4 Detailed route of trial C
===========================

Trial C's global route was routed in 12 passes, as in the flow, at 4
threads (at the lowest priority from its fourth pass on, beside run R5),
in 8,320 s. The markers after each pass are given in the following table
with run R4's route (8 threads, the same 12 passes).

===== ======== ========
Pass  R4       C
===== ======== ========
1     27,838   28,428
2     22,267   21,918
3     21,661   20,827
4     12,588   10,989
6     6,306    4,983
8     4,480    3,476
10    3,241    2,116
11    1,552    1,315
12    1,309    797
===== ======== ========

The first three passes do not tell the two apart; from the fourth pass on
trial C has 13 to 39% fewer markers. Its 797 markers lie as follows: 471 in
``u_rep1`` (R4: 792), 182 in ``u_rep0`` (249), 139 in ``u_rep2`` (239) and 5
in the bands; 607 are on met1 (1,091) and 472 are shorts (802). They still
lie at x 100 to 300 um (744 of them), and they still follow pin density:
the 57 bins of 0.30 pins per um2 or more hold 392 of them, 6.9 per bin,
and the 367 bins under 0.20 hold 58.

The global route's picture of trial C follows. It is close to run R4's
(``R4_congestion.png``): padding moves few wires between gcells, and its
effect lies in pin access inside them.

.. image:: img/L20_C_congestion.png

Trial C's route then went through the lane's first ECO round, with the
padding kept (the ECO's legalization kept every marked cell's padding),
at 4 threads and the lowest priority, in 7,862 s. The round resized or
added 99 cells, undid 7 resizes moved over 10 um and routed 244 nets
again. It left 615 markers (run R5's first round: 990), with setup going
from -0.455 to -0.413 ns (TNS -8.232 to -3.800 ns) at ss_100C_1v60 and
hold from +0.077 to +0.088 ns at ff_n40C_1v95 in the flow's view, on the
kit's extraction (run R5: -0.536 to -0.769 ns). The second round was
stopped after its third pass (2,335 markers) to free the machine for run
R5's last steps.

Run L21 repeated trial C on commit 4b817f4, with every OpenROAD stage in
the fixed environment of ``flow/common/openroad.sh``, from a clean build
folder at 4 threads. Its placed DEF was the same file as trial C's
(checksum 5a5f651a), and its detailed route gave the same markers after
each pass that was read, through the ninth (3,332). Its last three passes
were not read before the machine was replaced.

Run L22 routed trial D (0.25 pins per um2, two sites; 3,136 cells marked
in 151 bins) on commit 2a6611b, from a clean lane folder beside run R6, at
6 threads. Its global route matched the trial D of the table above (setup
-0.040 ns, no overflow; summed usage 79.6% on average against 78.6% for
trial C, ``img/L22_D_congestion.png`` against ``img/R6_lane_congestion.png``).
Its first four passes left 30,165, 24,304, 22,582 and 13,241 markers,
against trial C's 28,428, 21,918, 20,827 and 10,989 (run R6 repeats
trial C), and it was stopped there: the lower threshold spreads more cells
and lengthens the wires, and the route is worse from its first pass.

5 Result
========

The route's markers follow the signal pins per area of the placement, and
padding the small gates of the crowded bins by two sites lowers the
markers after 12 passes from 1,309 to 797 at no cost in overflow or setup
at global route. It does not remove them: the crowded bins of trial C
still reach 0.39 pins per um2. The setting was off by default at first;
commit 2a6611b makes trial C's setting the default (0.28 pins per um2, two sites), and run R6 is the first
clean run with it. No run has yet taken a padded lane through both ECO
rounds, its finish and sign-off. A lower threshold (trial D) routed worse in its first four passes (run
L22); more sites were not tried.

6 Not run
=========

The detailed route of trial B, trial D's passes after the fourth, the
rest of trial C's second ECO round, its finish and sign-off (run R6 takes
trial C's placement further), and any picture of trial C's route.
