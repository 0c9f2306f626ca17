.. ==========================================================================
.. L11_margins.rst : global-route repair margins against the extraction
.. ==========================================================================

==============================================
Run L11: repair margins against the extraction
==============================================

1 Method
========

The lane's global-route stage runs ``repair_design`` on the global-route
estimate with margins of 25% on slew and 20% on load, and the ECO later
repairs on the kit's extraction of the routed lane. Run L11 compares the
two net by net on the databases of run R3, at ss_100C_1v60 with the
stage's corner set-up. Nothing was placed or routed in detail. The report
generator was added:

::

   make lane-margin-correlation LANE_BUILD=... \
       LANE_MARGIN_TRIALS="0/0 10/10 15/15 20/20 25/20 25/25 30/30 35/35"

The estimate side reads ``global_route.odb`` and routes it globally again,
with the stage's layers, adjustments and blockages, because the estimate
cannot be made from the saved guides (GRT-0008). The extraction side reads
``route.odb`` with the kit's max rules through ``kit_extract``. Its SPEF
equals ``eco_round1_parasitics/before/slow.spef`` of run R3's lane folder,
written by the first ECO round, in every line but the date, and the
figures below were made from both with the same result. Two runs of the
estimate at 2 threads gave the same file. For every signal net the
driver's load is taken against its ``max_capacitance``, and the slew at
every pin against that pin's limit, as the timer checks them. Both sides
hold the same 16,290 nets, with the same drivers. 298 nets that drive no
load are left out of both.

2 Estimate against extraction
=============================

The ratios of extracted to estimated figures are given in the following
table. Nets are classed by their length in ``route.odb``. The length row
is the detailed-route length over the global-route length.

========== ============== ====== ====== ===== ===== ===== =====
Quantity   Nets           Count  Median p90   p95   p99   Max
========== ============== ====== ====== ===== ===== ===== =====
Load       all            16,290 0.929  1.209 1.285 1.528 4.359
Load       over 100 um    2,560  1.176  1.367 1.528 2.463 4.359
Load       100 um or less 13,730 0.890  1.116 1.191 1.363 3.029
Slew       all            16,290 0.987  1.186 1.256 1.464 4.243
Slew       over 100 um    2,560  1.168  1.348 1.501 2.412 4.243
Slew       100 um or less 13,730 0.965  1.112 1.164 1.281 2.325
Length     over 100 um    2,560  0.815  0.993 1.128 1.947 3.347
========== ============== ====== ====== ===== ===== ===== =====

Short nets are estimated high, since the global route counts gcell
lengths. On nets over 100 um the detailed route is shorter than the
global route (median 0.82), yet the extracted load is 18% higher. Taken
from the medians, the kit's max rules give about 1.4 times the
capacitance per micron that the estimate takes from the platform's layer
values. The load and slew ratios agree closely on loaded nets: on each of
the 32 nets that the extraction puts over a limit, the load and slew
utilizations differ by at most 3.3%.

3 Margins
=========

``repair_design`` reads a margin m as (1 - m) times the limit. After a
trial repair at 25% and its global route, no net lay above 0.75 of its
slew limit, and after one at 30%, none above 0.70. A net that the repair leaves at its
margined limit is over the limit once extracted when its ratio exceeds
1 / (1 - m). The share of nets for which that holds is given in the
following table, among the 872 nets (load) and 994 nets (slew) that the
estimate puts at 50% of their limit or more. For those nets the load
ratio has a median of 1.155, a 90th percentile of 1.318 and a 95th of
1.390.

====== ========= ========= =========
Margin Ratio     Load over Slew over
====== ========= ========= =========
0%     1.000     84.2%     80.6%
10%    1.111     62.7%     57.1%
15%    1.176     43.3%     38.1%
20%    1.250     23.9%     20.4%
25%    1.333     9.2%      7.3%
30%    1.429     3.6%      2.6%
35%    1.538     1.5%      1.4%
====== ========= ========= =========

