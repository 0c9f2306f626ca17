.. ==========================================================================
.. R3_release.rst : make signoff from a clean checkout, third try
.. ==========================================================================

=====================================================
Run R3: make signoff from a clean checkout, in parts
=====================================================

1 Run
=====

``make -j3 signoff`` ran on a fresh clone of commit 2bb4237, whose flow and
settings are those of commit 596da6b (run R2), with ``build/`` an empty
folder under ``/var/cache``. It started at 00:06 UTC, at the beginning of a
session, on the machine of run R2. A third step at a time adds no thread to
any stage, whose thread counts are settings, so it changes no database. It
lets the sign-off runs and own checks after the lane's route run three at a
time.

On this machine a clean run takes longer than the six hours in which a
session's work must be handed in (run R2), so run R3 was meant to run in
parts: the stages that end in one session stay in the build folder, and the
same command on the same folder in the next session rebuilds nothing whose
inputs and settings are unchanged, since every stage's stamp holds the
content of its inputs. The build folder survives only while the machine is
kept.

The build folder of run R2 was still on the machine at the start of the
session, but it was removed when the folders of this run were prepared,
before that was noticed. Run R2 was therefore not continued, and run R3
repeated it from the start.

The machine was kept, and the build folder was still there at the start of
the next session. The clone was brought to commit 22b9f69, which changes
only the testbench, the documents and the list of bad-input checks, so no
stage's stamp changed. The steps that had not ended were then run one at a
time with ``make signoff-step-NAME``, which reads the status files of the
steps that it needs. The top's first sign-off failed (section 4), and commit
619521e added a last ECO round to the top (``make top-eco-final``). That
round reads the database of the second round, which is the same in every run
that has reached it (section 3), so it was run on this build folder with
``eco/round2.odb`` copied from the second round's output, and the steps that
read the top were run again after it.

2 Steps
=======

The steps that had ended at the hand-in gave the following results, from
their status files. The seconds of run R2 are given beside them.

=========================== ======= ========= =========
Step                        Result  Seconds   Run R2
=========================== ======= ========= =========
check-reset-x               pass    4         3
lane-place                  pass    174       124
check-scan-lane             pass    21        15
lane-check-floorplan        pass    2         2
lane-views-early            pass    378       341
check-netlist-proof         pass    522       491
top-place                   pass    156       109
top-check-floorplan         pass    4         3
top-final                   pass    5,337     4,746
top-eco                     pass    3,518     2,944
lane-final                  pass    19,801    16,741
lane-gds                    pass    5
lane-views                  pass    72
lane-separation             pass    3
separation-top              pass    21
check-lookup-bound          pass    8
check-reset-x-netlist       FAIL    43
=========================== ======= ========= =========

The stages ran 10 to 40% longer than in run R2 on the same machine and at
the same thread counts; three steps at a time load the machine more than
two while the top's stages run beside the lane's route.

The steps of the next session, with the top's last ECO round, gave the
following results. The checks that read the top were run again after that
round, and their second result is the one given.

=========================== ======= ========= ===============================
Step                        Result  Seconds   Note
=========================== ======= ========= ===============================
top-gds                     pass              on the second round
signoff-lane                FAIL    762       SIGNOFF OPEN, 22 passed
signoff-top                 FAIL    1,059     SIGNOFF FAIL, clocks
top-eco-final               pass    1,074     clock leaves and round 3
top-gds                     pass    9
signoff-top                 FAIL              SIGNOFF FAIL, a pending row
signoff-top                 FAIL    1,027     SIGNOFF OPEN, 26 passed
separation-top              pass    19
check-reset-x-netlist       FAIL    39        ``scan_out`` unknown
check-scan-top              pass    462       21 chains
check-flat-timing           pass    642
check-port-budgets          FAIL    159       16 maximum, 6 minimum misses
check-lookup-bound          pass    6
check-idle-power            pass    3,559     11.17%
=========================== ======= ========= ===============================

A sign-off step passes only on SIGNOFF PASS, so both sign-off steps fail
while their levels are open. The second top sign-off after the last round
failed its electrical group only because ``signoff/pending`` still held the
row of the pins that the round had repaired; the third ran after commit
b86f308 removed it. Times that a later run of the same step overwrote are
left blank.

