.. ==========================================================================
.. T2_top_route.rst : top clock tree and routing attempt
.. ==========================================================================

======================================
Run T2: top clock tree and first route
======================================

Run T2 carried the placed top of run T1 through the clock tree, global route
and detailed route with the stages of ``flow/upland_cfg_back.mk``. It still
rests on the estimated lane views (2.81 ns of insertion at the slow corner)
and the SRAM's typical-only Liberty, so every figure is an estimate.

The clock tree drives each clock port through a buffer beside its pin, hangs
the 13 root gates on the clock root and every other sink behind one register
root. Delay cells then bring the top's flops and the SRAM clock pins to the
lanes' flops.

=============================== ===================== =====================
Figure                          First tree            Final tree
=============================== ===================== =====================
Top flop arrival (slow)         3.53 to 6.63 ns       5.93 / 6.16 / 6.73 ns
Lane clock pins, lane flops     2.48 ns, about 5.3 ns 3.22 to 3.27 ns,
                                                      about 6.06 ns
SRAM clock pins                 5.20 to 5.49 ns       5.96 to 6.15 ns
Clock slew violations           5                     0
=============================== ===================== =====================

=========================== ================ ================= ================
Figure                      Clock tree       Global route      Detailed route
=========================== ================ ================= ================
Setup WNS slow / fast (ns)  +0.063 / +4.670  +0.072 / +4.600   -
Hold WNS slow / fast (ns)   +0.216 / +0.096  +0.224 / +0.015   -
Overflow                    -                4,698             -
Antenna violations          -                553, not repaired -
Markers                     -                -                 6,350 after 6
                                                               passes
=========================== ================ ================= ================

Of the 4,376 congested gcells, 4,198 have no capacity and lie over the lanes
(2,090) and the banks (2,055). The nets are mostly ``gl_rd_frame``,
``gl_wr_data``, ``gl_rd_bank``, ``gl_rd_req`` and some ``str_data`` bits. The
spine itself carries its nets, but the channels of about 40 um between the
lanes and the banks cannot carry the horizontal crossbar and stream traffic to
the spine, so the router takes it over the macros. Detailed route fell from
36,003 markers to 6,350 in six passes of 6.5 to 11 minutes and was stopped.

The tree is about 6.1 ns deep, so the 5% derate acts on a long path, and
the root gates' enables, launched at about 6 ns, reach gates clocked at about
2 ns. ``ring_clk`` has about 1.1 ns of skew.

The next run needs wider channels between the lane rows and the bank rows,
or the lanes' bank and stream pins moved to where the spine meets them, and
the tree rebalanced on the lane's final views.
