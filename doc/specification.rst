Specification
=============

The design
----------

The atomic result cache (ARC) sits beside the reliable transport of one 400 Gb/s NIC
port. A non-idempotent atomic (fetch-add, swap, compare-swap) must never execute twice,
yet its requester retransmits it whenever the response is lost. The ARC keeps the result
of each executed atomic until the requester has acknowledged the response, so that a
retransmission is answered from the cache (a replay) instead of being executed again.
The NIC carries two ARCs, one for each port.

The transport offers every incoming atomic to the ARC as a request. The ARC answers with
exactly one of two things:

* a verdict to the atomic unit (EXECUTE, RETRY, IN_PROGRESS or STALE), or
* a replay of the stored result, exactly as the atomic unit inserted it.

After an EXECUTE the atomic unit executes the atomic and returns its result as an insert.
The transport reports every cumulative acknowledgment of a source, and the ARC uses it as
that source's watermark: everything at or below the watermark can be forgotten.

The block takes one request per cycle at 1.0 GHz. A minimum-size frame at 400 Gb/s
(64 bytes plus 20 bytes of preamble and gap) arrives every 1.68 ns, so one request per
cycle covers the port with room to spare. When traffic spreads over the banks, one insert
and one acknowledgment are also taken in the same cycle.

What you see at the ports and registers is specified in *Interface*. This document
describes how the block does it, and derives its sizes.

Units
-----

The design has two levels, built by the same stage scripts.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Module and instances
     - Contents
   * - Top
     - ``arc_top``
     - Input registers of request, insert and acknowledgment, steering by
       ``source[2:0]``, launch registers and credit counters for every bank, the
       answer FIFO of every bank, the merge with a buffer for every bank and the
       verdict and replay output registers, the reset synchronizers and the core
       reset stretch, and the top's ring node.
   * - Bank partition, hardened
     - ``arc_bank``, ``u_bank0`` to ``u_bank7``
     - Input registers, request and insert FIFOs, the issue arbiter and scrub timer,
       the nine memories behind their wrappers, the valid bits, the watermark-valid
       bits, the in-flight table, the fence table, way selection, the answer formatter,
       the counters and the bank's ring node.

Bank ``b`` owns the 128 sources whose ``source[2:0]`` is ``b``. Inside a bank a source is
named by ``source_hi = source[9:3]``. The set index is ``{source_hi, psn[0]}``, so each
of the 256 sets belongs to one source and holds up to four of its atomics of one PSN
parity.

The wrappers are the only modules that name a kit cell.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Wrapper
     - Kit cell
     - Use
   * - ``arc_result_ram``
     - ``fakeram_256x64``
     - result store, one per way
   * - ``arc_tag_ram``
     - ``fakeram7_256x34``
     - tag store, one per way
   * - ``arc_watermark_ram``
     - ``fakeregfile_128x64``
     - one watermark word per source, ``rclk`` and ``wclk`` both on ``clk``,
       ``wmask_in`` tied to all ones
   * - ``arc_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - clock gate, test enable from ``scan_enable``
   * - ``arc_sync``
     - flip-flops ``sync_stage1`` and ``sync_stage2``
     - two-flop synchronizer
   * - ``arc_reset_sync``
     - flip-flops with asynchronous reset
     - reset synchronizer, asserted at once and released on the second edge, in the
       top only

The kit has no usable simulation model of ``fakeregfile_128x64``, so the project keeps its
own in ``rtl/models``, written from the pins of the kit's Liberty and LEF views.

Way selection
-------------

Way selection is the heart of the bank. In one cycle it takes the four tags, the four
results, the four valid bits, the watermark and watermark-valid bit of the source (with
the acknowledgment bypasses of `Pipeline`_), the in-flight match, the fence of the
source, and the commit of the operation one ahead of it. PSNs compare in serial-number
arithmetic modulo 2\ :sup:`24`. ``a`` is *at or below* ``b`` when
``(b - a) mod 2^24 < 2^23``. ``a`` is *after* ``b`` when ``b`` is at or below ``a`` and
``a != b``, and *before* ``b`` when it is neither equal to ``b`` nor after it. Two PSNs
exactly 2\ :sup:`23` apart are therefore each before the other.

For way ``w`` of the set, with ``parity = psn[0]`` of the request:

* ``acked[w] = valid[w] and wm_valid and ({tag[w].psn_hi, parity} at or below wm)``
* ``hit[w] = valid[w] and not acked[w] and (tag[w].psn_hi == psn[23:1])``
* ``stale = wm_valid and (psn at or below wm)``

The verdict of a lookup (opcode 0, 1 or 2) is the first rule that applies.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Rule
     - Condition
     - Outcome
   * - 1
     - An in-flight entry holds the same ``source_hi`` and ``psn``.
     - IN_PROGRESS.
   * - 2
     - ``hit[w]`` for some way.
     - Replay of the source, PSN, status and result of that way.
   * - 3
     - ``stale``.
     - STALE.
   * - 4
     - The fence of the source is active, and ``psn`` is after the fence PSN.
     - RETRY (fenced). Not counted.
   * - 5
     - A free way and a free in-flight entry exist. A way is free when it is invalid
       or acked, and no in-flight entry holds it.
     - EXECUTE. The lowest free way and the lowest free entry are reserved, the
       way's valid bit is cleared, and a fence with this PSN is cleared.
   * - 6
     - Otherwise.
     - RETRY (allocation fail), counted. The fence of the source is set to this PSN
       when no fence is active or when this PSN is before the active fence PSN.

A fence is *active* when it is valid and, if ``wm_valid`` is set, not at or below the
watermark. A PSN after an active fence is refused by rule 4 before it can fail
allocation, so the hardware simply loads the PSN of every lookup that rule 6 refuses. A
valid fence that is at or below the watermark is inactive, and it is erased when a lookup
of its source or the scrub of either set of its source sees it. By the argument for acked
entries in `The inserts and in-flight entries`_, the scrub reaches it while it is still
at or below the watermark, so it cannot become active again after the watermark has
moved on.

Whatever the verdict, every way found acked has its valid bit cleared at the commit edge.
The opcode of a lookup is not compared: a duplicate is recognised by source and PSN
alone. A hit counts in the hits counter and an EXECUTE in the misses counter.

The fence orders the atomics of a source around a RETRY for lack of room. It holds the
earliest PSN of the source that rule 6 has refused since the fence was last cleared, and
while it is active no later PSN of the source executes. Once room frees, that PSN
therefore executes ahead of them, and its EXECUTE clears the fence. A refused lookup
moves the fence back when its PSN is before the fence PSN, because otherwise the message
model finds this order broken (``test=retry_full``):

#. Source A holds both in-flight entries.
#. PSN n+1 of source B is refused and sets the fence to n+1.
#. PSN n of source B is refused.
#. An entry frees. Without the move back, the retransmitted n+1 equals the fence PSN,
   executes and clears the fence, ahead of n.

The fence relies on in-order arrival, which is a rule of the transport (*Interface*,
section "Rules of the neighbours"). The new atomics of a source reach the block in PSN
order, and after a RETRY the transport offers the atomics of that source again in PSN
order, starting at the refused PSN (go-back-N). When a PSN is refused, every earlier PSN
of the source has therefore been offered and has either executed or been refused itself,
and the fence keeps every later PSN from executing ahead of it.

With three or more refused PSNs offered out of order, the fence alone does not keep the
order:

#. PSNs 0 to 3 of a source arrive. PSN 0 is refused and sets the fence, and PSNs 1 to 3
   are fenced.
#. PSN 0 executes and clears the fence.
#. The retransmission of PSN 2 arrives before that of PSN 1 and is refused, which sets
   the fence to 2. PSN 1 is then refused and moves the fence back to 1.
#. PSN 1 executes and clears the fence, and PSN 3 can now execute ahead of PSN 2.

That is why in-order arrival is a rule of the port and not a property of the fence.

