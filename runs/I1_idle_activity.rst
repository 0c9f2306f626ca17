.. ==========================================================================
.. I1_idle_activity.rst : gated clock activity, Verilator against Icarus
.. ==========================================================================

==================================================
Run I1: gated clock activity in the two simulators
==================================================

1 Check on run R3
=================

``make check-idle-activity`` runs the idle power check's Verilator netlist
bench at zero delay, records every input of ``upland_cfg``, replays it in
Icarus with 1 ps on every flop output, and counts the rising edges of all
387 clock gate outputs in an idle and a workload window. It was run on
copies of the final databases of run R3 (top ``52974808f656``, lane
``6244c0919ac6``, the lane after its load repair) at commit fb95df8, and
failed as the pending row says, with the same gates as on the first lane
folder::

   idle_activity: idle 387 gates compared, 71 toggling, rising edges Verilator 22499 Icarus 22499, 16 mismatches, 0 unknown in Icarus
   idle_activity: idle differs: gate u_cg_sram_rd0/u_cell GCLK Verilator 12 Icarus 16
   idle_activity: idle differs: gate u_cg_sram_rd1/u_cell GCLK Verilator 16 Icarus 12
   idle_activity: idle ports differ at 2626 of 8010 falling edges from time zero, first at 7840393 ps (core cycle 588) on str_ready, unknown in Icarus at 1971, most often scan_out (1971) (not judged)
   idle_activity: workload 387 gates compared, 315 toggling, rising edges Verilator 67872 Icarus 67683, 45 mismatches, 0 unknown in Icarus
   idle_activity: FAIL in 753 s

The 16 top gates of the idle window are the read and write gates of banks
0 and 1: the two SRAM gates of each (``u_cg_sram_rd0``, ``u_cg_sram_wr0``,
``u_cg_sram_rd1``, ``u_cg_sram_wr1``) and the twelve gates that synthesis
put on the bank logic's registers of the same two paths (``_13966_`` to
``_13977_``). Each pair trades 4 edges, so the totals are equal.

2 Cause
=======

The enable of ``u_cg_sram_rd0`` is ``u_xbar.g_bank[0].rd_req_valid``, an
``sdfrtp_1`` on the bank clock behind ``u_cg_bank``. Its D input is
``rd_pick``, which selects the lane request register (``gl_rd_req``) of the
lane whose slot faces bank 0. The gate's clock is the port tree of ``clk``
before ``u_cg_bank``. Around a golden lookup both simulators pulse the
gate from the edge after ``rd_req_valid`` rose, once per cycle of it::

   Verilator  rd_req_valid 1 at 48422422, 0 at 48475758; GCLK rises at 48435756 48449090 48462424 48475758
   Icarus     rd_req_valid 1 at 47569047, 0 at 47622383; GCLK rises at 47582380 47595714 47609048 47622382

The gate samples its enable alike in both. What differs is when the lanes
ask: in the idle window Verilator reads bank 0 at core cycles 3632, 3888
and 4144 and Icarus at 3568, 3824, 4080 and 4336, one frame (64 cycles)
apart, so one bank 0 lookup per lane falls inside the window in one
simulator and outside it in the other.

The two runs part much earlier, at the first edge of the opened lane
gates. The sequencer raises ``lane_clk_en`` at one edge and ``ctl_run`` at
the next, which is the first edge that reaches the lanes. The full dump of
both runs at that point gives (times in ps, Icarus flop outputs 1 ps late)::

   clk rises                  7793724   7807058   7820392   7833726
   lane_clk_en     Verilator  7793724            Icarus 7793725
   ctl_run         Verilator  7807058            Icarus 7807059
   u_lane_nw/clk   both       7807058 (first pulse)
   state0[15]      Verilator  7807058            Icarus 7820393
   in_room         Verilator  7820392            Icarus 7833727
   str_ready       Verilator  7833726            Icarus 7847061

In Verilator the replica state bit that takes ``ctl_run``
(``u_rep0/export_state[6]``, ``state0[15]``) changes on the edge that
launches ``ctl_run``, in all three replicas of all four lanes. The RTL run
of the same test and seed samples ``str_ready`` high first at 7853727 ps,
as Icarus does, and Verilator's netlist run one cycle earlier (7840393 ps).
From there on the recorded traffic is the bench's answer to Verilator's
outputs, and the Icarus replay takes it one cycle out of step, so the later
differences in both windows follow from that edge and not from the gates
that show them. The cause of run T7 is therefore the cause on run R3.

