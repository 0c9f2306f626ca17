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

The figures in this document come from the final databases of run R3,
unless a figure names another run. Run R3 is a ``make signoff`` from a clean
checkout, made in parts on one build folder. Its lane was routed,
repaired in two ECO rounds and finished with a load repair (commit
81dc9e6), and its top was finished on the lane's views from its global
route and repaired in two ECO rounds on those views. A last round on the
top (``make top-eco-final``, commit 619521e) then sized five clock balance
buffers for the clock slew limit at tt_025C_1v80 and repaired once more on
the routed lane's own views. The placements, pins and power grid below were
read from the final DEF of each level. ``make handoff`` and ``make
sram-slew`` wrote the views, the clock figures of section 6 and the SRAM
slew of section 12 from these databases. The Liberty comparison of section
10 was not repeated on them and is that of run L6.

Neither level is signed off. The sign-off result of each level in run R3
is given in the following table.

============== ===== =============== ==========================================
Level          Run   Result          Open groups
============== ===== =============== ==========================================
``cfg_lane``   R3    SIGNOFF OPEN,   routing (9 met1 shorts, all in
                     23 groups pass  ``u_rep1``), lvs (6 shorts) from the same
                                     places, antenna (218 nets), electrical
                                     (1 net at ss_100C_1v60, ``u_rep1/_6674_``
                                     at 26.1 fF against 20.15 fF, 1.834 ns of
                                     slew)
``upland_cfg`` R3    SIGNOFF OPEN,   lvs and levels, which rest on the lane
                     27 groups pass
============== ===== =============== ==========================================

Setup and hold are met at both levels in sign-off, with worst slacks of
+0.032 ns (setup) and +0.098 ns (hold) in the lane and +1.355 ns and
+0.069 ns at the top. Both levels pass drc, and the top's clocks and
electrical groups pass after its last ECO round. The flat timing across
both levels meets setup and hold at every corner in both modes, with a
worst setup slack of +0.133 ns (``func`` at ss_100C_1v60) and a worst hold
slack of +0.067 ns (ff_n40C_1v95). It fails only on the lane net
``u_rep1/_6674_`` (2 slew pins and 1 load pin in each lane at
ss_100C_1v60). The lane's 6 shorts lie inside every placement, so the GDS
of neither level passes lvs.

2 Views
=======

``make handoff`` writes the views of both levels into
``build/handoff/cfg_lane`` and ``build/handoff/upland_cfg``. It reads the
final databases as they stand, never builds them, and stops when one is
missing. The views are listed in the following table, where ``CORNER`` is
ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95.

============== =============================== =============================== ======================================
View           Lane                            Top                             Written by
============== =============================== =============================== ======================================
GDS            ``cfg_lane.gds``                ``upland_cfg.gds``              the flow's ``gds.py`` of each level,
                                                                               from ``final.def``
LEF            ``cfg_lane.lef``                ``upland_cfg.lef``              ``write_abstract_lef
                                                                               -bloat_occupied_layers``
Liberty        ``cfg_lane_CORNER.lib``         ``upland_cfg_CORNER.lib``       ``write_timing_model``, mode ``func``,
                                                                               one corner in each session
Budget Liberty ``cfg_lane_budget_CORNER.lib``  none                            ``flow/common/budget_lib.py``, from
                                                                               the lane's Liberty of the same corner
Netlist        ``cfg_lane.v``                  ``upland_cfg.v``                the finish stage (``final.v``)
SPEF           ``cfg_lane_CORNER.spef``        ``upland_cfg_CORNER.spef``      OpenRCX with the kit's max, nom and
                                                                               min rules for ss, tt and ff
SDC            ``cfg_lane_func.sdc``,          ``upland_cfg_func.sdc``,        the sign-off configuration's modes
               ``cfg_lane_shift.sdc``          ``upland_cfg_shift.sdc``
