.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

===============================
Upland-CFG integration notes
===============================

1 Block
=======

Upland-CFG is delivered as one hard block, ``upland_cfg``, which contains
four placements of the hardened lane ``cfg_lane``, four SRAM banks and the
shared logic. The chip instantiates ``upland_cfg`` once. The lane is also
delivered on its own, as a hard macro with its own views and port budgets.
The ports and protocols of both levels are given in the
Upland-CFG interface reference, and their floorplans in the upland_cfg
floorplan and the cfg_lane floorplan.

The outline, placements, grid, port budgets and SRAM slew in this document
come from the lane of run L7 and the top of run T7, whose views ``make
handoff`` and ``make sram-slew`` wrote from their final databases. The
clock table of section 6, the static drop of section 5 and the Liberty
comparison of section 10 are still those of runs L6 and T5, and were not
measured again. Neither level is signed off. The lane keeps the router
markers that run L7 left (49 drc markers and the shorts of its lvs), so the
GDS of both levels is not clean.

2 Views
=======

``make handoff`` writes the views of both levels into
``build/handoff/cfg_lane`` and ``build/handoff/upland_cfg``. It reads the
final databases as they stand, never builds them, and stops when one is
missing. The views are listed in the following table, where ``CORNER`` is
ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95.

=========== ============================ =============================== ======================================
View        Lane                         Top                             Written by
=========== ============================ =============================== ======================================
GDS         ``cfg_lane.gds``             ``upland_cfg.gds``              the flow's ``gds.py`` of each level,
                                                                         from ``final.def``
LEF         ``cfg_lane.lef``             ``upland_cfg.lef``              ``write_abstract_lef
                                                                         -bloat_occupied_layers``
Liberty     ``cfg_lane_CORNER.lib``      ``upland_cfg_CORNER.lib``       ``write_timing_model``, mode ``func``,
                                                                         one corner in each session
Netlist     ``cfg_lane.v``               ``upland_cfg.v``                the finish stage (``final.v``)
SPEF        ``cfg_lane_CORNER.spef``     ``upland_cfg_CORNER.spef``      OpenRCX with the kit's max, nom and
                                                                         min rules for ss, tt and ff
SDC         ``cfg_lane_func.sdc``,       ``upland_cfg_func.sdc``,        the sign-off configuration's modes
            ``cfg_lane_shift.sdc``       ``upland_cfg_shift.sdc``
=========== ============================ =============================== ======================================

The lane's views are written by ``flow/cfg_lane/views.tcl`` and the top's by
``flow/upland_cfg/views.tcl``. Each Liberty is written in a session with its
corner alone, because with several corners loaded every model takes the slow
clock-to-output. It is written from a copy of the sign-off SDC without the
ports' driving cell, which would otherwise be counted into every arc. The
top's model times the lanes through the lane's Liberty of the same hand-off,
and the top's GDS holds the lane's GDS of the same hand-off. Both folders
hold ``SHA256SUMS`` of the views and ``sources.sha256`` of the databases
that they were read from, and ``make handoff`` fails if a database changed
while its views were written.

The SDC of a mode is the file that sign-off reads for it. The lane has one
file for both modes, so its hand-off copies start by setting ``LANE_MODE``,
as sign-off does. The files call ``at_mean_arrival`` from the sign-off
command's ``sdc.tcl``, so a tool that reads them needs that procedure.

Note the following limits of the views:

* the SRAM has a typical Liberty only, which is read at every corner with a
  derate of 10% on its arcs, so every figure through a bank is an estimate,
* the top's SPEF holds the top's own nets. A flat analysis reads
  ``cfg_lane_CORNER.spef`` once for each lane instance, under that
  instance's path,
* the netlists carry no supply connections,
* the Liberty models mode ``func``. Mode ``shift`` is given by its SDC only.

3 Lane placements
=================

One lane outline, pin set and power grid serve all four placements. The
north edge of a lane always faces its quadrant pins, and the east end of its
south edge (the inner end) faces the die centre. The placements of run T7
are given in the following table, with the lower left corner as placed.

