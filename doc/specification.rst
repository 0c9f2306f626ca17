.. ==========================================================================
.. specification.rst : Upland-CFG functional specification
.. ==========================================================================

=====================================
Upland-CFG configuration controller
=====================================

1 Design
========

Upland-CFG loads configuration frames into the four fabric quadrants of the
FPGA and then scrubs them. It is built in sky130hd at 75 MHz as two levels.
The partition ``cfg_lane`` is hardened once and placed four times. The top
level ``upland_cfg`` holds the four lanes, four SRAM banks of 512 x 32 bits,
the crossbars between them, the scrub sequencer, the error log and the
register ring node.

Lane ``i`` serves one quadrant and takes slot ``i`` of the stream. Lane 0
serves the NW quadrant (ports ``qnw_*``), lane 1 NE, lane 2 SW and lane 3 SE.
During a load each lane writes 64-word frames to its quadrant and computes a
CRC-16 of each frame, which it stores as the frame's golden CRC in the banks.
During a scrub each lane reads every frame of its quadrant back, recomputes
the CRC and compares it with the golden value. A lane holds three lockstep
replicas of its control logic, so a single upset in one replica is outvoted
and repaired in the next cycle.

The main figures are given in the following table.

============================== ===================== ==========================
Figure                         Value                 Note
============================== ===================== ==========================
Core clock ``clk``             75 MHz (13.333 ns)    scan shift 20 MHz
Ring clock ``ring_clk``        20 MHz (50 ns)        asynchronous to ``clk``
Stream                         128 bits per cycle    9.6 Gb/s at full rate
Frames per quadrant            512                   9-bit frame address
Words per frame                64                    32 bits each
Bank entries                   2,048                 26 data + 6 check bits
Golden lookup                  6 cycles              every lane, every bank
Full device scrub              32,768 read cycles    plus pipeline latency
============================== ===================== ==========================

2 Units and data flow
=====================

2.1 Lane
--------

A lane contains three replicas ``u_rep0``, ``u_rep1`` and ``u_rep2`` of one
module and a common part. Each replica holds a copy of the input buffer of
``DEPTH`` words, the packet interpreter and the frame-address generator. The
common part holds the quadrant port registers, the CRC-16 engine, the bank
interface and the voters on every lane output.

Every lane input pin fans out into three branches, one per replica, and each
replica writes every accepted stream word into its own buffer copy. The
replicas run in lockstep on the same inputs. Every replica state register
(buffer pointers and occupancy, interpreter state, frames remaining, frame
address, word index, mode, scrub read counters and the pipeline registers at
the stage boundaries) feeds three majority voters, one in each replica. Each
replica computes its next state from the outputs of its own voters in every
cycle. A bit that is upset in one replica therefore never reaches the next
state of any replica, and the upset register takes the voted value at the next
clock edge.

Each replica also compares its own registers with its voted state. When a
replica differs in any bit, the lane reports a resynchronization of that
replica, which the top counts and logs. A resynchronization takes exactly one
cycle and stops no replica, so the lane never stalls for it and the buffer
holds no backlog after it. Every replica that differs is repaired, two at once
included. When all three replicas differ from the vote in the same cycle, the
lane reports an uncorrectable replica disagreement and continues with the
bitwise vote. Two replicas upset in the same bit outvote the third. That case
lies outside the single-event fault model and is not detected.

The stage boundaries of a replica are buffer read, header decode, address
generation and frame-write output.

``DEPTH`` is 22. It was set from the first synthesis of the lane, where it
brought the lane nearest the planned 17,000 cells (figures from
``flow/common/synth.tcl`` at ss_100C_1v60, before scan insertion).

======= ============ ============
DEPTH   Lane cells   Flip-flops
======= ============ ============
16      15,254       2,411
20      16,618       2,801
22      17,088       2,993
24      17,784       3,185
======= ============ ============

The common quadrant port registers take the vote of the three replicas'
frame-write outputs.

2.2 Packet and frame format
---------------------------

The stream words of one lane form packets. A packet starts with a header
word, which is followed by the data words of its frames. The header fields are
given in the following table.

