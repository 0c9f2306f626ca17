.. ==========================================================================
.. L2_lane_depth.rst : buffer depth from the first synthesis, lane placement
.. ==========================================================================

=====================================
Runs D1, L1 and L2: lane at DEPTH 22
=====================================

The requirements plan a lane of about 17,000 cells and accept an input buffer
depth of 8 to 24 words after trial synthesis. Run D1 synthesized the lane RTL
with ``flow/common/synth.tcl`` at each depth (``SYNTH_PARAMETERS=DEPTH=N``,
trial only). Each word adds about 290 cells across the three replicas.

======= ============ ============ ==============
DEPTH   Cells        Flip-flops   Area (um2)
======= ============ ============ ==============
16      15,254       2,411        117,556
20      16,618       2,801        131,009
21      16,811       2,897        132,510
22      17,088       2,993        135,442
23      17,490       3,089        137,892
24      17,784       3,185        141,762
======= ============ ============ ==============

``DEPTH`` 22 comes nearest 17,000 cells and became the RTL default. Nothing
was padded or cut.

Run L1 placed the lane at ``DEPTH`` 16 and run L2 at ``DEPTH`` 22, both with
scan flops and clock gates, ideal clocks, 5% OCV and 400 ps of setup
uncertainty.

======================== =============== ===============
Figure                   L1              L2
======================== =============== ===============
Cells at synthesis       15,254          17,088
Die (um)                 644.92 x 429.76 693.68 x 462.40
Utilization at floorplan 50.02 %         50.01 %
Utilization placed       52.30 %         52.02 %
Setup WNS / TNS (ns)     +0.643 / 0      +0.520 / 0
Hold WNS (ns)            +0.010          +0.130
======================== =============== ===============

The worst paths of L2 run from ``in_valid`` into the replicas' buffer write
pointers (10 to 12 levels, +0.520 to +0.606 ns). The input has an 8.5 ns
budget, so only 4.4 ns remain inside the lane for a net that fans out to the
three replicas' buffer enables.

In L2 the floorplan check, the setup check of every mode and the replica
check pass, and ``signoff run signoff/cfg_lane.toml --early`` on the placed
database gives SIGNOFF PARTIAL with no failing item. Not checked at this
stage: hold with a built clock tree, the shift mode's hold, routing.
