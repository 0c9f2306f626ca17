.. ==========================================================================
.. B4_log_batches.rst : log batch registers under the testbench
.. ==========================================================================

========================================
Run B4: two log events in one core cycle
========================================

1 Cause
=======

The error log takes the events of one core cycle into one of two batch
registers and writes one record per cycle into its FIFO (specification,
section 3.5). A mutant of ``cfg_log.sv`` that inverts the test of an empty
waiting batch while the current batch still holds records passed every run
of the testbench::

   rtl/cfg_log.sv, line 126
       old: if (waiting_valid == '0) begin
       new: if (!(waiting_valid == '0)) begin

The mutant drops the events of the next cycle without setting
``LOG_OVERFLOW``, and overwrites the waiting batch's valid bits when it is
full. A ``$display`` in a scratch copy of the RTL, outside the project,
counted the cycles of each of the 12 runs with two or more log events:
there were none, so the waiting batch was never used.

2 Case
======

The run ``inject`` now ends with a second single pass of 16 trials, whose
construction the specification gives in section 4.5. All four lanes read
back one corrupted frame at a read-back latency of 3 cycles, so their four
mismatch events fall in four successive cycles, and a replica injection
with ``COUNT`` 1 adds events in two successive cycles, its trigger word
stepping from 4 to 19. Each trial's records are compared with the model as
a set. One trial must overflow and lose one mismatch, and every other must
keep all six records with ``LOG_OVERFLOW`` clear.

3 Results
=========

The sign-off's groups were run on the RTL of e0df31a (``signoff run
signoff/upland_cfg.toml --only bench,mutants,coverage -j 6``), and the
bench alone on a copy with the mutated line.

================================= ================ ======================
Figure                            Before (R9)      e0df31a
================================= ================ ======================
Bench                             12 of 12 runs    12 of 12 runs
Bench on the mutant               12 of 12 pass    ``inject`` fails
Mutants, all modules              26 of 30         26 of 30
Mutants, control logic            18 of 20         18 of 20
Coverage, lines                   97.8%            99.3% (814 of 820)
Coverage, branches                97.5%            99.4% (359 of 361)
Time of the 12 runs               44 s             54 s
================================= ================ ======================

The run ``inject`` failed on the mutant with::

   BENCH FAIL inject: batch trial at frame 213 word 11 left 4 log records without LOG_OVERFLOW, expected 6

The same survivors stand in the mutants group. Each of the case's other
checks was seen to fail once on a scratch copy: a lane read back at
another latency, a sweep moved away from the overlap, and an RTL copy that
drops the waiting batch on an overflow.

4 Limits
========

The ports do not show the cycle of an event, so the case catches the
mutant only while the sweep of words 4 to 19 holds the overlap, which lies
at words 10 to 14 with the current pipelines. If the lookup or the event
pipeline moved by more than about six cycles, the check that exactly one
trial overflows would fail. The three-events-in-one-cycle burst of section
3.5 is not built; the case uses bursts of two, two, one and one events.
The 12 runs now take 54 s, over the 40 s after which sign-off notes that
gatesim and mutants slow down.