The slew margin of 25% therefore sits at the 91st to 93rd percentile of
the measured ratio, and a share of 5% would take 27 to 28%.
The load margin of 20% is weaker, but it binds on few nets, since the
slew margin catches the same ones: 4 load and 728 slew violations were
found in run R3's repair. Section 5 of run L10 found that, on load alone,
170 of the repair's 186 buffers were not needed and 16 were. This is what
a margin near the 90th percentile gives: most margined repairs are not
needed once extracted, but the estimate cannot tell which.

Counted over every net, as the question was put (estimate at most
limit / (1 + m)), the extraction crosses the limit on 25 of 16,281 nets at
a margin of 0 and on 16 of 16,242 at 25% (load), and on 23 and 14 nets
(slew). Every margin keeps more than 99.5% of the nets within their
limits, because most nets lie far below them, so that count does not
choose a margin.

4 Where the misses come from
============================

In the estimate of the delivered ``global_route.odb``, 9 nets are already
over a limit and 20 of the 30 nets over the slew limit once extracted lie
above the margined 75%. The stage runs ``repair_design`` once, ahead of
legalization (up to 155 um of displacement in run R3's log) and of two
rounds of timing repair, and does not repair slew again. A second
``repair_design`` at 25% and 20% on ``global_route.odb``
(``LANE_MARGIN_STAGE=global_route``) found 81 slew violations, resized 79
cells and added 8 buffers (+275 um2), not legalized. The forecast of
section 5 then falls from 48 to 18 load misses and from 44 to 17 slew
misses. At 30% on both it resized 190 cells and added 12 buffers
(+587 um2), for a forecast of 12 each.

Of the misses that the margin did hold in the estimate, the largest (1.29
to 1.68 times the limit) are nets of 584 to 1,238 um whose extracted load
is 1.8 to 2.7 times the estimate, which no margin of the table reaches.
They are left to the ECO.

5 Buffer counts
===============

The repair of the global-route stage was repeated on run R3's ``cts.odb``
at each pair of margins, after the stage's global route, with the cells
neither legalized nor routed. At 25% and 20% it reproduces run R3's log
(728 slew and 4 load violations, 718 cells resized, 186 buffers). The
forecast adds, for every net, the share of near-limit nets whose ratio
exceeds the net's limit over its estimate. On the delivered
``global_route.odb`` it forecasts 48 load and 44 slew misses, against 32
and 30 counted, so it reads about 1.5 times high, and the trials lack
the later steps of the stage that section 4 describes.

============ ======= ======= ============= ======== ========
Slew / load  Buffers Resized Area (um2)    Forecast Forecast
margin                                     load     slew
============ ======= ======= ============= ======== ========
0 / 0        101     243     +2,670        220      202
10 / 10      142     393     +3,576        114      102
15 / 15      157     493     +4,080        68       61
20 / 20      178     595     +4,603        35       32
25 / 20      186     718     +4,880        19       17
25 / 25      188     718     +4,898        18       17
30 / 30      167     852     +4,847        12       12
35 / 35      151     1,005   +5,245        9        9
============ ======= ======= ============= ======== ========

6 Conclusion
============

The slew margin is what the measured difference asks, not habit. The load
margin is lower than the figures ask, but it hardly binds. The figures
support a slew margin of 25 to 30%, with the load margin at the slew
margin's value, since the two limits bind on the same nets (25 / 25 adds
2 buffers and 19 um2). 30 / 30 is the other choice that the figures
allow: 19 fewer buffers and the same area as the present setting, about a
third fewer forecast misses, and 134 more resized cells. Smaller margins
save at most 85 buffers and 2,210 um2 (1.2% of the lane's cell area) and
forecast several times as many misses for the ECO in the crowded routed
lane. Two thirds of the slew misses lay above the margined limit in the
stage's own estimate, where a second ``repair_design`` after the stage's
legalization would reach them and no margin does. That change was not
tried through routing, and no setting was changed.

7 Not done
==========

* No trial was legalized, routed in detail or extracted. The misses of
  section 5 are forecasts, and the forecast read 1.5 times high on the
  one database where it could be checked.
* The estimate comes from a new global route of ``global_route.odb``, not
  from the stage's own routes, which the database does not hold.
* Only ss_100C_1v60 was measured. Timing after each trial was not
  measured.
* The second ``repair_design`` of section 4 was not followed by
  legalization and rerouting, so its effect on the misses is not known.