The CLOSE opcode (3) ends a source's connection so that the transport can restart it with
a new PSN space. It uses the lookup pipeline and an answer credit. If any in-flight entry
holds the source (any PSN), the verdict is RETRY and nothing changes, and not even the
acked ways of the source's sets are cleared. Otherwise the valid bits of both sets of the
source, its watermark-valid bit and its fence are cleared, and the verdict is EXECUTE. A
CLOSE is never counted as a hit, miss or allocation fail, and its PSN field is returned
but not used. The transport sends no acknowledgment of the source between the CLOSE and
its verdict (see `Pipeline`_ for how the bank orders one that arrives anyway).

The scrub is a maintenance operation that runs through the same stages without an
answer. Every ``scrub_interval`` cycles it takes the next set of the scrub counter (0 to
255 in turn), reads its tags, valid bits and the watermark of ``source_hi = set[7:1]``,
and clears its acked ways. The scrub issues ahead of everything else, so it takes one
issue slot in every ``scrub_interval`` cycles. The register, the values that the hardware
takes and their limits are in *Interface*, section "Registers".

The inserts and in-flight entries
---------------------------------

The in-flight table has ``INFLIGHT_DEPTH`` entries, 32 in every bank (see `Sizes and
margins`_). An entry holds ``source_hi``, ``psn``, the reserved way and its age. An insert
finds its entry by ``source_hi`` and ``psn``, writes the tag and result into the reserved
way of set ``{source_hi, psn[0]}``, sets that way's valid bit and frees the entry. An
insert that matches no entry is dropped and counted.

The requester may acknowledge a response before its insert reaches the bank, so an insert
is stored in the same way when its PSN is already acknowledged. The entry is then valid
and acked: it is never a hit, its way counts as free, and the next lookup of its set or
the scrub clears it. It must be cleared before the watermark moves half the PSN space past
it, or it would count as unacknowledged again. Two rules of the neighbours ensure this
(*Interface*, section "Rules of the neighbours"): an insert arrives while the watermark
of its source is less than 2\ :sup:`22` past its PSN, and the watermark moves less than
2\ :sup:`22` within one scrub sweep. An entry that becomes acked, by a late insert or by
an acknowledgment, is therefore less than 2\ :sup:`22` below the watermark at that
moment and less than 2\ :sup:`23` below it when the scrub next reads its set, which still
finds it acked. The pipeline model found the case without the first rule
(``test=wrap_scrub`` covers a late insert followed by the sweep).

Every entry has an age. A prescaler ticks every 256 cycles, and a 4-bit age counter of
each valid entry counts the ticks from the edge at which the entry is written (E7, see
`Pipeline`_). The sixteenth tick marks the entry overdue and counts it once in the
overdue counter, so an entry is marked between 3,841 and 4,096 cycles after that edge. An
overdue entry is never completed by the bank: duplicates still get IN_PROGRESS, and its
insert completes it whenever it arrives. A result that arrives late is real, so throwing
it away would replay a wrong answer. A lost insert therefore holds its entry and way
until a core reset. A CLOSE of that source is refused for the same time.

Pipeline
--------

Every bank port is a flip-flop inside the bank, and every top port towards a bank is a
flip-flop in the top, so no combinational path crosses the bank edge. Edge ``Ek`` is a
rising edge of ``clk``. The request is accepted at E1.

.. list-table::
   :header-rows: 1
   :widths: 7 8 85

   * - Edge
     - Where
     - Reads, writes and registers
   * - E1
     - top
     - The request is accepted into the top input register (a skid buffer, so that
       ``request_ready`` comes from a flip-flop). Inserts and acknowledgments have
       their own input registers.
   * - E2
     - top
     - The request is steered by ``source[2:0]`` into the launch register of its bank
       if the top holds a request credit for that bank. An insert needs an insert
       credit, an acknowledgment none.
   * - E3
     - bank
     - Bank input register. Requests and inserts go to their own FIFOs, which are
       bypassed when empty. An acknowledgment goes straight to the watermark write
       port.
   * - E4
     - bank
     - Issue of one operation: the scrub when due, else an insert, else a lookup or
       CLOSE that holds an answer credit. Issue registers the memory addresses and
       enables. The acknowledgment in the input register at E3 is written into the
       watermark memory, and its watermark-valid bit is set.
   * - E5
     - bank
     - The memories sample the addresses, and tag, result and watermark data follow.
       Valid bits, fence and in-flight match of the operation are read between E4 and
       E5 and registered at E5. An insert writes its tag and result, sets its valid
       bit and frees its entry at E5.
   * - E6
     - bank
     - Way selection and allocation are registered. This is the commit point of a
       lookup, CLOSE or scrub: entry and way reservation, valid-bit clears, fence
       update, CLOSE clears, counter increments.
   * - E7
     - bank
     - The answer is formatted into the bank output register.
   * - E8
     - top, column
     - The answer enters the answer FIFO of its bank, in the strip below its column.
       With the FIFO's storage empty and a merge credit held, it goes straight into
       the FIFO's head register.
   * - E9
     - top, merge
     - The answer is captured in the merge buffer of its bank.
   * - E10
     - top, merge
     - The answer is merged into the verdict or the replay output register.

The lookup latency is therefore 10 cycles from the accepting edge to the first edge that
samples the output valid, which is the specification's limit. The cycle that was spare
now carries the answers from the columns to the merge, so no cycle is left for a wire
stage, and the far row of banks has none.

An operation that writes a set or an entry does so at E5 (insert) or E6 (lookup, CLOSE,
scrub). A later operation reads at E5. The two bypasses below close the gap, and no other
bypass exists.

* Op ahead. The operation in way selection sees the commit of the operation one issue
  slot ahead, which was registered at E6 one cycle earlier: its entry reservation (the
  same ``source_hi`` and ``psn`` gives IN_PROGRESS; the same set marks that way held),
  its valid-bit clears, a CLOSE of the same source (valid bits of both sets,
  watermark-valid and fence read as cleared) and its fence update. An operation two
  slots behind reads the committed state directly.
* Watermark. A lookup whose way selection ends at edge ``e`` sees every acknowledgment
  that was in the bank input register at an edge before ``e``. The watermark memory
  returns the old word for a write on the read edge, so way selection compares the
  acknowledgment written at the read edge (held in a register) and the acknowledgment in
  the input register during way selection against the word read.

An insert's effects (E5) are seen by every operation issued after it. An operation issued
before it still finds the entry, so a duplicate gets IN_PROGRESS and never EXECUTE.

The hardware moves some of this work by a cycle to shorten its critical paths. The
in-flight search and the decode of the fence row start one cycle before issue (E3 to E4),
on the operation about to issue. The free-entry pick finds the two lowest free entries a
cycle ahead, and way selection takes the second when the operation ahead has just
reserved the first. The table writes of a commit (entry reservation, valid-bit clears,
fence update, CLOSE clears) land one edge after E6, from the commit register, and are
merged into a read at that edge. At the ports this is the same as writes at E6, and the
age of an entry counts from E7. The only case in which it would differ is an insert that
issues at the E6 of its own EXECUTE, which the hardware drops. A legal atomic unit cannot
send that insert, because the verdict leaves the bank at E7.

A CLOSE is ordered against acknowledgments by the same watermark rule. An acknowledgment
of its source that was in the bank input register at an edge before the CLOSE's E6
belongs before the CLOSE, and a CLOSE that gets EXECUTE erases it, even when the
acknowledgment is written to the watermark memory at E6 itself. One that reaches the
input register at E6 or later is applied after the CLOSE and starts the new watermark.
The transport sends no acknowledgment in that window, so the outcome at the ports does
not depend on it.

