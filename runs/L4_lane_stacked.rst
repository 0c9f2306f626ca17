.. ==========================================================================
.. L4_lane_stacked.rst : stacked replica stripes and the lane's routing room
.. ==========================================================================

==================================================
Run L4: stacked replica stripes at 50% utilization
==================================================

Run L3 showed that side-by-side replica stripes put about 540 voter nets on
met3 across the middle stripe. Run L4 stacks the three stripes from north to
south, so that these nets run on met2 and met4, and adds a common column at
the inner end that joins the two common bands. The netlist, the outline
(693.68 x 462.40 um at 50.01%) and the pins are those of run L3.

Global route then had no overflow at the layer adjustments of run L3, and
its overflow with higher adjustments was spread over the die rather than
packed into one fence. The figures are given in the following table.

==================================== =========== ==========
Adjustments met1 / 2 / 3 / 4         Usage       Overflow
==================================== =========== ==========
0.10 / 0.10 / 0.05 / 0.05 (run L3)   73.0 %      1,189
0.10 / 0.10 / 0.05 / 0.05            69.5 %      0
0.20 / 0.15 / 0.10 / 0.10            76.5 %      523
0.30 / 0.20 / 0.15 / 0.15            84.4 %      3,490
0.40 / 0.15 / 0.05 / 0.00            79.2 %      1,518
==================================== =========== ==========

Detailed route on the first of these did not converge. After the first pass
it had 62,526 markers, more than half of them met1 shorts, and the second
pass was at 63,727 halfway through, when the run was stopped::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0   5281      0   2922      0   1266      0      3
    Short                0      6  32740     83  13146      1   3248      6    615

The global route had used 75% of met1's tracks, which pin access and the
rails leave only partly usable. Moving demand off met1 overflowed the other
layers (last row of the table), so the lane at 50% has more wiring than
met1 to met4 can carry. The half-perimeter wire of the placed lane splits
as follows: replica logic 45%, voted state between replicas 20% (540 nets,
313 um on average), other common nets 12%, data words to the output voters
9%, buffer words 8% and repair buffers 6%.

Placement trials in build folders of their own then took the same netlist
to the clock tree at lower utilization and were judged by global route with
0.2 on every layer, the platform's own adjustment. Routability-driven
placement helped at 40% and not at 50%.

=================== ==================== =========== ==========
Utilization         Die (um)             Usage       Overflow
=================== ==================== =========== ==========
50%, routability    693.68 x 462.40      82.5 %      2,538
44%                 742.44 x 495.04      76.3 %      868
40%                 775.56 x 516.80      72.7 %      494
40%, routability    775.56 x 516.80      70.1 %      307
35%                 832.60 x 554.88      58.0 %      0
=================== ==================== =========== ==========

The requirements ask for 50% starting utilization, and the floorplan check
holds the flow's default to it. Run L5 builds the routed lane at 35%, which
leaves that requirement unmet for the delivered lane. Cutting the voted
bits to the control state would remove about a tenth of the wire, which
would not be enough at 50% on its own.
