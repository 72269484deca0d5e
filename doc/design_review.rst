Design review
=============

The plan was reviewed before any design work, against the requirements and the plan
alone, by working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's
own hazards. Each fault below was shown with its failing case. A second review of the
fixed plan found five more cases, listed as SR-1 to SR-5. Later work found three more:
the protocol models two (M-1 and M-2) and the writing of the RTL one (R-1). The split of
the answer merge into two stages, which answers the top's setup misses between columns,
was reviewed in the same way against the requirements and the changed specification,
and its findings are MR-1 to MR-5. Severity is
serious where the case breaks the function or the sign-off, and minor where it costs
throughput, margin or a clear statement.

Runs named ``test=...`` are runs of the testbench. The other runs are named by what they
are and are recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Four acknowledged atomics fill a set. The source moves 2\ :sup:`23` PSNs on, the
       old tags compare above the watermark again, the set refuses every new atomic,
       and after the wrap an old result is replayed to a new atomic.
     - serious
     - Way selection clears every acked way it sees, and a scrub clears one set every
       1,024 cycles, a sweep in 0.26 ms against 14 ms.
     - ``test=wrap_scrub`` and the pipeline model
   * - DR-2
     - With ``verdict_ready`` low, lookups stop, requests use up the common credits and the
       next insert blocks ``insert_ready``. An atomic unit that waits for its inserts to
       be taken never raises ``verdict_ready`` again.
     - serious
     - Separate FIFOs and credits for requests and inserts in each bank. An insert needs
       no answer credit.
     - ``test=stall``
   * - DR-3
     - An acknowledgment of 190 after 200 lets a delayed duplicate of 194, whose way was
       reused, find nothing and execute again. The bank cannot check the watermark.
     - serious
     - Port rule: the acknowledged PSN only advances.
     - ``test=ack_rule`` and the testbench's assertion on every run
   * - DR-4
     - A core reset drops the entry of an executed atomic, and its retransmission
       executes again.
     - serious
     - The core reset is asserted only with the transport's reset of the connections,
       and a sticky state-lost bit reports it.
     - ``test=core_reset``
   * - DR-5
     - One insert is lost downstream. Its entry and way stay held, and after as many
       losses as the in-flight table has entries the bank refuses every atomic until a
       core reset.
     - serious
     - Revised after SR-1. Exactly one insert for every EXECUTE is a port rule. An
       entry that has waited 3,841 to 4,096 cycles is counted once as overdue and
       held, and its late insert completes it. The bank no longer completes it with a
       timeout status.
     - ``test=withheld_insert``
   * - DR-6
     - Nine macros in one row are 110.96 um wide and leave 7 um of a 118 um edge for
       five pin channels that need about 8 um each.
     - serious
     - Ways 0 to 2 along the north edge as mirrored pairs on common channels, the
       watermark macro at the east end of that row, way 3's pair on the east edge below
       it. The floorplan script derives each channel from its pins' escapes and hold
       buffers, 9.072 um for a pair and 8.64 um for the watermark macro.
     - The first placed bank
   * - DR-7
     - The top grid drops about 2.0% with bumps 50 um apart, against a top share of 1.7%,
       while a bank needs only 0.3% of its 0.8%.
     - serious
     - Split of 0.5% in a bank and 2.0% in the top. Bumps at most 45 um apart on each
       rail with feed points under each pad, stated as a package assumption. Revised
       to 1.0% in a bank and 1.5% in the top after the measured drops (bank 0.96%,
       sign-off run S6; top 1.18%, sign-off run ST2).
     - Sign-off run at each level, with the bump plan as power sources at the top
   * - DR-8
     - A clock trunk that branches at the root leaves the strip registers and far banks
       with little common path, so every boundary bit needs hold repair of 5,600 to
       12,600 buffers.
     - serious
     - One branch point for each column, feeding its strip registers and both banks.
       A boundary-skew budget of 15 ps, and one hold buffer for each boundary bit in
       the top's estimate.
     - The flat timing run
   * - DR-9
     - A clock gate whose enable is only its write strobe gives no edge during a
       synchronous reset, so stale entries survive it.
     - minor
     - Every gate's enable includes its domain's reset.
     - The four-state reset simulation and ``test=core_reset``
   * - DR-10
     - A ring read of a counter waits for a handshake that the core reset holds, until
       the reset ends or for ever if ``clk`` stops.
     - minor
     - Each bank synchronizes its core reset into ``ring_clk`` and answers counter reads
       with 0 while it is asserted.
     - ``test=core_reset``
   * - DR-11
     - An entry lives 72 cycles, not 64, so at a depth of 8 eight banks fall short of one
       new atomic per cycle.
     - minor
     - Rate at most ``INFLIGHT_DEPTH`` / 75 (an entry serves one atomic every 75
       cycles), depth at least 10. The requirement's depth/64 is missed.
     - ``test=workload``, ``make bank-rate``
   * - DR-12
     - Source, PSN and status are 40 bits and do not fit the 34-bit tag word.
     - minor
     - The tag holds ``psn[23:1]``, status and five zero bits. Bank and set imply the
       rest.
     - *Specification*, section "Memories", and the replay checks of ``test=workload``
       and ``test=hazards``
   * - DR-13
     - A replay has no room for the context, so the transport never releases it.
     - minor
     - The transport releases the context of a replayed request itself, by source and
       PSN.
     - *Interface*, section "Rules of the neighbours", and ``test=order`` since SR-4

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The atomic unit is slow, not broken: an insert arrives after 4,096 cycles. The
       timeout has already completed the entry, a duplicate receives the timeout status
       although the atomic executed, and the real result is dropped.
     - serious
     - Entries are never completed by timeout. An overdue entry is counted once and
       held, and its insert completes it whenever it arrives. DR-5 revised.
     - ``test=withheld_insert``
   * - SR-2
     - PSN 10 of a source gets RETRY for lack of a way, an entry frees, and PSN 11 gets
       EXECUTE. Atomic 11 executes before atomic 10.
     - serious
     - A fence for each source: after a RETRY for lack of room, later PSNs of that
       source get RETRY until the refused PSN executes, is acknowledged or the source
       is closed.
     - ``test=retry_full``
   * - SR-3
     - A source restarts with a new PSN space. Its old results, watermark and fence
       remain, the first acknowledgment of the new connection can move backwards, and
       an old tag can match a new PSN.
     - serious
     - The CLOSE opcode clears the source's results, watermark and fence once no atomic
       of it is in flight, and restarts the acknowledgment rule.
     - ``test=close``
   * - SR-4
     - An IN_PROGRESS verdict for PSN 7 waits on a stalled ``verdict_ready`` while the
       replay of a later duplicate of PSN 7 leaves. The transport releases the oldest
       context of PSN 7, which belongs to the waiting verdict.
     - serious
     - A replay of a bank waits while the verdict output holds an unaccepted verdict of
       that bank, and a replay releases the oldest open context with its source and
       PSN.
     - ``test=order``
   * - SR-5
     - A ``rst_n`` pulse of a few ``clk`` cycles is shorter than a ``ring_clk`` period,
       so the ring-domain synchronizer misses it and the state-lost bit stays clear
       after the state was lost.
     - minor
     - The top stretches the core reset to at least 32 ``clk`` cycles.
     - ``test=core_reset``

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - Source A holds both in-flight entries. PSN n+1 of source B is refused and sets
       the fence, then PSN n of B is refused and leaves it. An entry frees, and the
       retransmitted n+1, equal to the fence PSN, executes ahead of n.
     - serious
     - A refused lookup also sets the fence when its PSN is before the fence PSN, so
       the fence holds the earliest refused PSN.
     - ``test=retry_full`` and the message model
   * - M-2
     - PSN 1 executes and is acknowledged, and the watermark moves on before its insert
       lands. The insert stores an acked entry, the watermark reaches half the PSN space
       past PSN 1 before a scrub reads the set, and the entry counts as unacknowledged
       again.
     - serious
     - The late entry is stored valid and acked and is cleared by the next lookup or
       scrub of its set. An insert must arrive while the watermark is less than
       2\ :sup:`22` past its PSN, and the watermark moves less than 2\ :sup:`22`
       within one scrub sweep.
     - ``test=wrap_scrub`` and the pipeline model
   * - R-1
     - An acknowledgment of the old connection reaches the bank while a CLOSE of its
       source is in the pipeline. Whether the CLOSE erases it depends on the cycle, and
       if it survives, its old PSN becomes the watermark of the new connection, whose
       first atomics then get STALE.
     - serious
     - No acknowledgment of the source from the CLOSE's transfer until its verdict,
       and none of the old connection after an EXECUTE. An acknowledgment that reaches
       the bank before the CLOSE's way selection is erased by it. A CLOSE that gets
       RETRY changes nothing.
     - ``test=close`` and the testbench's assertion of the rule