============== ============ ================= ================ ==============
Instance       Orientation  Corner (um)       Quadrant pins    Inner end
============== ============ ================= ================ ==============
``u_lane_nw``  N (R0)       189.52, 1708.16   north edge       east
``u_lane_ne``  FN (MY)      903.44, 1708.16   north edge       west
``u_lane_sw``  FS (MX)      189.52, 27.20     south edge       east
``u_lane_se``  S (R180)     903.44, 27.20     south edge       west
============== ============ ================= ================ ==============

The lane is 693.68 x 462.40 um and the die 1786.18 x 2197.76 um. The two
lanes of a row are 20.24 um apart. The banks are placed in FS, S, N and FN
(``u_bank0`` to ``u_bank3``), each with its right edge to the spine and its
top edge to the hub.

4 Pins
======

4.1 Lane
--------

The lane's 298 signal pins are on met2. Their places along the edges of the
lane in orientation N are given in the following table.

============================== ====== ======= ====================
Interface                      Pins   Edge    x (um)
============================== ====== ======= ====================
Frame write ``fw_*``           48     north   329.1 to 372.4
Read-back ``rb_*``             49     north   373.3 to 417.4
Sequencer controls ``ctl_*``   45     south   593.2 to 633.7
Bank read ``gl_rd_*``          40     south   634.6 to 670.5
Bank write ``gl_wr_*``         39     south   676.0 to 710.9
Stream slot ``in_*``           34     south   717.4 to 747.7
Clock, reset and test          12     south   758.8 to 768.9
Status ``sts_*``               31     south   777.2 to 804.8
============================== ====== ======= ====================

The clock, reset and test pins are ``clk``, ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

4.2 Top
-------

The top's 584 signal ports are on met2 on the north and south edges and on
met3 on the west and east edges. They are placed as in the following table.

============================== ======= ====== ======================================
Interface                      Ports   Edge   Place (um)
============================== ======= ====== ======================================
``qnw_*``, ``qne_*``           97 each north  x 379.7 to 468.1 and 1318.6 to 1406.9
``qsw_*``, ``qse_*``           97 each south  x 379.7 to 468.1 and 1318.6 to 1406.9
``str_data[63:0]``             64      west   y 1688.8 to 1817.3
``str_data[127:64]``           64      west   y 562.7 to 691.2
Clocks, resets and test        48      west   hub, within y 1119.6 to 1260.4
``str_valid``, ``str_ready``   2       west   hub, within y 1119.6 to 1260.4
``ring_in_*``                  9       west   hub, within y 1119.6 to 1260.4
``ring_out_*``                 9       east   hub, y 1180.8 to 1197.1
============================== ======= ====== ======================================

The clocks, resets and test ports are ``clk``, ``rst_n``, ``ring_clk``,
``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[20:0]`` and
``scan_out[20:0]``.

Each quadrant port lies across from the lane pin that its net reaches, so
the net runs straight through the band between the die edge and the lane.

5 Power
=======

The block's supplies are ``VPWR`` and ``VGND``. Its pins are met5 straps of
1.6 um across the full die width, at a pitch of 13.6 um, with the two nets
alternating every 6.8 um. Every met5 strap must be joined to the chip grid at
both its west and its east end, 350 points on each net in run T5, because
the block's static IR budget of 2% assumes exactly those feed points.

Each lane brings its supplies up on met4 stripes of 1.6 um that run the
height of its core. Run L7 has 6 stripes of each net at a pitch of
104.18 um, half a pitch apart, the first power stripe centred 26.02 um into
the core. The stripes are symmetric about the lane's vertical axis, so a power stripe
lands on a power stripe in the mirrored placements FN and S. The top's met5
straps cross the lanes and drop onto every met4 stripe of their own net
through a macro grid, and they join the SRAMs' ``vccd1`` and ``vssd1``
rings in the same way. The lane routes its signals on met1 to met4 and
leaves met5 to the top.

The static drop that sign-off found was 0.008% of the supply in the lane
(run L6, against its 1%) and 0.046% at the top (run T5, against its 2%).

6 Clocks
========

