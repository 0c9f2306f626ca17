.. ==========================================================================
.. interface.rst : ports, protocols and registers of Upland-CFG
.. ==========================================================================

===============================
Upland-CFG interface reference
===============================

1 Top-level ports
=================

The ports of ``upland_cfg`` are listed in the following table with their die
edges. ``Q`` stands for ``qnw``, ``qne``, ``qsw`` and ``qse``, the quadrants of
lanes 0 to 3. Every port is synchronous to ``clk`` except where the table
says otherwise.

======================= ===== ======= ========================================
Port                    Dir   Edge    Function
======================= ===== ======= ========================================
``clk``                 in    west    core clock, 75 MHz (20 MHz in shift)
``rst_n``               in    west    core reset, active low, asynchronous
``ring_clk``            in    west    ring clock, 20 MHz
``ring_rst_n``          in    west    ring reset, active low, asynchronous
``scan_en``             in    west    scan shift enable
``test_mode``           in    west    test mode (reset bypass, gate enable)
``scan_in[20:0]``       in    west    scan chain inputs
``scan_out[20:0]``      out   west    scan chain outputs
``str_valid``           in    west    stream word valid
``str_data[127:0]``     in    west    stream word, slot ``i`` in bits
                                      ``32i+31:32i``
``str_ready``           out   west    stream ready
``ring_in_valid``       in    west    ring byte valid (``ring_clk``)
``ring_in_data[7:0]``   in    west    ring byte (``ring_clk``)
``ring_out_valid``      out   east    ring byte valid (``ring_clk``)
``ring_out_data[7:0]``  out   east    ring byte (``ring_clk``)
``Q_fw_valid``          out   N / S   frame-write word valid
``Q_fw_addr[8:0]``      out   N / S   frame address
``Q_fw_word[5:0]``      out   N / S   word index within the frame
``Q_fw_data[31:0]``     out   N / S   frame word
``Q_rb_req``            out   N / S   read-back request
``Q_rb_addr[8:0]``      out   N / S   read-back frame address
``Q_rb_word[5:0]``      out   N / S   read-back word index
``Q_rb_valid``          in    N / S   read-back word valid
``Q_rb_data[31:0]``     in    N / S   read-back word
======================= ===== ======= ========================================

``qnw`` and ``qne`` lie on the north edge and ``qsw`` and ``qse`` on the south
edge. Scan chains ``4i`` to ``4i + 3`` belong to lane ``i``, chains 16 to 19
to the top's core logic and chain 20 to the ring domain. The scan outputs are
driven low outside scan mode in the RTL, where the chains are not yet
stitched.

2 Stream
========

A word is accepted in every cycle in which ``str_valid`` and ``str_ready`` are
both high at the rising edge of ``clk``. ``str_ready`` comes from a register
and does not depend on ``str_valid`` in the same cycle. The source may hold or
change ``str_valid`` and ``str_data`` freely while ``str_ready`` is low. All
four slots are accepted together, so every lane sees the same accepted
cycles. The packet format, the flow-control threshold and the longest read
stall that the buffers absorb are given in the specification, sections 2.2,
3.2 and 3.3.

``str_ready`` is low while ``rst_n`` is asserted, during the bank
initialization, outside load mode, for a few cycles while a mode write ends
a load (specification, section 3.1), and while any lane is short of room.

3 Quadrant ports
================

3.1 Frame write
---------------

``Q_fw_valid`` is high for one cycle for every data word that lane ``Q``
writes, with ``Q_fw_addr``, ``Q_fw_word`` and ``Q_fw_data``. Words leave in
stream order with a fixed latency from their acceptance, at most one per cycle.
The port has no backpressure, so the quadrant must take a word in every
cycle. The outputs other than ``Q_fw_valid`` are undefined while it is low.

3.2 Read-back
-------------

