.. ==========================================================================
.. T12_clock_slew.rst : the top's clock slew after make signoff
.. ==========================================================================

========================================================
Run T12: clock pin slew of the top built by make signoff
========================================================

1 Miss
======

A clean ``make signoff`` of 0b6b9a5 ended the top's sign-off with the
clocks group failing on one pin, in both modes, at the typical corner::

   upland_cfg:clocks:slew/func/tt_025C_1v80: 354.72 ps (at most 150), u_log.waiting[62]$_DFF_P_/CLK; 1 of 2134 pins over
   upland_cfg:clocks:slew/shift/tt_025C_1v80: 354.72 ps (at most 150), u_log.waiting[62]$_DFF_P_/CLK; 1 of 2134 pins over

That run was not repeated here, and its databases were not read. It
builds the top on the lane's early views with both early ECO rounds, and
its final ECO (``make top-eco-final``) on the routed lane's views. Run
R9, whose top passed clocks at 132.35 ps, was built on the routed lane's
views from placement on and without early rounds, so it is not the
layout that ``make signoff`` makes.

2 Run
=====

The top was built again from a clean checkout with the steps of ``make
signoff`` (``make signoff-step-NAME`` for lane-place, lane-views-early,
top-place, top-final and top-eco, 6 threads a stage). The lane's detailed
route, which the final ECO needs, takes about 5.7 hours, so the final ECO
ran on a copy of the build folder with the lane's early views in its
place (``TOP_ECO_FINAL_LANE_VIEWS=build/cfg_lane/views_early``). The
lane's route was started beside it and stopped unfinished. The pin's slew
was read after each stage in OpenSTA at tt_025C_1v80 on the kit's
extraction.

=================== ========= ==================================================
Step                Seconds   Result
=================== ========= ==================================================
lane-place          210
lane-views-early    263
top-place           194
top-final           4,241     setup +1.104 ns, hold +0.052 ns fast, 16,809 cells
top-eco             2,079     0 markers after both rounds
clock leaf step     584       67 pins over 150 ps, 15 drivers resized
rounds 3 to 6       1,449     1 cell changed in all, 0 markers
eco_fix.tcl         203       ``u_log.waiting[152]`` to ``clknet_3_3_0__06917_``
=================== ========= ==================================================

``u_log.waiting[62]`` is not a scan chain head, and its leaf
``clknet_4_10__leaf__06917_`` has 18 flops behind a ``clkbuf_16`` 33 um
away. Its clock pin read 87.6 ps after the route, 87.8 ps after the
finish, 87.6 ps after the first early round and 87.8 ps on the final
database. The sign-off's clocks group on that final database, with the
lane's early views as its timing views, passed::

   PASS  clocks       16 of 16 items passed, 107 s
   slew/func/tt_025C_1v80: 134.47 ps (at most 150), u_log.fifo_mem[11][17]$_DFF_P_/CLK; 0 of 2134 pins over

3 Diagnosis
===========

The cause was not found. Every step that this run repeated leaves the pin
near 88 ps, so the miss comes from the final ECO on the routed lane's
views, which this run could not make. Two candidates were read and set
aside on this run's databases alone. The last ECO step moves only the
clock pins of chain heads, and ``u_log.waiting[62]`` heads no chain. The
ECO rounds lock every cell with a clock pin unless they resize it, and a
resized or moved flop keeps a connected clock route: the first early
round resized 16 flops and moved 7 of them, and the incremental route gave
each of those 7 clock nets new wires, with a shape over each moved clock
pin.

4 Change
========

``make top-eco-final`` now ends with ``clock_slew.tcl`` on ``final.odb``,
timed at tt_025C_1v80 on the kit's extraction with the lane views of the
final ECO. Its log names each flop clock pin over 150 ps with its net, its
driver, the driver's distance and the slews of the net's other loads, so
the next ``make signoff`` shows the net behind such a miss before
sign-off. The report changes no database. The miss stays listed in
``signoff/pending`` with the figure above.
