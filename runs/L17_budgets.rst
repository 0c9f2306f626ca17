.. ==========================================================================
.. L17_budgets.rst : what the lane's input windows cost its route
.. ==========================================================================

==============================================
Run L17: what the input windows cost the route
==============================================

1 Question
==========

Run L16 routed the lane with every change since release 1.0 and fell
behind run R3's route from the fourth pass. Run L15 had already shown that
a window of 0.2 ns before the lane's mean on the stream, bank and
sequencer inputs cost the route much. Run L17 asked the same of the
remaining differences in the constraints: the quadrant inputs' window of
0.7 ns, the quadrant outputs' 9.0 ns and the chain ends' shift budgets of
run B3. Two lanes were built from commit cd0baed, which is run L16's flow,
each from its synthesis to its detailed route at 6 router threads:

* L17a with the lane constraints of release 1.0 (every minimum 0 ns,
  quadrant outputs 8.0 ns, chain ends at 40% in shift) and the setup false
  path from ``scan_en`` in flow mode;
* L17b with run L16's constraints and only the quadrant inputs' minimum at
  0 ns.

2 Results
=========

The markers after each pass are given in the following table, with run
R3's route of its own database for reference (its DEF routes 30,255,
24,101 and 22,001 after the first three passes, run L13).

===== ============ ============ ============ ============
Pass  R3           L16          L17a         L17b
===== ============ ============ ============ ============
1     29,674       32,150       28,126       27,694
2     23,091       26,245       22,553       22,744
3     22,357       24,796       20,884       21,389
4     11,421       14,865       11,891       12,344
5     6,256        10,174       7,625        8,149
6     4,286        7,782        5,816        6,609
7     3,354        6,543        4,815        5,534
8     2,898        5,760        4,347        4,768
9     2,193        5,232        3,850        4,362
10    1,865        4,167        3,200        3,190
11    955          2,580        2,362        2,195
===== ============ ============ ============ ============

Without the quadrant inputs' window the lane starts with the fewest
markers of every trial, below run R3's placement, and stays ahead of run
L16 at every pass, so the window cost the route. Its delay cells went on
the ``rb_data`` branch of the common logic and the ``rb_valid`` branch of
every replica. From the fourth pass on, however, both lanes of this run
still lag run R3's route (2,195 and 2,362 markers after eleven passes
against 955), so the window is not the whole cause of run L16's lag, and
the changes since release 1.0 give no faster route than release 1.0's
placement. L17a, with release 1.0's constraints, and L17b stay within 15%
of each other.

Every lane input now has a minimum of 0 ns, and the top repairs hold at
the quadrant inputs again, on the lane's early views, which since run B3
state the routed lane's hold at ``rb_valid`` within 0.05 ns. The other
changes of run B3 stay.

3 Not done
==========

Both routes were stopped after the passes in the table (about 95 minutes
each at 6 router threads). No lane or top has been routed to the end with the
constraints of this record, and the port-budget check was not run on them.