3 Directed case
===============

``tests/cases/gate_edge/gate_edge_tb.sv`` (``make check-gate-edge``) builds
the cones of ``u_cg_lane0``, ``u_cg_bank`` and ``u_cg_sram_rd0`` from the
kit's cell models, with the cell types and depths of the final top: the
three port buffers of ``clk``, the twelve-cell tree of the sequencer's
registers, ``lane_clk_en`` and ``ctl_run`` in ``sdfrtp_4`` cells, the gate
and its nine-cell tree to an ``sdfrtp_2`` lane register, and the bank gate
with its eight-cell tree to an ``sdfrtp_1`` read request register that
enables the SRAM read gate. The routed lane's own netlist is placed behind
the lane gate and read at ``state0[15]``. The lane's clock pin passes one
continuous assignment whose delay is 0 (1 ns in the bad input). Every input
changes at a falling edge. ``lane_clk_en`` is launched at edge 4,
``ctl_run`` at edge 5 and the read request for edges 8 to 11. A synchronous
circuit whose hold checks are met must pulse the lane gate first at edge 5,
take ``ctl_run`` into the lane at edge 6, and pulse the SRAM gate at edges
9 to 12.

The results are given in the following table (edge after which each
register is first seen high).

================================ ========= ========= ========== ==========
Simulator                        Lane gate lane_run  state0[15] SRAM gate
================================ ========= ========= ========== ==========
Icarus, 1 ps flop delay          5         6         6          9 to 12, 4
Verilator, zero delay            5         5         5          9 to 12, 4
Icarus, lane clock pin 1 ns late 5         5         5          9 to 12, 4
================================ ========= ========= ========== ==========

Icarus prints ``GATE_EDGE PASS`` and Verilator ``GATE_EDGE FAIL``. Both
gates sample their enables alike in the two simulators. Verilator's lane
registers take ``ctl_run`` on the edge that launches it, as in the whole
netlist, and give the same edges as the bad input, whose late lane clock
breaks hold::

   icarus    edge 5 at 60003 ps: lane_clk_en 1 ctl_run 1 lane_gclk 1 lane_run 0 lane_state_run 0 rd_req_valid 0 sram_rd_clk 0
   icarus    edge 6 at 73337 ps: lane_clk_en 1 ctl_run 1 lane_gclk 1 lane_run 1 lane_state_run 1 rd_req_valid 0 sram_rd_clk 0
   verilator edge 5 at 60003 ps: lane_clk_en 1 ctl_run 1 lane_gclk 1 lane_run 1 lane_state_run 1 rd_req_valid 0 sram_rd_clk 0
   icarus    edge 9 at 113339 ps: lane_clk_en 1 ctl_run 1 lane_gclk 1 lane_run 1 lane_state_run 1 rd_req_valid 1 sram_rd_clk 1

The zero-delay assignment adds no time, only a later step of the same time
slot, and Verilator runs the lane's clock edge after the flop outputs that
changed on it. Without that assignment (an earlier form of the bench, with
and without the routed lane) Verilator gave edge 6 as well, and so did
Icarus with no flop delay. The whole netlist has no such assignment, and
what gives the same order there was not found.

The silicon takes ``ctl_run`` one edge late. OpenSTA on the flat netlist
and SPEF of run R3's flat timing gives the path from ``ctl_run`` to
``u_lane_nw/u_rep0/export_state[6]`` a hold slack of +0.783 ns at
ff_n40C_1v95 (+2.691 ns at ss_100C_1v60): the lane register's clock
arrives at 2.103 ns and ``ctl_run`` at its D pin at 2.844 ns. The gating
checks of ``u_cg_lane0`` (from ``lane_clk_en``) and ``u_cg_sram_rd0``
(from ``rd_req_valid``) hold by +1.618 ns and +1.417 ns at ff_n40C_1v95.

Icarus is correct, and the power check keeps its activity from Icarus. The
comparison compares what it must, two simulations of the same traffic, and
its failure is Verilator's.

