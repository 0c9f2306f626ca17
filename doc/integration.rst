.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

===============================
Upland-CFG integration notes
===============================

1 Block
=======

Upland-CFG is delivered as one hard block, ``upland_cfg``, with the four lanes
and the four SRAM banks inside it. Its ports and protocols are given in the
interface reference, and its floorplan, pins and power grid in the top
floorplan description. The chip instantiates it once.

2 Views
=======

The views for integration are built by make from the repository. They are
given in the following table with their state at the time of writing.

=================== =========================================== =================
View                Make target and file                        State
=================== =========================================== =================
Netlist             ``make top-synth``, ``build/upland_cfg``    synthesized and
                    ``/synth.v``                                placed
Constraints         ``constraints/upland_cfg.sdc`` (``func``),  committed
                    ``constraints/upland_cfg_shift.sdc``
                    (``shift``)
LEF, Liberty        written from the final database             not built yet
GDS, SPEF           written from the final database             not built yet
=================== =========================================== =================

No view has been signed off. The README lists what is open.

3 Clocks and resets
===================

``clk`` must run at 75 MHz in function and at 20 MHz in scan shift.
``ring_clk`` runs at 20 MHz and may have any phase to ``clk``. The ring node
relies on ``clk`` at 75 MHz to answer within its fixed latency. With a slower
core clock an access can be answered NO_REPLY.

``rst_n`` must be held low for at least 4 cycles of ``clk`` and ``ring_rst_n``
for at least 4 cycles of ``ring_clk``, with both clocks running. Both are
asserted asynchronously and released inside the block through its own
synchronizers. After a core reset every frame must be loaded again, because
the bank initialization clears the golden CRCs.

4 Stream, quadrants and ring
============================

The stream source must keep ``str_valid`` high through a load to reach
9.6 Gb/s, since ``str_ready`` stays high at full rate. A mode write ends a
load only once the source pauses between packets.

Each quadrant must take a frame-write word in every cycle in which
``Q_fw_valid`` is high, and return read-back words in request order. A
quadrant that answers within 5 cycles keeps the scrub at one word per cycle,
which a full device scrub of about 32,800 cycles assumes.

The register ring node answers at node address 0x10 and passes every byte
with a latency of 8 ring cycles. The ring master must leave at least 12 ring
cycles between the headers of two accesses to this node.

5 Power
=======

The block's supplies are ``VPWR`` and ``VGND`` on met5 straps, which also
feed the SRAMs' ``vccd1`` and ``vssd1``. Every met5 strap must be joined to
the chip grid at both its west and its east end, because the block's static
IR budget of 2% assumes exactly those feed points. The lanes' own 1% is
counted inside the lane.

6 Test
======

All 21 scan chains reach ports: ``scan_in[4i+3:4i]`` and
``scan_out[4i+3:4i]`` for lane ``i``, 16 to 19 for the core logic of the top
and 20 for the ring domain. In ``test_mode`` the reset synchronizers are
bypassed and every clock gate is enabled by ``scan_en``. Each lane's chains 0
to 2 hold one replica each (915 flops) and chain 3 its common logic (248
flops). The replica chains are longer than the 800 flops that were planned,
because the input buffer depth was raised to 22 words.