In scrub mode the lane requests each word of its frames in order, frame 0
word 0 first. ``Q_rb_req`` is high for one cycle with ``Q_rb_addr`` and
``Q_rb_word`` for every request. The quadrant returns the requested words in
request order, each with a one-cycle ``Q_rb_valid`` and ``Q_rb_data``, at any
latency of one cycle or more after the cycle of the request. The lane keeps at
most 8 requests outstanding. It registers ``rb_valid`` before it counts the
word as returned, and a request takes one more cycle to reach its output
register, so a quadrant that answers within 5 cycles of the request keeps the
scrub at one word per cycle. Each cycle of latency beyond 5 costs one cycle
per 8 words. A returned word that arrives while the lane
has no request outstanding is ignored, which happens only after a core reset
has abandoned outstanding requests.

4 Lane ports
============

4.1 Port list
-------------

The ports of ``cfg_lane`` are listed in the following table. The edges are
those of the lane in orientation N. The inner end is the east end of the
south edge, which faces the die centre in all four placements.

=========================== ===== ================ ===============================
Port                        Dir   Edge             Function
=========================== ===== ================ ===============================
``clk``                     in    south, inner     gated core clock of the lane
``rst_n``                   in    south, inner     synchronized core reset
``scan_en``, ``test_mode``  in    south, inner     test controls
``scan_in[3:0]``            in    south, inner     scan chain inputs
``scan_out[3:0]``           out   south, inner     scan chain outputs
``in_valid``                in    south, inner     stream slot word accepted
``in_data[31:0]``           in    south, inner     stream slot word
``in_room``                 out   south, inner     room for the stream
``fw_*``                    out   north            frame write, as ``Q_fw_*``
``rb_req``, ``rb_addr``,
``rb_word``                 out   north            read-back request
``rb_valid``, ``rb_data``   in    north            read-back word
``gl_rd_req``               out   south, inner     bank read request
``gl_rd_frame[8:0]``        out   south, inner     frame of the read
``gl_rd_bank[1:0]``         in    south, inner     bank the next read may address
``gl_rd_valid``             in    south, inner     read data valid
``gl_rd_data[25:0]``        in    south, inner     corrected entry data
``gl_rd_uncorr``            in    south, inner     entry is uncorrectable
``gl_wr_req``               out   south, inner     bank write request
``gl_wr_frame[8:0]``        out   south, inner     frame of the write
``gl_wr_data[25:0]``        out   south, inner     entry data to write
``gl_wr_poison``            out   south, inner     write as uncorrectable
``gl_wr_bank[1:0]``         in    south, inner     bank the next write may address
``ctl_*``                   in    south, inner     sequencer controls (4.3)
``sts_*``                   out   south, inner     lane status and events (4.3)
=========================== ===== ================ ===============================

Every lane output is driven from a register. ``in_valid`` and ``in_data`` are
written into the buffer copies at the edge that ends their cycle. Every other
input is captured in a register, except that ``gl_rd_bank`` and ``gl_wr_bank``
select, through a little logic, whether the request registers load in the
cycle that follows.

4.2 Bank interface
------------------

A lane makes at most one read and one write of its bank entries at a time.
A read request is held in the lane's request register for exactly one cycle
``c`` with ``gl_rd_req`` high, and its frame must satisfy
``gl_rd_frame[1:0] == gl_rd_bank`` as shown in cycle ``c - 1``. The top
answers in cycle ``c + 5`` with ``gl_rd_valid`` high for one cycle, the
corrected data field in ``gl_rd_data`` and ``gl_rd_uncorr``. Writes follow the
same rule with ``gl_wr_bank``, and are not answered. The top drives the bank
inputs from registers.

4.3 Sequencer signals
---------------------

The sequencer drives the ``ctl_*`` inputs of each lane from registers, and
reads the ``sts_*`` outputs. Their meaning is given in the following table.

=========================== ====== ===================================================
Signal                      Width  Meaning
=========================== ====== ===================================================
``ctl_run``                 1      the lane may run and take transfers
``ctl_mode``                2      0 idle, 1 load, 2 scrub
``ctl_start``               1      one-cycle pulse: start a scrub pass at frame 0
``ctl_pause``               1      stop scrub reads at the next frame boundary
``ctl_hold``                1      stop buffer reads while high (read hold)
``ctl_inj_mask``            3      replicas to inject; zero when not armed
``ctl_inj_bit``             18     state bit of replica 0 (5:0), 1 (11:6), 2 (17:12)
``ctl_inj_frame``           9      trigger frame
``ctl_inj_word``            6      trigger word
``ctl_inj_header``          1      trigger on a header of first frame ``ctl_inj_frame``
``ctl_inj_count``           2      extra injected cycles after the trigger
``sts_idle``                1      no packet in progress, buffer empty, no read-back,
                                   lookup or entry write outstanding, scrub at a
                                   frame boundary or finished