``clk`` must run at 75 MHz in mode ``func`` and at 20 MHz in scan shift.
``ring_clk`` runs at 20 MHz and may have any phase to ``clk``. The ring node
relies on ``clk`` at 75 MHz to answer within its fixed latency, and with a
slower core clock an access can be answered NO_REPLY.

Each lane's ``clk`` comes from its own root clock gate at the top
(``u_cg_lane0`` to ``u_cg_lane3``). Inside the lane the pin fans out into one
branch per replica and one for the common logic. The lane's Liberty gives
its own insertion from the pin to its flops as ``min_clock_tree_path`` and
``max_clock_tree_path``. The clock at the lane pins and at the registers on
both sides is given in the following table, from the kit's extraction at
each corner, without derates, for the rising edge.

=============================== ================ ================ ================
Figure                          ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=============================== ================ ================ ================
Arrival at the four lane pins   2.363 to 2.426   1.311 to 1.350   0.861 to 0.888
Skew between the lane pins      0.064            0.039            0.027
Slew at the lane pins           0.499            0.309            0.217
Lane insertion (L6 views)       2.072 to 2.507   1.163 to 1.398   0.775 to 0.922
Lane skew (L6 views)            0.435            0.235            0.147
Lane registers                  4.435 to 4.933   2.474 to 2.748   1.636 to 1.810
Top registers on ``clk``        4.491 to 5.661   2.453 to 3.136   1.591 to 2.055
=============================== ================ ================ ================

All figures are in ns. The arrivals at the lane pins and the top's
registers are those of run T5, and the lane registers add the lane's
insertion to the arrival at its pin. The lane's views are written with an
ideal edge at ``clk``. At the top, a ``sky130_fd_sc_hd__clkbuf_16`` after
each lane's gate drives the pin, whose load in the lane's Liberty is
0.32 pF, with a transition of 0.50 ns at the slow corner. The lane's first
clock buffers therefore take longer than its model says, and only a flat
analysis with both netlists and SPEFs sees that difference.

7 Resets and ring
=================

``rst_n`` must be held low for at least 4 cycles of ``clk`` and
``ring_rst_n`` for at least 4 cycles of ``ring_clk``, with both clocks
running. Both are asserted asynchronously and released inside the block
through two-flop synchronizers in their own domains, ``u_rst_core`` and
``u_rst_ring``. Each lane's ``rst_n`` is driven by the synchronized core
reset, and the lane has no synchronizer of its own, so a lane placed
elsewhere must get a reset that is already synchronized to its clock. In
``test_mode`` both synchronizers are bypassed and every clock gate is
enabled by ``scan_en``.

After a core reset the bank initialization clears every golden CRC, so every
frame must be loaded again, and the stream is not accepted until the
initialization has ended and a load has been started. A ring reset alone
clears only the ring side of the ring node.

The register ring node answers at node address 0x10 and passes every byte
with a latency of 8 ring cycles. The ring master must leave at least 12 ring
cycles between the headers of two accesses to this node, and the node takes
its first byte at the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises.

8 Stream and quadrants
======================

The stream source must keep ``str_valid`` high through a load to reach
9.6 Gb/s, since ``str_ready`` stays high at full rate. A mode write ends a
load only once the source pauses between packets.

Each quadrant must take a frame-write word in every cycle in which
``Q_fw_valid`` is high, and return read-back words in request order. A
quadrant that answers within 5 cycles keeps the scrub at one word per cycle,
which a full device scrub of about 32,800 cycles assumes.

9 Test
======

All 21 scan chains reach top ports. Chain ``4i + k`` (``scan_in[4i+k]`` to
``scan_out[4i+k]``) passes through lane ``i`` (0 NW, 1 NE, 2 SW, 3 SE) on its
own ``scan_in[k]`` and ``scan_out[k]``. The chains are given in the
following table, with the lengths that the scan shift simulation of run T5
measured through the routed netlists of both levels.

