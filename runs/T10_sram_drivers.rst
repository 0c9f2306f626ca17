.. ==========================================================================
.. T10_sram_drivers.rst : a fixed driver beside each SRAM address pin
.. ==========================================================================

==============================================
Run T10: a driver beside each SRAM address pin
==============================================

1 Cause
=======

On the final top of run R3, ``make sram-slew`` found two port-0 address
pins of ``u_bank2`` over the 350 ps that the flow's copy of the SRAM view
asks at the slow corner::

   sram_slew: ss_100C_1v60 0.123 to 0.424 ns on 72 driven pins; over 40 ps 72, over 350 ps 2, over 1.5 ns 0

In three banks most port-0 address nets ran from a ``buf_12`` in the hub
around the bank, 243 to 455 um of wire to the pin (``u_bank2/place3953``,
441 um from ``addr0[0]``), and the ECO's upsizing of those drivers could
not shorten the wire. Most ``addr1`` pins were driven by ``clkbuf_1`` slew
buffers that the placement's repair had put 4 to 18 um from the pin, at
0.16 to 0.33 ns.

2 Fix
=====

The top's placement stage gives each of the 72 ``addr0`` and ``addr1`` pins
a ``sky130_fd_sc_hd__buf_12`` of its own before global placement. The cell
sits in line with the pin, 2.5 um outside the bank's edge (the halo is
2 um), and is held through global placement, legalized with the pinned
registers and then fixed (``FIRM``). Its output net is set ``dont_touch``,
so no repair puts a buffer between the driver and the pin. The cell itself
is not kept: a kept buffer stopped the timing-driven global placement,
whose resizer could not buffer the driver's input net::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_driver_bank1_addr0_0/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net sram_wr_addr\[9\]

The request register behind each ``addr1`` pin is set back by the driver's
width, 13.4 um from the pin. The size follows from the load. The pin takes
6.9 fF and the few microns of wire left about 2 fF more, and the kit's
Liberty at ss_100C_1v60 gives the following rising output transitions,
the slower edge, into that load for input transitions of 0.1 and 0.5 ns.

============ ========== =============== ================
Cell         Input (fF) Into 8 fF (ps)  Into 10 fF (ps)
============ ========== =============== ================
``buf_4``    2.4        64 to 70        72 to 78
``buf_8``    6.9        47 to 54        52 to 59
``buf_12``   9.0        44 to 51        48 to 54
``buf_16``   13.3       47 to 54        50 to 57
============ ========== =============== ================

The ``buf_12`` gives the least transition. The ``buf_16`` is slower at
this load, since its own output capacitance is larger.

3 Run
=====

The top was built again from placement through its finish stage, on the
synthesis, scan, floorplan and grid databases of run R3, copied with their
stamps, and with run R3's lane views as ``make signoff`` sets them (the
lane's global-route views for the stages, its final views for
``make sram-slew``). The stages ran at the flow's 6 threads, held to 4
cores with ``taskset``, on a machine shared with other work. ``make
top-eco`` was started after the finish stage and stopped in the antenna
rounds of its first round, as the time of the task ran out.

The stages gave the following figures in the flow's own view, against the
logs of run R3.

================ ============================== ==============================
Stage            Run R3                         Run T10
================ ============================== ==============================
place            setup +1.961 ns, 1 electrical  setup +1.989 ns, 0 electrical
                 violation, 136,951 um2          violations, 137,626 um2
cts, slow        setup +1.351, hold +0.300 ns   setup +1.407, hold +0.200 ns
cts, fast        setup +4.680, hold +0.100 ns   setup +4.668, hold +0.100 ns
global route,    setup +1.463, hold +0.194 ns   setup +1.433, hold +0.027 ns
slow
global route,    setup +4.747, hold +0.039 ns   setup +4.718, hold +0.036 ns
fast
route            0 markers, 2,466 s             0 markers, 2,047 s
finish, slow     setup +1.399, hold +0.142 ns   setup +1.216, hold +0.294 ns
finish, fast     setup +4.705, hold +0.008 ns   setup +4.698, hold +0.066 ns
finish           2 antenna nets, 2,662 s         1 antenna net, 4,778 s
ECO round 1,     setup +1.461, hold +0.230 ns   setup +1.423, hold +0.186 ns
slow, routed
ECO round 1,     setup +4.369, hold +0.072 ns   setup +4.694, hold +0.047 ns
fast, routed
================ ============================== ==============================

