.. ==========================================================================
.. L9_lane_middle.rst : a taller middle replica, judged at global route
.. ==========================================================================

===============================================
Run L9: a taller middle replica at global route
===============================================

1 Idea
======

The markers that the lane's detailed route leaves lie in the west part of
``u_rep1``, the middle stripe of the stacked arrangement, which the voter
nets between ``u_rep0`` and ``u_rep2`` cross. Run L9 gives the middle
stripe rows of the outer two, so that its cells sit at a lower density
under the same crossing traffic. The netlist, grid, pins and die are those
of the delivered lane. The stacked case of ``flow/cfg_lane/floorplan.tcl``
was run from a copy with this change, and the rest of the flow as
committed (``make lane-global-route`` in a build folder of its own, at 4
threads):

::

   foreach replica $replicas share [list -$middle_rows [expr {2 * $middle_rows}] -$middle_rows] {
       set y0 [expr {$y1 - $stripe_h - $share * $kit_row_height}]

2 Results
=========

With 4 rows (10.88 um) taken from each outer stripe, global placement
stopped with GPL-0301: the outer fences need 104.6% of their area, against
91.1% in the delivered lane. With 2 rows from each, the fences were the
following, and the first global route gave the figures in the table
against the delivered floorplan.

=============================== ========================== ==========================
Figure                          Delivered (L7 to R1)       L9, 2 rows
=============================== ========================== ==========================
``u_rep1`` fence height         127.84 um                  138.72 um
Outer fence height              127.84 um                  122.40 um
Fence density, outer / middle   55.9% / 55.9%              58.4% / 51.5%
Placer's fence use, outer       91.1%                      97.4%
Usage met1 / met2 / met3 / met4 73.8 / 71.7 / 70.6 / 55.7% 74.4 / 72.8 / 71.9 / 57.7%
Usage, all layers               69.62%                     70.76%
Wire length                     1.464 m                    1.484 m
Overflow                        0                          0
=============================== ========================== ==========================

The taller middle stripe made the wire 1.4% longer and raised the demand
on every layer, since the outer replicas' voter nets cross a taller
stripe and their cells sit denser. The repair after the first global
route then stopped with ODB-0373 (a repair buffer on the ``scan_en`` net,
which the lane keeps untouched), so no database, congestion picture or
detailed route was made. The idea was dropped.

3 Not done
==========

* The congestion map of ``u_rep1`` was not compared, since the stage
  stopped before its picture.
* The ODB-0373 stop shows that the global-route repair can reach the
  ``scan_en`` net on another placement. The delivered lane does not reach
  it.
