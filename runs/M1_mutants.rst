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

Run M2 repeated both draws after the bench was extended. The inject run now
sweeps every state bit of every replica and injects replica pairs whose bit
selects differ in one select bit. The partial run flips words at many
positions and rewrites one golden entry per lane to the CRC of the words that
the quadrant will return, so the CRC value itself is checked. The ring run
crosses 256 events in every lane and reads the latched counter bytes in
several orders.

============ =================== =================== ==========
Level        All modules         Control logic       Verdict
============ =================== =================== ==========
upland_cfg   26 of 30            16 of 20            PASS
cfg_lane     28 of 30            20 of 20            PASS
============ =================== =================== ==========

Survivors left, each with the reason no port shows it:

* lane 10: the same trigger cannot recur in the few cycles between
  ``sts_inj_done`` and the mask clearing (three retrigger tests pass with it),
* lane 27: the voted outstanding count never exceeds 8,
* top 1 (``bank_ticked`` stuck at 1): no test found; its effect appears to be
  timing only,
* top 6 (slot counter without reset): the lanes learn their bank a cycle
  ahead, so no result depends on the counter's start value,
* top 30 and 95 (``access_valid`` without reset, inverted): the register
  address is held around each access; reasoned, not shown by a test,
* top 32 (a lane's mismatch frame register): a lane has one bank read
  outstanding, so the frame cannot change before the mismatch pulse,
* top 93: power only (lane clocks left running in idle),
* top 108 and 110: no port effect found.

Run C1 measured coverage with the same bench: the lane reaches 100% of lines
and branches, and the top 97.8% of lines and 97.5% of branches, with the
default arms of two state machines excluded as unreachable.
