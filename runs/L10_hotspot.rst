.. ==========================================================================
.. L10_hotspot.rst : what fills the routing hot spot of the lane
.. ==========================================================================

========================================
Run L10: what fills the routing hot spot
========================================

1 Method
========

The lane's detailed route stalls in the west part of ``u_rep1``. Run L10
reads the databases of run R3 (global route, its guides and every saved
stage) and splits the global-route usage of the hot gcells by layer, net
class and cell function. Nothing was placed or routed again. Two report
generators were added:

::

   make lane-hotspot       LANE_BUILD=...   # flow/cfg_lane/hotspot.tcl, hotspot.py
   make lane-area-growth   LANE_BUILD=...   # flow/cfg_lane/area_growth.tcl, area_growth.py

A gcell is hot where the router's usage over its capacity, summed over
met1 to met4, is 90% or more, as in the congestion picture. The demand of
a net in a gcell is the edges that its wire guides use there (one track
each), which is how the router counts them. Guides account for all nets;
the rest of the router's usage is tracks lost to the layer adjustment of
0.2, the power grid and the margin blockages. A net has its own pin in a
fence where a cell on it has its centre in that fence. Cell functions are
taken from each cell's cone between registers (flops and clock gates):
cells fed by ``buffer`` flops that feed ``state[115:84]`` (``rd_word``)
are the read mux, cells that feed ``buffer`` flops or their clock gates
are the write path, then the ``differ`` cone, then the state cone.

2 Where the demand is
=====================

The hot gcells cover most of every stripe (``u_rep0`` 581, ``u_rep1``
948, ``u_rep2`` 611 of about 1,800 each). The stripes differ in their
vertical layers, as the following table of usage by band shows (x in um).

======= ============ ============ ============ ============
Band    ``u_rep0``   ``u_rep1``   ``u_rep1``   ``u_rep2``
        met2 / met4  met2 / met4  met1 / met3  met2 / met4
======= ============ ============ ============ ============
0-100   85.7 / 73.3  97.1 / 94.4  82.9 / 67.2  78.8 / 68.8
100-200 82.7 / 71.6  97.0 / 94.6  90.9 / 84.2  85.0 / 73.4
200-300 83.8 / 69.2  96.4 / 93.9  90.8 / 87.4  84.4 / 67.2
300-400 85.4 / 71.4  94.9 / 92.0  93.1 / 90.7  81.5 / 62.2
400-500 88.2 / 73.9  86.2 / 79.7  96.5 / 93.8  84.6 / 80.7
500-600 83.5 / 68.1  79.5 / 57.4  93.6 / 87.5  86.7 / 80.0
======= ============ ============ ============ ============

In the 948 hot gcells of ``u_rep1`` the demand splits as in the following
table (track-gcells, run R3's ``global_route.odb`` and
``global_route.guide``).

=========================================== ====== ======= ======= ======= =======
Class                                       Nets   met1    met2    met3    met4
=========================================== ====== ======= ======= ======= =======
own pin, own replica only                   2,842  5,638   4,542   3,547   270
own pin, clock                              244    1,023   915     829     261
own pin, peer from u_rep0, on to u_rep2     173    287     1,262   409     755
own pin, peer from u_rep2, on to u_rep0     180    168     1,209   166     901
own pin, own state to both peers            171    363     1,353   613     744
own pin, other peer                         21     32      43      145     74
own pin, port or common band                122    265     371     447     437
passing, port or common band                128    182     569     316     824
passing, clock                              9      2       31      14      82
passing, other                              12     5       30      35      61
all nets (guides)                           3,902  7,965   10,325  6,521   4,409
router usage                                       18,429  13,764  8,725   6,548
capacity                                           19,210  14,220  9,598   7,080
usage over capacity                                95.9%   96.8%   90.9%   92.5%
capacity per gcell (tracks)                        20.3    15.0    10.1    7.5
=========================================== ====== ======= ======= ======= =======

The voter nets are three-replica nets: a state bit of ``u_rep0`` runs to
the voters and XOR trees of ``u_rep1`` and ``u_rep2`` on one net, so it
has a pin in ``u_rep1`` and is not a pass-through. Only 3 nets pass
``u_rep1`` from one outer replica to the other without a pin there. The
state nets of the three replicas carry 3,867 of the 10,325 met2
track-gcells (37%) and 2,474 of the 4,409 met4 ones (56%) in the hot
gcells of ``u_rep1``, against 480 and 248 on met2 and met4 in the 581 hot
gcells of ``u_rep0``. The outer hot areas are filled by their own nets and
the common band's (``u_rep0``: met1 97.5%, met2 94.6%, met3 94.0%, met4
81.6%; ``u_rep2``: 97.9%, 93.6%, 93.9%, 85.0%).