============ ========= ==========================================================
Bits         Field     Meaning
============ ========= ==========================================================
31:28        ``op``    4'h1 write frames, 4'h0 no operation; other values are
                       reserved and are treated as no operation
27:18        reserved  written as zero, ignored
17:9         ``count`` number of frames minus one (1 to 512 frames)
8:0          ``frame`` address of the first frame
============ ========= ==========================================================

A write-frames header is followed by ``64 * (count + 1)`` data words. The
frames are written at consecutive frame addresses from ``frame`` on, with the
address wrapping from 511 to 0. A no-operation header is a packet of one word.
Within a frame, word ``w`` (0 to 63) is the ``w``-th data word of the frame.
The lane accepts packets only in load mode (section 3.1).

Every data word leaves the lane on the frame-write port (``fw_valid``,
``fw_addr``, ``fw_word``, ``fw_data``) in stream order, one word per cycle,
with a fixed latency from its acceptance on the stream. Header words are not
forwarded.

2.3 CRC-16
----------

The golden CRC of a frame is the CRC-16 with polynomial 0x1021, initial value
0xFFFF, no reflection and no final inversion, computed over the 64 data words
of the frame in word order, each word taken from bit 31 down to bit 0. During a
load the CRC is computed over the words written to the quadrant, and during a
scrub over the words read back.

2.4 Bank entries
----------------

The bank entry of frame ``frame`` of lane ``lane`` lives in bank
``frame[1:0]`` at row ``{lane[1:0], frame[8:2]}``. The 32-bit SRAM word holds the fields in the following table.

============ ============== ===================================================
Bits         Field          Meaning
============ ============== ===================================================
15:0         ``crc``        golden CRC of the frame
19:16        reserved       written as zero
20           ``loaded``     the frame has been loaded since the last core reset
25:21        ``mismatches`` CRC mismatches seen in scrubs since the frame was
                            loaded, saturating at 31
31:26        ``check``      Hsiao SEC-DED check bits over bits 25:0
============ ============== ===================================================

The SEC-DED code is a Hsiao code. Data bit ``j`` (0 to 25) has the column
``H[j]`` of six bits, where columns 0 to 19 are the 20 six-bit values of
weight 3 in increasing numeric order (0x07, 0x0B, 0x0D, 0x0E, 0x13, 0x15,
0x16, 0x19, 0x1A, 0x1C, 0x23, 0x25, 0x26, 0x29, 0x2A, 0x2C, 0x31, 0x32, 0x34,
0x38) and columns 20 to 25 are the six values of weight 5 in increasing
numeric order (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E). Check bit ``k`` (stored
in SRAM bit ``26 + k``) is the XOR of every data bit ``j`` whose column has bit
``k`` set. On a read, the syndrome is the recomputed check XOR the stored
check. A zero syndrome is a clean read. A syndrome of odd weight is corrected:
it equals the column of the one data bit to invert, or has weight 1 when the
error lies in a check bit. A nonzero syndrome of even weight is
uncorrectable.

2.5 Banks and crossbars
-----------------------

Reads use SRAM port 1 and writes port 0. Bank access is time-division
multiplexed, so no two lanes meet on one bank and no arbiter is needed. A
two-bit slot counter ``t`` lets lane ``i`` address bank ``(i + t) mod 4``
at the top's request registers, and ``t`` advances by one in every cycle in
which the bank logic's clock runs.

The top tells each lane, one cycle ahead, which bank its request register may
address. A request that the lane's request register holds in cycle ``c``
must be for the bank that ``gl_rd_bank`` (or ``gl_wr_bank`` for a write)
showed in cycle ``c - 1``. A lane therefore waits at most three cycles for
its slot.

The golden lookup runs through the fixed pipeline in the following table,
which is the same for every lane and every bank. Edge ``n`` is the clock edge
at the end of cycle ``c + n - 1`` for a request held in cycle ``c``.

====== ====================================== ============================
Edge   Register                               Place
====== ====================================== ============================
0      lane request register (``gl_rd_*``)    lane, inner end
1      top request register of the bank       spine, beside the bank
2      SRAM address (``clk1`` rising edge)    bank
2.5    SRAM read data after the falling edge  bank
3      read data register                     beside the bank's ``dout1``
4      corrected data register (SEC-DED)      hub
5      return register of the lane            hub
6      lane capture register                  lane, inner end
====== ====================================== ============================