============== =============================== =============================== ======================================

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
south edge (the inner end) faces the die centre. The placements in the
final database of run R3, the same as those of runs T7 and T8, are given in
the following table, with the lower left corner as placed.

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
lane in orientation N, as they stand in the final database of run R3, are
given in the following table.

============================== ====== ======= ====================
Interface                      Pins   Edge    x (um)
============================== ====== ======= ====================
Read-back ``rb_*``             49     north   328.21 to 372.37
Frame write ``fw_*``           48     north   374.21 to 417.45
Sequencer controls ``ctl_*``   45     south   454.25 to 494.73
Bank read ``gl_rd_*``          40     south   495.65 to 531.53
Bank write ``gl_wr_*``         39     south   537.05 to 572.01
Stream slot ``in_*``           34     south   578.45 to 608.81
Clock, reset and test          12     south   619.85 to 629.97
Status ``sts_*``               31     south   638.25 to 665.85
============================== ====== ======= ====================

The clock, reset and test pins are ``clk``, ``rst_n``, ``scan_en``,
``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``.

4.2 Top
-------

The top's 584 signal ports are on met2 on the north and south edges and on
met3 on the west and east edges. They are placed as in the following table,
which gives their places in the final database of run R3.

============================== ======= ====== ========================================
Interface                      Ports   Edge   Place (um)
============================== ======= ====== ========================================
``qnw_*``, ``qne_*``           97 each north  x 517.73 to 606.97 and 1179.67 to 1268.91
``qsw_*``, ``qse_*``           97 each south  x 517.73 to 606.97 and 1179.67 to 1268.91
``str_data[63:0]``             64      west   y 1568.42 to 1696.94
``str_data[127:64]``           64      west   y 501.50 to 630.02
Clocks, resets and test        48      west   hub, within y 1029.86 to 1170.62
``str_valid``, ``str_ready``   2       west   hub, within y 1029.86 to 1170.62
``ring_in_*``                  9       west   hub, within y 1029.86 to 1170.62
``ring_out_*``                 9       east   hub, y 1091.06 to 1107.38
============================== ======= ====== ========================================

The clocks, resets and test ports are ``clk``, ``rst_n``, ``ring_clk``,
``ring_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[20:0]`` and
``scan_out[20:0]``.

Each quadrant port lies across from the lane pin that its net reaches, so
the net runs straight through the band between the die edge and the lane.

5 Power
=======

The block's supplies are ``VPWR`` and ``VGND``. Its pins are met5 straps of
1.6 um across the full die width, at a pitch of 13.6 um, with the two nets
alternating every 6.8 um. Every met5 strap must be joined to the chip grid
at both its west and its east end, because the top's share of the static IR
budget assumes exactly those feed points. The top's sign-off configuration
lists 322 points on ``VPWR`` and 324 on ``VGND``, one at each end of the 161
power and 162 ground straps in the final database of run R3.

Each lane brings its supplies up on met4 stripes of 1.6 um that run the
height of its core. The lane of run R3 has 7 power and 6 ground stripes
at a pitch of 104.18 um, half a pitch apart, the first power stripe centred
26.02 um into the core. The stripes are symmetric about the lane's vertical
axis, so a power stripe lands on a power stripe in the mirrored placements
FN and S. The top's met5 straps cross the lanes and drop onto every met4
stripe of their own net through a macro grid, and they join the SRAMs'
``vccd1`` and ``vssd1`` rings in the same way. The lane routes its signals on met1 to met4 and
leaves met5 to the top.

The requirements allow a static drop of 3% of the supply, shared as 1% to
the lane and 2% to the top, since the drops of the two levels add. The drop
that sign-off's static analysis of run R3 found on each rail of each level,
and the sum of both levels, are given in the following table.

=============== ===== ===================== ===================== ==========
Level           Run   ``VPWR``              ``VGND``              Budget
=============== ===== ===================== ===================== ==========
Lane            R3    0.030% (0.53 mV)      0.034% (0.61 mV)      1%
Top             R3    0.120% (2.17 mV)      0.139% (2.50 mV)      2%
Both added      R3    0.150% (2.70 mV)      0.173% (3.12 mV)      3%
=============== ===== ===================== ===================== ==========

