.. ==========================================================================
.. T8_top_eco.rst : ECO of the routed top of run T7
.. ==========================================================================

=====================================
Run T8: ECO of the routed top, locked
=====================================

1 Cause
=======

The ECO of run T7 legalized every cell after its repair. It moved 16,324
cells by up to 53.6 um, routed 892 nets again, clock nets among them, and
its incremental global route stopped with GRT-0232. Routed on with
``-allow_congestion``, it broke setup and hold through detoured nets. The
top's own global route uses 18.7% of its resources, so the congestion came
from the ECO's own moves, not from the floorplan.

2 Fix
=====

``flow/upland_cfg/eco.tcl`` now locks every cell through legalization
except new and resized cells, the cells within 6 um of them that are on no
clock net, and tie cells, which keep their padding only if they may move.
Only the signal nets of cells that changed or moved are routed again, so
the clock tree keeps its wires. The ECO's two antenna rounds are on again
(``TOP_ECO_ANTENNA_ROUNDS``). The tie cells' padding is cleared after
legalization, since the antenna rounds place diodes beside tie cells and
the final placement check would otherwise fail, as it did once on
``u_bank3/u_sram_22``.

3 Results
=========

``make top-eco`` on the finished top of run T7 (6 threads) upsized 129
port-0 drivers of the banks, resized 34 cells and added 19 buffers and 1
hold buffer. Legalization moved 640 cells in all with 14,966 locked, the
incremental global route passed, and the detailed route of the 666
rerouted nets ended with no marker. The rerouted nets break the antenna
rule (30 nets in a trial of the same ECO at 4 threads), and the two rounds
left none. The ECO took 1,620 s.

A run of the sign-off groups routing, antenna, electrical, slack and clocks
on this top gave the following results against run T7.

=============================== ============================ ============================
Group                           T7 (finish stage)            T8 (ECO)
=============================== ============================ ============================
routing                         passes                       passes
antenna                         3 nets                       passes
slack                           passes                       passes (setup +0.299 ns,
                                                             hold +0.039 ns)
clocks                          passes                       passes
electrical (ss_100C_1v60)       321 slew, 37 load pins       81 slew, 13 load pins
=============================== ============================ ============================

The worst remaining slew is 3.695 ns at ``input183/A``, behind a repair
wire (``wire5719``, 202 fF) that the finish stage had placed, and most of
the rest lie between 1.5 and 1.8 ns. The ECO's resizer had no estimate of
its own in the session and took wire-load models for the nets that it
changed (EST-0027).

Two other settings were tried and dropped. With the resizer on estimates
from the placement (``estimate_parasitics -placement``) it found fewer
violations than on the extraction. With slew and load margins of 25% and
20% it changed 291 cells and routed 998 nets again, reached no marker in
its main detailed route, but the detailed route of its first antenna round
still held one met1 short after 41 passes and was stopped after 100
minutes. The delivered ECO therefore keeps margins of 10%. A third try
first made a buf_16 of every buffer whose net reached more than 1.35 ns on
the extraction (23 buffers). Its ECO ended with no marker and no antenna
net, but sign-off found 101 slew pins at ss_100C_1v60 (worst 4.165 ns at
``input183/A``), against 79, so that rule was dropped as well, and the
delivered top is the ECO described above.

4 Not done
==========

* 81 slew and 13 load pins stay over their limits at ss_100C_1v60.
* A second ECO round on the repaired database was not run, since the
  flow's result is one round on the finished top.

5 Sign-off and own checks
=========================

Sign-off of the top of run T8 with the lane of run L8 inside
(``make signoff-top-run``, which runs ``signoff run
signoff/upland_cfg.toml --record``) ended SIGNOFF OPEN with 26 groups
passed, gatesim (24 of 24, both netlists), antenna, slack, clocks, routing
and ir among them. Electrical (79 slew and 13 load pins at ss_100C_1v60)
is the top's own open group. Drc (66 m1.2, 11 m2.2, 2 m1.7 and 1 m2.7
markers, all inside the lane), lvs and levels rest on the lane of run L8.

The project's own checks on these databases gave the following results.

=============================== =============================================
Check                           Result
=============================== =============================================
Flat timing, ss_100C_1v60       setup +0.516 ns in ``func``, +1.382 ns in
                                ``shift``; hold +0.333 ns; fails on 156 slew
                                and 25 load pins (88 and 12 inside the lanes)
Flat timing, tt_025C_1v80       setup +3.911 ns, hold +0.142 ns; 7 slew and
                                2 load pins
Flat timing, ff_n40C_1v95       setup +4.582 ns, hold +0.069 ns; passes
Scan shift                      all 21 chains shift their length (Icarus,
                                281 s)
Replica separation, top         passes in all four placements
=============================== =============================================

The port-budget check (``make check-port-budgets``) fails on the scan
ports in mode ``func`` (up to 4.46 ns over 5.33 ns), on ``fw_data[6]``
(0.007 to 0.023 ns over 8.0 ns) and on two fast-corner minimums (up to
0.242 ns), and ``in_valid`` now holds its budget. The lookup bound passes
(6 cycles for all 16 pairs), the lane's own separation passes, and the
four-state reset check on the final netlists fails on ``scan_out`` only,
as in run T7.

The idle power check (``make check-idle-power``) gives 11.03% on these
databases (5.13 mW idle against 46.52 mW with all four lanes scrubbing, at
tt_025C_1v80), within the 15% limit, as on the databases of runs L7 and
T7.
