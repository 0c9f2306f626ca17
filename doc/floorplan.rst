.. ==========================================================================
.. floorplan.rst : upland_cfg floorplan, clocking and margins
.. ==========================================================================

=========================
upland_cfg floorplan
=========================

1 Design
========

The die is set by the four SRAM banks, which form a 2x2 block in its middle.
A vertical spine about 200 um wide parts the two banks of each row, and a
horizontal hub band parts the two rows. The lanes lie in two rows against the
north and south die edges, NW and NE in the north row and SW and SE in the
south row, with a narrow plain channel between the two lanes of a row. The
crossbar runs from the lanes' inner ends down the spines to the hub, which
holds the lookup pipeline, the SEC-DED decoders, the slot counter, the
sequencer, the error log and the register ring node.

The floorplan is drawn in the following sketch.

::

    +------------------------- quadrant pins qnw / qne ------------------------+
    |        +-------------------------++-------------------------+            |
    |        |  u_lane_nw (N)          ||          u_lane_ne (FN) |            |
    |        +---------------- inner ^ gap ^ inner ---------------+            |
    |   - - - - - - - - - - - - - - - -  channel  - - - - - - - - - - - - - -  |
    |  +------------------------+   spine   +------------------------+         |
    |  | u_bank0 (FS)           |  request  |           u_bank1 (S)  |         |
    |  +------ dout1 -----------+  registers+----------- dout1 ------+         |
    W  ring in        read data, decode, return, sequencer, log, ring   ring out E
    |  +------ dout1 -----------+           +----------- dout1 ------+         |
    |  | u_bank2 (N)            |   spine   |           u_bank3 (FN) |         |
    |  +------------------------+           +------------------------+         |
    |   - - - - - - - - - - - - - - - -  channel  - - - - - - - - - - - - - -  |
    |        +---------------- inner v gap v inner ---------------+            |
    |        |  u_lane_sw (FS)         ||          u_lane_se (S)  |            |
    |        +-------------------------++-------------------------+            |
    +------------------------- quadrant pins qsw / qse ------------------------+

Every size below is derived by ``flow/upland_cfg/floorplan.tcl`` from the
outlines of the lane and the bank, which it reads from their LEFs, and from
the settings in this section. The figures are those of run T4.

2 Sizes
=======

2.1 Settings
------------

The floorplan takes the settings in the following table. Each can be
overridden by make with a variable of the name given.

===================================== ========= ============================
Setting                               Value     Variable
===================================== ========= ============================
Spine width                           320 um    ``TOP_FP_SPINE_UM``
Hub height                            140 um    ``TOP_FP_HUB_UM``
Channel between lane row and bank row 120 um    ``TOP_FP_CHANNEL_UM``
Gap between the lanes of a row        20.24 um  ``TOP_FP_LANE_GAP_UM``
Channel between die edge and bank     50 um     ``TOP_FP_SIDE_UM``
Band between die edge and lane row    10 rows   ``TOP_FP_EDGE_ROWS``
Halo around every macro               2 um      ``TOP_FP_HALO_UM``
===================================== ========= ============================

Every macro is placed on the 0.46 um site grid. Each bank's top edge, as
placed, lies 0.8 um above a multiple of 6.9 um, an offset at which the router
is known to reach the SRAM's top-edge pins on sky130 without global-route
overflow. The lane rows start on a row boundary.

2.2 Derived sizes
-----------------

The die width is twice the bank width plus the spine and the two side
channels, rounded to the site grid. The lanes fit inside that width with
room to spare. The die height adds up the two edge bands, the two lane
rows, the two channels, the two bank rows and the hub, after each bank top
edge has been moved to its grid line. The results are given in the following
table.

=========================== =================== ===========================
Size                        Value (um)          Source
=========================== =================== ===========================
Bank                        683.10 x 416.54     SRAM LEF
Lane                        693.68 x 462.40     lane abstract
Die                         1786.18 x 2197.76   derived
Spine                       320.16              setting, on the site grid
Hub                         142.36              setting, bank tops on grid
North channel               120.36              setting, bank tops on grid
South channel               122.76              setting, bank tops on grid
Lane gap                    20.24               setting
Side channels (west, east)  50.14               setting, on the site grid
Edge bands                  27.20               10 rows of 2.72
=========================== =================== ===========================

A lane of 720 x 480 um, channels of about 40 um and a die of about
1,630 x 2,030 um were expected before layout. The channels and the spine
were widened in run T3, where the narrower ones overflowed. The lane grew
to 832.60 x 554.88 um at 35% in runs L5 and L6, and is back at 693.68 x
462.40 um at 50% from run L7 on, which gives the die of run T7. The bank
block with its spine and side channels still sets the width, and the lanes
fit inside it.