4 Changes
=========

* ``tests/cases/gate_edge/`` holds the directed case and its script, with
  the target ``make check-gate-edge``.
* The row ``idle_activity`` of ``signoff/pending`` gives the cause read on
  run R3. The check stays failing while Verilator's netlist run takes
  ``ctl_run`` on its launch edge, so the row stays.
* The comment of ``check-idle-activity`` names runs T7 and R3.

The results before and after are given in the following table.

============================ =============================== ===============================
Item                         Before                          After
============================ =============================== ===============================
check-idle-activity, R3      FAIL, 16 and 45 gates, cause    FAIL, 16 and 45 gates, cause
                             read on run T7 only             read on run R3 (section 2)
Directed case                none                            Icarus PASS, Verilator FAIL
                                                             (not judged), bad input FAIL
Power activity               Icarus                          Icarus
============================ =============================== ===============================

5 Not done
==========

* What in the whole netlist makes Verilator run the lanes' clock edge
  after the flop outputs was not found, and no Verilator setting was tried
  that might order it correctly.
* The check judges the gate edges only. Its port comparison is shown and
  not judged, so it could pass on two runs that had parted if their gate
  counts happened to match.
* ``make check-idle-power`` was not run again, since nothing that it reads
  changed.
* The hold paths of section 3 were read on the lane ``u_lane_nw`` alone,
  at ff_n40C_1v95 and ss_100C_1v60.

6 Flop order in Verilator
=========================

The kit's flip-flops are UDPs (``sky130_fd_sc_hd__udp_dff$P``, ``$PR`` and
``$PS``). Verilator 5.046 turns each into a process that writes its output
with a blocking assignment. In the C++ of the netlist bench of section 1,
every assignment to a UDP flop output lies in Verilator's ``act`` region
and none in ``nba``. The lane register ``u_rep0/export_state[6]`` is
evaluated there on ``@(edge u_lane_ne.clk__VforceRd)``, which is the lane
clock pin with its buffers and the gate folded into ``~m0 & clk``.
``_eval_act`` calls it in the same pass as ``ctl_run$_DFFE_PN0P_`` and
after it (names shortened)::

   if (((mux_out & clk__VforceRd) & ~bank_ticked$_DFF_PN0_.RESET)) u_rep0/export_state[6]$_DFF_PN0_.buf_Q = 1U;

The register therefore reads the ``ctl_run`` of the new cycle. The
following table counts those assignments when Verilator is given the
netlists with and without parts of the bench (C++ only, not built).

=============================================== ======== ======= =======
Sources given to Verilator                      act      nba     ico
=============================================== ======== ======= =======
Netlist bench as run (``idle_activity_tb``)     15,735   0       0
Same, without the lane clock force              15,735   0       0
Same, SRAM model without its read delays        15,735   0       0
``upland_cfg_tb`` and the netlists              14,829   0       0
Netlists alone, top ``upland_cfg``              5,103    27,274  3,951
=============================================== ======== ======= =======

The element that moves the flops into ``act`` is therefore in the
top-level testbench, and the likely one is its port interface
``tb_ports``. The ``tb_env`` class drives it through ``virtual tb_ports``,
and Verilator gives every member of it an ``act`` trigger (``virtual
interface member: tb_ports.rst_n`` and so on in the C++). The directed case
of section 3 drives its inputs from module code and keeps 4,331 of its
4,471 flop assignments in ``nba``, which is why it gave the right edge once
its zero-delay assignment was taken out. Driven from a class through a
virtual interface instead, it keeps none of 3,664 there (see section 7).

Verilator ignores a delay on a UDP instance. Built with
``-DUNIT_DELAY=#0.001``, its flop assignments carry no delay and the
directed case still failed, so the kit's unit delay cannot give Verilator
the 1 ps of the Icarus replay.

