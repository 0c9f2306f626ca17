.. ==========================================================================
.. R1_release.rst : make signoff from a clean checkout, cut off
.. ==========================================================================

==================================================================
Run R1: make signoff from a clean checkout, cut off before its end
==================================================================

1 Run
=====

``make -j2 signoff`` ran on a fresh clone of commit 061ec16 whose
``build/`` was an empty folder, with the machine's tools and the sky130A
PDK and nothing else. It started at 14:41 UTC. About four hours later, with
the top's sign-off step still running, the machine was replaced and the
run ended with it. Its ``build/signoff/summary.txt`` was never written, and
none of its databases remain. The figures below are those read from its
logs and step files while it ran. The run is not release 1.0: run R2
(commit 596da6b) took its place.

The first try, on commit 23993f0, stopped after 1.4 minutes. Two steps ran
at once (``lane-views-early`` and ``check-scan-lane``), both checked the
lane's synthesis stamp, and one removed the temporary file that the other
was about to compare::

   mv: cannot stat 'build/cfg_lane/stamps/synth.sha.new': No such file or directory

Every stamp now writes a temporary file of its own (061ec16), and the run
was started again from an empty folder.

2 Steps that had ended
======================

=========================== ======= ==========================================
Step                        Result  Note
=========================== ======= ==========================================
lane-place                  pass
lane-views-early            pass
top-place                   pass
top-final                   pass    3,151 s
top-eco                     pass    1,273 s, one round
lane-final                  pass    10,036 s, route 8,414 s
lane-gds, lane-views        pass
top-gds                     pass
lane-separation             pass
separation-top              pass
check-scan-top              pass    202 s
check-lookup-bound          pass
check-reset-x               pass
check-scan-lane             pass
floorplan checks            pass
check-flat-timing           fail    see section 4
check-port-budgets          fail
check-reset-x-netlist       fail    ``scan_out``, as in run T8
signoff-lane                fail    see section 4
signoff-top                 -       running when the run ended
check-idle-power            -       no result read
=========================== ======= ==========================================

3 Repeatability
===============

* The lane's synthesis, scan netlist and placement are equal to those of
  runs L7 and L8 (the placed DEF is the same file). Its clock-tree and
  global-route summaries are the same figures. Its detailed route differs
  from run L7's from the first pass (29,674 markers against 29,713), and
  ended after its 25 passes at 108 markers, against 203.
* The top's placement differs from run T7's (30,604 cells against 30,705).
  A second placement of the same inputs at the same 6 threads repeated this
  run's placement exactly, so run T7's placement was not made from the
  committed files as they stand. Everything of the top downstream differs
  too: the finish stage left 2 antenna nets and +0.008 ns of fast hold in
  the flow's view, against 3 nets and +0.063 ns.

4 Results
=========

Lane. The ECO's one round of 13 passes ended at 120 markers, but setup at
ss_100C_1v60 fell to -2.566 ns in the flow's view. The worst path starts at
the ``sdfrtp_1`` of ``fw_data[24]``, whose Q drives a net of about 330 um
(``net1721``) to the output buffer ``output1721`` and the gate ``_1053_``
(3.39 ns of slew at the buffer, 3.365 ns at the gate). The reroute of the
round had lengthened it. The finish stage left 222 antenna nets. Sign-off
of the lane (``signoff run signoff/cfg_lane.toml --record``) ended SIGNOFF
FAIL:

* slack -2.570 ns on 47 endpoints, worst ``fw_data[24]`` to
  ``gl_wr_data[9]``;
* routing 109 markers (met1 spacing 48, met1 short 51, met2 spacing 2, met2
  short 8), and 27 in the shorts check;
* drc 33 m1.2, 3 m1.7 and 3 m2.2 among others; lvs 15 shorts;
* antenna 222 nets, worst ratio 3,010 on met4;
* electrical 71 slew and 16 load pins at ss_100C_1v60, worst ``_1053_/B``
  3.992 ns, and 307.8 fF on the Q of ``fw_data[24]``;
* 21 groups passed.

Flat timing with the four lanes inside the top: setup -2.566 ns in the
lanes (47 endpoints) and -2.466 ns at the top (TNS -234.8 ns, 182
endpoints), all behind the same lane path; 397 slew pins (338 in the lanes)
and 68 load pins at ss_100C_1v60; hold met at every corner (+0.031 ns at
ff_n40C_1v95); setup met at tt_025C_1v80 and ff_n40C_1v95.

The top's one-round ECO left 25 slew or load pins outside the SRAMs at
ss_100C_1v60 on the kit's extraction.

5 What followed
===============

* The lane's ECO runs two rounds, the second on the extraction of the
  first round's routes (596da6b).
* The top's ECO runs two rounds, and sizes a buffer beside the driver of
  each net that its repair leaves over a limit (run T9).