``sts_done``                1      the scrub pass has written back frame 511; cleared
                                   by ``ctl_start``
``sts_resync``              1      one-cycle pulse: a resynchronization event
``sts_resync_rep``          3      replicas that differed from the vote
``sts_resync_frame``        9      voted frame address at the event
``sts_mismatch``            1      one-cycle pulse: a golden CRC mismatch
``sts_mismatch_frame``      9      frame of the mismatch
``sts_mismatch_count``      5      the frame's new ``mismatches`` count
``sts_inj_done``            1      one-cycle pulse: the armed replica injection has
                                   been applied
=========================== ====== ===================================================

``sts_resync_rep`` of 3'b111 marks an uncorrectable replica disagreement. The
top logs a record of kind 4, or kind 5 for 3'b111, for every ``sts_resync``
pulse, and of kind 1 for every ``sts_mismatch`` pulse.

5 Register ring
===============

5.1 Bytes and messages
----------------------

The ring carries bytes on ``ring_clk``. A byte is transferred at every rising
edge of ``ring_clk`` at which ``ring_in_valid`` is high. Bytes are grouped in
messages of exactly four bytes on four consecutive ring cycles. At least one
cycle with ``ring_in_valid`` low separates two messages, and the first valid
byte after a low cycle starts a message. The bytes of a message are given in
the following table.

====== ================================ =========================================
Byte   Sent by the master               Returned by the addressed node
====== ================================ =========================================
0      header: bit 7 write (1) or read  unchanged
       (0), bits 6:0 node address
1      register address                 unchanged
2      write data, or 0x00 for a read   read data for a read, unchanged for a
                                        write
3      0x00                             status (5.3)
====== ================================ =========================================

The node address of Upland-CFG is 0x10.

5.2 Node latency
----------------

Every byte, valid or not, leaves the node on ``ring_out_valid`` and
``ring_out_data`` exactly 8 ring cycles after it entered. Bytes of messages for
other nodes, and runs of valid bytes that are not four long, leave unchanged.
A run of three bytes or fewer starts no access. A run of five bytes or more
breaks the message format: the node performs the access that its first four
bytes describe and fills no byte.
The node fills bytes 2 and 3 of a message addressed to it in place, so a reply
occupies no extra ring cycles and never collides with passing bytes.

5.3 Status
----------

The status values that the node writes into byte 3 are given in the
following table. A master that sees 0x00 in byte 3 knows that no node took
the message.

======= ============== =========================================================
Value   Name           Meaning
======= ============== =========================================================
0x01    OK             the access was performed
0x02    BUSY           the handshake of an earlier access to this node had
                       not ended, and this one was not performed
0x03    NO_REPLY       the core did not answer in time (core reset, or ``clk``
                       stopped or slowed, see the integration notes, section
                       6), and a write may or may not have taken effect
0x04    UNMAPPED       no register at this address; a write is ignored and a
                       read returns 0x00
======= ============== =========================================================

5.4 Handshake and spacing
-------------------------

An access crosses to ``clk`` through a four-phase request and acknowledge
handshake with two-flop synchronizers in each direction. The ring side raises
its request once byte 3 has arrived and holds the register address, the write
data and the direction stable until it sees the acknowledge. The core side
performs the access once on the rising edge of its synchronized request, holds
the read data stable while its acknowledge is high, and lowers the acknowledge
after the request falls. After a core reset the core side accepts no request
until it has seen the request low.

An access is performed in the core cycle that sees the request. The ring
side waits for the acknowledge until byte 2 must leave. If it has not
arrived by then, byte 2 leaves unchanged, byte 3 carries NO_REPLY and the
ring side abandons the access, lowers its request and waits for the
acknowledge to be low before it starts another.