The answer formatter puts the replay or verdict fields (*Interface*, section "Bank
ports") into the output register, and `Answers and the merge`_ describes how the top
takes them on from there.

Answers and the merge
---------------------

The answers of a bank pass two stages in the top: the bank's answer FIFO in the strip
below its column, and the merge in the middle of the strip, between the verdict and
replay pins. Only registers and a returned credit join the two, so no single-cycle path
runs from the strip below one column to the registers below another.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Where
     - Registers
   * - Answer FIFO
     - below the bank's column
     - Eight storage words, one for each answer credit of the bank, a head register
       of 102 bits with its own valid bit, and a counter of four merge credits with
       its credit input register.
   * - Merge buffer
     - merge, one for each bank
     - A head register of 102 bits with its own valid bit and three storage words
       behind it, four words in all, one for each merge credit.
   * - Merge
     - merge
     - The verdict and replay arbiters, the verdict and replay output registers, and
       one merge-credit flip-flop for each bank.

The answer FIFO loads its oldest answer into its head register only while it holds a
merge credit, and the head register then stays valid for exactly one cycle, in which its
word crosses the strip into the bank's merge buffer. The load reads only the bank's
answer output and registers below the column: the FIFO's count, the merge-credit counter
and the FIFO's credit input register, which holds the merge credit returned in the cycle
before. An answer that arrives while the storage is empty and a merge credit is held
passes the storage and enters the head register at once. The top sets the bank's
``answer_credit`` at every edge at which an answer enters the head register, because the
answer then leaves the storage that the bank's credits count. The head register's valid
bit is therefore also the port register of ``answer_credit``.

An answer written into a merge buffer at E9 goes straight into the buffer's head
register when the buffer's storage is empty and its head is empty or leaves at that
edge, and it can then move on at E10. A verdict moves into the verdict output register,
and a replay into the replay output register, when that register is empty or being taken
at that edge. A replay of bank ``b`` moves only at an edge at which the verdict output
register holds no verdict of bank ``b``, or at which that verdict is taken. The replay
then reaches the port one cycle after the verdict at the earliest, and the answers of a
bank keep their order through its answer FIFO and its merge buffer, so this gives the
order of answers stated in *Interface*, section "Order of answers".

At every edge at which an answer leaves the merge buffer of bank ``b``, the merge sets
that bank's merge-credit flip-flop, which returns the credit to the bank's answer FIFO
as a one-cycle pulse. The single-cycle loop from the buffers' head registers through the
arbiters to the buffers' reload lies inside the merge.

Banks whose buffer heads compete for one output register are served in round-robin
order. Each arbiter grants the first requesting bank at or after its pointer, counting
up from the pointer and wrapping from bank 7 to bank 0. At every edge at which its
output register takes an answer, the pointer moves to the bank after the winner. The
replay arbiter picks twice from one pointer, once with and once without the bank whose
verdict stands in the verdict output register, and the take of that verdict
(``verdict_valid`` and ``verdict_ready``) chooses between the two picks. The port's
ready thus reaches only the last multiplexer before the pops, and a ready left unknown
while no verdict waits selects nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Arbiter
     - Requests
     - Pointer after the core reset
     - First move after the core reset
   * - Verdict
     - Every bank whose merge buffer head holds a verdict
     - 0
     - the lowest-numbered requesting bank
   * - Replay
     - Every bank whose merge buffer head holds a replay that may move
     - 0
     - the lowest-numbered requesting bank

Bank 0 therefore wins the first contention for each output register after the core
reset, when it takes part and no answer has moved into that register since the reset.

With both outputs ready, every bank sends one answer a cycle, whatever its mix of
verdicts and replays, and the merge moves one verdict and one replay at every edge while
two banks offer them. A replay right behind a verdict of its bank moves at the edge at
which that verdict is taken, so it keeps the latency of 10 cycles.

Credits and FIFO depths
-----------------------

Flow control between the top and a bank uses credits, so that the bank pipeline never
stalls. Every credit returns as a one-cycle pulse from a flip-flop. The loop of a credit
runs from the edge that spends it to the first edge that can spend it again. As many
credits as the loop has cycles sustain one transfer per cycle, and each entry beyond that
is spare.

.. list-table::
   :header-rows: 1
   :widths: 18 58 8 8 8

   * - Credit
     - Loop, edge by edge
     - Loop
     - Depth
     - Spare
   * - Request (top to bank)
     - E2 the launch register takes the request and the top's counter counts down.
       E3 bank input register, from which an empty FIFO passes the request straight
       on. E4 issue frees the FIFO entry, and ``request_credit`` is set at the same
       edge. E5 top credit input register. E6 the top's counter counts up. E7 next
       launch.
     - 5
     - 6
     - 1
   * - Insert (top to bank)
     - The same loop, with ``insert_credit``.
     - 5
     - 6
     - 1
   * - Answer (bank to top)
     - E4 issue spends it. E5 memory read. E6 way selection. E7 bank output
       register. E8 the answer passes the empty storage of the answer FIFO into its
       head register, and ``answer_credit`` is set at the same edge. E9 bank credit
       input register. The issue decision of the cycle that follows already counts
       the returned credit, so E10 is the next issue.
     - 6
     - 8
     - 2
   * - Merge (answer FIFO to merge)
     - E8 the head register of the answer FIFO takes the answer, and the FIFO's
       merge-credit counter counts down. E9 merge buffer. E10 the merge moves the
       answer into its output register, and the bank's merge-credit flip-flop is set
       at the same edge. E11 the FIFO's credit input register. The load decision of
       the cycle that follows already counts the returned credit, so E12 is the next
       load.
     - 4
     - 4
     - 0

The spare entries of the bank loops keep the full rate if a loop grows by one cycle,
which a wire stage across the bank boundary would do. The merge loop has no spare,
because it lies inside the top's strip, where the floorplan adds no stage, and a spare
word would cost 102 flip-flops in each of the eight merge buffers. A register stage
added on the wires between the columns and the merge would need a fifth merge credit.

The answer FIFO holds eight answers in storage although the answer loop needs only six
credits, because the bank holds 8 answer credits and can spend all of them while no
merge credit returns, for example while both outputs are stalled. The head register
holds no answer that a bank credit counts. The merge buffer holds four answers, one for
each merge credit, so it cannot overflow. The top thus holds up to 13 answers of each
bank: 8 in the FIFO's storage, one in its head register and 4 in the merge buffer.

The top holds 6 request credits and 6 insert credits for each bank at reset, each bank
holds 8 answer credits, and the answer FIFO of each bank holds 4 merge credits, 32 in
all, each FIFO with its own counter and credit input register. An insert needs no answer
credit, so it issues ahead of a lookup that is waiting for one, and ``insert_ready``
never depends on ``verdict_ready`` or ``replay_ready``. Without that, a stalled verdict
output would stop inserts, hold the in-flight entries and deadlock with an atomic unit
that waits for its inserts to be taken.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 8 52

   * - Store
     - Macro
     - Count
     - Addressed by
   * - Results
     - ``fakeram_256x64``
     - 4
     - set, one macro per way
   * - Tags
     - ``fakeram7_256x34``
     - 4
     - set, one macro per way
   * - Watermarks
     - ``fakeregfile_128x64``
     - 1
     - ``source_hi``, one read and one write port

That is 9 macros in a bank and 72 in the block. The memories are synchronous: they sample
address, enable and write at the rising edge, and read data follows that edge. The read
data is used only in the cycle after a read, because the kit's model drives unknown data
while the enable is low. A read of a word written on the same edge returns the old word.

The bank and the set imply the source and ``psn[0]``, so the tag word holds the rest.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word
     - Bits
     - Field
   * - Tag
     - [22:0]
     - ``psn[23:1]``
   * -
     - [28:23]
     - status, as inserted
   * -
     - [33:29]
     - zero
   * - Watermark
     - [23:0]
     - acknowledged PSN
   * -
     - [63:24]
     - zero

The 1,024 valid bits (256 sets by 4 ways), the 128 watermark-valid bits, the fences
(128 of a valid bit and a 24-bit PSN) and the in-flight table are flip-flops, cleared by
the core reset, so no memory needs initialising.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 15 40

   * - Clock
     - Period
     - Port
     - Domain
   * - ``clk``
     - 1.0 ns in ``func``, 10 ns in ``shift``
     - south edge, middle
     - all datapaths and memories
   * - ``ring_clk``
     - 10 ns in both modes
     - west edge
     - register ring, asynchronous to ``clk``

Setup uncertainty is 30 ps and hold uncertainty 10 ps in every mode. Timing is closed at
SS, 0.63 V and 100 C, with FF for hold. The kit's memory Liberty is characterised at the
typical corner only (clock to output 218 ps), so the constraints derate the memory arcs
by 10% each way, and every figure that rests on those views is an estimate.

Three kinds of signal cross between the domains.

* Configuration (``scrub_interval``) is held in the ring domain and synchronized bit by
  bit into ``clk`` in ``arc_sync``. Software writes it only while no traffic runs. A ring
  reset can still return it to 1,024 at any time, so the sweep rule must also hold at
  1,024.
* A counter is read through a toggle handshake. The ring node toggles a request, the
  ``clk`` side copies the counter into a holding register and toggles back, and the ring
  node takes the stable holding register.
* Every ring node, the top's included, synchronizes the core reset into ``ring_clk`` for
  counter reads during the reset, and each bank's node also for the state-lost bit.

Clock gates gate the valid-bit rows, the in-flight entries, the pipeline data registers,
the frame registers and the counters. Gating is worthwhile only where a group of
registers is idle for many cycles and the enable costs little (*Low-Power Design for
Embedded Processors*, section III-C), which holds for these groups. Every gate's enable
includes its domain's reset, so a synchronous reset reaches the flip-flops behind it.

Full scan uses separate chains for each clock domain, so no lockup latch is needed. A bank
has five chains (0 to 3 on ``clk``, 4 on ``ring_clk``) with their ports on its west edge.
The top has six: chains 0 to 4 run through the same chain of every bank in ring order
(0, 1, 2, 3, 7, 6, 5, 4) together with the top's own flip-flops of that domain, and chain
5 holds the rest of the top's ``clk`` flip-flops. No chain crosses a domain.

Resets
------

Both resets are active low and asserted asynchronously at the top. The top synchronizes
each in ``arc_reset_sync``, registers it and sends it to every bank, so all banks leave
reset in the same cycle. Only the synchronizer flip-flops have an asynchronous reset,
because the kit has no scan flip-flop with one. Everything else has a synchronous reset or
none.

The core reset is stretched. After the synchronized ``rst_n`` releases, the top holds the
internal core reset for 32 more ``clk`` cycles before it registers it and sends it on. A
``rst_n`` pulse of any length therefore lasts at least 32 ns inside, longer than three
``ring_clk`` periods, so every bank's ring-domain synchronizer sees it and sets the
state-lost bit.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect when asserted alone
   * - Core (``rst_n``)
     - Empties the top's input registers, launch registers, answer FIFOs and merge
       buffers, and each bank's FIFOs, pipeline and in-flight table. Clears every
       valid bit, watermark-valid bit, fence and counter, and restores every credit.
       Sets each bank's state-lost bit. The ring keeps running, and a counter read
       that reaches a node while its ``core_reset`` bit is 1 answers 0 without the
       handshake, at the top node as at a bank.
   * - Ring (``ring_rst_n``)
     - Returns configuration to its defaults and drops frames in the ring. Leaves the
       state-lost bits and all traffic untouched.

No port accepts a transfer while the logic behind it is in reset. While the core reset is
asserted, ``request_ready`` and ``insert_ready`` are low, ``verdict_valid`` and
``replay_valid`` are low and acknowledgments are ignored. While the ring reset is
asserted, frames on ``ring_in`` are ignored and ``ring_out_valid`` is low. The exact edges
are in *Interface*, section "Resets at the ports".

A core reset forgets the atomics that were executed but not yet acknowledged, so a
retransmission of one would execute again. The guarantee of the ARC does not survive a
core reset, and the core reset may be asserted only together with the transport's reset
of the port's connections (*Integration notes*, section "Resets").

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Derivation
     - Value
   * - Lookup latency
     - E1 to the first edge that samples the output valid
     - 10 of 10 cycles
   * - In-flight entry life
     - Held 73 cycles from the lookup's E6 to its insert's E5: 5 cycles to the verdict
       transfer, the 64-cycle execution round trip at the block edge, 4 cycles from
       insert acceptance to E5. An insert transferred at ``t`` frees the entry at its
       E5 (``t + 4``). A lookup transferred at ``t`` or ``t + 1`` issues after the
       insert and can reserve the entry again at its E6 (``t + 6``), 2 cycles later.
     - 75 cycles
   * - Minimum depth
     - Eight banks must absorb one new atomic a cycle: 8 x D / 75 >= 1 gives 10
     - 10
   * - ``INFLIGHT_DEPTH``
     - The depth within 10 to 32 that brings the bank nearest 24,000 cells (below)
     - 32
   * - Atomics per bank
     - At most ``INFLIGHT_DEPTH`` / 75 = 32 / 75. The testbench's ``bank_rate`` run
       (``make bank-rate``) measures 0.42 with one bank, 32 sources, every insert 64
       cycles after its verdict's transfer, a new atomic at the next edge and the
       outputs always ready. It stays below the bound because inserts take the issue
       slot ahead of lookups.
     - 0.43 a cycle, 0.42 measured
   * - Answer words in the top
     - For each bank 8 in the answer FIFO's storage, its head register and 4 in the
       merge buffer (see `Credits and FIFO depths`_), 102 bits each, for 8 banks
     - 104, 10,608 flip-flops
   * - In-flight flip-flops
     - 32 entries x 42 (valid, ``source_hi`` 7, ``psn`` 24, one-hot way 4, age 4, two
       flags)
     - about 1,344
   * - Scrub sweep
     - 256 sets x 1,024 cycles at 1 GHz
     - 262,144 cycles, 0.26 ms
   * - Watermark move of 2\ :sup:`22` at full rate
     - 2\ :sup:`22` PSNs at one minimum-size frame every 1.68 ns
     - 7.0 ms
   * - Bank macro area
     - 4 x 16.72 x 42.0 + 4 x 8.93 x 42.0 + 8.36 x 33.6 um\ :sup:`2`
     - 4,590 um\ :sup:`2`
   * - Bank cells, synthesized
     - The project's flow at an ``INFLIGHT_DEPTH`` of 32, of which 7,877 are
       flip-flops. Area by the cells' outlines.
     - 23,358 cells, 3,965 um\ :sup:`2`
   * - Scan growth
     - 7,877 flip-flops, each ``DFFHQNx1`` swapped for a larger ``SDFHx1`` at the
       start of placement
     - 574 um\ :sup:`2`
   * - Bank core area
     - (3,965 + 574 + 4,590) um\ :sup:`2` at 54% utilization
     - 16,906 um\ :sup:`2`
   * - Bank core
     - Shaped so that the top comes to 1:1.6, width rounded up to 0.432 um and
       height to 2.16 um (see `Floorplan`_)
     - 126.144 x 136.080 um
   * - Bank die
     - The core and a margin of 2.16 um on every side
     - 130.464 x 140.400 um
   * - Bank, placed
     - 25,167 cells, of which 2,976 are taps. 4,692 um\ :sup:`2` of cells,
       87 um\ :sup:`2` of taps and 4,590 um\ :sup:`2` of macros in 17,043 um\ :sup:`2`
       of core.
     - 55.0% utilization
   * - Top cells
     - Synthesized and finished at the third pass, with one merge stage (run TF3)
     - 22,506 and 37,853
   * - Top cells, two-stage merge
     - Synthesized, of which 13,015 are flip-flops
     - 30,650
   * - Block cells, synthesized
     - 8 x 23,358 + 30,650 with the two-stage merge, against the specification's
       about 207,000
     - 217,514
   * - Block cells, finished
     - 8 x 29,740 + 37,853 at the third pass (runs F5 and TF3), taps and repair
       buffers included
     - 275,773
   * - Bank bus pins
     - From the bank port table of *Interface*
     - 286, with ``clk`` and ``rst_n`` 288
   * - Boundary bits
     - 8 banks x 286
     - 2,288

A watermark move of 2\ :sup:`22` at full rate takes 27 times a sweep at the default
interval, and 13 times the 0.52 ms sweep at the largest ``scrub_interval`` (2,047). The
sweep rule of `The inserts and in-flight entries`_
therefore holds with a wide margin at any interval from 16 up, and way selection also
clears every acked way it sees.

The depth of the in-flight table moves the size most, and the requirement asks for the
depth nearest 24,000 cells a bank. The depth was chosen on a trial synthesis of the RTL
in a scratch flow (all LVT, at SS), which gave about 22,208 cells a bank at a depth of
32, 7,877 of them flip-flops, and 19,918 at a depth of 16, about 143 cells an entry. Even
the largest accepted depth stays below 24,000, so 32 is the nearest depth within 10 to
32. Every other cell count in this document comes from the project's own flow, which
synthesizes the bank at a depth of 32 to 23,358 cells with the same 7,877 flip-flops,
still below 24,000. The run records give the figures of each run. The eight banks
together then sustain 3.4 new atomics a cycle when the traffic is spread over their
sources. A bank misses the requirement's depth/64 (0.50 a cycle at a depth of 32),
because an entry is held from its lookup's commit to its insert, and the block's own
cycles come on top of the 64-cycle round trip.

Way selection has the cycle from E5 to E6. At SS the memory output arrives after
218 ps x 1.1 = 240 ps, and the uncertainty and the setup of the E6 flip-flops take about
70 ps, which leaves about 690 ps for four 23-bit tag compares, four 24-bit serial
compares with the acknowledgment bypass, and the pick.


Stage margins
~~~~~~~~~~~~~

Every stage of the flow repairs setup to a margin of its own, so that a path that
fails after extraction already shows negative slack, less that margin, at placement
and after the clock tree. Each margin comes from the measured slack shift of one
level between that stage and its extracted result, with every stage database taken
from the same run. The stage databases were timed at SS with the fitted layer table,
and the endpoints with less than 100 ps of setup slack after extraction were taken.
For each of them, the shift is split into the change of its worst path's clock skew
and the rest, the data part. The setup margin is the 95th percentile of the data
parts, rounded up to 5 ps. Hold margins stay at their starting values.

A margin is meant to cover the error of a stage's estimates. Where a later stage adds
delay to a path in a way that is known at placement, the placement stage adds it
itself, so that its timing shows it and the margin need not. The bank's input ports
are such a case.

Input-port hold at the bank
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 182 registers that take a core input port on their data pin hang on the ungated
branch of the bank's clock tree. The tree builder balances that branch against the
clock-gated branches, which hold nearly all of the 7,877 registers and therefore set
the mean arrival, with chains of lightly loaded delay buffers. Those chains slow down
less from FF to SS than the loaded buffers and the RVT clock gates of the gated
branches, so the input port registers are early at SS and late at FF:

.. list-table:: Input port registers against the mean register arrival in the tree stage of run B9 (ps)
   :header-rows: 1

   * - Ports
     - Registers
     - At SS, median
     - At FF, range
     - Hold cells from the tree stage
   * - ``request_*``
     - 46
     - -24
     - 56 to 65
     - 3 on each path, 240 ps at SS
   * - ``ack_*``
     - 32
     - -11
     - 33 to 79
     - 1 or 2
   * - ``insert_*``
     - 102
     - -41
     - 35 to 47
     - 2 on each path, 155 ps at SS
   * - ``answer_credit``, ``rst_n``
     - 2
     - -25
     - 60 to 64
     - 2 and 3

The ports' minimum input delay counts from the mean arrival and is zero, the most
that the bank's port limits allow, so the constraint is right and the cost is
physical. At FF each path must be held back by its register's lateness, the 10 ps of
hold uncertainty and the tree stage's hold margin of 15 ps. The tree stage did that
with ``HB4xp67`` cells of about 30 ps at FF, which take 78 ps at SS, since they slow
down 2.7 times between the corners. Placement had seen none of it. Of the 213
endpoints under 100 ps after B9's detailed route, 22 are input-port paths (20
``request_data`` bits, ``request_valid`` and ``rst_n``). Their data shifted by about
260 ps from placement to extraction, and they alone set a placement margin of
265 ps.