3 Macros
========

Each bank's right edge faces the spine and its top edge, which carries
``dout1``, ``addr1[1:0]`` and ``clk1``, faces the hub. Each lane's north
edge faces its quadrant pins and its inner end faces the die centre. The
macros are placed as in the following table (lower left corner as placed).

=================== ============ ================ ==========================
Instance            Orientation  Corner (um)      Facing
=================== ============ ================ ==========================
``u_bank0/u_sram``  FS (MX)      50.14, 1260.96   spine east, hub south
``u_bank1/u_sram``  S (R180)     1053.40, 1260.96 spine west, hub south
``u_bank2/u_sram``  N (R0)       50.14, 702.06    spine east, hub north
``u_bank3/u_sram``  FN (MY)      1053.40, 702.06  spine west, hub north
``u_lane_nw``       N (R0)       50.60, 1797.92   quadrant north, inner east
``u_lane_ne``       FN (MY)      903.44, 1797.92  quadrant north, inner west
``u_lane_sw``       FS (MX)      50.60, 27.20     quadrant south, inner east
``u_lane_se``       S (R180)     903.44, 27.20    quadrant south, inner west
=================== ============ ================ ==========================

Port 1 of the SRAM is not at one corner. ``csb1`` lies at the hub end of the
right edge, ``addr1[6:2]`` at its lane end and ``addr1[8:7]`` on the bottom
edge next to the spine. The top request registers therefore lie in the
spine along the bank, each beside the pin it drives (section 8). Port 0
faces the lane row and the die's west or east edge.

Rows are cut 2 um around every macro, and row pieces shorter than 14 um are
removed, since such a piece gets no tap. Soft placement blockages cover both
channels between lane rows and bank rows and both lane gaps. They keep the
global placer out of the routes of the stream and the crossbar and leave them
to repair buffers.

4 Pins
======

The ports lie on the edges in the following table. Pins on the west and east
edges are on met3 and those on the north and south edges on met2.

================================================== ====== ===============================
Ports                                              Edge   Place on the edge
================================================== ====== ===============================
``qnw_*``, ``qne_*``                               north  across from the lane's own pin
``qsw_*``, ``qse_*``                               south  across from the lane's own pin
``str_data[63:0]``                                 west   north channel, within 80 um
``str_data[127:64]``                               west   south channel, within 80 um
``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``   west   hub
``scan_en``, ``test_mode``, ``scan_*``             west   hub
``str_valid``, ``str_ready``, ``ring_in_*``        west   hub
``ring_out_*``                                     east   hub
================================================== ====== ===============================

Each quadrant port is placed at the x of the lane pin that its net reaches,
so the net and its port buffer take one straight met2 track through the
edge band.

5 Spine tracks
==============

A spine carries the bank and sequencer nets (``gl_*``, ``ctl_*``, ``sts_*``)
of the two lanes of its row from their inner ends to the hub, and the read
address nets (``addr1``, ``csb1``) of the two banks beside it. The banks
block met1 to met4 on both sides, so these nets run on met2 and met4 only.
Nets that reach several lanes, such as ``ctl_mode``, count once.

The 320.16 um spine has 948 free tracks on met2 and met4 once the power
straps that run down it are taken off. Each spine carries 309 nets of the
netlist of run T4, which is 32.6% of the free tracks. About 520 nets cross
the middle of a bank row once the design is placed (run T3), which is 55%.
The channels between the lane rows and the bank rows carry 157 nets across
the spine's edge on 327 and 326 tracks of met3, met1 and met5 (48%), and a
side channel carries the 45 port-0 nets of its bank on 147 tracks.

6 Clocking and constraints
==========================

``clk`` and ``ring_clk`` enter on the west edge in the hub band. ``clk``
feeds the root clock gates: ``u_cg_lane0`` to ``u_cg_lane3`` for the lanes,
``u_cg_bank`` for the bank logic, and ``u_cg_sram_rd0`` to ``u_cg_sram_rd3``
and ``u_cg_sram_wr0`` to ``u_cg_sram_wr3`` for each bank's ``clk1`` and
``clk0``. ``ring_clk`` clocks the ring side of the ring node at the hub's
west end. Both are timed through the integrated gate cells, so no generated
clock is needed.