An access answered BUSY starts no handshake, so spacing counts from the
header of the last access to this node that was not answered BUSY. An access
whose header follows that header by at least 12 ring cycles is always
performed. An access that arrives earlier is either performed or answered
BUSY, depending on the phase of the two clocks, and one within 5 ring cycles
is always answered BUSY. No access is performed twice or lost without a
status while ``clk`` runs at 75 MHz. Messages for other nodes may be sent
back to back.

5.5 Resets
----------

The node takes no byte while its ring side is in reset. After ``ring_rst_n``
rises, the first byte that the node takes is the one at the third rising edge
of ``ring_clk``. A message that starts earlier is lost. The node takes core
accesses from the third rising edge of ``clk`` after ``rst_n`` rises, and
answers NO_REPLY to an access whose handshake a core reset has cut.

6 Register map
==============

Registers are 8 bits wide. The register map is given in the following table.
Reserved bits read as zero, and writes to read-only registers are ignored with
status OK. A core reset sets every register to its reset value.

======= ================== ====== ======== ========================================
Address Name               Access Reset    Fields
======= ================== ====== ======== ========================================
0x00    ``ID``             RO     0xC7     device identifier
0x01    ``CTRL``           RW     0x00     [1:0] ``MODE``: 0 idle, 1 load, 2 scrub
                                           one pass, 3 scrub continuously;
                                           [2] ``PAUSE``
0x02    ``STATUS``         RO     0x00     [0] ``INIT_DONE``, [1] ``LOAD``,
                                           [2] ``SCRUB``, [3] ``PAUSED``,
                                           [4] ``LOG_NONEMPTY``,
                                           [5] ``LOG_OVERFLOW``,
                                           [6] ``LANES_IDLE``
0x03    ``PASSES``         RO     0x00     scrub passes completed, modulo 256
0x04    ``LOG0``           RO     0x00     pops the oldest record into the log
                                           holding register and returns its bits
                                           7:0; the holding register reads zero
                                           when the log was empty
0x05    ``LOG1``           RO     0x00     holding register bits 15:8
0x06    ``LOG2``           RO     0x00     holding register bits 23:16
0x07    ``LOG3``           RO     0x00     holding register bits 31:24
0x08    ``LOG_CTRL``       WO     \-       writing bit 0 as 1 clears
                                           ``LOG_OVERFLOW``; reads 0x00
0x10+4i ``RESYNC_LO``\ i   RO     0x00     lane i resynchronization counter bits
                                           7:0; reading it latches bits 15:8
0x11+4i ``RESYNC_HI``\ i   RO     0x00     latched bits 15:8
0x12+4i ``CORR_LO``\ i     RO     0x00     lane i correction counter bits 7:0;
                                           reading it latches bits 15:8
0x13+4i ``CORR_HI``\ i     RO     0x00     latched bits 15:8
0x20    ``INJR_LANE``      RW     0x00     [1:0] lane, [6:4] replica mask
0x21    ``INJR_BIT0``      RW     0x00     [5:0] state bit of replica 0
0x22    ``INJR_BIT1``      RW     0x00     [5:0] state bit of replica 1
0x23    ``INJR_BIT2``      RW     0x00     [5:0] state bit of replica 2
0x24    ``INJR_FRAME_LO``  RW     0x00     trigger frame bits 7:0
0x25    ``INJR_FRAME_HI``  RW     0x00     [0] trigger frame bit 8
0x26    ``INJR_WORD``      RW     0x00     [5:0] trigger word
0x27    ``INJR_CTRL``      RW     0x00     [0] ``ARM``, [1] ``HEADER``,
                                           [3:2] ``COUNT``
0x28    ``HOLD_LANES``     RW     0x00     [3:0] lanes to hold
0x29    ``HOLD_CYCLES``    RW     0x00     writing N restarts the read hold
                                           with N cycles, and 0 ends it;
                                           reads the cycles left
