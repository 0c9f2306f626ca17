.. ==========================================================================
.. L18_pin_layer_reserves.rst : larger reserves on the pin layers
.. ==========================================================================

=============================================
Run L18: larger reserves on the pin layers
=============================================

1 Question
==========

The markers that the lane's detailed route leaves are met1 shorts in
``u_rep1`` (run R3), and met1 carries the cells' pin access besides the
rails. A global route that keeps more of met1 and met2 free pushes the
signal wiring up to met3 and met4, which can shorten the detailed route of
a block that has room on those layers. Run L18 asked whether the lane has
that room. The global-route stage of commit d8f695e was run twice on the
clock-tree database of run L17b (the current flow's lane), with 7 threads,
and compared with run L17b's own first route.

2 Results
=========

The first global route of each trial is given in the following table
(usage of each layer's resource after its adjustment).

================================ ============ ============ ============
Figure                           L17b         L18a         L18b
================================ ============ ============ ============
Adjustments met1 / 2 / 3 / 4     0.20 / 0.20  0.40 / 0.20  0.45 / 0.30
                                 / 0.10 /     / 0.10 /     / 0.10 /
                                 0.05         0.05         0.00
met1 usage                       69.6%        79.5%        85.2%
met2 usage                       68.1%        77.1%        86.2%
met3 usage                       68.3%        74.6%        81.8%
met4 usage                       53.6%        57.4%        68.8%
Overflow                         0            150          736
Wire length                      1.455 m      1.522 m      1.659 m
Vias                             148,975      163,925      181,909
================================ ============ ============ ============

Taking met1's demand from 45,630 to 38,646 tracks raised met2's from
50,972 to 57,685 and the total wire by 4.6%, and the route overflowed on
every layer, most on met3 (101 of 150). The second trial, which also
freed met2 and gave met4 in full, moved 10,600 tracks of vertical demand to
met4 but overflowed by 736 and grew the wire by 14%. Both stages were
stopped in their repair, and no detailed route was run, since a route
that starts with overflow ends with more markers (run L14).

3 Conclusion
============

Within the outline, the lane at 50% has no room to keep met1 and met2
freer than the current reserves do, as run L4 found on the earlier
arrangement. The reserves of the flow stay at 0.20, 0.20, 0.10 and 0.05.