The constraints are written per mode, ``func`` in
``constraints/upland_cfg.sdc`` and ``shift`` in
``constraints/upland_cfg_shift.sdc``. Each sets the two clocks, the mode's
case analysis (on ``test_mode`` in both, and on ``scan_en`` in ``func``), the
derates, the port drive and load, and the port budgets of the specification,
counted from the mean clock arrival. Crossings between ``clk`` and
``ring_clk`` and both resets are bounded by one core period with
``-ignore_clock_latency`` and have no hold check. The SRAM has a typical
Liberty only, which is used at every corner with a derate of 10% on its arcs,
so every figure through a bank is an estimate. Its 40 ps transition limit on
``addr*`` and ``wmask*`` is met by no kit cell. The flow reads a copy of the
view that asks 350 ps there, which repair meets with a driver beside each pin,
and sign-off holds the pins to the SDC's design limit. That limit is the cell
library's own 1.5 ns, since sign-off reads the lanes flat and the lanes are
closed against that library.

The placement flow releases the case analysis on ``test_mode`` and
``scan_en``, so repair builds the trees of both nets and sees the scan
paths, and reports in mode ``func`` after the repair.

7 Power grid
============

The grid carries ``VPWR`` and ``VGND``. The SRAM supplies ``vccd1`` and
``vssd1`` join them. Its layers are given in the following table.

======== =========================== ==============================================
Layer    Shape                       Connection
======== =========================== ==============================================
met1     0.48 um rails on the rows   to met4 straps
met4     1.6 um, pitch 27.14 um      to met1 rails and met5 straps, vertical
met5     1.6 um, pitch 13.6 um       across the full die width, horizontal
======== =========================== ==============================================

The two nets alternate every 6.8 um on met5, so each 14.32 um band between
the die edge and a lane row, which holds rows for the quadrant port buffers,
has a strap of each net. With a pitch of 27.2 um the bands missed one net and
the grid generator could not connect their rails (PDN-0179). The met5 straps
cross the lanes and the banks. Macro grids drop them onto the lanes' met4
supply stripes and onto the met4 sides of each SRAM's supply ring. Every met5
strap is fed at its west and east ends, where the chip grid meets it: 350
points on each net in run T4, all 0.8 um inside the die edge. Sign-off's
static run on them gave a worst drop of 0.05% at the top. The points are written to ``build/upland_cfg/power_sources.toml`` and
copied into the sign-off configuration as its feed points.

The top's share of the static drop is 2% of the supply per rail. A met5 strap
of 1626 um by 1.6 um has 1016 squares of 0.0285 ohm, so 29 ohm end to end.
Fed at both ends under an even load ``I``, its drop peaks in the middle at
``I x 29 / 8``, so 36 mV (2% of 1.8 V) allows 10 mA for each strap, or about
1.4 A for each rail over its 147 straps before met4, the vias and the rails
take their part. No drop analysis has been run yet on the grid.

8 Placement
===========

Global placement runs timing driven at a target density of 0.45. The hub's
logic gathers where the spines cross, and at 0.60 the 50 um bins there held
0.65 to 0.75 of cell area after the clock tree and repair, with up to 0.54
signal pins per um2, while the hub column as a whole is about a third full.
Before it,
the registers of the lookup pipeline and of the ring are held in place
beside the pins they serve, and they are legalized with the rest after it.
They are found from those pins through buffers and inverters, so the script
holds whatever the RTL names them. The groups are given in the following
table.

======================== ===================================== ==========
Registers                Place                                 Count T1
======================== ===================================== ==========
Top request registers    13.4 um outside their bank's          40
                         ``addr1`` pin, behind its driver,
                         or 6 um outside ``csb1``, along the
                         spine
Read data registers      6 um outside their ``dout1`` pin,     128
                         in the hub
Return registers         hub, at the mouth of their lane's     112
                         spine, from 30 um inside the hub
Ring input registers     hub, 25 um inside the west edge       9
Ring output registers    hub, 25 um inside the east edge       9
======================== ===================================== ==========

The corrected data registers, the sequencer, the error log and the register
map are left to the placer, which puts them in the hub.

Each of the 72 ``addr0`` and ``addr1`` pins of the banks is driven by a
``sky130_fd_sc_hd__buf_12`` of its own, which the placement script puts in
line with the pin just outside the bank's 2 um halo before global
placement. The cell is fixed after the first legalization, and its output
net is kept from repair, so no later stage puts a buffer between it and the
pin. The antenna repair of the global route stage leaves one of them
(``sram_driver_bank2_addr0_7``) placed but no longer fixed, in run T10
whether it was ``FIRM`` or ``LOCKED``. The pin takes 6.9 fF and the few microns of wire left about
2 fF more. Into that load at ss_100C_1v60 the ``buf_12`` gives the least
transition of the kit's buffers (44 to 54 ps, against 47 to 59 ps for a
``buf_8`` and 47 to 57 ps for a ``buf_16``, whose own output capacitance
is larger). The drivers on the bottom edge of the lower banks and the top
edge of the upper banks lie in the channels' soft blockages, which keep out
only the global placer. The path from the bank logic to each driver's input
is repaired against the design's 1.5 ns limit like any other net.
``check_floorplan_top`` fails if a corrected data register lies outside it.