So ``gl_rd_valid``, ``gl_rd_data`` and ``gl_rd_uncorr`` are valid in cycle
``c + 5`` for a request held in cycle ``c``, and the lane captures them at
edge 6. The lookup takes exactly 6 cycles and meets the bound of the
requirements.

The write path encodes the SEC-DED code before a write register beside port
0. A write request held in cycle ``c`` is written into the SRAM at a fixed
latency of a few cycles, and ``wmask0`` is tied high because every write is a
whole entry. When ``gl_wr_poison`` is set, the top inverts check bits 0 and 1
after encoding, so the entry reads as uncorrectable (syndrome 0x03) until a
load writes it again.

Two lanes never share a row, and a lane reads an entry again only a full pass
after it wrote it, so a read and a write never meet on one row in one cycle.

2.6 Bank initialization
-----------------------

After a core reset the top writes every one of the 2,048 entries with the all
zero code word, which is a valid code word of a frame that is not loaded. The
four banks are written at once, one row per cycle, so initialization takes 512
cycles. ``STATUS.INIT_DONE`` rises when it ends. Until then the lanes' run
flags stay low and the stream is not accepted.

3 Operation
===========

3.1 Modes
---------

The scrub sequencer puts the lanes in one of three modes, which the ring
selects with ``CTRL.MODE`` (see the register map in the interface
specification).

Idle
  The lanes' clocks are stopped. The stream is not accepted.

Load
  The lanes accept packets from the stream and write frames. At the end of
  every frame the lane writes the frame's entry with the computed CRC as
  golden, ``loaded`` set and ``mismatches`` zero, with no read.

Scrub
  Every lane reads its 512 frames back in address order, frame 0 first, one
  word per cycle, with at most 8 read-backs outstanding. At the end of every
  frame it reads the frame's entry. For a loaded frame with a clean or
  corrected entry it compares the CRC. On a mismatch it increments
  ``mismatches`` and reports a CRC mismatch with the new count. It then writes
  the entry back. It skips the compare for a frame that is not loaded. When a
  read reports ``gl_rd_uncorr``, the lane skips the compare and writes the
  entry back with ``gl_wr_poison``. A pass ends when all four lanes have
  written back the entry of frame 511.

A change of ``CTRL.MODE`` takes effect as follows. From idle, the new mode
starts at once. Load mode ends when every lane is idle (its buffer is empty,
no packet is in progress and its last entry write is done). A mode write can
drop ``str_ready`` for a few cycles. A packet that the source starts meanwhile
is finished, and the load ends when the lanes are next idle. A scrub pass
always runs to its end. In single-pass scrub mode (``MODE`` 2) the sequencer
then returns to idle and sets ``MODE`` to 0. In continuous mode (``MODE`` 3)
the next pass starts at once and runs until ``MODE`` is written with another
value, which takes effect at the end of the current pass. ``MODE`` 2 written
during a continuous pass runs one more pass after it. Every completed pass
increments ``PASSES``.

3.2 Stream flow control
-----------------------

The stream has one ``str_valid``, one ``str_ready`` and 128 data bits, and a
word is accepted in every cycle in which both are high. Slot ``i`` (bits
``32i+31:32i``) goes to lane ``i`` as ``in_valid`` and ``in_data``, with no
register between the stream pins and the lanes. The top drives ``str_ready``
from a register, which is the AND of the four lanes' ``in_room`` flags and
their run flags. A lane raises ``in_room`` only in load mode, and only while
its free buffer entries exceed the words that can still arrive once
``in_room`` falls. The derivation of the threshold from the registers of the
loop is given in section 3.3.

3.3 Buffer threshold
--------------------

A word accepted in cycle ``n`` is written into every buffer copy at the end of
cycle ``n`` and can be read from cycle ``n + 1`` on. The occupancy ``O`` is a
voted register that counts the words written and not yet read. The loop from
the buffer to the stream source and back has two more registers: the lane's
``in_room`` register, which loads ``DEPTH - O >= 3`` from the occupancy of the
cycle before the edge, and the top's ``str_ready`` register, which loads the
AND of the four ``in_room`` one edge later.

