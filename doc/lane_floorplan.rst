.. ==========================================================================
.. lane_floorplan.rst : cfg_lane floorplan, budgets and flow
.. ==========================================================================

=========================
cfg_lane floorplan
=========================

1 Design
========

The partition ``cfg_lane`` is hardened once and placed four times at the
top: NW in orientation N, NE in FN, SW in FS and SE in S. One outline, one
pin set and one power grid therefore serve all four placements, and the
lane's north edge always faces its quadrant while the east end of its south
edge (the inner end) faces the die centre.

The three replicas ``u_rep0``, ``u_rep1`` and ``u_rep2`` lie in three
stripes stacked from north to south. Each stripe is an exclusive fence that
holds exactly its replica's cells, and the stripes are parted by keep-out
channels at least 20 um wide in which no cell is placed. One ion strike can
then upset cells of one replica only. The common logic has no fence of its
own. It lies in a band along the north edge, a band along the south edge
and a column at the inner end that joins the two bands. The placer draws the
quadrant port registers, the output voters and the CRC into the north band
and the column, and the stream, bank and sequencer port registers into the
column's south end, toward their pins.

Every voted bit of a replica is read by a voter in each of the three
stripes, so about 540 voter nets run from stripe to stripe. Stacked stripes
put these nets on met2 and met4, which run north-south and have about twice
the tracks of met3 across the same length of fence edge. Side-by-side
stripes, as first planned, put them on met3 across the middle stripe, which
overflowed in run L3. The column lets common paths between the bands run
through common logic, with repeaters, instead of across the fences.

The floorplan is drawn in the following sketch, in orientation N.

::

                        fw_* and rb_* pins
    +--------------------------------------------------------------+
    |  north band: quadrant port, output voters, CRC               |
    +-------------------------------------------------------+------+
    |                      u_rep0                           |      |
    +-------------------------------------------------------+      |
    |                      channel                          |      |
    +-------------------------------------------------------+ col- |
    |                      u_rep1                           | umn  |
    +-------------------------------------------------------+      |
    |                      channel                          |      |
    +-------------------------------------------------------+      |
    |                      u_rep2                           |      |
    +-------------------------------------------------------+------+
    |  south band                                                  |
    +--------------------------------------------------------------+
                                        clock, test, stream, bank
                                        and sequencer pins (inner end)

2 Outline
=========

The outline is computed at the floorplan from the cell area ``A`` of the
netlist after scan replacement, so the starting utilization of 50% counts
the scan flops. The core is sized as follows.

* The core area is ``A / 0.50``.
* The core height is an even number of rows of 2.72 um, nearest to
  ``sqrt(A / 0.50 / 1.5)``. An even row count puts a ground rail on both
  core edges, so the rails are the same after a flip about the horizontal
  axis (FS and S).
* The core width is ``A / 0.50`` divided by the height, rounded to two sites
  (0.92 um), which keeps the utilization within 0.1% of 50%.
* The north and south margins are two rows (5.44 um). The east and west
  margins are chosen so that the die is 1.5 times as wide as it is high.

The sizes of runs L2 and L4 (section 9), which have the same netlist, are
given in the following table. At this size the lane did not route on met1
to met4 in run L4, and runs L5 and L6 were built at 35%
(``LANE_UTILIZATION=0.35``) on a die of 832.60 x 554.88 um. From run L7 on
the lane is built at the required 50% again, on the same die of 693.68 x
462.40 um, with a grid of 7 power and 6 ground stripes (section 5), one ``maj3`` cell
for each voter, no padding and a global placement density of 0.62.

Global route blocks the east and west margins between the die and the
core on met1 to met4, up to one spacing short of the core. These margins
hold no pin, and the abstract that the top is placed against before the
lane is routed then obstructs the same area as the routed lane's.