The placement stage therefore buffers the ports and repairs their hold itself, as
*Flow guide*, section "Stages" describes. It gives the input port registers a clock
latency at FF equal to the tree's lateness, which the level's configuration sets to
46 ps for the bank, the median over the 182 registers in the tree stage of B9. It
then repairs hold on the input-port paths alone, at SS and FF, with the tree stage's
hold margin.
In run BH1 this put 315 hold cells on 161 paths. The tree built on BH1 (CH1) added
a third cell on 13 of the 45 ``request_data`` paths and on 7 of the 24 ``ack_data``
paths whose registers it clocked later than the estimate.

Margins
^^^^^^^

The bank's margins come from run B9: its placement, tree and global route, and its
detailed route extracted with the kit's rules, which stands in for the final
database because B9's routed ECO stopped on a pin without an access point. The 22
input-port paths enter the placement figure as BH1 places them, with their buffers
and hold cells, and every other endpoint as B9 places it. BH1 ran on B9's netlist
and power grid, and only its input-port paths differ from B9 by construction. The
top's margins come from placement T12, the tree TC16x, the global route TG23x and the
detailed route TR14x extracted with the kit's rules before any ECO (thirteenth pass).
An enable of a clock-gate copy that the top's tree makes is read, before the tree,
at the gate that it copies.