Let ``m`` be the first cycle in which fewer than three entries are free. Then
``in_room`` is low from cycle ``m + 1`` and ``str_ready`` from cycle
``m + 2``, so the words of cycles ``m`` and ``m + 1`` can still arrive. The
occupancy then reaches at most ``DEPTH - 2 + 2 = DEPTH``. The threshold of
three free entries is therefore the smallest that never writes a full buffer.
The RTL asserts that no word is written into a full buffer copy.

At full rate a word stays in the buffer for one cycle, so the occupancy is
one. A hold of the buffer reads (see the ``HOLD`` registers) raises it by one
word per cycle, and ``str_ready`` stays high while the occupancy stays at or
below ``DEPTH - 3``. From full rate ``str_ready`` therefore stays high through
a hold of up to ``DEPTH - 4`` cycles (18 cycles at ``DEPTH`` 22), and a hold of
``DEPTH - 3`` cycles or more drops it. No word is lost in either case. At full
rate the backlog of a hold drains only while the stream source pauses or
``str_ready`` is low.

3.4 Pause and resume
--------------------

``CTRL.PAUSE`` pauses a scrub. The sequencer asserts ``ctl_pause`` to every
lane. Each lane finishes the frame whose reads it has started, stops issuing
read-backs at that frame boundary, and raises ``sts_idle`` once no read-back,
lookup or entry write is outstanding. When all four lanes are idle, the
sequencer drops the run flags, and one cycle later it closes the lane gates,
the bank logic's gate and the SRAM gates on the same edge, and sets
``STATUS.PAUSED``. The slot counter runs on the bank logic's gated clock, so
it stops too. Clearing ``CTRL.PAUSE`` opens the gates first and raises the run
flags one cycle later, so no port takes a transfer while its logic is stopped.
The scrub then goes on with the next frame. A pass that starts with ``PAUSE``
set reads frame 0 and then pauses. ``CTRL.PAUSE`` has no effect in idle or
load mode. While paused, only the ring node, the sequencer, the register map,
the error log, the root gates and the clock trunk up to them receive a running
clock.

3.5 Error log and counters
--------------------------

The error log is a FIFO of 16 records of 32 bits. A record is written for
every event in the following table.

====== ====================================== ================================
Kind   Event                                  ``info`` field
====== ====================================== ================================
1      golden CRC mismatch in a scrub         new ``mismatches`` count
2      uncorrectable bank read                syndrome
3      corrected bank read                    syndrome
4      replica resynchronization              mask of the replicas repaired
5      uncorrectable replica disagreement     mask 3'b111
====== ====================================== ================================

A record holds ``{4'b0000, kind[3:0], lane[1:0], frame[8:0], 5'b00000,
info[7:0]}`` from bit 31 down to bit 0. For kinds 4 and 5 ``frame`` is the
voted frame address of the lane in the cycle the disagreement was seen. The
log takes the events of one cycle into one of two batch registers and
writes one record per cycle from them into the FIFO. Records of events in
different cycles are kept in event order. The order of records of one cycle
is fixed (bank events by bank number, then lane events by lane number) but
not part of this specification. When the FIFO is full, a new record is
dropped and ``STATUS.LOG_OVERFLOW`` is set until it is cleared through
``LOG_CTRL``. Events that arrive while both batch registers are still in use
are dropped in the same way. That needs a burst over consecutive cycles, such
as three events in one cycle followed by events in each of the next two.

Each lane has two 16-bit counters, saturating at 0xFFFF: the
resynchronization counter counts the lane's kind 4 and kind 5 events, and the
correction counter counts its corrected bank reads (kind 3). A core reset
clears the log and the counters.

3.6 Error injection
-------------------

Two injection registers let the ring exercise the redundancy and the SEC-DED
code from the ports. They are specified with the register map in the interface
specification.

