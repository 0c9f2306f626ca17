.. ==========================================================================
.. R9_top_density.rst : the top laid out again at density 0.45
.. ==========================================================================

==============================================================
Run R9: the top laid out again at a placement density of 0.45
==============================================================

1 Set-up
========

Run R8 left the top of the current design without a final layout: its
first final ECO round still routed 959 nets in the centre of the die after
two and a half hours (``R8_top_eco.rst``). This run lays the top out again
from synthesis with two changes. Global placement aims at a density of
0.45 instead of 0.60 (21d5251), and the top is placed and routed on the
routed lane's views of run R7 (``build/cfg_lane/views``) instead of its
global-route views, since the lane's layout stays as it is. The lane's
databases, GDS and views are run R7's, in a copy of that build folder.

The top's RTL of this run carries the crossbar's assertion mend (5364a7b),
whose history registers stand outside synthesis, so the synthesized
netlist equals run R7's byte for byte (9,540 cells). A version of the mend
without that guard gave a netlist of 9,299 cells and was not laid out.

The steps ran as ``make signoff-step-NAME`` with the lane's final views
named for the whole top::

    make signoff-step-NAME TOP_ECO_EARLY_ROUNDS=0 \
      "SIGNOFF_TOP_VARS=LANE_VIEWS=final LANE_FINAL=build/cfg_lane/views TOP_LANE_VIEWS=build/cfg_lane/views"

for ``top-place``, ``top-final``, ``top-eco`` and ``top-eco-final``, then
``top-gds``, ``signoff-top`` and the own checks. Every OpenROAD stage ran
at 6 threads.

2 Placement and route
=====================

At 0.60 the hub's cells gathered where the spines cross. The following
table compares the 50 um bins of the hub at global route, counting cell
area without fill, taps and decaps, and the signal pins of those cells.

===================================== ============== ==============
Global route database                 Run R7 (0.60)  Run R9 (0.45)
===================================== ============== ==============
Densest bin                           0.751          0.652
Bins over 0.55                        34             11
Bins over 0.45                        53             41
Most signal pins in a bin             1,350          1,193
Bins with over 900 signal pins        46             15
Setup at the stage's end (flow)       \-             +0.342 ns
===================================== ============== ==============

The placement ended at setup +1.272 ns (run R7: +1.776 ns on the lane's
early views), the clock tree at +0.262 ns with hold +0.101 ns at
ff_n40C_1v95, and the global route with no congested gcell. The detailed
route ended with no marker after 12 passes (881 s), against 17 passes
(2,670 s) in run R7. Markers after each pass:

======= ==============================================================
Run     Markers after passes 1 to 12, or to 17
======= ==============================================================
R9      13,597, 8,087, 7,511, 1,727, 416, 117, 59, 6, 5, 5, 5, 0
R7      17,438, 10,240, 9,864, 3,722, 1,706, 985, 625, 481, 337, 290,
        59, 34, 34, 2, 1, 1, 0
======= ==============================================================

The finish stage's two antenna rounds ended with no marker (run R7:
1,088 markers left after both), 2 antenna nets and setup +0.180 ns, hold
+0.055 ns in the flow's view (983 s; run R7: 2,636 s).

The first pass of the run placed the top and had routed and finished it
when a change of the bench's run list in the design file ran synthesis
again. The netlist came out byte for byte the same, but each stage named
the previous stage's output by date as well as by its stamp, so make
placed, routed and finished the top again. The second pass gave the same
result at every stage (the same slacks, and the same markers after every
router pass). Since 566ca02 the top's stages depend on their stamps alone.

3 ECO rounds
============

The clean step found no marker in the finish database and passed it on
with 2 antenna nets (5 s). The final rounds read the routed lane's views,
as the whole top now did. The following table gives each step with the
flow's slack on the kit's extraction of its input database (setup at
ss_100C_1v60, hold at ff_n40C_1v95) and its route.

========== ============ ========= ======= ========================================= ======
Step       Setup, hold  Changed   Nets    Markers after each router pass            Time
           in (ns)      cells     routed
========== ============ ========= ======= ========================================= ======
Clock leaf \-           24        48      515, 116, 65, 5, 2, 2, 0                  226 s
Round 3    +0.041,      170       557     4,575, 925, 655, 104, 17, 4, 4, 0         1,265 s
           +0.055
Round 4    +0.361,      7         27      254, 39, 23, 0                            689 s
           +0.056
Round 5    +0.362,      1         4       49, 1, 0                                  461 s
           +0.059
Round 6    +0.362,      0         0       none                                      430 s
           +0.059
========== ============ ========= ======= ========================================= ======

The clock leaf step found 44 clock pins over 150 ps at the typical corner
(run R8: 97), resized 24 ``clkbuf_8`` to ``clkbuf_16`` and left the four
lane clock pins at 296 to 297 ps, each behind a ``clkbuf_16`` that has no
larger size. Round 3 upsized 128 drivers of the banks' port-0 pins, and
its route and each of its four antenna repairs ended with no marker.
Round 4 started from 16 slew or load pins over their limits, which round
3's reroute had made, and round 5 from none. Every round after the third
ended with one antenna net that none of its four repairs cleared:
``core_rst_n`` at the A pin of the buffer ``place3971`` (``buf_12``), met1
side area ratio 713.96 against 400. So no round passed its database on
unchanged, and the sixth, the last that ``make top-eco-final`` runs, wrote
``final.odb``. Rounds 5 and 6 report two port-0 drivers upsized that are
already ``buf_16``; the count includes them, and nothing changed.