.. list-table:: Setup margins and the shifts they come from (ps)
   :header-rows: 1

   * - Level and stage
     - Endpoints
     - Clock part, median and largest
     - Data part, median and 95th percentile
     - Setup margin
   * - Bank, placement
     - 213
     - +90.9, +218.6
     - +9.4, +86.4
     - 90
   * - Bank, clock tree
     - 213
     - -1.9, +22.5
     - +12.2, +33.7
     - 35
   * - Bank, global route
     - 213
     - -9.7, +19.8
     - -6.1, +15.1
     - 20
   * - Top, placement
     - 849
     - +85.8, +395.6
     - -25.1, +113.1
     - 115
   * - Top, clock tree
     - 849
     - +10.6, +318.0
     - -6.6, +54.2
     - 55
   * - Top, global route
     - 849
     - +6.9, +188.0
     - -21.0, +30.7
     - 35

Without BH1's port paths, B9 gives a placement margin of 265 ps. What remains of the
bank's placement figure is the third hold cell that B9's tree put on its ``request``
paths, whose registers came 56 to 65 ps late there against the estimate of 46 ps.
The three bank margins are reachable repair targets. BH1's repair reached +120.5 ps
against a trial margin of 120 ps and legalized at +112.6 ps, CH1 built its tree at
+34.6 ps against 35 ps, and B9's global route ended at +21.4 ps against 20 ps.

The clock part is not covered by any margin. At the bank it is the same split between
the gated and the ungated branches: the placement stage times with ideal clocks,
while the tree clocks the gated registers and the clock gates' own pins apart from
the ungated ones, so the near-critical register paths lose a median of 90 ps from
placement to the end, and the clock-gate enables 165 ps. At the top, the tree moves
the worst paths' skew by a median of 86 ps and by up to 396 ps after placement, and
by up to 318 ps after the tree is built. The top's tree, not its margins, is the open
cause there. TC16x balanced each column to its own banks only, which the tree steps
have since replaced by one level for all columns, and TR14x had no ECO, whose repairs
would shorten the shifts.