After the lane's finish with the load repair (section 4.5) replaced the
lane's folder, the following steps ran again. Their results are those of
release 1.0.

=========================== ======= ========= ===============================
Step                        Result  Seconds   Note
=========================== ======= ========= ===============================
signoff-lane                FAIL              SIGNOFF FAIL, a pending row
signoff-lane                FAIL    651       SIGNOFF OPEN, 23 passed
top-eco-final               pass    859       clock leaves and round 3
top-gds                     pass    8       
lane-separation             pass    4        
separation-top              pass    21      
check-reset-x-netlist       FAIL    44        ``scan_out`` unknown
check-scan-top              pass    480       21 chains
check-flat-timing           FAIL    777       1 lane net, 2 slew, 1 load pin
check-port-budgets          FAIL    167       16 maximum, 6 minimum misses
check-lookup-bound          pass    6      
signoff-top                 FAIL    1,177     SIGNOFF OPEN, 27 passed
signoff-top                 FAIL    897       SIGNOFF OPEN, 27 passed
check-idle-power            pass    3,170     11.18%
=========================== ======= ========= ===============================

The first lane sign-off after the repair failed only because
``signoff/pending`` still held the drc row, and commit a3bf165 removed the
drc rows of both levels. The first top sign-off after the repair ran beside
the lane's second one, which empties its folder when it starts, so it read
no lane power (30.98 mW, IR drop 0.048%), and it was run again once the
lane's had ended.

3 Repeatability
===============

Every figure compared repeated run R2 exactly.