The fix is ``scripts/idle_activity/flop_models.v``. It holds three modules
with the names and pins of the kit's flop UDPs, which update their output
by a non-blocking assignment on the clock edge or the reset edge.
``idle_activity.sh`` and the directed case give it to Verilator ahead of
``primitives.v``, so Verilator discards the kit's three (a ``MODDUP``
warning each), and both scripts fail unless all three warnings are in the
build log. In the generated C++ a flop now computes a shadow value in
``act`` and writes its output in ``nba``, so every flop sampled on one edge
reads the values from before that edge. A 1 ps intra-assignment delay in
the same models also gave the right lane edges in the directed case. It was
not used, because it schedules a timed event for every flop on every clock
edge. Note that the models take a reset on its edge only, where the UDP
also resets at time zero from the level. The directed case therefore now
drives ``rst_n`` high at time zero and low 1 ps later, as the top-level
testbench already does.

The directed case now judges Verilator as well. Its results are given in
the following table (edge after which each register is first seen high).

======================================= ========= ======== ========== ========= =======
Run                                     Lane gate lane_run state0[15] SRAM gate Verdict
======================================= ========= ======== ========== ========= =======
Icarus, good input                      5         6        6          9 to 12   PASS
Verilator with the models, good input   5         6        6          9 to 12   PASS
Icarus, bad input                       5         5        5          9 to 12   FAIL
Verilator with the models, bad input    5         5        5          9 to 12   FAIL
Verilator with the kit's UDPs, good     5         5        5          9 to 12   FAIL
======================================= ========= ======== ========== ========= =======

The last row is shown and not judged. ``make check-gate-edge`` passes.

``make check-idle-activity`` was run again on the same copies of run R3's
final databases (top ``52974808f656``, lane ``6244c0919ac6``) with two
Verilator build threads (``IDLE_ACTIVITY_THREADS=2``), and passed::

   idle_activity: idle 387 gates compared, 71 toggling, rising edges Verilator 22512 Icarus 22512, 0 mismatches, 0 unknown in Icarus
   idle_activity: idle ports differ at 1 of 8010 falling edges from time zero, first at 39521977 ps (core cycle 2964) on ring_out_data, unknown in Icarus at 1972, most often scan_out (1972) (not judged)
   idle_activity: workload 387 gates compared, 318 toggling, rising edges Verilator 67880 Icarus 67880, 0 mismatches, 0 unknown in Icarus
   idle_activity: workload ports differ at 1 of 3563 falling edges from time zero, first at 24534561 ps (core cycle 1840) on ring_out_data, unknown in Icarus at 3563, most often scan_out (3563) (not judged)
   idle_activity: PASS in 872 s

The one port difference left in each window is a sampling artefact. Both
times ``ring_clk`` rises 1 ps before a falling edge of ``clk`` (39521976
and 24534560 ps). Icarus moves the ring output flops 1 ps later, in the
step in which the response is sampled, and Verilator moves them before it.

``make check-idle-activity-bad`` still fails the comparison, as it must,
on the gate that the Icarus replay alone holds open, and on no other::

   idle_activity: idle differs: gate u_cg_lane0/u_cell GCLK Verilator 954 Icarus 4603
   idle_activity_bad: PASS the comparison failed on u_cg_lane0/u_cell, held open in Icarus alone (rising edges Verilator 954, Icarus 4603)

The results before and after are given in the following table.

============================== ================================ ===========================
Item                           Before (section 1)               After
============================== ================================ ===========================
Idle window, gates             16 mismatches                    0 mismatches
Idle window, rising edges      22499 and 22499                  22512 and 22512
Idle window, ports             2626 of 8010, from cycle 588     1 of 8010 (not judged)
Workload window, gates         45 mismatches                    0 mismatches
Workload window, rising edges  67872 and 67683                  67880 and 67880
check-idle-activity            FAIL                             PASS
check-gate-edge, Verilator     FAIL (not judged)                PASS good, FAIL bad
============================== ================================ ===========================

7 Not done
==========

* The rule inside Verilator that places the logic behind a virtual
  interface member in ``act`` was not read in its source. The directed
  case with its inputs driven from a class through a virtual interface put
  all its flops in ``act``, but its flops then did not capture at all, with
  the kit's UDPs and with the models alike. That form was not understood
  and was not kept as a test.
* ``make check-idle-power`` was not run again. It simulates the RTL in
  Verilator and the netlists in Icarus only, and neither changed.
* The models were written for the three flop UDPs that the final netlists
  use. A netlist with another sequential UDP would keep the kit's model of
  that cell in Verilator.
