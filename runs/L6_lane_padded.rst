.. ==========================================================================
.. L6_lane_padded.rst : the lane with padded replica cells
.. ==========================================================================

==============================================
Run L6: the lane with padded replica cells
==============================================

1 Diagnosis of run L5
=====================

Run L5 stalled in detailed routing at 120 markers. Every marker of its
six-pass route (2,685) lay west of x = 400 um, where the replicas' small
gates cluster. There, a 50 x 50 um bin held 1,000 to 1,300 cell pins
(0.4 to 0.5 pins per um2) at 35 to 45% cell area, against 600 to 800 pins
east of it at the same area. The placer spreads cell area, not pins, and
met1 cannot reach that many pins.

The same run showed three faults of the flow, which this run mends:

* ``extract_parasitics`` keeps its result in the database, where the timer
  does not read it. The lane's final views, its ECO stage and both finish
  reports were timed with no wire at all: 18,660 drivers were unannotated.
  In the lane's slow view, the clock to ``sts_mismatch_frame[1]`` was
  2.37 ns. With the SPEF written and read back, the same database gives
  4.31 ns. This explains the top's hold miss of -0.971 ns in the sign-off
  of run T4, where the project's flat timing found +0.368 ns on the same
  path. A shared step in ``flow/common/kit.tcl`` now extracts each corner
  with the kit's rules for that corner, reads the SPEF back, and fails if
  drivers are left unannotated.
* All 662 clock pins over 150 ps (typical corner) were driven by the
  ``clkbuf_4`` heads that the lane's branch balance puts beside its flops.
  These heads drive a whole leaf of about 11 flops. The 2,112 pins behind
  the tree builder's ``clkbuf_16`` leaves had no miss. The heads are now
  ``clkbuf_16``.
* The routed lane's abstract obstructed from 0.525 um of its west edge,
  but the abstract written after global route obstructed only from
  11.5 um. Global route now blocks the east and west margins outside the
  core on met1 to met4, since they hold no pin. Both abstracts then
  obstruct the whole outline, and the top, placed against the early one,
  cannot route where lane wires lie.

2 Trials, judged at global route
================================

Each trial starts from the L5 floorplan at 35% (or the given utilization),
with the netlist unchanged. Trials from A to D pad every cell of the lane;
P and Q are the two candidates that were carried on.

===== ============ ================ ======== ========================= =================================
Trial Utilization  Padding (sites)  Density  Layer adjustments         Result
===== ============ ================ ======== ========================= =================================
A     35%          all, 2 and 1     0.70     0.5, 0.35, 0.2, 0.15      6,403 overflow, WNS -8.6 ns
A     35%          all, 2 and 1     0.70     0.2 on all                no overflow (64.4%), but common
                                                                       cells legalized far away:
                                                                       7.3 ns of clock at
                                                                       ``fw_data[25]``
B     50%          all, 1 and 1     0.80     0.2 on all                clock-tree legalization failed
                                                                       (DPL-0036)
B2    50%          all, 1 and 0     0.80     0.2 on all                3,691 overflow (87.3%)
C     42%          all, 2 and 1     0.80     0.2 on all                1,975 overflow (82.3%)
D     35%          all, 1 and 1     0.50     0.2 on all                legalization after repair failed
                                                                       in the south band (DPL-0036)
P     35%          replicas, 1, 1   0.50     0.2 on all                no overflow (61.8%), WNS +0.022 ns
Q     35%          none             0.45     0.2 on all                no overflow (60.4%), WNS -0.140 ns
L5    35%          none             0.60     0.2 on all                no overflow (58.1%), WNS -0.286 ns
===== ============ ================ ======== ========================= =================================

The common bands are four rows high, and padded cells do not fit there. The
flow therefore pads replica cells only (``LANE_PAD_SITES``,
``LANE_DETAIL_PAD_SITES``). At 50% and at 42%, global route overflows even
with every cell padded by only one site. The requirement of 50% stays unmet
with this netlist on met1 to met4.

Trials P and Q then began their first detailed-route pass. They found
29,039 and 28,724 markers, against 30,364 in run L5. The first pass
therefore does not tell them apart. Both were carried through the whole
flow as runs of their own: P in ``build/cfg_lane`` with up to 64 passes,
and Q in ``build/cfg_lane_q`` with at most 21 passes, so that one of them
ends in time.