The check passes at the bank, which has no endpoint that fails after extraction, in
B9 (worst +45.7 ps), F5 (+3.2 ps), F10 (+14.0 ps) and F11 (+16.3 ps); F11's
databases derive 95, 100 and 5 ps, where the tree's figure grows with the ECO's
splits and hold cells after the tree, and the table above stands since the check
passes with it. It fails at the top. On its final routed run TF6, 14 endpoints
fail setup, and all 14 show positive slack less the margins above at placement or
after the tree: the enables of two columns' clock-gate copies behind their credit
counters, whose paths lose up to 210 ps after placement, and merge buffer registers
behind ``verdict_ready``, which the tree clocks early. TF6 derives 90, 65 and 40 ps.
The top's rows keep the values above, since a new value reruns the top from
placement; the check's failure and its causes stand in the open sign-off items.
The derivation is repeated after every full run that changes the layer table, the
tree or the repairs (*Flow guide*, section "Stage margins").

Floorplan
---------

The floorplan scripts of both levels derive every size below from the netlist, the
macros and the kit's tracks, and the figures are those of their runs (the run records).

Bank
~~~~

The bank core is 126.144 um by 136.080 um, in a die of 130.464 um by 140.400 um with a
margin of 2.16 um on every side. The area comes from the synthesized netlist:
3,965 um\ :sup:`2` of cells, 574 um\ :sup:`2` for the scan swap of the 7,877
flip-flops and 4,590 um\ :sup:`2` of macros, at 54% utilization, give
16,906 um\ :sup:`2`. The shape comes from the top. The top is four bank dies and three
channels ``c`` wide between its side margins ``s``, and two bank dies, one channel and the
strip ``S`` high between its margins ``M``. For a bank core ``w`` by ``h`` with margins
``m``, an aspect ``a`` of the top asks for

.. math::

   4 (w + 2m) + 3c + 2s = a \, (2 (h + 2m) + c + S + 2M)

so ``w = a h / 2 + k``, and ``h`` is the positive root of ``a h^2 / 2 + k h = A``. With
``a = 1.6``, ``c = 12`` um, ``S = 60.48`` um, ``s = 4.32`` um and ``m = M = 2.16`` um the
core comes to 126.019 um by 134.153 um. The width is rounded up to 0.432 um (8 sites and
9 M4 tracks), and the height is the area over that width rounded up to 2.16 um (8 rows
and 45 M4 tracks). The north row of macros needs at least 121.166 um, and the width that
the shape adds goes to the channels of that row (see below). Both floorplan scripts read
the top's margins, strip, channel limit and aspect from one file, and the floorplan
check that CI runs computes the top's aspect from the bank's outline.

.. list-table::
   :header-rows: 1
   :widths: 26 18 40 16

   * - Macro
     - Size (um)
     - Signal pins, on the west edge in R0, on M4
     - Clock pins
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 138, of which 74 are inputs
     - ``clk``
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 78, of which 44 are inputs
     - ``clk``
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 208, of which 144 are inputs
     - ``rclk``, ``wclk``

All nine macros in one row would be 110.96 um wide and leave 10.4 um of the core's width
for five pin channels of at least 8.64 um each. The tag and result macros of one way are
therefore placed as a mirrored pair, the result macro in MY and the tag macro in R0, so
that their pin edges face one common channel. The pairs of ways 0, 1 and 2 stand along
the north edge from its west end, flush with the top of the core. The watermark macro
(R0) stands at the east end of that row, also flush with the top, with its pins facing
west across its own channel to the back of way 2's tag macro. Way 3's pair stands on the
east edge below the north row, its tag macro against the edge. It is kept 9.504 um (the
watermark channel's width) below the north row, and the nets of the way 2 and watermark
channels leave westward through that gap. Way 3's channel lies almost directly below the
watermark channel.

Each pair's channel carries a soft placement blockage, so that the placer leaves it to
the memories' pin escapes and keeps logic out of it; the repairs' buffers may still go
there. Without it the placer put 314 fence registers into way 3's channel, 80 of the 128
fence rows then had registers on both sides of way 3's result memory, and the clock
nets of those rows crossed the memory with up to 370 um of wire, over the slew limit
(*Run records*, fourteenth pass).

.. list-table:: Macro placement, lower left corner in the bank's die
   :header-rows: 1
   :widths: 30 20 25 25

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - Way 0 result, tag
     - MY, R0
     - 2.160, 28.836
     - 96.240
   * - Way 1 result, tag
     - MY, R0
     - 37.800, 64.476
     - 96.240
   * - Way 2 result, tag
     - MY, R0
     - 73.440, 100.116
     - 96.240
   * - Watermark
     - R0
     - 119.944
     - 104.640
   * - Way 3 result, tag
     - MY, R0
     - 92.718, 119.374
     - 44.736

Every macro stands on a multiple of the M4 pitch in y, which keeps its pins on the M4
tracks. Each macro has a keep-out of 1.08 um on every side,
where tap insertion cuts the rows, so that no cell stands against a macro edge.

A channel is sized from the macro pins that face it. The pins escape on the vertical
layers M3 and M5 (pitches 0.036 um and 0.048 um), and half of those tracks are left for
them after rails, straps and other nets, which is 24.3 nets per um. Every macro input
also needs room for five ``HB1xp67`` hold buffers (0.216 um wide) at FF, because the
memories' hold time is 50 ps, in half of the rows beside the macro. The channel takes the
larger of the two widths, rounded up to 0.432 um (8 sites and 9 M4 tracks). Clock pins
are not counted, and the watermark macro's 64 mask pins are, although they are tied to
one.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 12 20 20

   * - Channel
     - Pins
     - Escape
     - Inputs
     - Hold buffers
     - Width
   * - Way pair (0 to 3)
     - 216
     - 8.89 um
     - 118
     - 1.64 um
     - 9.072 um
   * - Watermark
     - 208
     - 8.56 um
     - 144
     - 2.51 um
     - 8.640 um

The escapes set both widths, and five hold buffers on every input would need only
1.64 um of a pair's channel. A pair with its channel is 34.722 um wide, so the north row
needs 3 x 34.722 + 8.64 + 8.36 = 121.166 um. The shaped core is 4.853 um wider than that,
and each of the four channels of the north row gains 0.864 um (an equal share of
1.213 um rounded down to 0.432 um). With the macros on the site grid, the placed
channels are 9.956 um wide for the pairs and 10.898 um for the watermark macro, which
also takes what the rounding leaves of the width.

The script constrains no logic to a region, and the placer arranges the rest of the core
around the macros.

All 286 bus pins and ``clk`` and ``rst_n`` are on M5 along the south edge, west to east
in the table order below, each bus least significant bit first. The pins are 8 M5 tracks
(0.384 um) apart, with two free slots between groups, from 8.6 um to 121.9 um along the
edge. The groups follow the top's interfaces (acknowledgment, request, verdict,
replay, insert), with the answer group in the place of the verdict and replay groups,
which it feeds, so that a column's buses reach the top's pins without crossing. Each
credit pin belongs to the group of its interface, in the place that a ready takes at the
top.

.. list-table:: Bank south edge, west to east
   :header-rows: 1
   :widths: 8 18 56 18

   * - Group
     - Interface
     - Pins in order
     - Pins
   * - 1
     - acknowledgment
     - ``ack_valid``, ``ack_data[0]`` to ``ack_data[30]``
     - 32
   * - 2
     - request
     - ``request_valid``, ``request_credit``, ``request_data[0]`` to
       ``request_data[44]``
     - 47
   * -
     - clock and reset
     - ``clk``, ``rst_n``
     - 2
   * - 3
     - answer (verdict and replay)
     - ``answer_valid``, ``answer_replay``, ``answer_credit``, ``answer_data[0]`` to
       ``answer_data[100]``
     - 104
   * - 4
     - insert
     - ``insert_valid``, ``insert_credit``, ``insert_data[0]`` to
       ``insert_data[100]``
     - 103

The ring and scan pins are on M4 at the south end of the side edges, 8 M4 tracks
(0.384 um) apart, starting 3.372 um above the bank's south edge.

