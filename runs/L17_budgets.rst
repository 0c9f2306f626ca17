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

The markers after each pass are given in the following table.

===== ============ ============ ============ ============
Pass  R3 (DEF)     L16          L17a         L17b
===== ============ ============ ============ ============
1     30,255       32,150       28,126       27,694
2     24,101       26,245       22,553       -
3     22,001       24,796       20,884       -
===== ============ ============ ============ ============

The quadrant inputs' window alone accounts for L16's lag: without it the
lane starts with the fewest markers of every trial, below run R3's
placement. Its delay cells went on the ``rb_data`` branch of the common
logic and the ``rb_valid`` branch of every replica. Every lane input now
has a minimum of 0 ns, and the top repairs hold at the quadrant inputs
again, on the lane's early views, which since run B3 state the routed
lane's hold at ``rb_valid`` within 0.05 ns. The other changes of run B3
stay.

3 Not done
==========

Both routes were stopped after the passes in the table, for lack of time
in which to end them. No lane or top has been routed to the end with the
constraints of this record, and the port-budget check was not run on them.
