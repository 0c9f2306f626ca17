.. ==========================================================================
.. T1_top_placed.rst : first placement of the top on estimated lane views
.. ==========================================================================

==============================
Run T1: top placed
==============================

Run T1 is ``make top-place`` on the committed RTL, with the lanes as hardened
blocks whose LEF and timing views were written from the placed lane of run
L2. The lane has no clock tree yet, so its timing views come from a
throw-away tree built in the same session (2.2 to 2.8 ns of insertion). The
SRAMs have a typical Liberty only, which is used at every corner with a 10%
derate. Figures through the lanes and the SRAMs are therefore estimates.

=================================== ========================
Figure                              Run T1
=================================== ========================
Cells at synthesis (top only)       9,234
Flip-flops / clock gates            2,136 / 99
Die                                 1626.10 x 2010.08 um
Spine width / hub height            199.64 / 142.36 um
Gap between the lanes of a row      20.24 um (at most 30)
Spine nets / free tracks            285 / 585 (48.7 %)
Placed cells (of which taps)        22,727 (10,723)
Setup WNS / TNS                     +0.644 / 0 ns
Slew, capacitance, fanout           no violation
=================================== ========================

The worst path runs from ``str_valid`` through the AND with ``str_ready`` to
each lane's ``in_valid`` (+0.64 to +1.23 ns). The quadrant outputs follow at
about +2.9 ns.

The power grid first failed to join the rows between the die edge and each
lane row (PDN-0179), and left a met5 strap short of the die edge. The edge
bands grew from 4 to 6 rows and the met5 pitch went from 27.2 to 13.6 um.
Every met5 strap is fed at its west and east ends (590 points).

``check_floorplan_top`` passes its 67 checks, and failed as it must on the
same netlist with bank 0 in orientation N. ``signoff run
signoff/upland_cfg.toml --early`` gives SIGNOFF PARTIAL with no failing item
on both the netlist and the placed database.

Not checked in this run: hold (no clock tree), IR drop, routing and the
spine's track use after global route. The read-back input ``rb_valid``
arrives at the lane pin at 7.93 ns against the lane's planned 8.0 ns budget.
