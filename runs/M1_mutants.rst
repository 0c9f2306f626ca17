.. ==========================================================================
.. M1_mutants.rst : mutants at both levels on the first passing bench
.. ==========================================================================

==================
Run M1: mutants
==================

``signoff run --only mutants`` was run on both configurations with the bench
of run B2.

============ =================== =================== ==========
Level        All modules         Control logic       Verdict
============ =================== =================== ==========
upland_cfg   passes the bar      passes the bar      PASS
cfg_lane     24 of 30 (80 %)     passes the bar      FAIL
============ =================== =================== ==========

The lane's survivors are these:

* 3: the CRC-16 feedback term stuck at 0. The CRC then keeps only the last
  16 bits shifted in, and the bench's corrupted quadrant words sit where that
  CRC still sees them.
* 6 and 12: two bits of replica 0's injection bit select stuck at 0. The
  injection still flips one bit and gives one event.
* 8: one AND term of replica 1's voter for state bit 5 lost. The vote masks
  it unless another replica's bit 5 is flipped while it is 1.
* 10: replica 2's injection arm ignores its spent flag.
* 27: one bit of replica 2's compare of the outstanding count stuck at 0,
  which no reachable count shows.

The lane's miss stands in ``signoff/pending`` until the bench answers these
survivors with better tests. The top's own survivors (slot counter and an
access flag without reset, a lane's mismatch frame register, the resync
counter's high-byte latch) also get tests where a port can show them.
