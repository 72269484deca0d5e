Interface
=========

You see the atomic result cache through five valid/ready interfaces on ``clk``, a
register ring on ``ring_clk``, and scan. The transport sends each atomic it receives as
a request. The block answers every request once, with a verdict or a replay. The atomic
unit executes each EXECUTE and returns the result as an insert, and the transport
reports every cumulative acknowledgment. This document gives everything that a testbench
and its reference model need: the ports, the fields, the rules that the block's
neighbours must keep, the outcome of every request, the cycles at which the outcome is
fixed, and the registers.

Ports of arc_top
----------------

Bit 0 is the least significant bit of every bus. Every output comes straight from a
flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 15 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asserted asynchronously
   * - ``request_valid``
     - in
     - 1
     - ``clk``
     - request offered
   * - ``request_ready``
     - out
     - 1
     - ``clk``
     - request taken when valid
   * - ``request_data``
     - in
     - 48
     - ``clk``
     - request fields
   * - ``verdict_valid``
     - out
     - 1
     - ``clk``
     - verdict offered
   * - ``verdict_ready``
     - in
     - 1
     - ``clk``
     - verdict taken when valid
   * - ``verdict_data``
     - out
     - 48
     - ``clk``
     - verdict fields
   * - ``insert_valid``
     - in
     - 1
     - ``clk``
     - insert offered
   * - ``insert_ready``
     - out
     - 1
     - ``clk``
     - insert taken when valid
   * - ``insert_data``
     - in
     - 104
     - ``clk``
     - insert fields
   * - ``replay_valid``
     - out
     - 1
     - ``clk``
     - replay offered
   * - ``replay_ready``
     - in
     - 1
     - ``clk``
     - replay taken when valid
   * - ``replay_data``
     - out
     - 104
     - ``clk``
     - replay fields
   * - ``ack_valid``
     - in
     - 1
     - ``clk``
     - acknowledgment, never refused
   * - ``ack_data``
     - in
     - 34
     - ``clk``
     - acknowledgment fields
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - frame offered to the ring
   * - ``ring_in_data``
     - in
     - 40
     - ``ring_clk``
     - frame
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - frame returned from the ring
   * - ``ring_out_data``
     - out
     - 40
     - ``ring_clk``
     - frame
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift; 0 in ``func``
   * - ``scan_in``
     - in
     - 6
     -
     - chains 0 to 3 and 5 on ``clk``, chain 4 on ``ring_clk``
   * - ``scan_out``
     - out
     - 6
     -
     - the same chains

The external delays are part of the port budget: 350 ps on request and acknowledgment,
400 ps on verdict and replay, 500 ps on insert, and 4 ns each way on the ring. A ready
carries the budget of its interface.

Fields
------