* Top: the finish stage and both ECO rounds gave the figures of runs R2 and
  T9 (second round: 48 nets routed again, 4 driver buffers, no router
  marker, setup +1.461 ns and fast hold +0.093 ns in the flow's view).
* Lane: the detailed route left 29,674 markers after its first pass and
  108 after its 25th, as in runs R1 and R2. Its passes are given in the
  following table (8 threads, 14,347 s in all against 12,905 s in run
  R2).

====== ========= =========== ====== ========= ===========
Pass   Markers   Minutes     Pass   Markers   Minutes
====== ========= =========== ====== ========= ===========
0      29,674    7.6         13     415       8.5
1      23,091    7.3         14     343       11.5
2      22,357    7.0         15     301       15.1
3      11,421    12.0        16     236       14.6
4      6,256     6.3         17     650       6.2
5      4,286     4.8         18     260       16.8
6      3,354     4.0         19     250       3.9
7      2,898     4.3         20     180       5.8
8      2,193     6.0         21     156       5.3
9      1,865     8.2         22     145       3.8
10     955       8.7         23     136       36.9
11     785       14.9        24     108       9.0
12     508       9.0
====== ========= =========== ====== ========= ===========

The first 16 passes took 135 minutes and left 236 markers. The last nine
took 102 minutes and removed 128 more, and the 24th (pass 23) spent 37
minutes on about one thread, its processor time equal to its elapsed
time::

   [INFO DRT-0267] cpu time = 00:37:32, elapsed time = 00:36:55, memory = 2307.55 (MB), peak = 4273.96 (MB)

* Lane ECO: the first round repeated run R2's first round (77 cells new or
  resized, 43 moved, 285 nets routed again, 120 markers, setup -2.566 ns in
  the flow's view), in 2,990 s against 2,017 s, with the antenna trial of
  section 6 running beside it. The second round then found the same 120
  markers and 26 cells to repair (9 moved, 102 nets routed again), as in
  run R2.
  The second round ended as in run R2: 128 markers after its 13 passes,
  setup +0.034 ns and hold +0.360 ns slow, +0.100 ns fast in the flow's
  view, in 2,395 s.

4 Sign-off
==========

4.1 Lane
--------

The lane's sign-off ended as that of run R2, which had the same databases::

   SIGNOFF OPEN cfg_lane (not signed off): 22 passed; open: routing, antenna, drc, lvs, electrical

Setup is met by +0.032 ns (``fw_valid`` to ``gl_wr_data[15]`` at
ss_100C_1v60) and hold by +0.098 ns (ff_n40C_1v95). Gate-level simulation
passes 24 of 24 runs and the mutants 29 of 30 and 20 of 20. The open groups
are given in the following table.

=========== ==========================================================
Group       Finding
=========== ==========================================================
routing     117 markers (met1 short 57, met1 spacing 50, met2 short 8,
            met2 spacing 2) and 30 in the shorts check, in ``u_rep1``
drc         34 m1.2, 3 m1.7 and 3 m2.2, at the same places
lvs         15 shorts, from the same markers
antenna     218 nets, worst ``_0045_`` on met4 (3010.56 against 2886.20)
electrical  1 load pin, ``u_rep0/_6105_/Y`` 63.48 fF against 63.18 fF
=========== ==========================================================

The load pin is a ``nand3_1`` that drives four ``nor2_4`` and ``nor2_8``
inputs about 65 um away. The kit's extraction of the final database at
ss_100C_1v60 gives it the same figure (slack -0.00 fF in OpenSTA), so the
ECO's repair, which works on that extraction, leaves it at its limit.

4.2 Top, first run
------------------

The first sign-off of the top read the database of the second ECO round::

   FAIL  clocks       14 of 16 items passed, 290 s
           fail slew/func/tt_025C_1v80: 165.28 ps (at most 150), u_xbar.g_bank[1].corr_data[22]$_DFF_P_/CLK; 27 of 2136 pins over
   OPEN  electrical   15 of 19 items passed, 148 s
           fail slew/func/ss_100C_1v60: 29 pins over; worst u_lane_ne/ctl_inj_frame[7] 1.891 ns (at most 1.5), ...
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst _11425_/Y 216.7 fF (at most 209.7)

The 27 clock pins are the flops of two leaves, behind ``clk_balance_134``
(11 flops, 151 ps) and ``clk_balance_140`` (16 flops, 165 ps). The tree
stage puts a ``clkbuf_8`` at the centre of an early leaf's flops, and these
flops spread over about 100 um, so the routed leaf carries 83 fF. The tree
stage judges the slew on placement estimates, and the ECO rounds work at
the slow and fast corners, while the clock slew limit holds at the typical
one.

The 29 slew pins are all on nets into the lanes. The two ECO rounds time
the lanes by their views from the global route, and the routed lane's own
views give its inputs about twice the capacitance, as the following table
shows for the slow corner (0.058 against 0.096 pF on average over the 153
inputs).

====================== ============= =============
Lane pin               Early view    Final view
====================== ============= =============
``ctl_inj_frame[0]``   0.131 pF      0.311 pF
``ctl_inj_frame[7]``   0.145 pF      0.305 pF
``gl_rd_data[15]``     0.018 pF      0.158 pF
``clk``                0.218 pF      0.337 pF
====================== ============= =============

4.3 Last ECO round
------------------

``make top-eco-final`` (commit 619521e) runs after the lane's views are
written. ``clock_leaf.tcl`` reads the second round's database at
tt_025C_1v80 with the kit's extraction and the lane's final views, and
gives each driver of a leaf whose flops exceed 135 ps (the limit less 10%)
the next larger size. Five ``clkbuf_8`` became ``clkbuf_16`` (10 to 16
flops each, 139 to 165 ps before), and their 10 nets were routed again with
no marker in 186 s. The four lane clock pins (320 ps behind ``clkbuf_16``
drivers) are counted in its figure but have no larger size, and sign-off
does not count them among the flop pins. ``eco.tcl`` then repairs once more
on the lane's final views::

   eco: 3 port-0 drivers upsized
   eco: 0 nets over a limit after repair, 0 driver buffers
   eco: 35 new or resized cells, 16085 cells locked
   eco: 101 nets routed again
   eco: 0 router violations
   eco: slow setup WNS   1.605 TNS     0.000 ns, hold WNS   0.292 TNS     0.000 ns
   eco: fast setup WNS   4.487 TNS     0.000 ns, hold WNS   0.100 TNS     0.000 ns
   eco: 0 antenna violations

The step took 1,074 s in all.

4.4 Top, after the last round
-----------------------------

::

   SIGNOFF OPEN upland_cfg (not signed off): 26 passed; open: drc, lvs, levels

The open groups rest on the lane: the drc markers (34 m1.2, 3 m1.7, 3 m2.2)
all lie inside the lane's layout, lvs finds nothing that shows the lane
clean, and the lane's GDS has no passing run of its own. After the lane's
load repair (section 4.5) the top's drc passes too, and its sign-off ends
with 27 groups passing, lvs and levels open. The following table compares
the top's figures before and after the last round, on R3's first lane
folder.

============================== ====================== ======================
Figure                         Second round           Last round
============================== ====================== ======================
Clock slew, tt_025C_1v80       165.28 ps, 27 over     134.31 ps, none over
Slew pins, ss_100C_1v60        29 (1.891 ns worst)    0
Load pins, ss_100C_1v60        1 (216.7 fF)           0
Setup, ss_100C_1v60            not read               +1.352 ns
Hold, ff_n40C_1v95             not read               +0.069 ns
Groups passed                  24 of 29               26 of 29
============================== ====================== ======================

IR drop in sign-off is 0.120% on VPWR and 0.139% (2.5 mV) on VGND at the
top, and 0.030% and 0.034% in the lane. The power figure is 89.01 mW in the
workload run at tt_025C_1v80, of which 78.35 mW are the macros: four lanes
at the 14.51 mW of the lane's own sign-off and four banks at their 5 mW.
The first top run gave 30.97 mW. It ran beside the lane's sign-off, which
empties its folder when it starts, and its levels group found no run of
the lane either, so it read no lane figure.

4.5 Lane finish with a load repair
----------------------------------

The lane's finish stage then got a load repair (commit 81dc9e6). It runs
``repair_design`` once more on the kit's extraction of the ECO's database,
legalizes the changed cells with their neighbours within 2 um, and routes the
changed nets again. It was tried twice on a copy of this run's lane folder,
in a clone of its own, where only the finish stage ran again (its stamp alone
changed), with the thread counts of the flow.

====== ========== ======================== ======== ================
Trial  Margin     Repair                   Passes   Markers at end
====== ========== ======================== ======== ================
L9     2%         5 buffers on 8 nets      3        271
L9b    none       1 buffer on 2 nets       13       11
====== ========== ======================== ======== ================

With a margin of 2% two of the buffers went into the crowded part of
``u_rep1``. Without one, the repair found the two nets over their limit on
the kit's extraction, ``u_rep0/_6105_/Y`` among them, and the router's
count went from 367 after the first pass to 128 after the second, 118
after the ninth, 92 after the eleventh and 11 after the thirteenth, in
1,903 s for the stage. The lane folder of trial L9b then replaced this
run's lane folder in the build (R3's is kept beside it), and the lane's
sign-off, the top's last ECO round and every step after it ran again::

   SIGNOFF OPEN cfg_lane (not signed off): 23 passed; open: routing, antenna, lvs, electrical

