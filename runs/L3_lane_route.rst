.. ==========================================================================
.. L3_lane_route.rst : lane clock tree and routing attempt
.. ==========================================================================

==========================================
Run L3: lane clock tree and first routing
==========================================

Run L3 carried the placed lane of run L2 through the clock tree, global
route and detailed route with the stages of ``flow/cfg_lane_back.mk``. The
slacks are the flow's own estimates at ss_100C_1v60 and ff_n40C_1v95.

=========================== ========== ================ ==================
Figure                      Clock tree Global route     Detailed route
=========================== ========== ================ ==================
Cells                       18,432     18,532           -
Utilization                 56.81 %    57.64 %          -
Setup WNS slow (ns)         +0.004     -0.630           -
Setup TNS slow (ns)         0          -1.265           -
Hold WNS slow / fast (ns)   +0.226 /   +0.388 / +0.096  -
                            +0.102
Overflow                    -          1,189            -
Markers                     -          -                63,724 after 3 passes
=========================== ========== ================ ==================

The clock tree gives each replica one root buffer inside its fence (233
sinks each) and each common band one. The tree builder does not balance
separate roots, so 149 buffer and delay cells were added by script, which
brought the flops' arrivals from a spread of 1.09 ns to 0.485 ns (3.076,
3.188 and 3.561 ns minimum, mean and maximum).

Global route overflowed with every layer adjustment tried.

============================== ========== ==========
Adjustments met1 / 2 / 3 / 4   Usage      Overflow
============================== ========== ==========
0.50 / 0.35 / 0.20 / 0.15      98.1 %     15,533
0.25 / 0.20 / 0.15 / 0.15      83.9 %     5,340
0.10 / 0.10 / 0.05 / 0.05      73.0 %     1,189
============================== ========== ==========

The overflow is almost all horizontal and lies inside the fence of
``u_rep1``. Every voted bit of ``u_rep0`` and ``u_rep2`` crosses the whole of
the middle stripe, and ``u_rep1`` sends its own bits to both sides: about 540
long nets against about 616 met3 tracks across the fence. The RTL votes 180
bits per replica, of which 96 are the data registers of the pipeline (buffer
read word, decode word, output word), beyond the control state that the
plan names. Detailed route, started despite the overflow, kept about 64,000
markers after three passes of 20 minutes each and was stopped.

The worst setup path runs from ``fw_word[4]`` in the north band through the
CRC to ``gl_wr_data[12]`` in the south band. It crosses the full height of the
fences twice, where no repeater can be placed.

The next run should cut the nets across the middle stripe and keep the CRC in
one band. The candidates are voting the data registers only at the common
output voters, and an arrangement of the replicas in which each pair shares a
channel.

The separation check passes on the clock-tree database (5,645, 5,636 and
5,634 cells, gaps of 20.24, 20.24 and 254.38 um) and fails, as it must, on a
cell of ``u_rep1`` moved into the fence of ``u_rep0``. On the global-route
database it found a repair buffer of ``u_rep2`` that had joined ``u_rep0``'s
group. The group-joining step now renames such cells after their group, but
the stages have not been rerun with it.