The replica injection inverts a chosen bit of the state vector of each chosen
replica of one lane, at a chosen trigger: the cycle in which the replica
writes word ``W`` of frame ``F`` (load mode), the cycle in which it decodes a
header trigger (load mode, ``HEADER`` set), or the cycle in which it issues
the read-back of word ``W`` of frame ``F`` (scrub mode). A header trigger is a
write-frames header whose first frame is ``F``. The injection repeats in the
``COUNT`` cycles that follow, so a repair in progress can be hit again. Every
injected cycle in which at least one selected bit lies below ``STATE_W`` gives
exactly one event of kind 4 (or kind 5 when all three replicas differ). Bits 0
to 31 of the state vector always exist (``STATE_W`` is at least 32). Selecting
the same bit in two replicas is a double upset outside the fault model.

The state vector of a replica at ``DEPTH`` 22 is given in the following
table. Bit selects 0 to 63 all reach a voted register (``STATE_W`` is 64).

======= ============================ ======= ============================
Bits    Register                     Bits    Register
======= ============================ ======= ============================
4:0     write pointer                50      scrub pass active
9:5     read pointer                 51      all read-backs issued
14:10   occupancy                    52      buffer read register valid
15      run                          53      decode register valid
17:16   mode                         54      decode register is a header
18      start                        55      output register: frame write
19      pause                        56      output register: read-back
20      hold                         57      idle
21      packet in progress           58      done
30:22   frames remaining             60:59   injection cycles left
36:31   word index                   61      injection spent
45:37   frame address                62      injection done
49:46   read-backs outstanding       63      decode word index bit 0
======= ============================ ======= ============================

The data trigger is taken at the address-generation stage. A resynchronization
is reported with the voted frame address of the cycle after the injected
cycle, so an injection at word 63 reports the next frame. The first injected
cycle of a header trigger reports the frame address held before the header
(the frame after the last frame of the previous write-frames packet, or 0
after a core reset or a scrub pass), and the later ones the header's first
frame.

The bank injection inverts chosen bits of the next code word that a lane
writes to the entry of a chosen frame, after encoding and poisoning.

The read hold stops the buffer reads of the chosen lanes for a chosen number
of cycles in load mode, so the flow-control threshold can be tested.

4 Clocks, resets and test
=========================

4.1 Clocks
----------

``clk`` clocks the lanes, the bank logic and the control logic. The top gates
each lane's clock, the bank logic's clock and each bank's two SRAM clocks at
the root with ``sky130_fd_sc_hd__sdlclkp`` cells behind the ``clock_gate``
wrapper. Synthesis adds fine-grained gates on register enables at both levels.
``ring_clk`` clocks the ring side of the ring node. The two clocks are
asynchronous. Accesses cross through a request and acknowledge handshake with
two-flop synchronizers (section 5 of the interface specification).

4.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
asserted asynchronously and released through a two-flop synchronizer in its
own domain. Each lane gets the synchronized core reset on its ``rst_n``.

A core reset alone clears the lanes, the bank logic, the sequencer, the
register map, the error log and the counters, and restarts the bank
initialization, so every frame must be loaded again. ``CTRL`` returns to
zero. The stream is not accepted from the assertion of ``rst_n`` until the
initialization has ended and a load has been started. Read-backs outstanding
at the reset are abandoned, and a read-back word that arrives while the lane
has none outstanding is ignored. A ring access that is pending in the core at
the reset is answered with status NO_REPLY, and the core side accepts no new
request until it has seen the ring side's request low. The ring side runs on.

A ring reset alone clears the ring side of the ring node. Bytes inside the
node are lost, ``ring_out_valid`` stays low until bytes that entered after the
reset leave, and a pending access is abandoned without a reply. The core runs
on, and an access that the core had already performed keeps its effect.

``rst_n`` must be held low for at least 4 cycles of ``clk`` and
``ring_rst_n`` for at least 4 cycles of ``ring_clk``, with both clocks running.
These lengths cover the synchronizers and the handshake. A ring reset of 4
cycles (200 ns) lets the core side see the request fall and drop its
acknowledge, which it does within 3 core cycles, before the ring side leaves
reset.

In ``test_mode`` both reset synchronizers are bypassed and every clock gate is
enabled by ``scan_en``.

4.3 Reset tests
---------------