The whole of ``make top-eco-final`` took 51 minutes (run R8: its first
round had not ended after two and a half hours). The picture of the final
top, with the lanes and banks as abstracts, is ``img/R9_top_final.png``.

4 Last ECO step
===============

The first sign-off of the sixth round's database passed every ``func``
item of slack but failed clocks on port skew in ``func`` at ss_100C_1v60:
0.761 ns against 0.5 ns at ``u_log.waiting[152]``, the head of chain 17
and so a port register (its SCD comes from ``scan_in[17]``), clocked at
6.809 ns against a mean of 6.048 ns. It sits four buffers below its clock
gate. ``eco_fix.tcl`` (6186c00, a78e942), which ``make top-eco-final`` now
runs after its rounds, moved its clock pin two buffer levels up the same
gated branch (``clk_tile_60_net4815`` to ``clknet_3_2_0__06917_``) and
routed the two nets again. Sign-off then passed port skew at 0.264 ns, but
the head launched early into the next flop of its chain: hold -0.037 ns at
ff_n40C_1v95 and -0.002 ns at tt_025C_1v80 to ``u_log.waiting[150]/SCD``.
The step now also puts a ``dlygate4sd3_1`` ahead of each SCD pin that a
moved head drives; with it, 4 nets were routed with no marker after 4
passes (126 s), and the database became ``final.odb``.

A trial of the step also took up ``core_rst_n``, the antenna net that the
rounds leave, removed the 17 diodes that the repairs had put along one row
beside the flop whose pin breaks the rule, put one diode beside each of
its 10 gate pins and routed it again. It left two pins over the rule
(``str_ready/RESET_B`` at 1,218 and ``wr_port_csb/SET_B`` at 740 on met1)
instead of one, so that part was dropped and the net stays open.

The step ran on its own on ``eco/round6.odb`` with the command that
``make top-eco-final`` now ends with, since the rounds before it had
already run; rerunning the whole target repeats the rounds.

5 Sign-off
==========

``signoff run signoff/upland_cfg.toml`` on the final top (``make
signoff-step-signoff-top``, 6 jobs) ended SIGNOFF OPEN with 25 groups
passing and none failing:

=============== ============================================================
Group           Result
=============== ============================================================
slack           ``func`` passes at all three corners: setup +0.369 ns at
                ss_100C_1v60 (``str_valid`` to ``u_lane_se/in_valid``),
                hold +0.058 ns and removal +0.142 ns at ff_n40C_1v95;
                ``shift`` open on the listed ``scan_en`` miss, -18.280 ns
                to 128 SCE pins of the ``ring_clk`` side and -36.037 ns to
                ``scan_out[20]`` at ss_100C_1v60
clocks          passes: slew 132.35 ps at tt_025C_1v80, port skew 0.264 ns
electrical      passes, 19 of 19 items
antenna         open: ``core_rst_n`` on met1, ratio 714.96 against 400
power, ir       77.81 mW on the workload; IR drop 0.145% (2.32 mV) on
                VGND and 0.126% on VPWR at ss_100C_1v60
gatesim         24 of 24 runs
mutants         26 of 30 and 18 of 20
drc, lvs,       open on the lane, whose own sign-off is open
levels
=============== ============================================================

The lane's sign-off was run again at the same time on run R7's lane
(``make signoff-step-signoff-lane``, 4 jobs): SIGNOFF OPEN, 21 groups
passing, with run R7's figures. Both runs rewrote ``runs/signoff.csv``.

6 Own checks
============

On the final top and run R7's lane:

================================ ========================================
Check                            Result
================================ ========================================
``check-reset-x-netlist``        passes, 30 s
``check-lookup-bound``           passes, 6 cycles for all 16 pairs
``check-scan-top``               passes, 21 chains, 288 s
``separation-top``               passes, lanes 20.24 um apart
``top-check-floorplan``          passes, 67 checks on the placement
``check-flat-timing``            fails: lane setup -0.254 ns; top
                                 ``func`` setup +0.440 ns, hold -0.030
                                 ns at ss_100C_1v60 from ``scan_in[18]``
                                 to its chain head; ``shift`` -35.694 ns
``check-port-budgets``           fails 22 rows (``func`` 14 at
                                 ss_100C_1v60, 4 at ff_n40C_1v95;
                                 ``shift`` 4, the lanes' ``scan_en``)
``check-idle-power``             passes, 13.19% (5.025 against 38.094 mW), 2,026 s
``check-gatesim-lanes``          passes, the lanes as their routed netlists
================================ ========================================

The flat hold miss on ``scan_in[18]`` is an input path whose port delays
count from the register nearest the mean clock arrival: with the lanes'
flops flat that register is another one than in the top's own sign-off,
where the same path holds by +0.278 ns.

7 Not done
==========

The top was built on the lane's final views by a command-line setting; a
clean ``make -j3 signoff``, which builds it on the lane's early views while
the lane is routed, was not run. The lane was not laid out again, so its
route markers and the misses that follow from them stand. The ``shift``
miss of ``scan_en`` on the ``ring_clk`` side, the gap between the two
levels' ``scan_en`` budgets and the antenna net ``core_rst_n`` are open
and listed in ``signoff/pending``.