.. list-table:: Bank side edges, south to north
   :header-rows: 1
   :widths: 10 62 10 18

   * - Edge
     - Pins in order
     - Pins
     - Span (um)
   * - West
     - ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_data[0]`` to
       ``ring_in_data[39]``, ``scan_enable``, ``scan_in[0]`` to ``scan_in[4]``,
       ``scan_out[0]`` to ``scan_out[4]``
     - 54
     - 3.372 to 23.724
   * - East
     - ``ring_out_valid``, ``ring_out_data[0]`` to ``ring_out_data[39]``
     - 41
     - 3.372 to 18.732

The ring and the scan chains run from bank to bank, and in the north row from east to
west, so every hop leaves one bank and enters the next. The top has no free horizontal
layer over a bank, so a hop between pins high on the side edges would cross a bank. With
the pins in the lowest 21 um of the edges, each hop turns into the strip or into the
channel between the rows within a few microns and runs along it.

The bank routes signals on M2 to M6 and its clock on M4 to M6.

Top
~~~

The banks stand in two rows of four, all in orientation R0 so that every bank's port pins
face south: banks 0 to 3 form the south row and banks 4 to 7 the north row, west to east.
The top's logic stands in a strip along the south edge, under the banks. The script sizes
the die from the bank's outline.

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Item
     - Derivation
     - Value
   * - Column pitch
     - Bank width 130.464 um and the 12 um channel limit, rounded down to 0.432 um
     - 142.128 um
   * - Channel between columns
     - Column pitch less the bank width
     - 11.664 um
   * - Row pitch
     - Bank height 140.400 um and 12 um, rounded down to 2.16 um
     - 151.200 um
   * - Channel between rows
     - Row pitch less the bank height
     - 10.800 um
   * - South strip
     - The first estimate of about 60 um, as a multiple of 2.16 um
     - 60.48 um
   * - Margins
     - South and north 2.16 um, west and east 4.32 um
     -
   * - Core
     - Width of 3 column pitches and a bank, height of the strip, a row pitch and a
       bank
     - 556.848 x 352.080 um
   * - Die
     - The core and the margins
     - 565.488 x 356.400 um, 1:1.587

Bank origins stand on a 0.432 um grid in x and a 2.16 um grid in y, which keeps the
banks' M4 and M5 pins on the top's tracks and their edges on sites and rows.

The die is 1:1.587, within 1% of the specification's about 1:1.6, because the bank is
shaped for it (see `Bank`_). Its 201,541 um\ :sup:`2` are within the outline goal of
205,000 um\ :sup:`2`.

The strip holds the launch, answer FIFO and credit logic of each column under that
column, the merge between the verdict and replay pins, the output registers under the
pins that they drive, and the horizontal buses. The merge stands under column 1 or 2,
beside the channel between them, which carries a soft blockage. The boundary between
columns 1 and 2 is then the busiest. It carries the answer buses of the four banks on
the far side with their merge credits (4 x 104) and the request, insert and
acknowledgment buses (about 180), about 600 wires, which take about 28 um of M2, M4 and
M6 at a third of their tracks (21.4 a um). At 60.48 um the strip's registers stand at
about half the density of the banks. Soft placement blockages cover the channels between
the columns and the channel between the rows, so that the placer keeps the top's
registers in the strip. Without them the north row's launch and capture registers were
pulled into the channels, and their wires then jogged on M2 to M6 over the south row,
where the banks leave no tracks. Repair buffers may still stand in the channels.

The west and east margins are 4.32 um, because the ring input and scan nets of banks 0
and 4 and the ring output nets of banks 3 and 7 (41 to 54 nets at each edge) run along
the die's side edges, which 2.16 um does not hold.

The top routes signals on M2 to M7 and its clock on M4 to M7. The north row's buses run
south on M7 straight over the bank below them, which routes only to M6. They take 288 of
the 2,038 M7 tracks over a bank (130.464 um at a pitch of 0.064 um) and drop to the north
bank's M5 pins in the channel between the rows. The top's global route runs up to M8 with
zero capacity on M8, because the global router treats the top routing layer over a block
that is obstructed up to the layer below as blocked, and without M8 it would leave the
north row's buses no M7 over the south row.

All five wide interfaces leave the south edge in the transport engine's pin order, on M5
(*Integration notes*, section "Pin order"). ``clk`` and ``rst_n`` enter in the channel
between columns 1 and 2, where the clock trunk starts. The ring and scan ports are on
M6 on the west edge of the strip only, because the margin beside bank 0 carries the nets
to the west pins of banks 0 and 4, and nothing there can turn east over the banks. The
ring runs from the top's node through banks 0, 1, 2, 3, 7, 6, 5 and 4 and back west
through the channels.

The top registers the core reset and the ring reset once for each bank, and synthesis
keeps these 16 flip-flops apart. Merged into one flip-flop for each domain, as synthesis
otherwise does with flip-flops of equal inputs, each reset drove all eight banks from one
place through a buffer tree that crossed a bank. With its own registers, each column's
resets can stand in the strip under it.

Most of the top's cells above the first estimate of 15,000 are the answer path, 104
words of 102 bits (10,608 flip-flops) with their read multiplexers (see `Answers and the
merge`_). The RTL of the third pass, whose merge read the answer FIFOs directly, held 64
answer words and synthesized to 22,506 cells, 8,837 of them flip-flops. With the two
stages the top synthesizes to 30,650 cells, 13,015 of them flip-flops, and the block to
217,514 cells, 5% above the specification's about 207,000.

Clock tree
~~~~~~~~~~

Every boundary bit is a single-cycle path between a strip register and a bank register,
and all 2,288 must also meet hold at FF with 10 ps of uncertainty and 5% derates. Skew at
a boundary costs hold margin directly, and a safety margin is needed for the variation of
the clock paths that the two ends do not share (*Design techniques for variability
mitigation*, sections 3 and 3.1). The core clock trunk therefore runs along the strip with
one branch point for each column, which feeds that column's strip registers and the clock
pins of both its banks. The top balances each bank's clock pin with the bank's insertion
delay from its timing views, and brings the strip registers of every column to one
level, because single-cycle paths also run between columns (the insert credits, the
merge) and the input and output budgets count from the registers' mean arrival.

The boundary-skew budget is 15 ps at both corners. At FF a boundary flip-flop has a
clock-to-output of about 26 ps and a hold time of up to 10 ps, and one ``HB1xp67`` hold
buffer adds about 10 ps. After the 10 ps uncertainty and a 5% early derate, a boundary
bit with one hold buffer meets hold with up to about 15 ps of skew, and the top's estimate
allows one hold buffer for each boundary bit. The flat timing script measures the skew
between the port registers on both sides of every boundary.

Power grid
~~~~~~~~~~

A bank's power grid runs up to M6, whose straps are its supply pins. Rails on M1 and M2
feed M5 straps 5.4 um apart, which meet M6 straps 5.4 um apart. Every channel between
two memories gets a second M5 strap halfway between the regular ones, and the M6 straps
over the north row stand at half the pitch, because the cells in those channels reach
the grid only along their rails, and the rails' resistance set the bank's worst drop
(sign-off run S6). The top's grid has
M7 straps 10.8 um apart over the whole die, an M8 and M9 mesh above them that the bumps
feed, and rails with M5 and M6 straps where its own cells stand. Each M7 strap lands on
the M6 supply pins of the banks that it crosses through V6 cuts, so the north row's
buses, which also run on M7, pass between the straps. Each bank gets several hundred
V6 cuts a rail.