Every run of the testbench begins with both resets. The testbench drives
``rst_n`` and ``ring_rst_n`` high at time zero and low 1 ps later, so that the
fall is an event of its own and acts on the start state of the design.
``rst_n`` rises after 4 rising edges of ``clk`` and ``ring_rst_n`` after 4
rising edges of ``ring_clk``. Every later reset belongs to the run
``resets``, which is made with two seeds, or to the run ``testmode``, which
holds ``test_mode`` high from power-on. Both clocks run throughout.

The cases that the requirements ask for are given in the following table, with
the way the testbench applies each of them and what it checks.

====================== ================================= =================================
Case                   Applied by the testbench          Checked
====================== ================================= =================================
Core reset alone       In a load of 80 frames per lane,  ``str_ready`` low and the
                       held through a ring read. In a    quadrant ports idle 1 ns after
                       scrub with read-backs             the fall. No word accepted, frame
                       outstanding. At two random points written or word read back until a
                       of a load and two of a scrub. At  mode is written. A ring read
                       16 successive cycles from the     during the reset answered
                       last read-back word of a frame    NO_REPLY while other messages
                       through its lookup and entry      pass unchanged. ``CTRL`` and an
                       write, and at five points that    injection register at their reset
                       are each followed by the same     values, ``STATUS`` 0x01 after
                       load and scrub.                   initialization, log and counters
                                                         as in the model, frames loaded
                                                         only before the reset not
                                                         compared, and the same load to
                                                         scrub handover after each of the
                                                         five.
Ring reset alone       In a load while messages for      ``ring_out_valid`` low 1 ns after
                       another node pass, and twice in a the fall, the bytes inside the
                       full scrub pass. At two random    node lost and later bytes passed
                       points of a load and two of a     unchanged. ``str_ready`` never
                       scrub, with an access pending.    falls in the load, and the pass
                                                         goes on. A register written
                                                         before the reset keeps its value.
Access after release   Core: a stream word is offered    The stream word is not taken
                       from the first rising edge of     before a load is started. An
                       ``clk`` after the release, the    access whose byte 3 arrives after
                       read-back answers still due       the third rising edge of ``clk``
                       arrive at rising edges 1 to 4     after the release is performed.
                       after it, and ring accesses reach Messages at edges 1 and 2 are
                       the core at successive cycles     lost and not performed, and a
                       around it. Ring: a message starts message at edge 3 is performed
                       at rising edge 1, 2 or 3 of       with status OK.
                       ``ring_clk`` after the release,
                       with the ring reset alone and
                       with both.
Minimum length         ``rst_n`` for 4 rising edges of   The checks of the other rows, at
                       ``clk``. ``ring_rst_n`` for at    these lengths. With ``test_mode``
                       least 4 periods of ``ring_clk``,  high, the ID register, the
                       released at a falling edge of     initialization and a load of 2
                       ``ring_clk``. Together the two    frames per lane.
                       fall at one instant, at the start
                       of every run, at two random
                       points of a load and two of a
                       scrub, and in the handshake
                       sweep. Each alone once with
                       ``test_mode`` high.
                       In run ``testmode``, with         In run ``testmode``, every
                       ``test_mode`` high from power-on, assertion (the lookup latency
                       ``rst_n`` for exactly 4 rising    among them), and a load and a
                       edges of ``clk`` at 16 successive clean pass after each reset.
                       cycles from the last read-back
                       answer of a frame through its
                       lookup and entry write, in every
                       lane.
Random start state     The first reset of every run,     ``str_ready``, the quadrant ports
                       both together. In the RTL runs    and ``ring_out_valid`` 1 ns after
                       the design starts from the        the fall, the port checks of
                       simulator's initial values. The   every cycle from the third cycle
                       gate-level simulation of sign-off after the release of ``rst_n``,
                       repeats every run on the          and the rest of the run.
                       synthesized and the final netlist
                       from three random start states
                       and from all ones.
Every handshake cycle  A ring access is cut by a ring    OK or NO_REPLY after a core reset
                       reset, a core reset and both, at  alone, OK or no reply with a ring
                       each of 48 successive core cycles reset, and no reply and no write
                       from its header, past the end of  when the ring reset fell before
                       its handshake about 43 core       byte 3. A read answered OK
                       cycles after the header. The ring returns the register as it was
                       reset alone cuts a write, the     before the reset, or its reset
                       others a read of a register that  value when the reset fell before
                       holds a fresh value. Also core    byte 3. After a cut write the
                       resets at 12 successive core      register holds the old or the new
                       cycles after byte 3, and ring     value, and the new one when the
                       resets at 10 successive ring      write was answered OK.
                       cycles after the header of a
                       write.