The following table compares the lane's open groups before and after the
load repair.

=========== ============================== ==============================
Group       Before                         After
=========== ============================== ==============================
routing     117 markers, 30 shorts         9 met1 shorts, 7 shorts
drc         34 m1.2, 3 m1.7, 3 m2.2        passes
lvs         15 shorts                      6 shorts
antenna     218 nets                       218 nets
electrical  1 load pin (``_6105_``)        1 net (``u_rep1/_6674_``)
=========== ============================== ==============================

The last pass rerouted the net from ``u_rep1/_6674_`` (a ``nor4_1``) to
``u_rep1/_6675_`` (60 um apart) in the crowded area, and it now carries
26.1 fF against the driver's 20.15 fF and 1.834 ns of slew. Setup and hold
are unchanged (+0.032 and +0.098 ns). The top's last ECO round gave the
same figures on the new lane views as on the old ones.

A make from the shell on a copy of this run's build started again from the
lane's floorplan, since the stamps of the floorplan, grid and placement
held ``LANE_ECO_ROOM_UM=2`` under ``make signoff`` and nothing from the
shell. Commit 73751f1 leaves the ECO's settings out of those stamps, so a
build stamped before it starts again from the floorplan once. The trials
ran with that variable set, to match this run's stamps.

4.6 Second load round (trial L9c)
---------------------------------

