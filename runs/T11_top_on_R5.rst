.. ==========================================================================
.. T11_top_on_R5.rst : the top's sign-off misses of run R5, on its databases
.. ==========================================================================

========================================================
Run T11: the top's sign-off misses on run R5's databases
========================================================

1 Purpose
=========

Run R5 (release 1.1) ended the top's sign-off with gatesim, crossings,
constrained, slack, antenna and drc failing, and the top's scan-shift check
stopped before its simulation. This run reads the causes on run R5's own
databases, in copies of its build folder, and measures each change there
before it is committed. It builds no new layout of the lane; the top's last
ECO round is run again (section 6). It also tests why run R5's top did not
repeat run R4's (section 5).

2 Scan shift
============

The chain tracer of ``make check-scan-top`` followed buffers and inverters
only, and stopped at the and2 with ``scan_en`` that ends each lane chain
since commit 29ed95e; a top chain that then reached an untraced lane chain
stopped the script with a KeyError. With commit c34e3bf the tracer passes
an and2 whose other input is ``scan_en`` or a buffer of it. On run R5's
databases all 21 chains trace (915, 915, 915 and 248 flops in each lane's
chains, 503, 502, 503, 502 and 126 in the top's own) and shift their length
(14,108 scan flops, 215 s). ``make check-scan-top-bad`` fails chains 9, 10
and 17 alone, as it must. The and2 rule itself has no bad input.

3 Lane views and the scan outputs
=================================

The lane's views were written in func mode, whose case analysis holds
``scan_en`` at 0. Since the and2 ends each chain, ``scan_out`` is then a
constant, and the views had no arc to it: the top's crossings group found
16 unlisted crossings from ``u_lane_*.scan_out`` (asynchronous) to the
top's ``scan_out`` ports, its constrained group 16 unconstrained
``scan_out`` endpoints in both modes, and ``check-port-budgets`` no timed
chain output pin in shift. Commit 244be8b writes the views in the flow
mode, with ``scan_en`` and ``test_mode`` free. Against the func views it
adds only an arc from ``clk`` to each ``scan_out`` bit (rising edge) and a
hold arc at ``scan_en``, at each corner; every other pin keeps its arcs.

With views written so from run R5's final lane, the top's sign-off on run
R5's databases passes crossings (7 of 7) and constrained (19 of 19).

4 Gate simulation
=================

Every run from the random start of seed 2 failed at 1 ns: lanes 0 to 2
"quadrant port is not idle at once when rst_n falls". The runs from all
ones and from seeds 1 and 3 pass. Sign-off simulates the hardened lanes as
their RTL inside the top's netlists. The top's core reset synchronizer is a
pair of kit flops, which the simulation evaluates at power-on; from seed 2
its second stage starts low, so ``rst_n`` falls on a lane reset that is
already low, no edge reaches the lanes' RTL flops (``always_ff @(posedge
clk or negedge rst_n)``), and they keep their random start. The routed
lane's flops are kit flops, which reset on the level.

Given the routed lane's netlist as the lane's ``[[macro]]`` model
(``build/cfg_lane/model.v``: ``final.v`` without its 22,542 filler and tap
cells, which have no model; 17,203 cells), the group passes 24 of 24 runs
on run R5's databases (426 s). A model replaces the lane's RTL in every
simulation of the top, though, and the clean check of the repository then
failed in the top's design, bench and mutants groups, which must see the
lane's RTL. The top's configuration therefore keeps the RTL, its gatesim
group stays open as a fault of the command's simulation of a hardened block
(``signoff/pending``, reason ``tool:``), and ``make check-gatesim-lanes``
stands in: it runs sign-off's gatesim group alone with the configuration
``signoff/upland_cfg_gates.toml``, which gives each lane as its routed
netlist.

5 Placement and the process environment
=======================================

The top's placement (``flow/upland_cfg/place.tcl``, 6 threads) was run
from run R5's ``pdn.odb`` and early lane views in copies of its folder. The
first residual of the initial placement and the placed DEF were compared.

=================================================== ============ =========
Run                                                 Residual     DEF
=================================================== ============ =========
run R4 (make signoff in parts)                      0.00001173   -
run R5 (make -j3 signoff)                           0.00001154   85a6bf74
two runs side by side, TOP_BUILD an absolute path   0.00001216   a89f18a0
two runs from other folders, TOP_BUILD unset        0.00001173   eb4dfe25
the same with one variable of 62 characters added   0.00001304   4d77ebab
env -i with PATH, TMPDIR, PDK_ROOT, FLOW_HOME and
PYTHON_EXE, with and without that variable above    0.00001031   820f950d
flow/common/openroad.sh, plainly and with another
HOME, that variable and MAKEFLAGS in the parent     0.00001119   fae201a8
=================================================== ============ =========

Runs in the same environment give the same DEF; a change of the
environment's size alone gives another one. The part of OpenROAD that
depends on it was not found. Since commit 4b817f4 every make variable that
runs OpenROAD calls ``flow/common/openroad.sh``, which runs it under
``env -i`` with a fixed PATH and TMPDIR, the kit's and the flow's
locations and the flow's own settings, sorted; the script is an input of
every layout stage's stamp. This is the likely cause of run R5's top not
repeating run R4's. It may also bear on the lane routes that differed from
the same placed DEF (runs L7 and R1, and the two machines of run L13); no
run has tested that.