.. list-table:: Request (``request_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - source
     - requester; ``source[2:0]`` selects the bank
   * - [33:10]
     - psn
     - packet sequence number of the atomic
   * - [35:34]
     - opcode
     - see `Opcodes and verdict kinds`_
   * - [47:36]
     - context
     - the transport's handle for the operands, returned on the verdict

.. list-table:: Verdict (``verdict_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - source
     - as requested
   * - [33:10]
     - psn
     - as requested
   * - [35:34]
     - kind
     - see `Opcodes and verdict kinds`_
   * - [47:36]
     - context
     - as requested

.. list-table:: Insert (``insert_data``) and replay (``replay_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - source
     - of the executed atomic
   * - [33:10]
     - psn
     - of the executed atomic
   * - [39:34]
     - status
     - opcode and response syndrome that a replay must repeat; stored and returned
       unchanged, never interpreted
   * - [103:40]
     - result
     - the value the requester receives

A replay carries the source, PSN, status and result exactly as they were inserted. It
carries no context.

.. list-table:: Acknowledgment (``ack_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - source
     - acknowledging requester
   * - [33:10]
     - psn
     - highest PSN of the source that the requester has acknowledged

Opcodes and verdict kinds
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Opcode
     - Name
     - Handling
   * - 0
     - FETCH_ADD
     - lookup
   * - 1
     - SWAP
     - lookup
   * - 2
     - COMPARE_SWAP
     - lookup
   * - 3
     - CLOSE
     - ends the source's connection, see `CLOSE`_

The three atomic opcodes are handled alike. A duplicate is recognised by source and PSN
alone, whatever its opcode.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Kind
     - Name
     - Meaning
   * - 0
     - EXECUTE
     - An in-flight entry and a way are reserved. The atomic unit executes the atomic
       and returns one insert. For a CLOSE, the source is closed.
   * - 1
     - RETRY
     - Nothing executes. The transport answers with a receiver-not-ready NAK, and the
       requester retransmits later. For a CLOSE, the source still has atomics in
       flight.
   * - 2
     - IN_PROGRESS
     - A duplicate of an atomic that is still executing. Dropped.
   * - 3
     - STALE
     - The PSN is at or below the source's acknowledged watermark. Dropped.

Handshake
---------

A transfer happens at a rising edge of ``clk`` at which valid and ready are both 1. Once
the block raises ``verdict_valid`` or ``replay_valid``, it holds valid and data unchanged
until the transfer. The block's neighbours must do the same on request and insert. While
the core reset holds ``request_ready`` or ``insert_ready`` at 0, valid may fall. A request
or insert still offered at ``T`` (`Resets at the ports`_) is taken as a new one. Ready
may be 0 or 1 whether or not valid is 1, and may change at any edge.

The acknowledgment has no ready. An acknowledgment is taken at every edge at which
``ack_valid`` is 1, except in reset (`Resets at the ports`_). Each acknowledgment is
taken once, so ``ack_valid`` is held for one cycle per acknowledgment.

``insert_ready`` never depends on ``verdict_ready`` or ``replay_ready``. While both
outputs are stalled, inserts are still taken, and every answer comes out once the outputs
move again.

Rules of the neighbours
-----------------------

The block relies on the following rules. The testbench asserts two of them on its own
ports, DR-3 (the acknowledged PSN only advances) and the ring rule (one frame at a time),
and its reference model releases contexts by DR-13.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Rule
     - Statement
   * - DR-3
     - The acknowledged PSN of a source only advances: each acknowledgment of a source
       carries a PSN after the previous one, or equal to it. The rule restarts after a
       CLOSE of the source that received EXECUTE: the next acknowledgment may carry any
       PSN. The bank cannot check the rule, and a watermark that moved back would let a
       delayed duplicate execute twice.
   * - Half window
     - A source keeps fewer than 2\ :sup:`23` PSNs unacknowledged, and a
       retransmission is never offered once the watermark of its source has moved
       2\ :sup:`23` or more past its PSN, so that serial comparison over half the PSN
       space is exact.
   * - PSN order
     - The new atomics of a source reach the block in PSN order. After a RETRY the
       transport offers the atomics of that source again in PSN order, starting at the
       refused PSN (go-back-N), so that a later PSN is never offered ahead of an
       earlier refused one. Any other retransmission may come at any time. The fence
       relies on this rule, and with three or more refused PSNs out of order it does
       not keep their order alone (*Specification*, section "Way selection").
   * - Sweep
     - The watermark of a source moves less than 2\ :sup:`22` within any scrub sweep
       (256 times the interval that the hardware takes, so 512 cycles for a written 1),
       and the scrub is turned off only while the bank holds no stored result, acked
       results that no lookup, scrub or CLOSE has removed included.
   * - M-2
     - An insert is transferred while the watermark of its source is not valid or is less
       than 2\ :sup:`22` past the insert's PSN: ``(wm - psn) mod 2^24`` is below
       2\ :sup:`22` or at least 2\ :sup:`23`. Together with the sweep rule, this
       keeps every acked result acked until the block has removed it.
   * - R-1
     - The transport sends no acknowledgment of source ``s`` from the transfer of a
       CLOSE of ``s`` until the transfer of its verdict. After an EXECUTE for the
       CLOSE, no acknowledgment of the old connection follows. After a RETRY the old
       connection goes on.
   * - DR-5
     - The atomic unit returns exactly one insert for every EXECUTE of an atomic opcode,
       error syndromes included, with the source and PSN of the request. A CLOSE
       receives no insert. A lost insert is counted as overdue once, and its entry and
       way are held until a core reset, so every duplicate of that PSN gets
       IN_PROGRESS and a CLOSE of that source gets RETRY. A second insert for one
       EXECUTE, or an insert for a CLOSE, matches no entry and is dropped and counted.
   * - DR-13
     - A replay carries no context, so the transport releases the context of a replayed
       request itself: a replay releases the oldest open context with its source and
       PSN. A context is open from the request's transfer until its verdict or replay.
   * - DR-4
     - ``rst_n`` is asserted only together with the transport's reset of the port's
       connections.
   * - Ring
     - Software sends one frame at a time on ``ring_in`` and waits for it on
       ``ring_out`` before it sends the next. A frame is valid for one ``ring_clk``
       cycle.

The order rule of `Order of answers`_ makes the DR-13 release exact: when a replay is
transferred, every earlier request of its bank has had its verdict transferred or is
answered by an earlier replay.

Outcome of a request
--------------------

Your reference model keeps the following state for each bank, all of it cleared by the
core reset. Bank ``b`` holds the sources with ``source[2:0] = b``, and a set is a source
with one PSN parity (``psn[0]``).

* Stored results: up to four for each set, each a PSN, status and result.
* In-flight entries: up to ``INFLIGHT_DEPTH`` (32) for the bank, each a source and PSN.
* A watermark and a watermark-valid flag for each source.
* A fence for each source: a valid flag and a PSN.

PSNs compare modulo 2\ :sup:`24`. ``a`` is *at or below* ``b`` when
``(b - a) mod 2^24 < 2^23``. ``a`` is *after* ``b`` when ``b`` is at or below ``a`` and
``a != b``, and *before* ``b`` when it is neither equal to ``b`` nor after it, so two
PSNs exactly 2\ :sup:`23` apart are each before the other. A stored result is *acked*
when the watermark of its source is valid and the result's PSN is at or below it. A
fence is *active* when it is valid and not at or below a valid watermark of its source.

The block removes an acked result at the latest at the next lookup or scrub of its set.
An acked result is never a hit and never occupies a way, so under the sweep and M-2
rules your model can remove it as soon as the acknowledgment is taken, and need not store
an insert whose PSN is already acked. In the same way a fence that is valid but not
active has no effect, and the block erases it when a lookup of its source or the scrub of
either set of its source sees it, so under the sweep rule your model can erase it as
soon as the acknowledgment that covers it is taken.

A lookup (opcode 0 to 2) of source ``s`` and PSN ``p`` takes the first outcome that
applies:

#. An in-flight entry holds ``s`` and ``p``: IN_PROGRESS.
#. A stored result of the set has PSN ``p``: replay of that result.
#. The watermark of ``s`` is valid and ``p`` is at or below it: STALE.
#. The fence of ``s`` is active and ``p`` is after the fence PSN: RETRY, not counted.
#. The set holds fewer than four stored results and in-flight entries together (an
   in-flight entry belongs to the set of its source and PSN parity), and the bank has
   a free in-flight entry: EXECUTE, and ``(s, p)`` becomes in flight. A
   fence of ``s`` at ``p`` is cleared.
#. Otherwise: RETRY, counted as an allocation fail. The fence of ``s`` is set to ``p``
   when no fence of ``s`` is active or when ``p`` is before the active fence PSN. The
   fence therefore holds the earliest PSN of ``s`` refused by this rule. Because rule 4
   refuses every PSN after an active fence, the block simply sets the fence to ``p`` on
   every refusal by this rule.

An insert of ``(s, p)`` removes the in-flight entry of ``(s, p)`` and stores its status
and result in the set, even when ``p`` is already acked. An insert that matches no
in-flight entry is dropped and counted.
An acknowledgment of ``(s, p)`` sets the watermark of ``s`` to ``p`` and makes it valid.

The counters of `Registers`_ count hits (replays), misses (EXECUTE to a lookup),
allocation fails (rule 6 only), dropped inserts and overdue entries.

CLOSE
-----

A CLOSE of source ``s`` is sent as a request with opcode 3 and any PSN, and is answered
with a verdict that returns its PSN and context.

* If an in-flight entry holds ``s`` (any PSN), the verdict is RETRY and nothing changes.
* Otherwise the stored results of both sets of ``s`` are removed, its watermark is made
  invalid and its fence cleared, and the verdict is EXECUTE.

A CLOSE is never counted. After an EXECUTE for a CLOSE, the next acknowledgment of ``s``
may carry any PSN, and the first lookups of the new connection miss.

Under rule R-1 every acknowledgment of ``s`` taken before the CLOSE's transfer belongs to
the old connection, and a CLOSE that gets EXECUTE erases it. The block orders an
acknowledgment before the CLOSE when it reaches the bank before the CLOSE's way
selection, which for an uncontended CLOSE means taken up to ``r + 2``
(`Timing of outcomes`_).

Entry age
---------

An in-flight entry whose insert has not arrived is marked overdue between 3,841 and 4,096
cycles after the edge at which the entry is written, and the overdue counter counts it
once. It is never completed by the block: duplicates still get IN_PROGRESS, and its
insert completes it whenever it is taken. The entry is written at least 6 cycles after
the request's transfer and at least 4 cycles before the first edge at which the verdict
is offered.

Timing of outcomes
------------------

Cycle ``r`` is the edge at which a request is transferred. The windows below are exact
for an uncontended pipeline, in which the request issues as soon as it reaches its bank
and its answer moves on at once. The top then holds a request credit for its bank, no
earlier request of its bank is still waiting to issue, the bank holds an answer credit,
and the output register is free when the answer reaches it.

Inserts and the scrub take the issue slot ahead of a lookup. Each insert of its bank that
issues in a cycle in which the lookup was ready to issue moves all of the lookup's
windows one cycle later, so a run of ``k`` such inserts moves them ``k`` cycles. A due
scrub moves them one cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Uncontended outcome
   * - Latency
     - The verdict or replay of a request transferred at ``r`` is first offered at edge
       ``r + 10`` (valid is sampled 1 there) and is transferred there if ready is 1.
       This is the limit.
   * - Acknowledgment
     - A lookup or CLOSE transferred at ``r`` sees every acknowledgment of its bank
       taken at an edge up to ``r + 2``, and none taken at ``r + 3`` or later.
   * - Insert
     - A lookup or CLOSE transferred at ``r`` sees every insert of its bank transferred
       at an edge up to ``r``, and none transferred at ``r + 1`` or later. An insert
       transferred at ``r`` reaches the bank with the request and issues first, so it
       is one of the inserts that move the windows.
   * - Two requests
     - Requests of one bank take effect in the order of their transfers. The second of
       two consecutive requests sees the outcome of the first.

Under contention a request is delayed by a number of cycles that the testbench cannot
see, and the following becomes free:

* whether an acknowledgment taken after ``r + 2`` is seen,
* whether an insert transferred after ``r`` is seen,
* whether an insert transferred up to ``r`` is seen, if that insert, or an insert ahead
  of it in the top, had to wait for an insert credit,
* when the answer is offered, and the order of answers of different banks.

These hold in every case:

* Requests of one bank take effect in the order of their transfers, and so do inserts
  of one bank and acknowledgments of one bank.
* A request sees every acknowledgment of its bank taken up to ``r + 2``, and every insert
  of its bank transferred up to ``r`` that neither waited for an insert credit nor queued
  behind one that did, because an insert issues ahead of any lookup that reaches the
  bank with it or after it.
* A duplicate of an atomic that is in flight or stored gets IN_PROGRESS or the replay,
  and never EXECUTE.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Meeting
     - Outcome
   * - Request with request, one source
     - Taken in transfer order. A duplicate right behind an EXECUTE gets IN_PROGRESS,
       and two misses to one set reserve two different ways.
   * - Request with request, one bank
     - Taken in transfer order. They compete only for in-flight entries, and the
       earlier one wins.
   * - Request with request, two banks
     - Independent. The order of their answers is free.
   * - Request with insert, one entry
     - As in `Timing of outcomes`_. A duplicate racing its insert gets IN_PROGRESS
       (insert not yet seen) or the replay (insert seen), never EXECUTE. Which of the
       two is free under contention.
   * - Request with insert, one set
     - An insert fills only the way its entry holds, so it never takes room that the
       request could see as free. The request sees one more stored result and one less
       in-flight entry when it sees the insert.
   * - Request with acknowledgment
     - As in `Timing of outcomes`_. The acknowledgment decides STALE, the acked results
       removed and the fence that is active. Which watermark a lookup uses is free
       outside the window.
   * - Request with the scrub
     - No outcome changes: the scrub removes only acked results, which no lookup can
       hit or count as occupied. A scrub can delay a lookup by one cycle.
   * - Request with CLOSE, one source
     - Taken in transfer order. A lookup transferred before the CLOSE is answered on the
       old state, and one after it sees the closed source.
   * - Insert with CLOSE
     - An insert that the CLOSE sees (`Timing of outcomes`_) frees its entry before the
       CLOSE decides, and its result is removed by the CLOSE. An insert not yet seen
       keeps its entry in flight, so the CLOSE gets RETRY and the insert is stored as
       usual afterwards. Which of the two is free under contention.
   * - Acknowledgment with CLOSE
     - Ruled out by R-1 between the CLOSE's transfer and its verdict. Outside that
       window the order is fixed: an earlier acknowledgment is erased by a CLOSE that
       gets EXECUTE, and a later one starts the new watermark.
   * - Insert with insert
     - Independent unless both carry one source and PSN. Then the first completes the
       entry and the second is dropped and counted.
   * - Acknowledgment with acknowledgment
     - One source: the later one wins. Their PSNs must keep DR-3.

Order of answers
----------------

A bank produces its answers in the order of its requests, and they reach the verdict and
replay ports in that order in the following sense. A replay of bank ``b`` is transferred
only after every verdict of bank ``b`` produced before it has been transferred.
Verdicts of one bank are transferred in the order in which the bank produced them, and so
are replays of one bank. A verdict can be transferred before a replay that its bank
produced earlier, while that replay waits on ``replay_ready``. Behind any other replay of
its bank, a verdict also waits for ``replay_ready``. Banks that compete for one output
are served in round-robin order, bank 0 first after the core reset.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - At the ports
   * - ``rst_n`` falls
     - Let ``f`` be the first ``clk`` edge after it falls. At edges up to ``f + 2`` a
       transfer can still happen: an input taken then has no effect, and an answer
       transferred then is a correct answer of an earlier request. From ``f + 3`` on,
       ``request_ready``, ``insert_ready``, ``verdict_valid`` and ``replay_valid`` are
       0 and acknowledgments are ignored, until the reset ends.
   * - ``rst_n`` rises
     - Let ``k`` be the first ``clk`` edge that samples it 1. The reset ends at edge
       ``T``, the first edge that samples ``request_ready`` 1, which is also the first
       that samples ``insert_ready`` 1. ``T`` lies between ``k + 34`` and ``k + 40``,
       because the top stretches the core reset by 32 cycles. A fall of ``rst_n``
       before ``T`` starts the reset again, and ``T`` then follows the ``k`` of the
       last rise. A request, insert or acknowledgment at ``T`` is taken.
       Acknowledgments before ``T - 1`` are ignored, and one at ``T - 1`` may or may
       not be taken. The top's acknowledgments counter
       counts exactly the acknowledgments that are taken, so it includes one at
       ``T - 1`` only when that one is taken.
   * - After the core reset
     - No stored results, in-flight entries, watermarks or fences, all counters 0, the
       state-lost bit of every bank set. A ``rst_n`` pulse of any length has this
       effect.
   * - ``ring_rst_n`` falls
     - Frames in the ring are dropped. From the third ``ring_clk`` edge after it falls,
       ``ring_out_valid`` is 0 and frames on ``ring_in`` are ignored.
   * - ``ring_rst_n`` rises
     - Let ``k`` be the first ``ring_clk`` edge that samples it 1. Frames at edges up to
       ``k + 2`` are ignored, frames at ``k + 3`` and ``k + 4`` are free, and frames
       from ``k + 5`` on are taken.
   * - After the ring reset
     - ``scrub_interval`` is 1,024. State-lost bits, counters and all traffic are
       unchanged.

Register ring
-------------

The ring is a daisy chain of nine nodes on ``ring_clk``. A frame enters at ``ring_in``,
passes every node in ring order and leaves at ``ring_out``.

.. list-table:: Frame (``ring_in_data``, ``ring_out_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - data
     - write data, or read data on return
   * - [34:32]
     - address
     - register in the node
   * - [38:35]
     - target
     - position of the node, counted down on the way
   * - [39]
     - write
     - 1: write, 0: read

.. list-table:: Node positions
   :header-rows: 1
   :widths: 20 80

   * - Position
     - Node
   * - 0
     - top
   * - 1 to 4
     - banks 0, 1, 2, 3
   * - 5 to 8
     - banks 7, 6, 5, 4

A node whose incoming target is 0 performs the access and sends the frame on with target
15. A write updates a writable register and leaves the data unchanged. A read replaces
the data with the register's value. Any other node sends the frame on with the target
decremented modulo 16. A frame therefore returns with target ``(t + 7) mod 16`` for any
sent target ``t``, and targets 9 to 15 reach no node.

Frames follow the ring rule of `Rules of the neighbours`_. Count the round trip from the
``ring_clk`` edge that samples the frame at ``ring_in`` to the first edge that samples
``ring_out_valid`` 1, which stays 1 for one cycle. The round trip is between 9 and 32
``ring_clk`` cycles. Each of the nine nodes holds the frame in one frame register for one
cycle, so a frame that reads no counter takes exactly 9. A counter read also waits in its
node for the handshake with ``clk`` (an edge to start it, three ``clk`` cycles, two
synchronizer edges and an edge to send the frame on), which adds 4 cycles at 1.0 GHz, or
5 when a synchronizer resolves late. The bound of 32 leaves room for a slower ``clk`` and
for a node that has just left the ring reset.

Registers
~~~~~~~~~

.. list-table:: Bank node
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Register
     - Access
     - Contents
   * - 0
     - control
     - RW
     - [10:0] ``scrub_interval`` in ``clk`` cycles, 1,024 after the ring reset;
       [31:11] read 0
   * - 1
     - status
     - RW1C, RO
     - [0] state_lost, set by the core reset, cleared by writing 1; [1] core_reset,
       1 while the bank's core reset is asserted; [31:2] read 0
   * - 2
     - hits
     - RO
     - lookups answered with a replay
   * - 3
     - misses
     - RO
     - lookups answered with EXECUTE
   * - 4
     - allocation fails
     - RO
     - RETRY for lack of a way or an entry; fenced RETRYs and CLOSEs not counted
   * - 5
     - dropped inserts
     - RO
     - inserts that matched no in-flight entry
   * - 6
     - overdue entries
     - RO
     - entries marked overdue
   * - 7
     - none
     - RO
     - reads 0

.. list-table:: Top node
   :header-rows: 1
   :widths: 10 22 10 58

   * - Address
     - Register
     - Access
     - Contents
   * - 0
     - identification
     - RO
     - 0x41524301
   * - 1
     - status
     - RO
     - [1] core_reset, 1 while the core reset is asserted; [0] and [31:2] read 0
   * - 2
     - requests
     - RO
     - requests transferred, CLOSEs included
   * - 3
     - inserts
     - RO
     - inserts transferred
   * - 4
     - acknowledgments
     - RO
     - acknowledgments taken
   * - 5 to 7
     - none
     - RO
     - read 0

The scrub takes exactly one issue slot of its bank in every ``scrub_interval`` cycles,
and 0 turns it off. The hardware takes an interval of 1 as 2, so that the scrub leaves
every other slot free, while the register reads back the value written. Values from 16
to 2,047 are for operation. Values below 16 are for test only, because a scrub every few
cycles takes most of the issue slots.

Counters are 32 bits wide, count on ``clk``, wrap, and are cleared by the core reset. A
write to a read-only register has no effect. After the block has been idle for 16
``clk`` cycles, a counter read returns the exact count of every event before. During
traffic a read returns the counter's value at one ``clk`` edge while the frame waits in
its node.

A counter read that reaches its node while that node's ``core_reset`` bit is 1 returns 0
without the handshake, in the 9-cycle round trip. This holds at the top node as at a
bank, because the top's counters also count on ``clk`` and are cleared with the core
reset. A counter read in progress when the core
reset begins returns 0 or the count before the reset.
A read never waits for the core reset to end. A write of 1 to state_lost that reaches
the node while its ``core_reset`` bit is 1 leaves it set.

Bank ports
----------

``arc_bank`` is hardened once and placed eight times. Its fields drop ``source[2:0]``,
which is the bank's index, so a source is ``source_hi = source[9:3]``. Every bank input
and output is a flip-flop inside the bank.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 12 53

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, synchronous, active low, registered in the top
   * - ``ring_clk``
     - in
     - 1
     - west
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - ring reset, synchronous to ``ring_clk``, active low, registered in the top
   * - ``request_valid``
     - in
     - 1
     - south
     - request
   * - ``request_data``
     - in
     - 45
     - south
     - [6:0] source_hi, [30:7] psn, [32:31] opcode, [44:33] context
   * - ``request_credit``
     - out
     - 1
     - south
     - one-cycle pulse: one request FIFO entry freed
   * - ``insert_valid``
     - in
     - 1
     - south
     - insert
   * - ``insert_data``
     - in
     - 101
     - south
     - [6:0] source_hi, [30:7] psn, [36:31] status, [100:37] result
   * - ``insert_credit``
     - out
     - 1
     - south
     - one-cycle pulse: one insert FIFO entry freed
   * - ``ack_valid``
     - in
     - 1
     - south
     - acknowledgment
   * - ``ack_data``
     - in
     - 31
     - south
     - [6:0] source_hi, [30:7] psn
   * - ``answer_valid``
     - out
     - 1
     - south
     - answer, one cycle
   * - ``answer_replay``
     - out
     - 1
     - south
     - 1: replay, 0: verdict
   * - ``answer_data``
     - out
     - 101
     - south
     - replay: as ``insert_data``; verdict: [6:0] source_hi, [30:7] psn,
       [32:31] kind, [44:33] context, [100:45] zero
   * - ``answer_credit``
     - in
     - 1
     - south
     - one-cycle pulse: one answer FIFO entry in the top freed
   * - ``ring_in_valid``
     - in
     - 1
     - west
     - frame in
   * - ``ring_in_data``
     - in
     - 40
     - west
     - frame in
   * - ``ring_out_valid``
     - out
     - 1
     - east
     - frame out
   * - ``ring_out_data``
     - out
     - 40
     - east
     - frame out
   * - ``scan_enable``
     - in
     - 1
     - west
     - scan shift
   * - ``scan_in``
     - in
     - 5
     - west
     - chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
   * - ``scan_out``
     - out
     - 5
     - west
     - the same chains

A bank has 286 bus pins on its south edge, on M5, and ``clk`` and ``rst_n`` with them.
The ring and scan pins are on M4 at the south end of the west and east edges.
*Specification*, section "Floorplan" gives the order and positions of every pin.

The bank has no ready. The top sends a request or an insert only while it holds a credit
for that FIFO, and the bank sends an answer only while it holds an answer credit. After
the core reset the top holds 6 request and 6 insert credits for each bank, and each bank
holds 8 answer credits. A bank sends one ``request_credit`` pulse for every request and
one ``insert_credit`` pulse for every insert that leaves its FIFO, and the top one
``answer_credit`` pulse for every answer that leaves the bank's answer FIFO. An
acknowledgment needs no credit, and the bank takes one in every cycle. The edges of each
credit loop are in *Specification*, section "Credits and FIFO depths".
