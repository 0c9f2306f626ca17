.. ==========================================================================
.. L5_lane_routed.rst : the lane at 35% utilization through routing
.. ==========================================================================

==========================================
Run L5: the lane at 35% through routing
==========================================

Run L4 showed that the stacked lane at 50% has more wire than met1 to met4
can carry. Run L5 builds the same netlist at 35% starting utilization
(``make LANE_UTILIZATION=0.35 ...``), which is the lowest of the trials of
run L4 with no global-route overflow at the platform's adjustment of 0.2 on
every layer. The outline becomes 832.60 x 554.88 um, with the same pins and
the same stacked stripes. The flow's default and the floorplan check stay at
the required 50%, so the check fails on this lane (35.00%), and the miss is
listed in ``signoff/pending``.

The stripes and bands at 35% are given in the following table.

============================= ====================
Figure                        Run L5
============================= ====================
Core                          809.60 x 544.00 um
Fence of each replica         789.36 x 157.76 um
Channels                      21.76 um high
Column                        20.24 um wide
Bands north, south            16.32 um, 10.88 um
Density, replicas and common  37.9 to 38.1 %
============================= ====================

Global route first repaired once on its own routes and then rerouted, which
left -1.740 ns. The repair moved new buffers when they were legalized, so the
stage now repairs, reroutes and repairs again, as given in the following
table (slow corner, global-route parasitics).

=============================== ============ ============ ============
Figure                          Clock tree   First repair Second
=============================== ============ ============ ============
Setup WNS (ns)                  -0.331       -0.431       -0.286
Setup TNS (ns)                  -0.886       -6.568       -0.852
Hold WNS slow, fast (ns)        +0.103,      +0.172,      +0.172,
                                +0.096       +0.105       +0.105
Overflow                        -            0            0
Usage                           -            58.1 %       58.1 %
=============================== ============ ============ ============

The worst paths run from ``in_valid`` into each replica's buffer state and
its clock gates, and from ``gl_rd_bank`` into the request registers. The
port's own net reaches the branch buffer of every replica, and the farthest
is three stripes from the pin.

Detailed route fell as given in the following table. The first pass took
13 minutes at 6 threads, and the later passes slowed to 11 minutes each as
the markers gathered in a few places, where one worker runs at a time.

================ ================ ============================
Pass             Markers          Mostly
================ ================ ============================
0                30,364           met1 shorts (17,367)
1, 2             22,990, 21,650
3 to 6           9,181 to 2,685
7 to 10          1,925 to 314
11, 12           254, 204         met1 shorts and spacing
================ ================ ============================

That full detailed route was then stopped in its 19th pass, at 302 markers
(120 at best, after passes 14 to 17). A second detailed route of the same
global route, limited to six passes (``LANE_ROUTE_ITERATIONS=5``), ended at
2,685 markers in 52 minutes, and the delivered lane is built from it with no
ECO (``LANE_ECO=0``) and no antenna repair (``LANE_ANTENNA_ROUNDS=0``). Its
finish stage counts 314 antenna violations.

Sign-off of this lane (``signoff run signoff/cfg_lane.toml``) passed lock,
size, design, structure, equiv, placement, crossings, parasitics, corners,
grid, coverage, bench, rtl, exceptions, constrained, sdc, power, ir (0.01%
worst drop) and gatesim. It ended in SIGNOFF FAIL with 20 groups passed. It
failed electrical (2,214 slew pins at the slow corner), lvs (177 shorts),
drc (the router markers), clocks (port skew 0.799 ns, clock-pin slew
268.6 ps at typical) and record (the run was made without ``--record``).
Slack (setup -0.486 ns on a voter path between stripes, hold met), routing
(the router markers) and antenna (314 nets) failed under rows that the
pending list already held. The summary lines are in ``L5_T4_signoff.txt``.

The project's own checks on the routed lane gave the following results.

=============================== =============================================
Check                           Result
=============================== =============================================
Flat timing, ss_100C_1v60       setup -0.487 ns (36 endpoints), hold +0.124 ns
Flat timing, ff_n40C_1v95       setup +2.893 ns, hold +0.072 ns
Floorplan check                 fails on utilization (35.00%, target 50%)
Separation script               fails on ``u_rep2/load_slew2680``, a buffer
                                that placement repair added on a net of
                                ``u_rep1`` and named after its loads; gaps
                                21.76, 21.76 and 201.28 um
=============================== =============================================

The separation script names the cell rightly. The placement stage adopts
repair buffers into their driver's group but, unlike the later stages, does
not rename them, so the name no longer gives the replica.