Both analyses are static with ideal supplies, the lane's fed at its met4
pins and the top's at the points of its sign-off configuration. The worst
points of the two levels lie in different places, so the sum is an upper
bound.

6 Clocks
========

``clk`` must run at 75 MHz in mode ``func`` and at 20 MHz in scan shift.
``ring_clk`` runs at 20 MHz and may have any phase to ``clk``. The ring node
needs ``clk`` at 75 MHz whenever the ring addresses it. With ``clk`` stopped
or slowed, an access can be answered NO_REPLY, and the access after it can
then take the abandoned access's late acknowledge. That access is answered OK
with the abandoned access's read data, and is not performed.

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
Arrival at the four lane pins   2.653 to 2.728   1.464 to 1.509   0.960 to 0.988
Skew between the lane pins      0.075            0.045            0.028
Slew at the lane pins           0.517 to 0.519   0.319 to 0.320   0.224 to 0.225
Lane insertion                  2.162 to 2.445   1.207 to 1.373   0.790 to 0.904
Lane skew                       0.283            0.166            0.114
Lane registers                  4.815 to 5.173   2.671 to 2.882   1.750 to 1.892
Top registers on ``clk``        4.241 to 5.522   2.367 to 3.047   1.545 to 1.989
=============================== ================ ================ ================

All figures are in ns. The arrivals at the lane pins and at the top's 2010
registers on ``clk`` are those that ``make handoff`` reported on the top of
run R3. The lane insertion is the ``min_clock_tree_path`` and
``max_clock_tree_path`` of the lane's Liberty of run R3, and the lane skew
is their difference. For the falling edge that Liberty gives 2.144 to
2.449 ns, 1.216 to 1.398 ns and 0.811 to 0.936 ns at the three corners. The
lane registers add the lane's insertion to the arrival at its pin. The
lane's views are written with an ideal edge at ``clk``. At the top, a
``sky130_fd_sc_hd__clkbuf_16`` after each lane's gate drives the pin, whose
load in the lane's Liberty of run R3 is 0.337 pF, with a transition of
0.517 to 0.519 ns at the slow corner. The lane's first clock buffers
therefore take longer than its model says, and only a flat analysis with
both netlists and SPEFs sees that difference.

Sign-off's clocks group of run R3 passes at both levels. The worst clock
slew at tt_025C_1v80 is 118.9 ps in the lane and 134.3 ps at the top,
against a limit of 150 ps. In mode ``func`` at ss_100C_1v60, the clock
arrivals at the port registers lie within 0.157 ns of their mean in the
lane (limit 0.3 ns) and within 0.357 ns at the top (limit 0.5 ns).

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
following table, with the lengths that the scan shift simulation of run R3
measured through the routed netlists of the top and the lane. Every chain
shifted its length.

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

In mode ``shift``, ``test_mode`` is held high and ``clk`` runs at 20 MHz.
``scan_en`` is timed in that mode only (section 10). The replica chains are
longer than the 800 flops that were planned, because the input buffer depth
was raised to 22 words. No chain link joins two replicas, and no chain ends on
a synchronizer's first stage.

10 Lane port budgets
====================

The lane's port budgets are the external delays that the top may use at
the lane's pins, at the slow corner, counted from the mean clock arrival at
the lane's registers. They stand in the lane's sign-off configuration, which
holds the lane's own timing to them, and are given in the following table.
Every minimum delay is 0 ns, every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output is loaded with 10 fF. The top
repairs hold at the quadrant inputs (``rb_valid``, ``rb_data``) on the
lane's views and leaves every other lane input to the lane.