For the analysis each ``fakeram_256x64`` takes 4 mW, each ``fakeram7_256x34`` 2.5 mW and
each watermark macro 3 mW, all estimates. A bank's macros alone draw 29 mW, about
1.7 W/mm\ :sup:`2` over the bank's 126.144 um by 136.080 um core. The static IR drop
stays within 2.5% per rail, split between the levels because their drops add: 1.0% inside
a bank and 1.5% in the top grid, whose share includes the M7 straps and their V6 cuts.
The split follows the measured drops. A bank's worst drop sits in the rows between its
memories and read 0.85% on VDD and 0.96% on VSS (sign-off run S6), while the top grid
with its bump plan read 1.18% and 1.00% (sign-off run ST2), so the top has the
headroom. The first split of 0.5% and 2.0% assumed a bank of 0.3%, which the
memories' clock buffers in the north channels did not allow. The top closes its share
only with bumps no more than 45 um apart on each rail and feed points on the straps
under each bump pad. That bump plan is an assumption of the package (*Integration
notes*, section "Package").

Protocol models
---------------

The replay rules are model-checked with Rumur in two Murphi models in ``murphi/``, which
``make -C murphi`` runs outside CI, with a time limit of 5 minutes each. The models check
ownership (an atomic executes at most once, and no two in-flight entries hold one way),
data (a replay carries the result of the one execution of its PSN), order (a later PSN
does not execute ahead of a refused one, and a replay releases the context that it
answers) and deadlock (from every state the block drains with every atomic answered).

.. list-table::
   :header-rows: 1
   :widths: 14 50 18 9 9

   * - Model
     - Size
     - Left out
     - States
     - Time
   * - Message
     - Two sources, PSNs 0 and 1 on one connection each, one set of two ways for
       each source, two in-flight entries, two open contexts, one-entry request and
       answer FIFOs, CLOSE and restart
     - the pipeline, PSN wrap, lost inserts, a second bank, resets, the ring
     - 8,276,654
     - 209 s
   * - Pipeline
     - One source, one set of two ways, two in-flight entries with the overdue flag,
       the watermark memory and its valid bit, the fence, the scrub, two answer
       credits, every edge from the input registers to the commit, a PSN space of 8
       with a half window of 4
     - a second source, the fence in action, the top's merge, resets, the ring
     - 7,530,004
     - 162 s

The times were measured with 4 threads on a machine busy with other jobs, so expect them
to vary. Each search takes about a minute, and the rest goes into the deadlock check.

What the models leave out limits what they prove.

* The pipeline model has one source, because with two the search passed 40 million
  states without finishing in 5 minutes. The source compare of the op-ahead bypass is
  therefore not checked. With two ways, two entries and two unacknowledged PSNs no
  lookup is refused, so the model never triggers the fence.
* The fence is checked only in the message model, with two sources and two PSNs.
  Three or more PSNs of one source are not checked. With three or more, the order rests
  on the in-order rule of the transport (`Way selection`_ gives the case that the fence
  alone does not cover).
* Neither model has the two stages of the top's answer path or its credits. The message
  model's one answer FIFO stands for the answer FIFO and the merge buffer of its bank,
  which keep the bank's answers in order, and its verdict and replay registers apply
  the merge's rule for a replay behind a verdict of its bank. The merge moves such a
  replay at the edge that takes the verdict, which the message model reaches by taking
  the verdict first. The pipeline model with the two stages, the merge credits and the
  output registers did not finish in 5 minutes in any cut tried (20 to 33 million
  states explored), so the merge credits and the arbiters are covered by
  ``test=order`` and ``test=stall`` only.

The writer of the models had to decide the following.

* In the message model each source has one set of two ways, so both its PSNs compete
  for one set. There is one bank, so a replay waits while the verdict register is
  full. An acknowledgment takes effect at once, because its timing against lookups is
  in the pipeline model.
* In the pipeline model the scrub can fall due in any cycle, and the scrub interval is
  a limit on the requester: the watermark moves at most one PSN past the value that the
  last visit of the set compared against, and at most one PSN past a PSN whose insert
  is awaited. Twice that limit is below the half window. These are the two rules of
  `The inserts and in-flight entries`_ at the model's size.
* A duplicate is offered at most three PSNs behind the newest, and the requester holds
  back an acknowledgment that would move the watermark half the PSN space past a
  request still in the bank. Otherwise a delayed duplicate is taken as a new atomic,
  which the transport rules out (*Interface*, section "Rules of the neighbours").
* The request and insert FIFOs hold one entry each, the top's answer FIFO drains one
  answer a cycle, and an in-flight entry can become overdue in any cycle, which changes
  nothing but its flag.

Each model found one counterexample against the rules as first written. Both rules are
now fixed in this specification, and each case is a directed test.

.. list-table::
   :header-rows: 1
   :widths: 10 42 30 18

   * - Model
     - Counterexample
     - Fix
     - Test
   * - Message
     - The trace of `Way selection`_: PSN n+1 of a source is refused and sets the
       fence, PSN n is refused and leaves it, and n+1 executes ahead of n.
     - A refused lookup moves the fence back to an earlier PSN.
     - ``test=retry_full``
   * - Pipeline
     - PSN 1 executes, and the watermark moves to 4 before its insert lands. The
       insert stores an acked entry, no visit of the set follows before the watermark
       reaches 5, and PSN 1 then counts as unacknowledged again.
     - The late-insert and sweep rules of `The inserts and in-flight entries`_.
     - ``test=wrap_scrub``

Each model has also been seen to fail on a bad input. Without the op-ahead bypass of
the entry reservation, the pipeline model reports a duplicate that gets EXECUTE after
607 states. With a replay allowed past a waiting verdict of its bank, the message model
reports a replay that releases the wrong context after 6,622 states.

Verification
------------

The self-checking testbench and its reference model are written from *Interface*. Its
runs are named below, and *Design review* gives the case that each covers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``test=workload``
     - Sustained traffic spread over the banks with a 64-cycle atomic unit: request
       rate, RETRY rate and the activity for power
   * - ``test=latency``
     - 10 cycles from acceptance to output valid, with the scrub off
   * - ``test=hazards``
     - Back-to-back duplicates, two misses to one set, an insert racing its duplicate,
       an acknowledgment between watermark read and way selection
   * - ``test=wrap_scrub``
     - An acknowledged full set left alone while the watermark moves past
       2\ :sup:`23`, a late insert of an acknowledged PSN followed by the sweep,
       back-to-back insert bursts at scrub intervals 1, 3 and 4 with every result
       replayed, and back-to-back lookups at the shortest interval, one answer every
       other cycle
   * - ``test=stall``
     - ``verdict_ready`` and ``replay_ready`` held low under full traffic
   * - ``test=ack_rule``
     - Acknowledgments that advance by one, by a large step and across the wrap
   * - ``test=withheld_insert``
     - One insert withheld past the overdue age, then delivered
   * - ``test=retry_full``
     - PSN order of one source through allocation-fail RETRYs, including a later PSN
       refused before an earlier one
   * - ``test=core_reset``
     - Core reset alone in mid-traffic, beginning while a counter read waits in its
       node and five times while a read's handshake is in flight, a short ``rst_n``
       pulse, ring reads during it, an access in the first cycle after it. The ring
       node's assertion that its holding word changes only at a capture runs in
       every RTL run.
   * - ``test=ring_reset``
     - Ring reset alone in mid-traffic, a frame in the first cycle after it, and a
       read of every node's addresses past its last counter, which read 0. Every
       run holds each frame that reads no counter to the round trip of exactly 9
       ``ring_clk`` cycles; ``tests/faults/ring_last_counter.patch``, which makes
       the first address past the last counter a counter, fails ``test=ring_reset``
       (sign-off's ``faults`` check, also run in CI)
   * - ``test=close``
     - CLOSE with and without open entries, and a restart at a new PSN with
       acknowledgments up to the CLOSE and after its verdict
   * - ``test=order``
     - Replays and verdicts of one bank with the outputs stalled, and the merge: the
       first two contentions for each output register after a core reset (bank 0
       first), one bank sending verdicts, then replays, then both in turn at one a
       cycle with every answer after 10 cycles, and eight banks released at once at
       one verdict and one replay a cycle, each output serving its banks in turn
   * - ``test=bank_rate``
     - New atomics a cycle in one bank with 32 sources (``make bank-rate``, outside
       sign-off's runs), against the requirement's depth/64