=========================== ==================
Figure                      Runs L2 and L4
=========================== ==================
Cell area after scan        154,155 um2
Core                        682.64 x 451.52 um
Die                         693.68 x 462.40 um
Aspect (die)                1.500
Utilization at floorplan    50.01 %
=========================== ==================

3 Replica stripes
=================

The three stripes have the same height ``h`` and span the core width less
the column. The channels are 20 um rounded up to whole rows, 21.76 um, and
the column is 20 um rounded up to two sites, 20.24 um. Each band is four
rows high, and rows that the stripes leave over go to the north band:

    h = floor((H - 2 b - 2 c) / 3), in whole rows

where ``H`` is the core height, ``b`` the band height and ``c`` the
channel. The middle stripe then takes two rows of each outer stripe
(``LANE_MIDDLE_ROWS``), since it carries the voter nets of all three
replicas across its full height and its west part was the lane's routing
hot spot (runs L10, L15 and L16). With these sizes the common logic sits at
about the stripes' density, as given in the following table for run L4,
before the middle stripe grew. Since then the middle fence is 138.72 um
high at 51.5% and the outer ones 122.40 um at 58.4%.

=========================== ==================
Figure                      Run L4
=========================== ==================
Stripe (fence)              662.40 x 127.84 um
Channels                    662.40 x 21.76 um
Column                      20.24 um wide
North band, south band      13.60 um, 10.88 um
Replica density             55.7 to 56.1 %
Common density              48.8 %
=========================== ==================

The fences are odb regions of type EXCLUSIVE with one group each. The
groups are filled by query, with every cell whose name starts with the
replica's instance path. Each channel is a hard placement blockage, and the
rows in a channel keep only their piece in the column, so that neither taps
nor cells can be placed in them.

Cells that the flow adds join groups by rule:

* Every input port except ``clk`` drives one buffer for each group of its
  loads (each replica and the common logic), placed in that group. The
  port's own net then runs only to these buffers and is kept from repair,
  which would otherwise share one buffer between groups. The branch buffers
  are kept too, since cloning one connects the clone to the port's net.
* Each scan chain reaches its ``scan_out`` port through an AND gate with
  the common ``scan_en`` branch, placed beside the pin in the common logic,
  so that the port is low outside shift and known after reset.
* An output buffer joins the group of the register that drives it.
* A buffer that repair adds joins the group of the cell that drives its
  net, traced back through other new buffers, before legalization. A net
  from one replica to another therefore keeps its buffers in the driving
  replica's fence.

The clock net is left to the clock tree stage, which must build one branch
per group from the pin.

4 Pins
======

Pins are placed by query, one group per interface, with the bits of each
bus in order. They lie on met2 and are at least two tracks apart. The edges
are given in the following table.

=================================== ============================================
Interface                           Edge
=================================== ============================================
Frame write ``fw_*``                north
Readback ``rb_*``                   north
Clock, reset and test               south, inner end
Stream slot ``in_*``                south, inner end
Bank read ``gl_rd_*``               south, inner end
Bank write ``gl_wr_*``              south, inner end
Sequencer ``ctl_*``, ``sts_*``      south, inner end
=================================== ============================================

The inner end is the east 240 um of the south edge. About 200 pins lie
there, at a mean pitch of about 1.2 um, which the spine between the top's
banks takes on met2 and met4.

5 Power grid
============

The grid has met1 rails of 0.48 um on every row and met4 stripes of 1.6 um
that alternate between ``VPWR`` and ``VGND``. The met4 stripes are the
lane's supply pins, and the top joins them with met5 straps. The lane
routes signals on met1 to met4 only.

A power stripe and the next ground stripe are half a pitch apart. The
nominal pitch of 108.8 um is trimmed so that the core holds ``n + 1/2``
pitches, with the first power stripe centred a quarter pitch from the
core's west edge. Mirrored about the vertical axis (FN and S), every power
stripe then falls on a power stripe and every ground stripe on a ground
stripe, so the grid is the same in all four placements. The lane of run L7
has 7 power and 6 ground stripes at a pitch of 104.18 um.