================================================== ======= ============== =========
Ports                                              Dir     ``func``       ``shift``
================================================== ======= ============== =========
``fw_*``, ``rb_req``, ``rb_addr``, ``rb_word``     out     9.0 ns         20.0 ns
``rb_valid``, ``rb_data``                          in      8.0 ns         20.0 ns
``in_valid``, ``in_data``                          in      8.0 ns         20.0 ns
``gl_*``                                           in, out 9.0 ns         20.0 ns
``ctl_*``                                          in      9.0 ns         20.0 ns
``sts_*``                                          out     9.0 ns         20.0 ns
``rst_n``                                          in      5.33 ns        20.0 ns
``scan_en``                                        in      held at 0      20.0 ns
``test_mode``                                      in      held at 0      held at 1
``in_room``                                        out     5.33 ns        20.0 ns
``scan_in``                                        in      5.33 ns        25.0 ns
``scan_out``                                       out     5.33 ns        25.0 ns
================================================== ======= ============== =========

The budgets of the ports that the requirements do not name are 40% of the
period, and the chain ends take half of it in ``shift``, the only mode in
which they carry data. A port held by case analysis has no budget in that
mode, because no path from it is timed there. These budgets were changed after
run R3 (runs B3, L15 and L17) and no routed top has been built on them yet.
The derivation of each budget from the top's floorplan is given in the
cfg_lane floorplan, section 6.

The lane's SDC of each mode sets these budgets as input and output delays,
so the SDC carries them. The hand-off also holds a budget Liberty of each
corner (``cfg_lane_budget_<corner>.lib``, written by
``flow/common/budget_lib.py``), with the lane's pins and scalar arcs that
express these budgets from the lane's clock insertion, so that a top timed
through it is held to the budgets (``make check-budget-lib``). In the
hand-off of run R3 each budget Liberty takes the insertion of its corner
from the lane's Liberty (section 6), with the period of 13.333 ns and the
uncertainty of 0.400 ns for setup and 0.050 ns for hold, in mode ``func``.

The implementation Liberty does not carry the budgets. ``write_timing_model``
builds its arcs from the lane's own paths between the pins and the
registers, and the port delays of the SDC do not enter them. Two models of
the database of run L6 at ss_100C_1v60, one written with the budgets and one
with every input and output delay set to 0 ns, were byte for byte the same.
This comparison was not repeated on run R3. In run L6 the setup arc of
``in_data[0]``, for example, is -1.264 ns (rise). It is set by the lane's
own path from the pin to its buffer flops against the clock insertion, and
the budget of 8.0 ns does not appear in it. A top timed through the lane's
Liberty, as the top's sign-off is, therefore does not show whether it keeps
within the lane's budgets. The flat timing of both levels times the paths
across the boundary themselves.

``make check-port-budgets`` measures the top's side of every lane pin
against these budgets, in mode ``func``, for the maximum at ss_100C_1v60
and for the minimum at ff_n40C_1v95. On the final top and lane of run R3
it fails on the ports in the following table. Every other group holds its
budget, ``in_valid`` among them, which missed by 0.060 ns on the top of run
T7. The check finds no path of ``clk`` through 16 bank outputs, 4 in each
lane (``gl_rd_frame[1:0]`` and ``gl_wr_frame[1:0]`` of ``u_lane_nw`` among
them), and leaves them out of its margins.

=========================================== ============= ========== ===================================
Ports                                       Corner        Budget     Miss
=========================================== ============= ========== ===================================
``scan_in``, ``scan_out``                   ss_100C_1v60  5.33 ns    up to 1.856 ns over, in every lane
``rb_valid``                                ss_100C_1v60  8.0 ns     0.622 to 0.687 ns over, in every
                                                                     lane
``fw_data[1]``                              ss_100C_1v60  8.0 ns     0.241 to 0.315 ns over, in every
                                                                     lane
``rb_data[12]``, ``rb_data[13]``            ff_n40C_1v95  0 ns (min) 0.237 to 0.266 ns under, in every
                                                                     lane