Taken access           A ring write of an injection      No reply. With the ring reset 1
                       register and a read of ``LOG0``,  to 4 cycles after the request,
                       with the ring reset falling 0 to  the access as sent has been
                       4 core cycles after the ring side performed (the register holds the
                       raises its request. The core's    written value, or the popped
                       synchronizer takes the request 1  record is in the holding
                       cycle later and loads the fields  registers). At 0 cycles nothing
                       at cycle 3.                       is performed.
====================== ================================= =================================

The testbench checks the length of every reset that it applies. At each
release it counts the rising edges of the reset's own clock while the reset
was low, and the run fails when ``rst_n`` was held for fewer than 4 rising
edges of ``clk`` or ``ring_rst_n`` for fewer than 4 rising edges of
``ring_clk``. In the handshake sweep and at the random points of a load or a
scrub, the run also fails when ``rst_n`` does not fall at the falling edge of
``clk`` chosen for it, which is the instant at which ``ring_rst_n`` falls when
both resets are applied. A passing run prints the number of resets of each
domain and the shortest of each.

Some cases are only partly tested. A single reset is never applied from a
random start state, because the first reset of every run is both resets
together. The lane clocks stay stopped from a core reset until a mode is
written, so the read-back answers that arrive after the release reach no lane
with a running clock, and the rule that a lane ignores a returned word with no
request outstanding is not exercised.

4.4 Testbench waits
-------------------

The testbench steps each clock at its falling edge. The core step samples the
ports, checks them against the model, drives the inputs of the next cycle and
then fires the core tick. The ring step does the same for the ring ports and
fires the ring tick. A run waits for a number of cycles of one clock, for an
absolute cycle of one clock, or for a condition that it tests once per cycle.

In Verilator 5.046 a named event that fired while no process waited on it
stays fired. A process that last waited on the ring tick therefore resumes at
once on a stale core tick, outside any core step, and the same holds the other
way round. A wait that counted ticks ended one cycle early in that case, which
moved the stimulus of the runs ``workload``, ``flow``, ``pause``, ``modes`` and
``resets`` by a cycle. Every wait now counts the cycles of its clock and
returns once the count reaches the cycle asked for, so a stale tick only makes
it test the count again. At its end each wait checks that it resumed in the
step of exactly that cycle, with the cycle number and the time of that step,
and the run fails on the first wait that did not. A passing run prints the
number of waits checked on each clock. ``make check-bench-waits-bad`` builds
the testbench with waits that count ticks and must see the run ``flow`` fail
on that check.

Verilator 5.046 can also take a member of the testbench class for constant
across task calls made inside a loop, and then drop a check on that member
after the loop. A check of that kind reads its member only after a task call
outside the loop. The message of every check and note of the testbench is
present in the code that Verilator generates for the sign-off's bench, but a
dropped assignment to a member that a check reads cannot be found that way.

4.5 Mutants
-----------

The results of the sign-off's mutants group with the testbench as it now
stands are given in the following table. Each level draws 30 mutants over all
of its modules and 20 more in control logic.

============== ===================== ======================
Level          Caught, all modules   Caught, control logic
============== ===================== ======================
``upland_cfg`` 26 of 30              18 of 20
``cfg_lane``   29 of 30              20 of 20
============== ===================== ======================

The following checks were added for survivors of the draw.

* The run ``modes`` answers the last word of every frame 24 to 32 cycles after
  its request in its first scrub pass, and the other words in 1 to 5 cycles.
  A lane that ends a frame before its last word has returned looks up the
  entry early and reports a mismatch that the model does not expect.
* The run ``inject`` upsets the done flag (state bit 58) of replica 0 of lane
  0 on word 20 of frame 511 in a single scrub pass, after the other lanes have
  ended the pass. The pass must end only when lane 0 has ended it too.