=========== ================================== ============ ==========
Chains      Content                            Flops each   Clock
=========== ================================== ============ ==========
``4i``      replica ``u_rep0`` of lane ``i``   915          ``clk``
``4i + 1``  replica ``u_rep1`` of lane ``i``   915          ``clk``
``4i + 2``  replica ``u_rep2`` of lane ``i``   915          ``clk``
``4i + 3``  common logic of lane ``i``         248          ``clk``
16, 18      top core logic                     503          ``clk``
17, 19      top core logic                     502          ``clk``
20          ring domain                        126          ``ring_clk``
=========== ================================== ============ ==========

In mode ``shift``, ``scan_en`` and ``test_mode`` are held high and ``clk``
runs at 20 MHz. The replica chains are longer than the 800 flops that were
planned, because the input buffer depth was raised to 22 words. No chain
link joins two replicas, and no chain ends on a synchronizer's first stage.

10 Lane port budgets
====================

The lane's port budgets are the external delays that the top may use at
the lane's pins, at the slow corner, counted from the mean clock arrival at
the lane's registers. They stand in the lane's sign-off configuration, which
holds the lane's own timing to them, and are given in the following table.
Every minimum delay is 0 ns, every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output is loaded with 10 fF.

================================================== ======= ======== =========
Ports                                              Dir     ``func`` ``shift``
================================================== ======= ======== =========
``fw_*``, ``rb_req``, ``rb_addr``, ``rb_word``     out     8.0 ns   20.0 ns
``rb_valid``, ``rb_data``                          in      8.0 ns   20.0 ns
``in_valid``, ``in_data``                          in      8.0 ns   20.0 ns
``gl_*``                                           in, out 9.0 ns   20.0 ns
``ctl_*``                                          in      9.0 ns   20.0 ns
``sts_*``                                          out     9.0 ns   20.0 ns
``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` in      5.33 ns  20.0 ns
``in_room``, ``scan_out``                          out     5.33 ns  20.0 ns
================================================== ======= ======== =========

The budgets of the ports that the requirements do not name are 40% of the
period. The derivation of each budget from the top's floorplan is given in
the cfg_lane floorplan, section 6.

The lane's SDC of each mode sets these budgets as input and output delays,
so the SDC carries them. The hand-off also holds a budget Liberty of each
corner (``cfg_lane_budget_<corner>.lib``, written by
``flow/common/budget_lib.py``), with the lane's pins and scalar arcs that
express these budgets from the lane's clock insertion, so that a top timed
through it is held to the budgets (``make check-budget-lib``). The
implementation Liberty does not carry them. ``write_timing_model``
builds its arcs from the lane's own paths between the pins and the
registers, and the port delays of the SDC do not enter them. Two models of
the database of run L6 at ss_100C_1v60, one written with the budgets and one
with every input and output delay set to 0 ns, were byte for byte the same.
The setup arc of ``in_data[0]``, for example, is -1.264 ns (rise). It is set
by the lane's own path from the pin to its buffer flops against the clock
insertion, and the budget of 8.0 ns does not appear in it. A top timed
through the lane's Liberty, as the top's sign-off is, therefore does not
show whether it keeps within the lane's budgets. The flat timing of both
levels times the paths across the boundary themselves.

11 Exceptions
=============

The block has no multicycle path and no false path other than the hold
checks below. Every exception of its constraints and of its sign-off
configurations is given in the following table.

========================== ========================================== ============================================
Exception                  Constraint or entry                        Reason
========================== ========================================== ============================================
Reset paths                input delay of 0 ns, ``set_max_delay`` of  asserted asynchronously and released through
                           one core period (13.333 ns) with           two-flop synchronizers in their own domains,
                           ``-ignore_clock_latency`` and              so no hold relation exists
                           ``set_false_path -hold`` from ``rst_n``
                           and ``ring_rst_n`` (top SDC, both modes)
Ring clock crossings       ``set_max_delay`` of one core period with  the ring access crosses through a four-phase
                           ``-ignore_clock_latency`` and              request and acknowledge handshake with
                           ``set_false_path -hold`` between ``clk``   two-flop synchronizers, and its address,
                           and ``ring_clk``, both ways (top SDC, both data and read-back registers are held stable
                           modes)                                     while a request is pending
Test controls              case analysis on ``scan_en`` and           ``func`` times the functional paths,
                           ``test_mode``, 0 in ``func`` and 1 in      ``shift`` only the chains at the scan
                           ``shift`` (every SDC)                      clock's period
SRAM address and mask slew ``set_max_transition 1.5`` on the design   the SRAM's 40 ps limit there is met by no
                           (top SDC), which sign-off's                kit cell, as section 12 explains
                           ``timing.macro_pin`` entry applies to the
                           SRAM's ``addr*`` and ``wmask*`` pins
SRAM derate                10% on the SRAM's arcs, early and late     the SRAM has a typical Liberty only, which
                           (top SDC)                                  is read at every corner
Declared crossings         synchronizer (``ring_req``, ``ring_ack``), the request and acknowledge are levels that
                           qualified (``ring_addr``, ``ring_wdata``,  stay until answered, the data is held stable
                           ``ring_write``, ``ring_rdata``,            while they are high, and the resets are
                           ``ring_unmapped``) and reset (``rst_n``,   released through ``u_rst_core`` and
                           ``ring_rst_n``, mode ``func``) in the      ``u_rst_ring``, which ``test_mode`` bypasses
                           top's sign-off configuration
Scan ports                 added in layout, with ``scan_en`` held at  scan flops replace the flops after synthesis
                           0 in simulation (sign-off configurations   and the chains are stitched after placement
                           of both levels)
Lane ``test_mode``         allowed as an unread input (lane sign-off  the lane's reset synchronizer and root clock
                           configuration)                             gate are at the top, which takes
                                                                      ``test_mode`` itself
Antenna gate area          0.06 um2 on every input pin in the flow's  neither the SRAM's LEF nor an OpenROAD
                           run-time copies of the SRAM's and the      abstract states a gate area, so nets into
                           lane's LEF                                 them would pass the antenna check
                                                                      unprotected
Coverage                   two ``default`` arms excluded (top         the state registers of the sequencer and the
                           sign-off configuration)                    ring node are written only with their
                                                                      defined codes
========================== ========================================== ============================================

12 SRAM input slew
==================

The SRAM's Liberty limits the transition at ``addr0``, ``addr1`` and
``wmask0`` to 40 ps. At the slow corner the kit's strongest buffer,
``sky130_fd_sc_hd__buf_16``, reaches about 46 ps into the pin's own 6.9 fF
with no wire at all, so no driver meets the limit, and ``repair_design``
stops on it (RSZ-0090). The top's flow therefore reads a generated copy of
the view in which these pins ask 350 ps, which a driver beside each pin
meets. ``flow/upland_cfg/kit_views.sh`` writes that copy into the top's
build folder at run time. The hand-off views and ``make sram-slew`` read the
macro's own Liberty. Sign-off holds these pins to the SDC's design limit of
1.5 ns in place of the macro's 40 ps. The macro's setup and hold tables are
characterized only up to 40 ps and are flat, so the timer takes their
values unchanged at the slews below, and the SRAM's behaviour there is not
characterized.

``make sram-slew`` reads the final top and reports the slew at every
``addr*`` and ``wmask*`` pin of the four banks, with the kit's extraction at
each corner and the lane's final views. On the top of run T7 it gave the
figures in the following table, over the 72 address pins. The 16
``wmask0`` pins are tied high by tie cells and have no transition.

============== ================ ================================= ======== ========= ========
Corner         Slew (ns)        Worst pin                         > 40 ps  > 350 ps  > 1.5 ns
============== ================ ================================= ======== ========= ========
ss_100C_1v60   0.126 to 0.451   ``u_bank2/u_sram/addr0[1]``       72       2         0
tt_025C_1v80   0.075 to 0.280   ``u_bank3/u_sram/addr1[5]``       72       0         0
ff_n40C_1v95   0.054 to 0.192   ``u_bank3/u_sram/addr1[5]``       72       0         0
============== ================ ================================= ======== ========= ========

Every driven pin is over the macro's 40 ps at every corner. Two port-0
address pins exceed the flow's 350 ps at the slow corner, since the top of
run T7 has no ECO, which upsizes the port-0 drivers, and all stay within
sign-off's 1.5 ns.