9 Lane port budgets
===================

The lane's port budgets are the external delays that the top allows at the
lane's pins, at the slow corner and from the mean clock arrival. Ports
without a budget of their own (``in_room``, ``rst_n``) take 40% of the
period. Run T1 measured the top's side of each group at the lane pins, as the
arrival of the worst path for a lane input and as the time the top takes
after a lane output (its path, setup and uncertainty). The results are given
in the following table, with ideal clocks at the top.

======================== ===== ============ ============= ===========
Lane port group          Dir   Planned (ns) Measured (ns) Margin (ns)
======================== ===== ============ ============= ===========
Quadrant ``fw_*``        out   8.0          7.52          0.48
Read-back ``rb_*``       out   8.0          7.51          0.49
Read-back ``rb_*``       in    8.0          7.93          0.07
Stream ``in_*``          in    8.0          7.68          0.32
Stream ``in_room``       out   5.33         2.91          2.42
Bank read ``gl_rd_*``    in    9.0          4.49          4.51
Bank read ``gl_rd_*``    out   9.0          3.36          5.64
Bank write ``gl_wr_*``   in    9.0          3.95          5.05
Bank write ``gl_wr_*``   out   9.0          3.13          5.87
Sequencer ``ctl_*``      in    9.0          2.35          6.65
Sequencer ``sts_*``      out   9.0          4.28          4.72
Reset ``rst_n``          in    5.33         2.77          2.56
======================== ===== ============ ============= ===========

The read-back input is the tight one. ``rb_valid`` has an input capacitance
of 0.158 pF in the lane's view, and the top spends 0.63 ns on its port
buffer and the buffer that drives that load. A buffer at the lane's pin
restores the margin.

10 Run T1
=========

Run T1 is ``make top-place`` on the RTL of ``designs/upland_cfg.json``, with
the lane's views written from the lane flow's placed database by
``flow/upland_cfg/lane_views.tcl``. That database has no clock tree yet, so
its views were written over a tree built in the same session and not saved
(lane insertion 2.2 to 2.8 ns at the slow corner). Its figures are given in
the following table.

=================================== =========================================
Figure                              Value
=================================== =========================================
Cells at synthesis (top only)       9,234 kit cells, 8,890 without buffers
                                    and ties
Flops, clock gates                  2,136 flops; 99 gates (13 root, 86 inferred)
Scan domains                        2,010 flops on ``clk`` (4 chains of at
                                    most 503), 126 on ``ring_clk``
Placed cells                        22,727, of which 10,723 taps
Standard-cell area                  140,022 um2, 17.5% of the rows
Core utilization with the macros    78.4%
Setup WNS, TNS (ss_100C_1v60, func) +0.644 ns, 0 ns
Slew, capacitance, fanout           no violation
=================================== =========================================

The worst setup path runs from ``str_valid`` through the AND with
``str_ready`` to every lane's ``in_valid``, with 0.64 ns of slack. The clocks
are ideal at placement, and the SRAM and the lane are timed by estimated
views, so these figures are estimates.

11 Floorplan check
==================

``scripts/check_floorplan_top.tcl`` (``make top-check-floorplan``) reads the
placed database and fails unless the bank orientations and positions, the
pin edges of port 1, the bank grid lines, the spine width, the lane
orientations and edges, the lane gaps of at most 30 um, the port edges and
layers, the places of the pipeline and ring registers and the routing layers
(met1 to met5 at the top, at most met4 inside the lane) are as planned. On
run T1 it made 67 checks and all passed. On a database whose cells are not
placed yet it skips the register places and says so.

``make top-check-floorplan-bad`` floorplans the same netlist with bank 0 in
N instead of FS and runs the check, which failed it with these lines::

    check_floorplan_top: FAIL u_bank0/u_sram is in R0, not MX
    check_floorplan_top: FAIL u_bank0/u_sram has dout1 on its north edge, not facing the hub
    check_floorplan_top: 63 checks on build/upland_cfg/bad/floorplan.odb, 2 failed
