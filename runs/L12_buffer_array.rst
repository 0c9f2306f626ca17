.. ==========================================================================
.. L12_buffer_array.rst : the input buffer as an array along a fence edge
.. ==========================================================================

=============================================
Run L12: the input buffer as an array of rows
=============================================

1 Idea
======

Run L10 found the hot spot of ``u_rep1`` bound on met2 and met4 by the
state nets of all three replicas, which run vertically through the middle
stripe over the 60% of the width that the state logic takes (x 0 to
400 um), while each replica's input buffer takes the east 40%. Run L12
placed the 704 flops of each input buffer before global placement as a
fixed array, one row an entry and one column a bit, in the 22 rows along
one edge of each fence (north in ``u_rep0``, south in the others), so that
the state logic and its voter nets could spread over the full width of the
other 25 rows. The read and write paths were left to the placer. The flops
were released to legalization after global placement
(``LANE_BUFFER_ARRAY=1``, commit of this record).

2 Result
========

The placement came out as planned (picture below): bit columns with their
read mux beside them, and the state logic over the full width. Global
placement's wire was about the same, but the first global route needed a
quarter more wire and overflowed on every layer. Its repair did not end
within 15 minutes and was stopped, so no global-route database, hot-spot
report or detailed route was made. The congestion picture was computed
again from the tree's database.

====================== ===================== ===================================
Figure                 Delivered lane (R3)   L12
====================== ===================== ===================================
Wire, first route      1.464 m               1.833 m
Usage met1 / met2 /    73.8 / 71.7 /         90.5 / 86.1 /
met3 / met4            70.6 / 55.7%          89.3 / 67.5%
Overflow               0                     8,944
Setup at the first     -0.444 ns             -3.659 ns
route, ss_100C_1v60
====================== ===================== ===================================

The array takes the buffer's read mux from a compact block of 22 x 32
flops to 32 columns spread over the full width, and every control net of
the state logic now spans the full width, so the wire grew everywhere and
most of all over the middle of the lane, where the congestion picture
shows a band over all three stripes. The idea was dropped.
``LANE_BUFFER_ARRAY`` stays in the flow, off by default.

.. image:: img/L12_placed.png
.. image:: img/L12_congestion.png

3 Found on the way
==================

* Before this run the placement stage's repair had built the ``scan_en``
  branch of each replica as a chain of ``buf_16`` cells (7 deep in run R3,
  21 deep here), and the flow mode timed it at the functional period with
  a 5.333 ns input delay. The clock-tree stage's setup repair then stopped
  with ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
  scan_en``, as run L9's global-route repair had. Setup repair is now kept
  off ``scan_en`` and ``test_mode`` in flow mode by rule (a setup false
  path in that mode only, which sign-off does not read), and the port
  branch buffers are kept as their port nets are.
