.. ==========================================================================
.. B3_port_budgets.rst : lane port budgets against run R3's databases
.. ==========================================================================

=========================================
Run B3: lane port budgets on run R3's top
=========================================

1 Run
=====

``make check-port-budgets`` was run on the final top, the final lane and
the lane's final views of run R3, read in place, once with the constraints
and check of release 1.0 and once with those of this record. The paths
behind each miss were read in OpenSTA sessions on the same databases, with
the extraction that the check writes. No stage of either level was built
again, so the figures after the change are those of run R3's layout judged
by the new budgets.

2 Causes
========

The top times its ports from its own mean clock arrival, and its clock tree
stage balances its flops to the insertion that the lane's early view
states. That view gave 2.064 ns at ss_100C_1v60, and the routed lane has
2.445 ns. The lanes' mean therefore lies 0.61 ns after the top's at the
slow corner and 0.22 ns at the fast one, as the check reads it::

   port_budgets: u_lane_nw func ss_100C_1v60 max, reference 5.874 ns = clk pin 3.389 ns + lane insertion 2.485 ns at 0.517 ns slew

against a mean of 5.260 ns for the top's own flops. The early view
underestimates the clock wires: the lane's ``clk`` net carries 0.218 pF in
the placement estimate and 0.337 pF once routed, and the root buffer of
``u_rep0`` takes 0.251 ns against 0.482 ns.

The misses follow from that offset and from how each port is timed:

* ``rb_valid`` and ``rb_data`` come from the top's quadrant ports through a
  single port buffer, 0.88 ns ahead of the lane's mean at the slow corner
  and 0.27 ns at the fast one. The lane's ``rb_valid_q`` is clocked 2.4 ns
  behind the lane's ``clk`` pin and ``rb_valid`` reaches it through one
  ``buf_4``, so the lane asks 1.6 to 1.9 ns of hold at the pin. The top's
  hold repair met that on the early view with a ``dlygate4sd3_1`` of 1.0 to
  1.2 ns at slow, and the input then arrived up to 0.687 ns after its
  8.0 ns budget.
* ``fw_data[1]`` reaches its port through a ``buf_4`` at the end of
  0.142 pF of wire (0.456 ns at slow), and the port's 7.3 ns counts from
  the top's earlier mean. The top path itself has +2.26 ns of slack and
  the lane's output +2.68 ns, so the split of 8.0 ns was wrong, not the
  path.
* The scan ports were compared in ``func``, where they carry no data. In
  ``shift`` the top gives its scan ports 20 ns outside, so the lane's
  budget of 20 ns left the top nothing for its 1.1 to 1.9 ns of buffers.
  Note that the kit's scan flops time ``SCD`` whatever ``SCE`` holds, so
  the lane's timer times ``scan_in`` in ``func`` too.

3 Fix
=====

The following changes were made. The lane's constraints change only when
the lane is built again.

========================= ===================================================
Item                      Change
========================= ===================================================
Lane constraints          quadrant inputs hold from 0.7 ns and every other
                          clocked input from 0.2 ns ahead of the lane's
                          mean; quadrant outputs take 9.0 ns; ``scan_in``
                          and ``scan_out`` take 25 ns in ``shift``
Budget check              each port in its mode (``shift`` for the chain
                          ends, ``func`` for the rest), hold judged at both
                          corners, a second bad input for ``shift``
Top hold repair           lane input pins left out of ``repair_timing
                          -hold`` in the clock tree stage and every ECO
                          round
Lane early views          clock wire RC scaled by 1.9, 1.7 and 1.5 at the
                          slow, typical and fast corners
========================= ===================================================

Written from run R3's global-route database, the early views with the
scaled clock wires give the figures in the following table (rising edge).

======================== ========== ============== ==============
Figure                   Routed     Early, before  Early, after
======================== ========== ============== ==============
Insertion, slow          2.445 ns   2.064 ns       2.441 ns
Insertion, typical       1.373 ns   1.177 ns       1.357 ns
Insertion, fast          0.904 ns   0.811 ns       0.906 ns
Hold at rb_valid, slow   1.910 ns   1.605 ns       1.955 ns
Hold at rb_valid, fast   0.736 ns   0.648 ns       0.732 ns
======================== ========== ============== ==============

4 Results
=========

The check gave the following results on run R3's databases.

================================== ============================ ============================
Port or group                      Before                       After
================================== ============================ ============================
scan ports                         1.856 ns over 5.333 (func)   3.144 ns to spare of 25 ns
                                                                (shift)
``fw_data[1]``                     0.314 ns over 8.0            0.686 ns to spare of 9.0
``rb_valid``, slow                 0.687 ns over 8.0            0.687 ns over 8.0
``rb_data``, fast minimum          0.266 ns early for 0         0.434 ns to spare of -0.7
``gl_wr_bank[0]``, fast minimum    0.042 ns early for 0         0.158 ns to spare of -0.2
``in_data[22]``, fast minimum      0.018 ns early for 0         0.182 ns to spare of -0.2
``rb_data``, slow minimum          not judged                   0.177 ns early for -0.7
``in_data[22]``, slow minimum      not judged                   0.012 ns early for -0.2
Failures                           22                           9
================================== ============================ ============================

``check-port-budgets-bad`` fails, as it must, on stream inputs of 0.5 ns
in ``func`` and on chain ends of 20 ns in ``shift``, in all four lanes.

5 Not judged
============

* The remaining misses rest on run R3's top, which holds the delay cells
  and was balanced to the early view's insertion. Whether a top built on
  the new early views meets them was not run. Run R3's record gives
  13.27 ns at slow for ``rb_valid`` with a ``buf_1`` in place of the delay
  cell, about 7.6 ns against its budget.
* Run R3's lane does not meet the new minimum budgets: in an OpenSTA
  session on its final database, 79 inputs miss hold at ff_n40C_1v95
  (``rb_valid`` by 0.557 ns, ``rb_data`` by up to 0.433 ns, all of
  ``in_data``) and one at ss_100C_1v60. The lane's sign-off and its flat
  timing will fail on them until it is built again. Whether its hold
  repair puts every new cell behind a replica's own branch buffer was not
  seen.
* The clock wire factors were fitted and checked on run R3 alone, and the
  typical one on its views only.
* The lane's sign-off configuration still states the quadrant outputs at
  8.0 ns and every minimum at 0 ns, so the budget Liberty of the hand-off
  does not carry the new figures.

Later change
============

Run L15 set the minimum of the stream, bank and sequencer inputs back to
0 ns, since the delay cells that -0.2 ns took inside the replicas made the
lane's first detailed-route pass leave 51,904 markers against 32,882. Run
L17 did the same for the quadrant inputs (32,150 markers against 27,694),
and the top's hold repair covers the quadrant inputs again, on the early
views of this record. The check was not run again with those changes.