3 What lies there
=================

The hot gcells of ``u_rep1`` hold most of its state logic, while its input
buffer lies in the east half, as in the outer replicas. The following
table gives the share of each function's area that lies in hot gcells.

=============================== ========== ========== ==========
Function (cells in the fence)   ``u_rep0`` ``u_rep1`` ``u_rep2``
=============================== ========== ========== ==========
next-state logic (about 1,330)  34.3%      82.8%      29.4%
state flops (148)               16.8%      73.6%      14.7%
``rd_word`` flops (32)          21.6%      87.4%      6.4%
voters, ``maj3`` (180)          31.7%      63.3%      25.6%
``differ`` XOR trees (1,294)    25.2%      53.8%      17.8%
read mux (1,050)                44.7%      48.8%      54.0%
``buffer`` flops (704)          47.6%      47.4%      63.1%
write path (41)                 52.1%      71.0%      1.9%
all cells                       38.7%      57.6%      41.2%
=============================== ========== ========== ==========

The input buffer's 704 flops lie at x 303 to 659 um (centroid x 500 um)
in all three replicas, and its read mux at x 75 to 663 um (centroid x
486 to 488 um). The ``in_data`` pins sit on the south edge at x 578 to
609 um, and their branch buffers at centroid x 558 to 565 um.

4 Area growth
=============

The lane grows from 152,930 um2 at the floorplan to 179,172 um2 in the
``final.odb`` of run R3's lane folder (the one before the finish stage's
load repair, which gives 179,179 um2). The growth splits as in the
following table (um2, taps and fill left out).

=============================== ======== ======== ======== ======== ========
Step and kind                   u_rep0   u_rep1   u_rep2   common   all
=============================== ======== ======== ======== ======== ========
placement, port branch buffers  541      541      541      526      2,147
placement, port buffers         8        8        8        1,081    1,104
placement, repair_design        476      503      546      375      1,899
placement, resizing, removals   84       80       64       94       322
tree, clock buffers             3,604    3,604    3,553    1,001    11,761
tree, balance cells             601      601      541      671      2,412
tree, repair (hold 848)         139      109      171      607      1,026
global route, repair_design     1,134    350      1,001    642      3,127
global route, resizing          611      448      519      225      1,803
global route, setup and hold    50       85       50       55       240
ECO rounds 1 and 2              135      85       103      78       400
all                             7,380    6,412    7,096    5,354    26,241
=============================== ======== ======== ======== ======== ========

The detailed route and the finish stage add no cell, and no tie is
added after the floorplan.

5 Global-route repair margins
=============================

The global-route repair put 186 buffers on 184 nets (728 slew and 4
capacitance violations found with margins of 25% and 20%). For each net,
its pieces in the routed lane were added up on the kit's extraction
(``parasitics/slow.spef`` of run R3's lane folder, wire capacitance of
every piece plus the input pins of its loads, the buffers' own pins left
out) and compared with the driver's ``max_capacitance`` at ss_100C_1v60.

=============================================== ======= =======
Load of the net without the repair's buffers    Nets    Buffers
=============================================== ======= =======
over the limit                                  15      16
80 to 100% of the limit                         66      67
at most 80% of the limit                        103     103
=============================================== ======= =======

The worst are flop outputs (``sdfrtp_2``) with up to 357 fF against
207 fF, among them ``u_rep0/state[99]`` and ``u_rep0/state[84]``.

6 Not done
==========

* The slew of the repaired nets without their buffers was not computed,
  so the table of section 5 does not show whether the 728 slew repairs
  needed the margin. The driver's master is the one in the final
  database, after later resizing.
* The flow's estimate at global route was not compared net by net with
  the extraction.
* Guides are counted once a net and an edge; the difference between the
  router's usage and the guides (18,246 track-gcells in ``u_rep1``, of
  which 10,464 on met1) was not split between adjustment, grid and
  blockages.
* The hot threshold was taken from the congestion picture and not varied.
