.. ==========================================================================
.. T3_top_channels.rst : wider channels and spine, first routed top
.. ==========================================================================

=========================================
Run T3: wider channels and a routed top
=========================================

Run T2 overflowed because the channels of about 40 um between the lane rows
and the bank rows could not carry the stream and crossbar nets to the spine,
so the router went over the macros. Run T3 counted the horizontal demand of
each channel against met3 and the usable met1 and met5 tracks (2.72 tracks
per um) and sized the channels, the spine and the side channels to about
half of their tracks. It still used the estimated lane views of run T2, with
the lane's first outline of 693.68 x 462.40 um.

The sizes before and after are given in the following table.

================== ===================== ===================== ==========================================
Size               Run T2 (um)           Run T3 (um)           Demand after the change
================== ===================== ===================== ==========================================
Channels N, S      40.16, 37.04          120.36, 122.76        157 nets on 327 and 333 tracks (48%)
Spine              199.64                320.16                309 netlist nets on 948 tracks (33%)
Side channels      30.36                 50.14                 45 port-0 nets of a bank on 147 tracks
Edge bands         6 rows                10 rows               overflow among the quadrant port buffers
Die                1626.10 x 2010.08     1786.18 x 2197.76
================== ===================== ===================== ==========================================

The spine count from the netlist understates what crosses it once the
design is placed, which is about 520 nets at the middle of a bank row.

The top's core flops were stitched into four chains on ``clk`` (503, 502,
503 and 502 flops) and one on ``ring_clk`` (126), by location and grouped by
clock net. No chain ends on a synchronizer's first stage.

Global route then had no overflow, and detailed route reached no marker in
11 passes (13,752 after the first) in 37.5 minutes at 6 threads. The finish
stage repaired 128 antenna violations in two rounds. A sign-off run over
timing and layout found setup -0.310 ns on ``str_valid`` into
``u_lane_ne/in_valid`` and 1.522 ns of slew on ``u_bank2/u_sram/din0[21]``.
Two ECO rounds on sign-off's parasitics upsized 31 port-0 drivers and
repaired the stream path, which left setup +0.031 ns at the slow corner
and hold +0.062 ns at the fast one. Sign-off then failed only on clock-pin
slew at the typical corner (55 of 2,136 pins over 150 ps, worst 176.9 ps in
``u_log.fifo_mem``) and could not run the checks that need the lane's GDS.

Run T3 rests on a lane outline that run L5 replaced, so its database is not
the delivered top. Run T4 repeats its floorplan settings on the lane views
of run L5.
