.. ==========================================================================
.. P1_netlist_proof.rst : upset masking proved on the lane netlist
.. ==========================================================================

==========================================
Run P1: replica upsets on the lane netlist
==========================================

1 What was proved
=================

The synthesized lane netlist (``build/cfg_lane/synth.v``, sha256
``f5cbd082...``, whose synthesis stamp matches the sources of commit
23993f0) was proved to keep its three replicas distinct. The synthesized netlist was chosen over the scan
netlist because synthesis is where registers and voters could be merged.
Scan insertion replaces each flop by a scan flop of the same kind, whose
input multiplexer ``scan_en`` holds on D in mode ``func``, and the scan
netlist was not proved.

The method is the one of "Automated formal verification of hardware
designs" (sections Solution and Certificate): the property is checked on
the netlist that synthesis wrote, inside a wrapper written for that
property, and a reduced model is used only where it is shown to behave
as the netlist does. That document's certificate tool was not used. The
reduction rests on equalities that the proof itself asserts (section 2).

The wrapper holds two copies of the netlist with the same inputs and the
same power-up state. In the faulted copy every one of the 540 replica
state registers (180 per replica) has a flip at its D pin, driven by a
free input. A replica is chosen once at random, and any set of its state
registers can be flipped in any cycle. The assertion ``upset_masked``
holds in every reachable cycle, and its parts are given in the following
table.

============================== ===============================================
Part                           Meaning
============================== ===============================================
``upset_stays_in_replica``     the other two replicas' state nets equal the
                               reference, in the cycle of the upset and after
``upset_repaired_next_cycle``  the upset replica differs only in the bits
                               flipped in the cycle before
``votes_unchanged``            each of the 612 state voters gives the
                               reference's vote
``next_state_unchanged``       the next value of each of the 2,431 compared
                               registers equals the reference's
``quadrant_outputs_masked``    ``fw_*`` and ``rb_*`` equal the reference
``other_outputs_masked``       every other output except ``sts_resync*``
                               equals the reference
``replicas_agree``             reference: the three state vectors are equal
``captured_inputs_agree``      reference: ``inj_mask_q`` is zero and
                               ``rb_valid_q`` is equal in the replicas
``pointers_consistent``        reference: write pointer, read pointer and
                               occupancy agree, both pointers below 22
``window_agrees``              reference: every buffer entry between the
                               read pointer and the occupancy is equal in
                               the three copies
============================== ===============================================

The last four parts are invariants of the unfaulted lane that make the
conjunction inductive. They are proved with the rest. The compared
registers are every register except the 540 state registers, the nine
``differ`` registers and the 13 ``sts_resync*`` registers, which report
the upset and are meant to differ. This is the behaviour that the
functional specification, section 2.1, gives: a bit upset in one replica
never reaches the next state of any replica, and the upset register takes
the voted value at the next clock edge.

2 Model
=======

``scripts/netlist_proof/prepare.py`` flattens the netlist with the kit
cells as black boxes, so no two cells are merged, and then takes every
cell's function from the Liberty view ``sky130_fd_sc_hd__ss_100C_1v60``.
The 72 ``sdlclkp`` clock gates have no function there. Each of the 2,230
flops behind them instead gets an enable (``GATE`` or ``SCE`` of its
gate) on the ungated clock, which is what the gate's latch gives when its
enable settles within the cycle. The script stops on a latch, on a clock
that reaches anything but a clock pin, or on a register group that it
cannot find by name.

A direct miter of the two full copies (59,938 cells after the flow's
cleanup) did not decide, because the solver had to find the equality of
thousands of register pairs through two separate copies of the logic. The
model is therefore cut at two kinds of points, and each cut is backed by
a part of the assertion:

* every state voter (a ``maj3`` cell whose three inputs come from the
  registers of one state bit) is read through one voter per bit, the
  reference's ``u_rep0`` voter, and ``votes_unchanged`` asserts that the
  voter that was cut gives the same value,