The pitch is set by the lane's share of the static drop (1% of the supply)
and by the routing that the grid takes. Each stripe stacks vias from met1
to met4 on every rail of its net, and these stacks block met2 and met3
beneath it. Run L6 had 25 pairs at 26.78 um, and dropped 0.008% of the
supply. Rail drop grows with the square of the stripe pitch, which puts a
pitch four times as wide at about 0.13%. The wider pitch gives global route
the following tracks at the same die and layer adjustment (trials of run
L7).

=========== ============= ============= ==========
Layer       25 pairs      L7 grid       Gain
=========== ============= ============= ==========
met2        66,895        75,494        +12.9%
met3        49,383        51,575        +4.4%
met4        30,360        34,613        +14.0%
=========== ============= ============= ==========

6 Port budgets
==============

The lane's port budgets are external delays at the slow corner, counted
from the mean clock arrival at the lane's registers (``at_mean_arrival``).
They follow from the top's requirements and its floorplan, as given in the
following table, where the time left inside the lane is the period of the
mode (13.333 ns, or 50 ns in ``shift``) less the budget and the setup
uncertainty of 0.4 ns.

============================= ========== ========== =============================================
Ports                         Budget     Lane keeps Reason
============================= ========== ========== =============================================
``fw_*``, ``rb_req``,         9.0 ns     3.93 ns    7.3 ns at the die pins, plus the top's port
``rb_addr``, ``rb_word`` out                        buffer, its wire and the offset of the top's
                                                    mean clock from the lane's
``rb_valid``, ``rb_data`` in  8.0 ns     4.93 ns    7.3 ns at the die pins, plus the top's port
                                                    buffer and about 50 um of wire
``in_valid``, ``in_data``     8.0 ns     4.93 ns    5.3 ns at the die pins, plus about 1.3 mm of
                                                    buffered wire from the west edge
``gl_*``, ``ctl_*``,          9.0 ns     3.93 ns    registered at both ends with one top hop of
``sts_*`` out and in                                at most about 800 um
``rst_n``, ``in_room``        5.33 ns    7.60 ns    not named by the requirements: 40% of the
                                                    period
``scan_en``                   20.0 ns    29.6 ns    40% of the 50 ns period, timed in ``shift``
                                                    only
``test_mode``                 none       \-         static, timed in neither mode
``scan_in``, ``scan_out``     25.0 ns    24.6 ns    in ``shift`` only: half of the 50 ns period
============================= ========== ========== =============================================

The requirements set 7.3 ns at the die pins for the quadrant ports. The
top's port buffer and about 50 um of wire between a lane's north edge and
the die edge are allowed 0.7 ns at the slow corner, which gives 8.0 ns at the
lane. The quadrant outputs take 9.0 ns, since in run R3 the port buffer of
``fw_data[1]`` alone took 0.46 ns at the end of 0.14 pF of wire and the top
counts its ports from a mean clock 0.61 ns ahead of the lane's, while the
lane's worst output used 2.4 ns of the 3.93 ns that it keeps (run B3).
The stream's 5.3 ns at the west die pins leaves 3.2 ns for about
1.3 mm of buffered wire to the farthest lane's inner end, which first gave
8.5 ns. That left the lane 2.6 ns from ``in_valid`` to the clock gates of its
buffer words, which run ahead of the flops' mean clock arrival, and the
routed lane of run L6 missed it by 0.338 ns. The placed top of run T1 took
7.68 ns, and the routed top of run T5 registers the stream's valid and
delivers it 4.4 ns after its launching register's clock. The budget is
therefore 8.0 ns.
The bank and sequencer ports run between registers at both levels. A budget
of 9.0 ns each way leaves the top 9.0 ns, less its register's clock-to-output
or setup time, for one hop of at most about 800 um, and leaves the lane
3.93 ns for its register and the wire to its pin, or for the logic from
``gl_rd_bank`` and ``gl_wr_bank`` to the request registers' load enable.
The chain ends carry data in ``shift`` only, so the port-budget check
compares them there (run B3).

