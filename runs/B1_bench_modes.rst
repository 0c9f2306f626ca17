.. ==========================================================================
.. B1_bench_modes.rst : a mode write during a load deadlocked the stream
.. ==========================================================================

======================================
Runs B1 and B2: mode write during load
======================================

Run B1 (``signoff run --only design,bench``) passed 11 of the 12 bench
runs. Run ``modes`` wrote ``CTRL.MODE`` = 2 about 200 words into a 24-frame
packet per lane. The specification lets load mode end only once every lane
is idle between packets. The sequencer instead dropped ``str_ready`` at once,
so the packet never ended, the lanes never became idle, ``STATUS`` stayed
0x03 and 1,316 words per lane were never taken.

The sequencer now leaves load through a drain state. A mode write keeps the
stream open until every lane reports idle. The stream then stops, and after
the settle time the sequencer checks the lanes again. A word that arrived in
the last cycles shows as a busy lane and returns the sequencer to load.

In run B2 all twelve runs pass at both levels, in 22 to 25 s, with
``bench_load_gbps`` 9.6 and ``bench_scrub_cycles`` 32,773.

An earlier bench also showed the scrub falling below one word per cycle
when the quadrant answered in 6 or 7 cycles (36,869 and 40,965 cycles per
pass). The lane registers ``rb_valid`` before it counts a word as returned,
so 8 outstanding requests cover a latency of 5 cycles. The interface
reference was corrected to say so, and the workload's quadrant model answers
in 1 to 5 cycles. Run ``rate`` checks latencies 5, 6 and 7 against the rule.