A second load round on the kit's extraction of the first round's route was
tried in the same way (``LANE_FINISH_LOAD_ROUNDS=2``, a setting that
defaults to one round and so leaves the flow's result as above). The first
round repeated trial L9b exactly (11 markers). The second resized one cell
and routed 10 nets again, and its 13 passes went from 263 markers to 19,
in 4,138 s for the whole stage. Its lane sign-off, with the pending rows of
the flow before commit a3bf165, gave:

=========== ============================== ==============================
Group       One round (release)            Two rounds (trial L9c)
=========== ============================== ==============================
routing     9 met1 shorts, 7 shorts        6 met1 and 1 met2 short, 5
                                           shorts (one with ``VGND``)
lvs         6 shorts                       4 shorts (one with ``VGND``)
electrical  ``u_rep1/_6674_``: 26.1 fF,    ``u_rep2/_6694_/Y``: 20.38 fF
            1.834 ns                       against 20.15
drc         passes                         passes
antenna     218 nets                       218 nets
=========== ============================== ==============================

The second round removed the long net's slew miss but left another pin
1% over its load limit and a short to ``VGND``, so it was not made the
default.

5 Own checks
============

The own checks after the lane's load repair gave the following results.
Where they differ from those after the top's last round on R3's first lane
folder, both are given.

* Flat timing meets setup and hold: setup +0.133 ns in ``func`` and
  +1.436 ns in ``shift`` at ss_100C_1v60, +3.411 ns at tt_025C_1v80 and
  +4.209 ns at ff_n40C_1v95, hold +0.325, +0.150 and +0.067 ns. It fails on
  the lane net of section 4.5 alone, 2 slew pins and 1 load pin in each
  lane at ss_100C_1v60 (8 and 4 in the flat top). On the first lane
  folder, after the top's last round, the check passed with no slew or load
  pin over its limit, and before that round it failed on 62 slew pins (46
  in the lanes) and 1 load pin at ss_100C_1v60, as in run R2.
* Port budgets fail as in run R2. At ss_100C_1v60 the scan ports miss
  their 5.333 ns in ``func`` in every lane (up to 1.856 ns over),
  ``rb_valid`` by 0.622 to 0.687 ns and ``fw_data[1]`` by 0.241 to
  0.314 ns. At ff_n40C_1v95 ``rb_data[12]`` and ``rb_data[13]`` miss the
  0 ns minimum by up to 0.266 ns, ``gl_wr_bank[0]`` by 0.042 ns and
  ``in_data[22]`` by 0.018 ns. The load repair moved these by 1 ps at
  most.
* Scan: 21 chains shift through the routed top (480 s), with 14,108 scan
  flops traced (2,136 in the top and 2,993 in each lane).
* Golden lookup: 6 cycles for all 16 lane and bank pairs.
* Replica separation: passes on the lane and in each of the four
  placements (gaps 21.76, 21.76 and 171.36 um, lanes 20.24 um apart).
* Four-state reset on the final netlists: fails on ``scan_out`` only, as
  in runs T8 and R2.
* Idle power passes at 11.18% (limit 15%) at tt_025C_1v80: 5.21 mW idle
  against 46.59 mW in the sustained window (36.95 mW in the lanes), every
  cell pin annotated from the Icarus replay, SRAM macros excluded (11.17%
  on the first lane folder; 11.03% in runs L8 and T8).

6 Antenna round
===============

The lane's finish stage runs no antenna round (``LANE_ANTENNA_ROUNDS=0``),
and runs R1 and R2 left 222 and 218 antenna nets. One round was tried on
the routed lane of this run, before its ECO, in a folder of its own and
beside the run's ECO::

   LANE_BUILD_DIR=/var/cache/upland-ant/cfg_lane LANE_ANTENNA_ROUNDS=1 \
     LANE_REPAIR_ITERATIONS=12 LANE_ROUTE_THREADS=6 \
     openroad -threads 6 -no_init -exit flow/cfg_lane/finish.tcl

with the routed database copied in as the stage's input. The round found
233 nets over the rule and put 734 diodes on them::

   [INFO ANT-0002] Found 233 net violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 734 diodes.

The detailed route that connects them began again from 10,662 markers,
against 108 before the round, and fell as given in the following table.

====== ========= =========
Pass   Markers   Minutes
====== ========= =========
0      10,662    5.2
1      4,425     2.6
2      4,010     2.5
3      2,903     10.4
4      2,210     6.5
5      1,996     5.7
6      1,815     7.0
7      1,751     7.4
8      1,719     11.0
====== ========= =========

The trial was stopped at the hand-in, after its ninth pass with 1,719 markers, so the
antenna count after the round was not read. After nine passes (58
minutes at 6 threads) the round still had 16 times the markers with which
the route had ended. A round at this cost does not fit a clean run on this
machine, and it was not made part of the flow. Where the new markers lie
was not read.

7 Other results
===============

Two readings were taken on the top of this run once its ECO had ended.
Both are sessions of OpenSTA on the top's final database with the kit's
extraction of one corner and the lane's views from its global route (the
lane was not yet routed); they are analyses, not steps of the run.