Every minimum delay is 0 ns. The quadrant inputs come straight from the
top's ports through one port buffer, and in run R3 ``rb_data`` came 0.88 ns
(slow) and 0.27 ns (fast) ahead of the lane's mean, 0.38 and 0.09 ns of it
because the top had balanced its flops to the early view's insertion. The
top repairs their hold on the lane's views, whose early version now states
the routed lane's hold at ``rb_valid`` within 0.05 ns. A window of 0.7 ns
there, repaired inside the lane, and one of 0.2 ns on the stream, bank and
sequencer inputs put delay cells into the lane and made its detailed route
much harder (runs L15 and L17).

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output
loaded with 10 fF. Cells and nets are derated by 5% early and late.

The constraints have three modes, chosen by ``LANE_MODE``. In ``func``,
``clk`` has a period of 13.333 ns and case analysis holds ``scan_en`` and
``test_mode`` at 0. In ``shift``, ``clk`` has a period of 50 ns and case
analysis holds ``test_mode`` alone at 1. The chain ends have half the period
and every other port 40% of it (20 ns), ``scan_en`` included, which is timed
to the SCE pin of every scan flop and clock gate. The flow's own mode ``flow``
is ``func`` with the test inputs left free, so that placement and repair also
see the shift paths, and with a setup false path from ``scan_en`` and
``test_mode``, which never change at the functional period and whose port nets
and branch buffers repair must leave alone. Sign-off reads ``func`` and
``shift`` only.

7 Flow
======

Each stage is one script, run by make, that reads the previous stage's
database and writes its own. A stage runs again when the hash of its inputs
changes (scripts, settings, constraints, RTL and the previous database),
and never because of a file date. The stages are given in the following
table.

======================= ===================================== ===========================
Target                  Script                                Output
======================= ===================================== ===========================
``lane-synth``          ``flow/common/synth.tcl`` (Yosys)     ``synth.v``
``lane-scan``           ``flow/common/scan.tcl``              ``scan.odb``
``lane-floorplan``      ``flow/cfg_lane/floorplan.tcl``       ``floorplan.odb``
``lane-pdn``            ``flow/cfg_lane/pdn.tcl``             ``pdn.odb``
``lane-place``          ``flow/cfg_lane/place.tcl``           ``placed.odb``, ``placed.def``
``lane-report``         ``flow/cfg_lane/report.tcl``          ``reports/placed_func.txt``
======================= ===================================== ===========================

Synthesis keeps the hierarchy of ``cfg_replica`` and flattens the rest. It
infers clock gates (``sky130_fd_sc_hd__sdlclkp_2``) on register enables of
four or more flops, with SCE tied low, and maps with an ABC script for
delay, Kogge-Stone carry chains and no full-adder cells. Flip-flops keep the
names of their registers.

The scan stage replaces every flip-flop ``sky130_fd_sc_hd__dfXXX_N`` by its
twin ``sdfXXX_N`` and joins the SCE pins of the scan flops and the inferred
clock gates to ``scan_en``. After global placement, the placement stage
stitches four chains by location, one for each replica (``scan_in[0]`` to
``scan_in[2]``) and one for the common logic (``scan_in[3]``), each along the
rows from the south edge in alternating directions. No chain link joins two
groups.

Placement is timing driven with the resizer's changes kept virtual. Output
buffers and ``repair_design`` follow the scan chains, and detailed placement
legalizes every cell into its fence.

8 Checks
========

``make ci-lane`` runs the flow through placement and fails on any of the
checks in the following table.

============================= ==========================================================
Check                         Fails when
============================= ==========================================================
``lane-setup``                reading the SDC gives any message (a name that matches
                              nothing), ``check_setup`` reports anything in mode
                              ``func``, ``shift`` or ``flow``, ``check_placement`` fails,
                              a supply pin is not on its net or ``check_power_grid``
                              fails