Two-stage merge
---------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - Both readies held at 1. Request A of bank 0 gets EXECUTE and request B of bank
       0, taken one cycle later, gets a replay. A enters the verdict output register
       at the edge at which B reaches the head of its merge buffer. B may not move
       while A stands in the register, even at the edge that takes A, so B's replay is
       offered 11 cycles after its transfer, against the limit of 10.
     - serious
     - A replay of bank ``b`` also moves at the edge at which the verdict of bank
       ``b`` is taken. The replay arbiter picks with and without that bank, and
       ``verdict_ready`` chooses between the picks. A bank that alternates verdicts
       and replays now sends one answer a cycle.
     - ``test=order``, ``test=latency`` and the message model
   * - MR-2
     - The merge credits were given once for each column and once for each bank. With
       one counter and one credit input register for banks 0 and 4, two credits
       returned at one edge count as one. After four such edges the counter stays at
       0, both banks stop sending, and the block deadlocks once their request FIFOs
       fill.
     - serious
     - Each bank's answer FIFO has its own counter of four merge credits and its own
       credit input register, 32 credits in all.
     - ``test=order`` (eight banks together) and ``test=stall``
   * - MR-3
     - The size table gave 20,604 synthesized top cells while the floorplan text gave
       22,506 for the same RTL, and neither counted the 4,080 flip-flops that the
       two stages add.
     - minor
     - The table gives the third pass's figures, and the run record of the change
       gives the synthesized top. An answer credit returned from the merge would hold
       9 words of each bank instead of 13, but its loop of 9 cycles against 8 credits
       would lose the full rate, unless the bank's credit port register stood at the
       merge, away from its column's clock branch and the boundary-skew budget. It
       was not taken.
     - Synthesis of the change, in its run record "Two-stage answer merge"
   * - MR-4
     - Read literally, an answer written into a merge buffer whose head leaves at
       the same edge went to storage, which makes a stream of one bank take 5 cycles
       for every 4 answers and its second answer 11 cycles.
     - minor
     - The specification states that the answer goes straight into the head when
       the storage is empty and the head is empty or leaves at that edge, which the
       merge buffer does.
     - ``test=order`` (one bank at one answer a cycle)
   * - MR-5
     - The strip's wire figure of about 340 wires a column boundary ignores the
       merge's position. Next to the merge, the boundary between columns 1 and 2
       carries the answer buses of four banks and the request, insert and
       acknowledgment buses, about 600 wires and 28 um of the 60.48 um strip.
     - minor
     - The floorplan section gives the busiest boundary and its width, which still
       fits the strip.
     - The congestion report of the top's next placement