* The sweep of every state bit counts the cycles in which ``str_ready`` is low
  while the stream has words. There must be none, because every single upset
  is outvoted before it reaches ``in_room``.
* The run ``inject`` ends with a second single pass of 16 trials. In each
  trial all four lanes read back a frame with one flipped bit at a fixed
  latency of 3 cycles. They end it in the same cycle and take their bank
  slots in four successive cycles, so their four mismatch events also fall in
  four successive cycles. A replica injection with ``COUNT`` 1 at a read-back
  of the next frame adds events in two successive cycles, and its trigger word
  steps from 4 to 19 over the trials. A cycle with two events is followed by
  a cycle with one or two more wherever the first replica event falls from one
  cycle before the first mismatch to the cycle of the last, which with the
  RTL as it stands is the case for words 10 to 14. Under the batch rule of
  section 3.5 only the trial whose two replica events fall in the cycles of
  the first two mismatches overflows, and it loses the fourth mismatch. Every
  other trial must leave all six records, compared with the model as a set,
  with ``LOG_OVERFLOW`` clear. Exactly one trial must set ``LOG_OVERFLOW`` and
  leave five records with the mismatch of one lane missing. The four lanes
  must read both frames from the same cycles.

The survivors that no test at the ports can catch are given in the following
table with the reason.

============== =================================== ==========================================
Level          Mutant                              Reason
============== =================================== ==========================================
``upland_cfg`` ``bank_ticked`` of the sequencer    A bank event is high only in the cycle
               stuck at 1                          after a bank clock edge, and the bank gate
                                                   closes only after every lane has taken
                                                   its lookup answer, at least four cycles
                                                   later. ``bank_ticked`` is therefore 1
                                                   whenever an event is present.
``upland_cfg`` ``access_valid`` of the register    It differs only from the fall of
               map without its reset               ``rst_n`` to the next rising edge of
                                                   ``clk``, and then loads only the read data
                                                   and the unmapped flag that the core holds
                                                   for the ring side. The acknowledge stays
                                                   low, and the next acknowledge loads both
                                                   again, so the ring never returns them.
``upland_cfg`` a product of the voter of state     The voter differs only when the replicas
               bit 110 in replica 1 of lane 0      disagree in bit 110, and the injection
               stuck at 0                          reaches bits 0 to 63 alone.
``upland_cfg`` the enable of                       The register then follows
               ``sts_mismatch_frame`` of lane 3    ``gl_rd_frame``, which holds the frame
               inverted                            from its end to its lookup answer, so it
                                                   holds the same frame in the cycle of a
                                                   mismatch. The log reads it only then.
``upland_cfg`` the match of the idle state for     Once a mode has been written, the lane
               ``lane_clk_en`` stuck at 1          clocks keep running in idle mode and in a
                                                   pause until a core reset. With their run
                                                   flags low the lanes change no state, so
                                                   only the clock activity differs.
``upland_cfg`` the load enable of the return       A lane takes ``gl_rd_data`` only in the
               data of lane 1 stuck at 1           cycle after ``gl_rd_valid``, when the
                                                   register holds the answer in either case.
``cfg_lane``   the spent flag left out of          It differs only if the trigger comes again
               ``armed`` in replica 2              within ``COUNT`` + 3 cycles, before the
                                                   replica mask is cleared. A word or
                                                   read-back trigger moves on by a word per
                                                   cycle and a header trigger by at least 65
                                                   words, so with the trigger registers
                                                   unchanged after the arming the trigger
                                                   never comes again that soon.
============== =================================== ==========================================

Some behaviour is only partly tested. The time from a ``CTRL`` write to the
start of the new mode is checked only in the run ``modes``, which places its
writes at known core cycles from the two clocks' edges, around the end of a
single pass. Elsewhere the write's core cycle is not known at the ports. Lane
clocks that run in idle mode or in a pause change no port, so only a measure of
clock activity, such as the idle power check, can find them.

4.6 Scan
--------

Full scan covers both levels. Each lane has four chains (one for each replica
and one for the common logic, so that no chain net joins two replicas) of at
most about 800 flops. The top has four core chains and one ``ring_clk`` chain.
All 21 chains are brought to top ports. No chain ends on a synchronizer's
first stage.