``gl_wr_bank[0]``                           ff_n40C_1v95  0 ns (min) 0.041 ns under, in ``u_lane_nw``
``in_data[22]``                             ff_n40C_1v95  0 ns (min) 0.018 ns under, in ``u_lane_ne``
=========================================== ============= ========== ===================================

The input ``rb_valid`` of every lane passes a ``dlygate4sd3_1``
(``hold5300`` to ``hold5303``, 1.19 to 1.20 ns at ss_100C_1v60) that the
top's hold repair placed there, since the lane's views ask a long hold time
at that pin at the slow corner (1.605 ns in the views from the lane's global
route, which the repair read, and 1.910 ns in the final views). The input
therefore reaches the lane about 1.8 ns after the 7.3 ns port delay. The
other misses were not read from their paths.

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
Test controls              case analysis on ``scan_en`` and           ``func`` times the functional paths.
                           ``test_mode`` at 0 in ``func``, and on     ``test_mode`` is static in both modes,
                           ``test_mode`` alone at 1 in ``shift``      and ``shift`` times the chains, the
                           (every SDC)                                capture paths and ``scan_en`` at the
                                                                      scan clock's period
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
the view in which these pins ask 350 ps. ``flow/upland_cfg/kit_views.sh``
writes that copy into the top's build folder at run time. The hand-off views
and ``make sram-slew`` read the macro's own Liberty. Sign-off holds these
pins to the SDC's design limit of 1.5 ns in place of the macro's 40 ps. The
macro's setup and hold tables are characterized only up to 40 ps and are
flat, so the timer takes their values unchanged at the slews below, and the
SRAM's behaviour there is not characterized.

Each of the 72 driven address pins has a ``sky130_fd_sc_hd__buf_12`` of its
own, which the top's placement puts in line with the pin just outside the
bank's 2 um halo and fixes there. Its output net is kept from repair, so no
later stage puts a buffer between the driver and the pin, and 5.6 to
10.6 um of wire is left between the driver's output and the pin. The path
from the bank logic to the driver's input is repaired against the design's
1.5 ns like any other net. The 16 ``wmask0`` pins, 4 in each bank, are tied
high and have no transition.

``make sram-slew`` reads the final top and reports the slew at every
``addr*`` and ``wmask*`` pin of the four banks, with the kit's extraction at
each corner and the lane's final views. Run T10 built the top with the
drivers from placement through its finish stage, on the netlist, floorplan
and lane views of run R3, and gave the figures in the following table. Its
ECO rounds were not run to their end.

============== ================ ================================= ======== ========= ========
Corner         Slew (ns)        Worst pin                         > 40 ps  > 350 ps  > 1.5 ns
============== ================ ================================= ======== ========= ========
ss_100C_1v60   0.060 to 0.099   ``u_bank3/u_sram/addr1[2]``       72       0         0
tt_025C_1v80   0.038 to 0.059   ``u_bank3/u_sram/addr1[2]``       64       0         0
ff_n40C_1v95   0.028 to 0.044   ``u_bank3/u_sram/addr1[2]``       5        0         0
============== ================ ================================= ======== ========= ========

Every driven pin stays within the flow's 350 ps at every corner, and 67
pins meet the macro's own 40 ps at the fast corner. The slowest pins are
those whose driver input arrives slowest, behind request registers
(``sdfxtp_1``) that also drive a row register of the read pipeline and a
scan input (1.57 ns at ``sram_driver_bank1_addr1_2/A`` at the slow corner
before the ECO).

Without the drivers, the final top of run R3 gave 0.123 to 0.424 ns at
ss_100C_1v60, 0.075 to 0.267 ns at tt_025C_1v80 and 0.056 to 0.185 ns at
ff_n40C_1v95, and two port-0 address pins of ``u_bank2`` (``addr0[0]`` and
``addr0[1]``, 0.424 and 0.368 ns) exceeded the flow's 350 ps at the slow
corner. Their nets ran from drivers in the hub around the bank, over 400 um
of wire, which the ECO's upsizing could not shorten.