6 The top's last ECO round, again
=================================

In shift the reset synchronizers are bypassed, and ``rst_n`` reaches every
reset pin through the synchronizers' output gate within one core period
(the SDC's ``set_max_delay`` from the resets). The ECO rounds timed func
alone, in which ``test_mode`` holds the bypass shut, and run R5's sign-off
found the path 0.198 ns over in shift (44 endpoints, to reset pins and to
the diodes on the tree) and 0.133 ns in recovery: a tree of five buffers in
series, each driving 120 to 215 fF at 0.65 to 0.92 ns of slew. The ECO now
leaves ``test_mode`` free during its repair, with the paths from
``test_mode`` itself set aside, and may repair antennas up to four times,
since in run R5's last round each reroute broke the rule on two other nets
of ``sts_resync_frame``.

``make top-eco-final`` was run again on run R5's ``eco/round2.odb`` with
the views of section 3 (clock leaves as in run R5, then the third round:
31 cells new or resized against 29, 101 nets routed again against 98, no
router marker, 9 antenna nets after the reroute and none after the first
repair, 493 s). The top's sign-off on it, with the GDS written again:

- slack: shift setup and recovery pass; func setup -0.187 ns at
  ss_100C_1v60, ``str_valid`` to ``u_lane_se/in_valid`` (run R5:
  -0.151 ns); the flow's view after the round's repair gave +0.249 ns, as
  in run R5, and the resizer could not buffer the net's ``buf_16`` driver
  (RSZ-0075);
- antenna passes (run R5: 2 nets);
- electrical fails on one net: ``ctl_inj_word[5]`` into ``u_lane_ne``,
  1.56 ns of slew against 1.5 ns at the lane pin and its 11 diodes (run R5:
  under the limit); the round rerouted the net after its repair, and its
  extraction, read before the reroute, did not show it;
- crossings, constrained and clocks pass; gatesim fails as in section 4.

The round's flow view and sign-off differed by 0.4 ns on the same path.
``eco.tcl`` read the SDC before the parasitics, and the SDC's port delays
count from the register whose clock arrival is nearest the mean
(``at_mean_arrival``), which it measures as it is read: on wires without
parasitics it chose ``str_ready``'s flop; with the parasitics read first it
chooses ``sram_wr_data[17]``'s, and sign-off's session at ss_100C_1v60
``u_regs.log_hold[21]``, both with an extracted arrival close to the mean.
With the SDC read after the parasitics (commit 862650f), a fourth round
from the third round's database started at -0.180 ns in the flow's view
(sign-off -0.187 ns), resized or added 9 cells, routed 27 nets again with
no marker and no antenna net, in 320 s. The top's sign-off on it, with the
GDS written again, passed 25 groups:

- slack passes (45 of 45 items), antenna passes;
- gatesim passes 24 of 24 runs; the random start of seed 2 did not put the
  core reset synchronizer low on this netlist, so section 4's cause stands;
- electrical fails: 4 slew pins at 1.516 ns against 1.5 ns (among them
  ``place4034/A`` and the diode ``ANTENNA_4203``) and one load pin,
  ``load_slew6438/X`` at 199.1 fF against 198.7 fF, on nets that the
  round rerouted after its repair;
- drc fails on the lanes (``cfg_lane:drc``), record on figures that differ
  from the committed ``runs/signoff.csv`` (run R5's); lvs and levels stay
  open on the lane.

Each round times the wires that it reads, not those that its own reroute
makes. ``make top-eco-final`` therefore runs up to ``TOP_ECO_FINAL_ROUNDS``
rounds (default 4) after the third, and a round after the third passes its
database on unchanged and ends the rounds when its extraction shows no
setup or hold miss, no slew or load pin over its limit and no antenna net
(``TOP_ECO_SKIP_CLEAN``). A fifth round from the fourth round's database
found setup +0.193 ns and the 4 slew and load pins, resized or added 4
cells and routed 11 nets again, with no marker and no antenna net (264 s).
A sixth round on the fifth's database read setup +0.325 ns, hold +0.068 ns,
no pin over a limit and no antenna net, and passed it on unchanged. The
top's sign-off of the fifth round's database was started, and its result
was lost when the machine was replaced; it was not repeated.

On the third round's database (before the SDC change):
``make check-gatesim-lanes`` passed 24 of 24 runs (508 s), and
``make check-port-budgets`` found no failure in shift (16 rows at
ss_100C_1v60, least margin 0.425 ns; 8 at ff_n40C_1v95, 0.181 ns), 12 in
func at ss_100C_1v60 (worst -0.934 ns) and 4 at ff_n40C_1v95 (worst
-0.216 ns).

7 Not run
=========

The lane's layout was not rebuilt, so the lane's own sign-off and every
top group that rests on it (drc, lvs, levels) are those of run R5.
``make check-flat-timing`` and ``make check-idle-power`` were not run on
the databases of section 6, ``make check-port-budgets`` not on the fourth
or fifth round's, and the sign-off of the fifth round's database did not
end (section 6). The rounds after the third were run by hand from copies
of the build folder, as the committed ``make top-eco-final`` now runs
them; the make target itself has not run.