``lane-check-floorplan``      utilization at the floorplan is outside 50% +- 2, the
                              die's aspect is outside 1.5 +- 0.02, two fences are less
                              than 20 um apart, a cell lies outside its fence, in
                              another fence or in a channel, a channel has no hard
                              blockage, a pin is off its planned edge, a flip-flop has
                              no scan, a chain link joins two groups, or any pin, wire
                              or routing layer lies above met4
``lane-check-replicas``       the replicas of the synthesized netlist differ in their
                              registers, a replica's cell is driven by another
                              replica's logic other than a register (through buffers or
                              inverters of that replica at most), or a replica's voters
                              do not read every voted register of all three replicas
``lane-early``                ``signoff run --early`` on ``placed.odb`` fails
============================= ==========================================================

Each of these scripts has been seen to fail on a bad input, on the RTL of
run L2. ``make lane-setup-bad`` adds a port that the lane lacks
(``ctl_missing``) to the control inputs' delays, and the setup check fails on
the message ``port 'ctl_missing' not found``. ``make lane-check-floorplan-bad``
builds the lane with 18 um channels (``LANE_CHANNEL_UM=18``), and
``check_floorplan_lane`` fails on the separation of ``u_rep0`` from ``u_rep1``
and of ``u_rep1`` from ``u_rep2`` (18.40 um).
``make lane-check-replicas-merged`` synthesizes the lane flat, where opt_merge
alone leaves 1,109 of the replicas' 2,745 register bits, folds the rest into
``u_rep0``, and ``check_replicas`` fails on the missing registers and voters of
``u_rep1`` and ``u_rep2``.

9 Results
=========

Each run is ``make ci-lane`` from an empty build folder, followed by
``make lane-report``. Run L1 took the lane RTL at ``DEPTH`` 16 before it was
committed, and run L2 the committed RTL at ``DEPTH`` 22. Their figures are
given in the following table, at ss_100C_1v60 with ideal clocks, scan flops
and clock gates, 5% derates and a setup uncertainty of 0.4 ns.

=============================== ====================== ======================
Figure                          Run L1                 Run L2
=============================== ====================== ======================
Cells after synthesis           15,254                 17,088
Flip-flops, clock gates         2,411, 54              2,993, 72
Cell area after synthesis       117,557 um2            135,442 um2
Cells after placement           15,806 and 3,343 taps  17,639 and 3,857 taps
Cell area after placement       138,666 um2            160,326 um2
Utilization after placement     52.30 %                52.02 %
Setup WNS, TNS                  +0.643 ns, 0 ns        +0.520 ns, 0 ns
Hold WNS (ideal clocks)         +0.010 ns              +0.130 ns
Scan chains (flops)             721, 721, 721, 248     915, 915, 915, 248
Checks and early sign-off       pass                   pass, SIGNOFF PARTIAL
Time, synthesis to checks       3 min 11 s             4 min 12 s
=============================== ====================== ======================

In run L2 the worst setup paths run from ``in_valid`` to the replicas'
buffer state registers (``state[2]`` to ``state[4]``) through 8 to 12 cells,
with 0.52 ns to spare. In run L1 they ran from ``fw_valid`` through the CRC
to ``gl_wr_data`` and the CRC registers, through 21 to 27 cells.

Trial synthesis of the RTL of run L1 at other depths gives the cell counts
in the following table. Each word of depth adds about 290 cells.

======= ========= ========== ==============
DEPTH   Cells     Flops      Cell area
======= ========= ========== ==============
8       13,115    1,634      94,950 um2
16      15,254    2,411      117,557 um2
21      16,811    2,897      132,510 um2
22      17,088    2,993      135,442 um2
24      17,784    3,185      141,762 um2
======= ========= ========== ==============

The replicas' chains hold 915 flops each at ``DEPTH`` 22, more than the
planned 800.