* the faulted copy reads the reference's compared registers, and
  ``next_state_unchanged`` asserts that its own next values are the same.

Because the assertion holds in every reachable state of the cut model,
an induction over the cycles shows that the cut model and the uncut
netlist pair take the same values on every net, so the result holds for
the netlist. After the cuts the two copies share most of their logic and
the model has 30,955 cells.

3 Engine and results
====================

The proof runs on SBY with smtbmc and z3, in mode prove at depth 3, which
gives a base case over steps 0 to 2 and a temporal induction over three
steps. The engines tried are listed in the following table, on one thread
each.

==================================== ====================== ===========
Model and engine                     Result                 Time
==================================== ====================== ===========
uncut, nine assertions, abc pdr      undecided, stopped     29 min
uncut, one assertion, abc pdr        undecided, stopped     8 min
uncut, one assertion, z3, depth 2    induction undecided,   18 min
                                     stopped
cut, one assertion, z3, depth 2      PASS, k-induction      2 min 24 s
cut, one assertion, z3, depth 3      PASS, k-induction      2 min 22 s
==================================== ====================== ===========

In both pdr runs ABC kept adding clauses without converging (953 after
one minute and 6,487 in frame 2 after seven, in the one-assertion run). A
run with Yices was started as a gauge on the uncut model and stopped
after about three minutes. The recorded run is the last one in the table,
from ``make check-netlist-proof``:

::

   engine_0.basecase: ##   0:00:24  Status: passed
   engine_0.induction: ##   0:02:03  Temporal induction successful.
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

The cover task (smtbmc z3, depth 14) shows that the assumptions leave
room for the case that matters. It reached ``upset_lands`` in step 2 and
``upset_during_frame_write`` (``fw_valid`` high while a flipped register
is visible) in step 7, in 130 s. The whole target takes about 5 minutes.

4 Bad input
===========

``make check-netlist-proof-bad`` runs ``merge_triple.py`` on the same
netlist. It removes the registers of state bit 37 (frame address bit 0)
in ``u_rep1`` and ``u_rep2`` and moves their loads to ``u_rep0``'s
register, as a synthesis that merged equal registers across the replicas
would. The same proof then fails in its base case.

::

   merge_triple: u_rep1.export_state[16]$_DFF_PN0_ and u_rep2.export_state[16]$_DFF_PN0_ removed, their loads moved to u_rep0.export_state[16]$_DFF_PN0_ (state bit 37)
   summary:   failed assertion netlist_proof_miter.upset_masked at miter.sv:241.9-245.48 step 2
   DONE (FAIL, rc=2)
   failed_parts: at the end of the trace: upset_stays_in_replica, upset_repaired_next_cycle, votes_unchanged

The flip of step 1 reaches all three replicas' bit 37 in step 2, and the
voters follow it. The proof took 70 s on the bad input.

5 Assumptions and what is not covered
=====================================

The proof rests on these assumptions:

* both copies start in the same power-up state with ``rst_n`` asserted in
  the first cycle, and ``rst_n`` is free afterwards,
* ``ctl_inj_mask`` is held at zero, since the free flips cover every
  state bit of a replica, which is more than the injection register
  reaches,
* ``in_valid`` is never high while the buffer holds 22 words, the
  stream's rule that the RTL assertion ``buffer_never_overfills`` states,
* the inputs change once per cycle, and every clock gate's enable settles
  before the falling edge.

The following were not checked:

* upsets of registers outside the state vector (buffer words, captured
  inputs, ``differ``) and of the common part,
* the resynchronization report (``sts_resync``, ``sts_resync_rep``,
  ``sts_resync_frame``), which is excluded from the comparison,
* the scan, placed and routed netlists, and shared clock, reset or input
  buffers, which the separation check on the routed lane covers,
* the netlist's equivalence with the RTL, which sign-off checks,
* merges of other bits than bit 37 as bad inputs.