* ``make sram-slew`` gave 0.123 to 0.424 ns at ss_100C_1v60 (2 pins over
  350 ps, worst ``u_bank2/u_sram/addr0[0]``), 0.075 to 0.267 ns at
  tt_025C_1v80 and 0.056 to 0.185 ns at ff_n40C_1v95 over the 72 driven
  address pins.
* The path into each lane's ``rb_valid``, whose port budget run R2 missed
  by up to 0.684 ns at ss_100C_1v60, holds a ``dlygate4sd3_1`` that the
  top's hold repair put there (``hold5300`` to ``hold5303``), since the
  lane's view asks 1.605 ns of hold at that pin at that corner::

     7.316 v qnw_rb_valid (in)
     8.515 v hold5300/X (sky130_fd_sc_hd__dlygate4sd3_1)
     9.006 v input93/X (sky130_fd_sc_hd__buf_4)
     9.011 v u_lane_nw/rb_valid (cfg_lane)

  At ff_n40C_1v95 the cell adds 0.36 ns and leaves 0.40 ns of hold slack.
  Replacing the four cells in place, with the same wires, gave the
  following arrivals and slacks.

  ============================== ================== ===================
  Cell                           Arrival at ss (ns)  Hold at ff (ns)
  ============================== ================== ===================
  ``dlygate4sd3_1`` (as built)   14.32              +0.40
  ``dlygate4sd1_1``              13.60              +0.16
  ``clkdlybuf4s15_1``            13.47              +0.15
  ``buf_1``                      13.27              +0.10
  ============================== ================== ===================

  The arrivals are those of ``u_lane_nw`` with the clock tree propagated;
  those of ``u_lane_se`` differ by less than 0.02 ns. The change was not made in
  the flow.

After the last ECO round the same readings were taken with the routed
lane's views. ``make sram-slew`` gave the same figures as above. On the
``rb_valid`` path, the delay cell gives 1.008 ns at ss_100C_1v60 and
0.345 ns at ff_n40C_1v95, where the lane's view asks 1.910 ns and 0.654 ns
of hold at the pin, and hold there is met by +0.993 ns and +0.309 ns
(``u_lane_nw``; ``u_lane_se`` +1.063 and +0.337 ns).

8 Not done
==========

* The run was not made in one piece, and its second part ran with the top's
  last ECO round, which was added to the flow during the run. No clean run
  has gone through ``make signoff`` with that round from the start.
* The sign-off steps of the first part were not repeated before the last
  round: the first top sign-off read the second round's database.
* The lane's antenna round of section 6 was tried on the routed lane before
  its ECO, not after it, and at 6 threads, not at the flow's 8; it is not
  part of the flow.
* The shorter hold delay on ``rb_valid`` of section 7 was not made in the
  top's ECO.
* The lane net that the load repair's last router pass lengthened
  (section 4.5) was not repaired, and no run tried more router passes in
  the finish stage, although the last of the 13 took the markers from 92
  to 11.
* The lane's finish with the load repair ran in a copy of the lane's
  folder, not through ``make signoff`` in this build, and its stamps are
  those of the flow before commit 73751f1.
* ``make check-idle-activity`` ran on R3's first lane folder, not on the
  lane after the load repair (section 7).