0x30    ``INJB_MASK0``     RW     0x00     code word mask bits 7:0
0x31    ``INJB_MASK1``     RW     0x00     code word mask bits 15:8
0x32    ``INJB_MASK2``     RW     0x00     code word mask bits 23:16
0x33    ``INJB_MASK3``     RW     0x00     code word mask bits 31:24
0x34    ``INJB_LANE``      RW     0x00     [1:0] lane
0x35    ``INJB_FRAME_LO``  RW     0x00     frame bits 7:0
0x36    ``INJB_FRAME_HI``  RW     0x00     [0] frame bit 8
0x37    ``INJB_CTRL``      RW     0x00     [0] ``ARM``
======= ================== ====== ======== ========================================

``STATUS.LOAD`` is high in load mode, ``STATUS.SCRUB`` while a scrub pass
runs or is paused, and ``STATUS.PAUSED`` while the lane and bank gates are
closed by a pause. ``LANES_IDLE`` is the AND of the four lanes' ``sts_idle``.
The lanes' status registers keep their reset value while their clocks are
stopped, so ``LANES_IDLE`` reads 0 after a core reset until the lanes have
first run, and ``STATUS`` reads 0x01 once the initialization has ended.

6.1 Replica injection
---------------------

Writing ``INJR_CTRL`` with ``ARM`` set arms the replica injection. While it
is armed, the sequencer drives the ``ctl_inj_*`` inputs of lane
``INJR_LANE[1:0]`` from the ``INJR_*`` registers, with ``ctl_inj_mask`` from
``INJR_LANE[6:4]``. An armed injection therefore follows later writes of the
other ``INJR_*`` registers. ``ARM`` reads 1 until the lane reports
``sts_inj_done``, and is then cleared. An ``INJR_CTRL`` write with ``ARM``
set that is performed between the trigger and that clear is cleared with it,
and never fires. An injection whose trigger never comes stays armed. While
the replica mask is empty, an armed injection never fires and stays armed.
The trigger and the effect of an injection are given in the specification,
section 3.6.

6.2 Bank injection
------------------

Writing ``INJB_CTRL`` with ``ARM`` set arms the bank injection. The next write
of the entry of frame ``INJB_FRAME`` by lane ``INJB_LANE`` stores the code word
XOR ``INJB_MASK``, where mask bits 25:0 cover the data field and bits 31:26
the check bits. An armed injection follows later writes of the other
``INJB_*`` registers. ``ARM`` is cleared in the core cycle of the injected
write. An ``INJB_CTRL`` write performed in that same cycle wins over the
clear, and ``ARM`` takes the written value, so a new ``ARM`` is not lost.
Bank initialization writes are never injected.

6.3 Read hold
-------------

Writing ``HOLD_CYCLES`` with N greater than zero holds the buffer reads of
every lane in ``HOLD_LANES`` for N cycles, counted from the first cycle after
the register write takes effect in the core. The lanes keep taking stream
words while there is room.

7 Outcomes where requests meet
==============================

The cases in which two requests can meet on one address or resource, and
their outcome, are listed in the following table.

============================================== ====================================
Case                                           Outcome
============================================== ====================================
Two lanes address one bank in one cycle        cannot happen: the slots are
                                               disjoint
A read and a write on one bank row             cannot happen: rows belong to one
in one cycle                                   lane, and a lane rereads an entry
                                               only a pass after it wrote it;
                                               the RTL asserts it
A read and a write of one bank, other rows     both are performed in that cycle
Events of several lanes or banks in one cycle  all are logged, in a fixed order
                                               that is not specified, unless both
                                               batch registers are in use
                                               (specification, section 3.5)
An event when the log is full                  dropped, ``LOG_OVERFLOW`` set
Pop of an empty log                            record reads as zero
A ring access during another's handshake       answered BUSY, not performed
``CTRL`` written during a pass                 takes effect at the end of the pass,
                                               except ``PAUSE``
An ``INJR_*`` or ``INJB_*`` register written   the armed injection follows the
while armed                                    new value (sections 6.1 and 6.2)
``INJR_CTRL`` written with ``ARM`` while its   cleared with the applied injection,
injection is applied                           never fires (section 6.1)
``INJB_CTRL`` written in the cycle of the      the write wins over the clear of
injected write                                 ``ARM`` (section 6.2)
A core reset during a ring access              answered NO_REPLY
A counter at 0xFFFF                            stays at 0xFFFF
============================================== ====================================