The ECO's first round upsized 121 port-0 drivers (131 in run R3), none of
them on an address pin, since none of those pins reached the round's 1 ns
threshold. It found no net over a limit after its repair, routed 662 nets
again (678 in run R3) and ended its detailed route with no marker. The
detailed route of its first antenna round then went from 1,869 markers to
14 in ten passes and stayed there for three, and it was stopped after about
20 minutes, so the round wrote no database.

The worst slow hold at global route (+0.027 ns) is ``csb1`` of
``u_bank2``, which has no driver: the tree clocks that bank's ``clk1``
0.05 ns later than in run R3. The worst slow setup after the finish stage
(+1.216 ns) is ``str_valid`` into ``u_lane_ne/in_valid``, whose input delay
counts from the mean clock arrival, 5.633 ns against 5.181 ns in run R3.
Neither path passes a new driver. The finish stage took longer because its
first detailed route after the antenna repair kept 3 markers for 14 passes
before it ended clean.

4 Results
=========

``make sram-slew`` read the final database of each run with the lane's
final views. Over the 72 driven pins it gave the following.

============== ================================= =================================
Corner         Run R3                            Run T10 (finish stage)
============== ================================= =================================
ss_100C_1v60   0.123 to 0.424 ns, 2 over 350 ps  0.060 to 0.099 ns, none over
               (``u_bank2/u_sram/addr0[0]``)     350 ps (``u_bank3/u_sram/addr1[2]``)
tt_025C_1v80   0.075 to 0.267 ns, none over      0.038 to 0.059 ns, 8 pins within
               350 ps                            40 ps
ff_n40C_1v95   0.056 to 0.185 ns, none over      0.028 to 0.044 ns, 67 pins
               350 ps                            within 40 ps
============== ================================= =================================

The figures of run R3 were read again on its final database and equal those
that it recorded. The pins of run T10 read within 1 ps of these after the
detailed route, before the finish stage. Every driver output lies 5.6 to 10.6 um
from its pin.

The slowest pins are those whose driver input arrives slowly. The path from
the bank logic to each driver is repaired against the design's 1.5 ns, and
after the finish stage two driver inputs were over it on the kit's
extraction (``sram_driver_bank1_addr1_2/A`` 1.57 ns, ``sram_driver_bank3_addr1_2/A``
1.55 ns), both behind request registers (``sdfxtp_1``) that also drive a
row register of the read pipeline and a scan input. The ECO's
first round repaired them with the rest (``eco: 0 nets over a limit after
repair``).

On the kit's extraction, with the macro's own Liberty and the lane's final
views, the worst slack at the 72 address pins was the following.

============================ ================== ==================
Check                        Run R3             Run T10
============================ ================== ==================
Setup, ss_100C_1v60          +9.180 ns          +9.629 ns
Hold, ss_100C_1v60           +0.325 ns          +0.530 ns
Hold, ff_n40C_1v95           +0.067 ns          +0.131 ns
============================ ================== ==================

``check_floorplan_top`` passed on the placed database (67 checks).

5 Not done
==========

* The ECO rounds, the top's last ECO round, the GDS, sign-off and the own
  checks were not run to their end, so the slews above are the finish
  stage's, not those of a final top. Whether the ECO moves the one driver
  that is no longer fixed was not read.
* The global route stage's antenna repair turned one driver
  (``sram_driver_bank2_addr0_7``) from ``FIRM`` to ``PLACED`` at the same
  place. The clock tree and global route stages were run again in a folder
  of their own with the drivers ``LOCKED`` in place of ``FIRM``, and the
  same driver came out ``PLACED``, with the stages' slacks unchanged. The
  ECO's legalization may move it within 6 um of a changed cell. Setting it
  fixed again after the antenna repair would need a change in the global
  route stage, which was not made.
* The driver inputs were not held to a tighter limit than the design's
  1.5 ns. At 0.5 ns or less the slowest pins would come to about 60 ps.
