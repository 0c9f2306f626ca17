.. ==========================================================================
.. design_review.rst : plan review findings and their cover
.. ==========================================================================

=====================
Plan review findings
=====================

1 Findings
==========

The plan was reviewed before design work by readers who had only the
requirements and the plan. Findings R1 to R10 came from that review and R11 to
R14 from a second reading of the plan. Each finding is listed in the following
table with its failing case, its severity, the fix and the test or run that
covers it. The status column gives the result of that test or run on the
current design, with the run of the run table that gave it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
     - Status
   * - R1
     - A resynchronization stalled all three replicas, so each one left a
       backlog that never drained at full rate and the fourth of a load
       dropped ``str_ready``.
     - high
     - Each replica computes its next state from its own voters in every
       cycle, so a resynchronization takes one cycle and stalls nothing.
     - bench run ``workload`` (injections spread through the full load in
       every lane, ``str_ready`` checked, ``FIGURE load_gbps``)
     - passes (B2)
   * - R2
     - With a two-entry threshold and registers in the loop, 17 words could
       enter 16 entries.
     - high
     - ``in_room`` needs three free entries, derived in the specification,
       section 3.3. The RTL asserts that no full buffer copy is written.
     - bench run ``flow`` (read holds of ``DEPTH - 4`` and ``DEPTH - 3``
       cycles and a long hold, assertion live)
     - passes (B2)
   * - R3
     - Root clock gates stopped logic with transfers in flight (stream words,
       read-backs, a lookup with a free-running slot counter).
     - high
     - ``str_ready`` includes the run flags. A pause waits for a frame boundary
       and idle lanes, drops the run flags and closes the gates one cycle
       later. The slot counter runs on the bank logic's gated clock. A resume
       opens the gates before the run flags rise.
     - bench runs ``pause`` (read-backs outstanding, many pause offsets
       across the lookup stages) and ``resets`` (first word after reset);
       slot assertions in the RTL
     - passes (B2)
   * - R4
     - One clock tree, reset and input buffer tree drove all three replicas,
       and flat synthesis merged their registers and voters.
     - high
     - Every lane pin fans out into one branch per replica. The replica
       hierarchy is kept in synthesis, and replicas sit in fenced regions 20 um
       apart.
     - netlist check of distinct replicas (``make lane-check-replicas``);
       placed-lane floorplan check; routed-lane separation script
       (``make lane-separation``)
     - netlist check and placed-lane check pass (L2); separation script
       passes on the routed lane (L6: gaps 21.76, 21.76 and 201.28 um, no
       net into two replicas other than ports and voters)
   * - R5
     - The lane was told the current slot, but the top sampled its request a
       stage later, so every frame returned another frame's entry.
     - medium
     - ``gl_rd_bank`` and ``gl_wr_bank`` lead by the pipeline. Each top request
       register asserts that the request's ``frame[1:0]`` is its bank.
     - the assertion in every bench run, and the clean scrub of run
       ``workload`` (no CRC mismatch logged)
     - passes (B2)
   * - R6
     - An uncorrectable entry was written back with fresh check bits, so later
       passes blamed the quadrant.
     - medium
     - The lane writes such an entry back with ``gl_wr_poison``, and the top
       inverts two check bits.
     - bench run ``bank`` (double-bit injection over two passes, then a
       reload)
     - passes (B2)
   * - R7
     - Bank entries were read before they were written.
     - medium
     - The top initializes all 2,048 entries after reset, and scrub skips
       frames that are not loaded.
     - bench run ``partial`` (scrub of a partly loaded device); four-state
       reset simulation of the top (``make check-reset-x``)
     - both pass (B2, and every CI run since)
   * - R8
     - Upsets in different bits of two replicas looked like a three-way
       disagreement, and no injection could reach a resynchronization in
       progress or two replicas at once.
     - medium
     - Every replica that differs is repaired. The injection register takes a
       replica mask, a bit for each replica, a frame and word trigger and a
       repeat count.
     - bench run ``inject`` (header, last word, repeat during a repair, two and
       three replicas, scrub mode)
     - passes (B2)
   * - R9
     - A 100 um spine could not carry the crossbar.
     - high
     - The spine is 320 um wide, the channels that feed it 120 um, and the
       floorplan counts their nets against the free tracks.
     - track count in the floorplan description; global and detailed route
     - 32.6% of free tracks, no overflow and no marker (T3, T4)
   * - R10
     - SRAM port 1 is not at one corner, and its inputs need 40 ps
       transitions.
     - low
     - The top request register sits in the spine beside the bank with a
       driver at each address pin. ``wmask0`` is tied high.
     - sign-off's electrical and slack checks
     - both pass on the routed top of run T3, after its ECO rounds (T3)
   * - R11
     - Two replicas reloading for ``R_SYNC`` cycles still voted with stale
       state, so a load could write word 4 as word 5.
     - high
     - As R1: no replica stops, and every replica's next state comes from its
       own voters in every cycle, so no replica ever votes with stale state.
     - bench run ``inject`` (two replicas at once, and a repeat during the
       repair)
     - passes (B2)
   * - R12
     - Ring replies collided with passing bytes, and a second access during a
       handshake was lost.
     - high
     - Every byte crosses the node with a fixed latency of 8 ring cycles, and
       the node fills the reply bytes of a message in place. An access that
       arrives during another access's handshake is answered BUSY.
     - bench run ``ring``
     - passes (B2)
   * - R13
     - A core reset alone during a ring access could replay the access or hang
       the node.
     - high
     - A core reset makes the pending access answer NO_REPLY, and the core
       side accepts no request until it has seen the request low. Both minimum
       reset lengths are specified.
     - bench run ``resets`` (core reset with a ring access pending)
     - ``resets`` applies the cases of the specification, section 4.3,
       among them each reset and both at each of 48 core cycles of a ring
       access, and checks the status, the register that a cut access leaves
       and the first access after each reset. No single reset starts from a
       random state. Both ``resets`` runs passed in the bench of run L7, and
       the synthesized top of run T7 failed the check of idle quadrant ports
       1 ns after ``rst_n`` falls at one random start, both before the fall
       was moved from time zero to 1 ps. With the fall at 1 ps the gate-level
       simulation of the top passed on both netlists of run T7 (sign-off's
       gatesim group alone, commit c74fbd2).
   * - R14
     - A supply feed at the north and south edges reached only the outermost
       met5 straps, so the banks' current passed through the lanes' met4.
     - medium
     - Every met5 strap is fed at its west and east ends, and the top's IR
       analysis uses exactly those points as sources.
     - top power grid script; sign-off's static IR run with those points as
       sources
     - grid fed at both ends of every strap (T1); worst static drop 0.05%
       at the top and 0.01% in the lane (T4, L5)
