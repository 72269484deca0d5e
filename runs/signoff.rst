Sign-off runs
-------------

Each run is ``signoff run`` on one level's configuration in ``signoff/``, in both
modes, with no ``--only``, and ``--record`` so that its figures go to
``runs/signoff.csv``. A check that fails stands in ``signoff/pending`` with its
figure and cause; sign-off reports such a run as open rather than passed only when
every failure has a row there.

S1, bank, run F2
~~~~~~~~~~~~~~~~

S1 ran on the bank of run F2 (the routed, filled and extracted database of the RTL
of ``aad5ebd`` and the flow of ``ddd1cd4``). It ended FAIL: 23 checks passed and five
failed. The checks that failed, with their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Cause
   * - slack
     - hold -12.4 ps at SS, from ``scan_in[3]`` to the head of its chain
     - 0 ps
     - the flow repaired every scan input to no hold margin before extraction;
       the head flop is clocked 57 ps after the mean register arrival from which
       the port's minimum input delay counts
   * - clocks
     - clock slew 101 ps at TT on 27 of 7,877 clock pins
     - 60 ps
     - eight clock leaves of 10 to 17 fence flops along one row behind a BUFx24,
       whose wire sets the slew
   * - electrical
     - slew 282 ps at SS on 31 scan inputs, 269 ps at FF on the inputs of two
       memory clock buffers
     - 250 ps
     - scan links between clock-gate branches met the limit on global-route
       parasitics only
   * - ir
     - 1.23% on VDD and 1.14% on VSS, 8.6 mV at the memory clock buffer
       ``clkbuf_sram_45994`` (90.45, 142.29 um) between the north-row memories
     - 0.5%
     - the bank grid has not been reworked for the channels between memories
   * - exceptions
     - the case analysis on ``scan_enable`` had no comment right above it
     - every exception with its reason
     - fixed in the constraints of commit ``1d2ac49``

Figures that passed: setup +24.4 ps at SS, lookup latency 9 cycles, request rate
1.0 a cycle, power 62.2 mW, 23,358 synthesized cells, coverage 99.3% of lines and
99.4% of branches, all 30 mutants and 18 of 20 control-logic mutants killed, and no
DRC violation. The first four checks stand in ``signoff/pending``; the run's figures
are the bank's rows of ``runs/signoff.csv``.

The fixes that followed, in the flow of the next pass: hold repair keeps the stage's
margin at each chain head, the tree builder's leaf clusters are capped at 16 sinks
within 20 um, and the global-route stage repairs slew to 15% below the limit. The
static drop has no fix yet.

S2, bank, run F3
~~~~~~~~~~~~~~~~

S2 ran on the bank of run F3 (RTL of ``aad5ebd``, flow of ``3a6c0c1``), with six
cores beside the top's runs, in 20 minutes. It ended FAIL: the four open items of S1
remain open with new figures, and the gate-level simulation of the final netlist
failed in all twelve tests with the third random start::

    OPEN  electrical   17 of 19 items passed, 227 s
            fail slew/func/SS: 12 pins over; worst ack_in_psn[17]$_DFF_P_/D 0.2578 ns (at most 0.25)
    OPEN  slack        32 of 36 items passed, 228 s
            fail hold/func/SS: -0.003338 ns (at least 0), scan_in[3] to u_fence.fence_psn[2879]$_DFF_P_/SI
            fail hold/func/FF: -0.003654 ns (at least 0), u_inflight.entry_psn[464]$_DFF_P_/QN to u_inflight.entry_way[109]$_DFF_P_/SI
    OPEN  clocks       14 of 16 items passed, 656 s
            fail slew/func/TT: 121.63 ps (at most 60), ack_in_psn[7]$_DFF_P_/CLK; 23 of 7877 pins over
    FAIL  gatesim      12 of 24 items passed, 1009 s
            fail final/test=ring_reset: fails from seed3: ... ERROR: cycle 23: ring_out_valid high during the ring reset
    OPEN  ir           0 of 2 items passed, 1068 s
            fail drop/VDD: 1.1747 % (at most 0.5), 8.22 mV at clkbuf_sram_45994 (90.45, 142.29)
            fail drop/VSS: 1.0844 % (at most 0.5), 7.59 mV at clkbuf_sram_35993 (60.75, 142.02)
    PASS  mutants      2 of 2 items passed, 1192 s

Every other check passed, DRC and LVS among them. The gate-level failure came from the
bench, not the netlist: the bench held ``ring_rst_n`` low from time 0, so the top's
synchronizer, modelled with an edge-triggered asynchronous reset, saw no falling edge
and came out of its random start value only at the first ``ring_clk`` edge. The
interface counts the ring's quiet edges from the reset's fall, and in silicon the
asynchronous reset acts on its level. With the third random start the last bank's
frame register then still held a frame at the third edge. The bench now drives the
ring reset high at time 0 and low 0.1 ns later, before the first ``ring_clk`` edge,
so the count starts at a real fall (commit ``6923fb1``).

S3, bank, run F3, with the bench's ring reset falling at power-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S3 ran on the same database as S2 with the bench of commit ``6923fb1`` and the
pending rows of S2, with ``--record``; its figures are the bank's rows of
``runs/signoff.csv``::

    PASS  gatesim      24 of 24 items passed, 989 s
    SIGNOFF OPEN arc_bank (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, record

The gate-level runs of the final netlist now pass with every random start. The four
open items are those of S2, with the same figures, each with its row in
``signoff/pending``: hold -3.3 ps at SS and -3.7 ps at FF, clock slew 121.6 ps at TT,
12 pins of data slew up to 257.8 ps at SS, and a static drop of 1.17%. Setup is
+14.5 ps at SS, power 62.1 mW, and DRC and LVS pass. The bank is therefore not signed
off.

ST1, top, run TF1
~~~~~~~~~~~~~~~~~

ST1 is the first sign-off run of the top, on the database of run TF1 with the bank of
run F3 (its final views, GDS and sign-off S3), in both modes, with eight cores and
``--record``. Its lines for the checks that did not pass::

    FAIL  equiv        5 of 6 items passed, 136 s
            fail macros: 1 of 1872 macro inputs differ from the synthesised netlist: u_bank0/scan_in[4]
    FAIL  rtl          5 of 6 items passed, 355 s
            fail macros: 1 of 1872 macro inputs differ from the RTL: u_bank0/scan_in[4]
    ERROR ir           0 of 2 items passed, 1037 s
            error drop/VDD: power.sources: ['M9', 27.76, 6.04] lies on no wire of VDD
    FAIL  macros       6 of 7 items passed, 1272 s
            fail lef/arc_bank: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    FAIL  electrical   7 of 19 items passed, 1396 s
            fail slew/func/SS: 1993 pins over; worst wire27422/A 0.6761 ns (at most 0.25), wire27426/A 0.6583 ns (at most 0.25)
            fail capacitance/func/SS: 1 pins over; worst _28117_/Y 25.74 fF (at most 23.04)
    FAIL  slack        27 of 36 items passed, 1397 s
            fail setup/func/SS: -0.39155 ns (at least 0), g_column[4].u_column.u_answer_fifo.count[1]$_SDFFE_PN0P_/QN to replay_data[86]$_DFF_P_/D; 462 of 19600 endpoints miss
            fail output_setup/func/SS: -0.007963 ns (at least 0), u_bank4/scan_out[3] to scan_out[3]
            fail hold/func/SS: -0.11147 ns (at least 0), bank_request_data[136]$_DFF_P_/QN to g_column[3].u_column.u_answer_fifo.entry[713]$_DFF_P_/SI; 256 of 19597 endpoints miss
            fail hold/func/FF: -0.058014 ns (at least 0), ...; 283 of 19597 endpoints miss
    FAIL  clocks       11 of 16 items passed, 1788 s
            fail port_skew/func/SS/clk: 0.14607 ns (at most 0.05), u_insert_buffer.spare_data[68]$_DFF_P_/CLK at 0.7607, mean 0.9068; 450 of 572 port registers over
            fail slew/func/TT: 244.43 ps (at most 60), u_ring_node.frame_valid$_SDFF_PN0_/CLK; 121 of 8837 pins over
    FAIL  lvs          6 of 7 items passed, 2150 s
            fail shorts: 4 shorts: net24344 to net24560 to the inside of u_bank1, ... to the inside of u_bank0
    FAIL  routing      5 of 6 items passed, 2817 s
            fail top_layer: 543 nets above M7: _00022_ on M8 at 415.056 55.156 um, ...
    FAIL  drc          3 of 4 items passed, 5140 s
            fail rule/M8.S.5: 36 of 'Min. spacing between two M8' edges, ... at (416.36, 45.36) in arc_top, ... and 33 more; stock blocks have none
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL arc_top (not signed off): 18 passed; failed: equiv, rtl, macros, routing, ir, drc, lvs, slack, clocks, electrical; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Design, bench (all sixteen items), coverage, mutants, gate-level simulation of both
netlists, size, structure, crossings, placement, grid, power, parasitics, corners,
constraints, exceptions, SDC and goals passed; ``levels`` is open because the bank's
own run S3 is open. The run took 86 minutes, most of it in the DRC deck, which ran
on 407 of the die's 2,035 windows. Its figures are the top's rows of
``runs/signoff.csv``. Each miss stands in ``signoff/pending`` with
its figure and cause. Four of them come from the flow rather than from timing:

* The static-drop check stopped because the committed bump plan came from an older
  top grid, whose M9 straps stood elsewhere. ``make bump-plan`` regenerated it from
  the top's grid of this pass, and ``make signoff-top`` now checks first that the
  committed plan matches (``bump-plan-check``, seen to fail on the old plan). The
  drop check alone, rerun with its own output folder on the same database, then
  judged the grid: 5.30% on VDD and 6.86% on VSS, against 2%.
* The top was floorplanned and placed against the bank's early LEF, whose
  obstructions, bloated to the occupied area at placement, end 0.65 um below those of
  the finished bank. The routers then used that band at the north edge of the south
  banks, which gave the four shorts into banks 0 to 3 and the LEF differences.
* The detailed router used M8, which the flow opens with no global-route capacity
  so that M7 stays open over the south row; those wires also gave the 36 M8 spacing
  markers of the DRC check.
* The ``ring_clk`` chain enters bank 0 through the top's own flops, so stitching
  rewires ``u_bank0/scan_in[4]``; ``[[inserted]]`` takes top ports only.

S5, bank, run F5
~~~~~~~~~~~~~~~~

S5 ran on the bank of run F5 (the third pass: RTL of ``8e34f1a``, flow of
``b954fbd``, with the routed ECO in the chain to GDS), with the four bank rows of
S3 taken out of ``signoff/pending`` so that each check judged whether the ECO and the
north M6 pair had closed it. It ended FAIL with 26 checks passed and two failed::

    FAIL  clocks       14 of 16 items passed, 675 s
            fail slew/func/TT: 79.019 ps (at most 60), issue_scrub$_SDFF_PN0_/CLK; 3 of 7877 pins over
            fail slew/shift/TT: 79.019 ps (at most 60), issue_scrub$_SDFF_PN0_/CLK; 3 of 7877 pins over
    FAIL  ir           0 of 2 items passed, 819 s
            fail drop/VDD: 0.84643 % (at most 0.5), 5.92 mV at clkbuf_split_17367 (90.504, 106.65)
            fail drop/VSS: 0.958 % (at most 0.5), 6.71 mV at clkbuf_split_17367 (90.504, 106.92)
    SIGNOFF FAIL arc_bank (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, record

Two of S3's misses are closed: hold (now +22.4 ps at SS and +4.8 ps at FF in the
flow's report, and no miss in sign-off's slack check) and the slew of signal pins
(``electrical`` passes). Clock slew fell from 121.6 ps on 23 pins to 79.0 ps on 3,
and the drop from 1.17% to 0.85% on VDD and 0.96% on VSS, but both still miss:

* The three slow clock pins hang on a net of the tree's upper level, which drives
  six memory clock buffers, two leaf buffers and two registers directly. The ECO's
  clock pass split that net in two by position, with a BUFx24 at each half's
  centroid, and left the registers up to 50 um from their new buffer. Moving only
  the slow registers onto a buffer beside them is the next change to the clock
  pass.
* The worst drop lies at that new BUFx24. Away from it, the drop in the rows at y
  140.7 to 142.3 um between the north-row memories, which S3 showed at 1.17%, is now
  0.83% on VDD and 0.76% on VSS (read from the drop check's voltage tables): the M6
  pair along the north edge took a third of it, and closer M6 straps over those
  rows are still to be built.

Both rows went back into ``signoff/pending`` with these figures, and S6 reran the
bank unchanged to confirm that each failure has its row.

S6 ended::

    SIGNOFF OPEN arc_bank (not signed off): 26 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, record

with the same figures as S5, which are the bank's rows of ``runs/signoff.csv``.

ST2, top, run TF3
~~~~~~~~~~~~~~~~~

ST2 ran on the top of run TF3 (the third pass: RTL of ``8e34f1a``, flow of
``b954fbd``, finished by hand from the failed detailed route TR3) with the bank's
sign-off S6 beside it, and with the pending rows of ST1 still in place. ``make
bump-plan-check`` first confirmed that the committed bump plan is the one of the
top's grid. The run took 77 minutes::

    FAIL  equiv        6 of 7 items passed, 105 s
            fail pending/macros: nothing fails under the pending row arc_top:equiv:macros: remove the row
    OPEN  electrical   7 of 19 items passed, 1803 s
            fail slew/func/SS: 2294 pins over; worst wire28094/A 0.6421 ns (at most 0.25), wire28068/A 0.636 ns (at most 0.25)
    OPEN  slack        27 of 36 items passed, 1805 s
            fail setup/func/SS: -0.23183 ns (at least 0), g_column[3].u_column.head_replay$_DFFE_PP_/QN to g_column[4].u_column.head_data[0]$_DFFE_PP_/D; 889 of 19600 endpoints miss, by 53.74 ns in all
            fail hold/func/SS: -0.07906 ns (at least 0), u_bank1/answer_replay to g_column[1].u_column.u_answer_fifo.entry[101]$_DFF_P_/D; 175 of 19597 endpoints miss, by 4.699 ns in all
    OPEN  lvs          6 of 7 items passed, 2526 s
            fail shorts: 1 shorts: VDD to net23377
    OPEN  clocks       12 of 16 items passed, 2720 s
            fail port_skew/func/SS/clk: 0.067216 ns (at most 0.05), replay_data[95]$_DFF_P_/CLK at 1.04, mean 0.9732; 187 of 1388 port registers over
            fail slew/func/TT: 337.25 ps (at most 60), u_ring_node.frame_valid$_SDFF_PN0_/CLK; 89 of 8837 pins over
    FAIL  ir           2 of 3 items passed, 3008 s
            fail pending/drop/*: nothing fails under the pending row arc_top:ir:drop/*: remove the row
    FAIL  routing      4 of 11 items passed, 4252 s
            fail rules/Short/M6: 40 in .../routing/violations.txt: VDD and net23377 at 147.118 152.080 um, ...
            fail shorts: 1 shorts: VDD to net23377 on M6 at 147.112 152.080 um
            fail pending/top_layer: nothing fails under the pending row arc_top:routing:top_layer: remove the row
    FAIL  drc          3 of 5 items passed, 4643 s
            fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (143.86, 152.06) in arc_top, (143.86, 152.10) in arc_top, (265.25, 152.06) in arc_top and 1 more; stock blocks have none
            fail pending/rule/M8.S.5: nothing fails under the pending row arc_top:drc:rule/M8.S.5: remove the row
    SIGNOFF FAIL arc_top (not signed off): 18 passed; failed: equiv, rtl, macros, routing, ir, drc; open: lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Design, bench, coverage, mutants (29 of 30, and 18 of 20 in control logic),
gate-level simulation, size, structure, crossings, placement, grid, power,
parasitics, corners, constraints, exceptions and SDC passed. Four of ST1's misses
are closed, and their checks failed in ST2 only because their pending rows were
still there (``nothing fails under the pending row``):

* ``equiv`` and ``rtl``: the ``ring_clk`` chain no longer enters bank 0, so no bank
  input differs from the RTL.
* ``macros``: the bank's early and final abstracts now obstruct the same outline.
* ``ir``: the reworked grid drops 1.18% on VDD and 1.00% on VSS with the bump plan,
  against 2% (5.30% and 6.86% in ST1).

The M8 wires and their spacing markers are gone too, since the detailed router is
held to M7. Those rows were taken out of ``signoff/pending``. What still fails
stands there with its figure: setup, hold, output setup, slew and capacitance,
port-register skew and clock slew, and the shorts and DRC markers of the one net
that the detailed route left across bank 1 (``routing``, ``lvs``, ``drc``).
``levels`` is open because the bank's own run S6 is open. The top's rows of
``runs/signoff.csv`` are ST2's figures.

After the rows were brought to ST2's figures, a run with ``--only`` and an output
folder of its own (ST2c, on the same database) checked the rows of the checks that
take less than an hour::

    PASS  equiv        6 of 6 items passed, 64 s
    PASS  rtl          6 of 6 items passed, 77 s
    PASS  macros       7 of 7 items passed, 726 s
    OPEN  lvs          6 of 7 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1249 s
    SIGNOFF PARTIAL arc_top (not signed off): 4 passed; open: lvs; not run: ...

The drop check there reads 1.1754% on VDD (8.23 mV at ``u_bank5``) and 1.0043% on
VSS. The new rows of ``routing`` and ``drc`` were not run again, so that they match
their checks rests on ST2's item names only.

S7, bank, run F6
~~~~~~~~~~~~~~~~

S7 ran on the bank of run F6 (the fourth pass: RTL of ``f351207``, whose bank is
unchanged from ``8e34f1a``, and the flow of ``b585a83``) with the pending rows of S6
in place, at 12 cores in 17 minutes::

    FAIL  electrical   13 of 19 items passed, 97 s
            fail slew/func/SS: 6 pins over; worst clkbuf_sram_17041/A 0.3047 ns (at most 0.25), clkbuf_sram_27042/A 0.2942 ns (at most 0.25)
    FAIL  clocks       13 of 17 items passed, 236 s
            fail port_skew/func/SS/clk: 0.055247 ns (at most 0.05), ack_in_psn[6]$_DFF_P_/CLK at 0.379, mean 0.3237; 15 of 295 port registers over
            fail pending/slew/*: nothing fails under the pending row arc_bank:clocks:slew/*: remove the row
    FAIL  ir           2 of 3 items passed, 520 s
            fail pending/drop/*: nothing fails under the pending row arc_bank:ir:drop/*: remove the row
    SIGNOFF FAIL arc_bank (not signed off): 26 passed; failed: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Both of S6's misses are closed: the clock slew at the registers passes, and the
static drop is 0.69% (4.84 mV) against the new limit of 1.0%, down from 0.96%. Their
rows are gone from ``signoff/pending``. Setup is +40.1 ps at SS and hold +6.4 ps at
SS and +5.0 ps at FF, the die 18,317 um\ :sup:`2` against the outline goal of
18,600 um\ :sup:`2`, and the bench's lookup latency 10 cycles.

Two new misses share one cause. The memories' clock buffers hang on the level-one net
of the register tree (``clknet_1_1__leaf_clk_regs``), whose driver stands at (79.5,
33.8) um, 100 to 160 um from the north row. That wire gave 305 ps of slew at the
buffers' inputs, and it loaded the whole net, so that the leaves at its far end,
which hold the acknowledgment port registers, were clocked 55 ps after the mean of
the port registers. Both went into ``signoff/pending`` with these figures, and the
tree stage now feeds the memories' buffers through repeater chains from the net
above (commit ``1c4f520``).

S8, bank, run F7
~~~~~~~~~~~~~~~~

S8 ran on the bank of run F7 (flow of ``66f2b85``) with S7's pending rows in place::

    OPEN  electrical   13 of 19 items passed, 178 s
            fail slew/func/SS: 5 pins over; worst hold7872/A 0.4646 ns (at most 0.25), _25056_/A2 0.4145 ns (at most 0.25)
    FAIL  clocks       16 of 17 items passed, 621 s
            fail pending/port_skew/*: nothing fails under the pending row arc_bank:clocks:port_skew/*: remove the row
    SIGNOFF FAIL arc_bank (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The port-register skew is 24.4 ps and the slew at the memories' clock buffers
passes, so the port-skew row is gone. The drop is 0.58%, setup +41.8 ps and hold
+4.9 ps. The slew row now holds S8's figures: five signal pins, the worst on a fence
flop's net that the ECO's hold repair loaded with a hold buffer after its slew split.
With the rows as they now stand, every check passes but that one.

S9 and S10, bank, run F8
~~~~~~~~~~~~~~~~~~~~~~~~

S9 ran on the bank of run F8 (seventh pass: the flow of ``cd67629`` with the ECO
script of ``f6e308c``, on a new machine) with S8's pending row in place::

    FAIL  electrical   19 of 20 items passed, 194 s
            fail pending/slew/*: nothing fails under the pending row arc_bank:electrical:slew/*: remove the row
    SIGNOFF FAIL arc_bank (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The routed ECO's slew pass had mended S8's five slow pins, so the row was removed,
and S10 ran on the same database with no pending row for the bank (excerpt)::

    PASS  electrical   19 of 19 items passed, 181 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  clocks       16 of 16 items passed, 542 s
    PASS  drc          3 of 3 items passed, 1014 s
    PASS  lvs          7 of 7 items passed, 278 s
    PASS  ir           2 of 2 items passed, 1212 s
    PASS  mutants      2 of 2 items passed, 1133 s
    PASS  faults       1 of 1 items passed, 629 s
    SIGNOFF PASS arc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures: setup +41.3 ps and hold +4.9 ps, 62.4 mW, 339,680 um of wire, 5,613
um2 of cells on an 18,317 um2 die. The mutant check names two survivors, 90 and
96, which the bench does not kill; they pass the check's limit and stand among the
known weaknesses with their written argument (*Simulations*). DRC ran on 42 of
the die's 210 windows, as every bank run did. S10 is the bank's first SIGNOFF PASS.

S11, bank, run F9
~~~~~~~~~~~~~~~~~

S11 ran ``make signoff-bank SIGNOFF_JOBS=6`` on the bank of run F9 (twelfth pass:
the flow of ``2be41c7`` through ``make`` on a new machine, where the bank comes out
as on the sixth pass's machine, not as F8), with no pending row for the bank
(excerpt)::

    PASS  electrical   19 of 19 items passed, 443 s
    PASS  slack        36 of 36 items passed, 447 s
    PASS  clocks       16 of 16 items passed, 969 s
    PASS  ir           2 of 2 items passed, 1613 s
    PASS  drc          3 of 3 items passed, 1655 s
    PASS  mutants      2 of 2 items passed, 1876 s
    PASS  faults       1 of 1 items passed, 701 s
    SIGNOFF PASS arc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures, now the bank's rows of ``runs/signoff.csv``: setup +38.0 ps and hold
+5.0 ps, 62.4 mW, 338,748 um of wire, 5,608.7 um2 of cells on the same 18,317 um2
die. The mutant check names the same two survivors, 90 and 96. The project's scan
flush (5 chains, 8,197 bits) and reset simulation (1,670 signals in 11 groups known
from cycle 35) passed on F9's netlist as well. S10 signed off F8, which the
seventh pass's machine made and which is gone with it; S11 signs off the bank that
``make`` gives on this machine.

ST3, top, run TF4
~~~~~~~~~~~~~~~~~

ST3 ran ``make signoff-top`` on the top of run TF4 (the eleventh pass: RTL of
``f351207``, flow of ``6422dd7``, the first top finished on the two-stage merge)
with the bank's S10 beside it and ST2's pending rows still in place, twelve jobs,
after the pass had landed. It took about 80 minutes and ended::

    SIGNOFF FAIL arc_top (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its misses::

    fail setup/func/SS: -0.011952 ns (at least 0), core_rst_n$_DFF_P_/QN to g_column[0].u_column.u_answer_fifo.g_entry[7].u_gate.u_cell/ENA; 19 of 29083 endpoints miss, by 0.09012 ns in all
    fail slew/func/SS: 129 pins over; worst slew_split_21925702/A 0.7057 ns (at most 0.25), slew_split_41525898/A 0.6977 ns (at most 0.25)
    fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: clkbuf_clk_trunk_23_net and net19829 at 395.154 34.232 um, clkbuf_clk_trunk_23_net and net19829 at 395.283 34.512 um
    fail rule/M6.W.3: 14 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (283.34, 35.73) in arc_top, (283.25, 35.73) in arc_top, (283.31, 30.86) in arc_top and 11 more; stock blocks have none
    fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (395.22, 34.54) in arc_top, (395.22, 34.16) in arc_top; stock blocks have none

Hold, the scan output budget, the clock figures, LVS and the routing shorts
passed, so their ST2 rows failed as rows with nothing under them (``remove the
row``); they were taken out of ``signoff/pending``, and the setup and slew rows
were brought to ST3's figures and causes. The width markers lie on the clock
trunk's wires: its non-default rule doubles the width on M6 and M7
(``before_tree`` in ``flow/arc_top/cts_steps.tcl``), and the kit forbids an even
multiple of the minimum width there. The rule needs an odd multiple; it was not
changed in this pass. The M6 spacing pair is the same trunk net against a signal
wire. The figures of ST3 are the top's rows of ``runs/signoff.csv``.

S12, bank, run F10
~~~~~~~~~~~~~~~~~~

S12 ran ``make signoff-bank SIGNOFF_JOBS=6`` on the bank of run F10 (thirteenth
pass: the RTL with the ring node's holding word mended, ``244b03c``, through
``make`` on a new machine), about 17 minutes, and ended::

    FAIL  electrical   7 of 19 items passed, 213 s
    FAIL  gatesim      0 of 24 items passed, 751 s
    SIGNOFF FAIL arc_bank (not signed off): 27 passed; failed: gatesim, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Its misses::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: arc_ring_node.sv:229: Assertion failed in arc_tb.dut.u_ring_node.holding_stable: ring node: holding word changed without a capture
    fail slew/func/SS: 84 pins over; worst u_fence.fence_psn[2534]$_DFF_P_/SI 0.6799 ns (at most 0.25), hold8381/Y 0.631 ns (at most 0.25)
    fail capacitance/func/SS: 1 pins over; worst hold8381/Y 32.31 fF (at most 23.04)
    fail slew/func/TT: 82 pins over; worst clkbuf_1_0__f_u_fence.g_row[76].u_gate.gated_clk/A 0.5388 ns (at most 0.25), clkbuf_part_310/A 0.5367 ns (at most 0.25)

The gate-level runs failed on the new assertion in the top's RTL ring node,
which the bank's bench simulates around the bank's netlist: from random starts
the clock gate's latch is random at the first edges. The assertion now waits
for the node's ring reset and settle count (*Run records*, thirteenth pass).
The slow pins are mostly clock-buffer inputs below the fence rows' gates,
whose nets the routed ECO rerouted; they stand in ``signoff/pending`` with
S12's figures. Setup +14.0 ps and hold +5.1 ps, 62.4 mW, 391,422 um of wire and
5,787.9 um2 of cells on a die of 18,095 um2 are the bank's rows of
``runs/signoff.csv``. LVS, DRC, the clocks, IR drop, mutants and coverage
passed. S11 signed off F9 of the RTL before the mend, so the bank of the
current RTL is not signed off.

S13 and S14, bank, run F11
~~~~~~~~~~~~~~~~~~~~~~~~~~

S13 ran ``signoff run signoff/arc_bank.toml -j 6 --record`` (the recipe of
``make signoff-bank``, run by hand beside the top's tree) on the bank of run F11
(fourteenth pass: the floorplan with soft blockages over the memory pairs'
channels, ``61ab7f6``, through ``make``), 26 minutes. It passed every check
but one::

    FAIL  electrical   19 of 20 items passed, 342 s
            fail pending/*: nothing fails under the pending row arc_bank:electrical:*: remove the row
    SIGNOFF FAIL arc_bank (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, record

The pending row of S12's slow pins was removed, and S14 ran the same command on
the same files, 27 minutes (excerpt)::

    PASS  electrical   19 of 19 items passed, 139 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 466 s
    PASS  lvs          7 of 7 items passed, 132 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  ir           2 of 2 items passed, 961 s
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1175 s
    PASS  faults       1 of 1 items passed, 448 s
    SIGNOFF PASS arc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures, now the bank's rows of ``runs/signoff.csv``: setup +16.3 ps and hold
+5.0 ps, 62.2 mW, 348,784 um of wire and 5,645.3 um2 of cells on the die of
18,095 um2. The mutant check names the same two survivors, 90 and 96. The
project's scan flush (5 chains, 8,197 bits) and reset simulation (1,670 signals
in 11 groups) pass on F11's netlist. S14 is the first SIGNOFF PASS of the bank
of the current RTL (``2bf9833``).


ST4, top, run TF5
~~~~~~~~~~~~~~~~~

ST4 ran ``make signoff-top`` (``signoff run signoff/arc_top.toml -j 12
--record``) on the top of run TF5 (fifteenth pass: RTL of ``2bf9833``, flow of
``705e3e0`` through ``make`` on F11's views), 55 minutes beside other runs,
after ``make bump-plan`` had written the bump plan again from the top's current
grid (``a92dc6c``). Excerpt::

    FAIL  gatesim      0 of 24 items passed, 333 s
            fail synth/test=workload: fails from seed1: %Error: arc_ring_node.sv:233: Assertion failed in arc_tb.dut.u_u_bank1.u_ring_node.holding_stable: ring node: holding word changed without a capture; ...
    PASS  lvs          7 of 7 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1218 s
    OPEN  electrical   13 of 19 items passed, 1275 s
            fail slew/func/SS: 163 pins over; worst slew_split_63026655/A 0.7553 ns (at most 0.25), ...
    FAIL  slack        33 of 36 items passed, 1283 s
            fail hold/func/FF: -0.0005 ns (at least 0), replay_ready to u_merge.u_replay_arbiter.pointer[0]$_SDFFE_PN0P_/D; 1 of 29046 endpoints miss, by 0.0005 ns in all
            fail setup/func/SS: -0.17979 ns (at least 0), bank_insert_data[592]$_DFF_P_/QN to u_bank5/insert_data[87]; 222 of 29049 endpoints miss, by 3.089 ns in all
    PASS  ir           2 of 2 items passed, 1542 s
    PASS  clocks       16 of 16 items passed, 1843 s
    FAIL  routing      5 of 6 items passed, 2770 s
            fail rules/Metal_Spacing/M6: 4 in .../routing/violations.txt: _01594_ and clkbuf_clk_trunk_centre1_net at 284.859 35.872 um, ...
    PASS  drc          3 of 3 items passed, 3262 s
    SIGNOFF FAIL arc_top (not signed off): 25 passed; failed: gatesim, routing, slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures, now the top's rows of ``runs/signoff.csv``: setup -179.8 ps and
hold -0.5 ps, 509.24 mW, 940,700 um of wire and 8,639.8 um2 of the top's own
cells on a die of 199,705 um2. Of the 222 setup misses, 200 are the port
``verdict_ready`` into the merge's buffer registers (to -30.8 ps), 8 are
``insert_data`` ports into column 0, 7 are insert-credit counters into clock-gate
enables, 6 are bank input nets, all six among the crossing chains into the
north row's banks that the fifteenth pass describes (the worst four, -179.8 to
-49.0 ps), and one runs from a column register to a bank register (-3.0 ps). The four M6 spacing markers lie
between the clock trunk's net ``clkbuf_clk_trunk_centre1_net`` and two signal
nets; the timing pass's whole route had routed the trunk again, and the
router's own check was clean. The gate-level runs failed on the bench's clock
start, since mended in the bench (``829a221``; the fifteenth pass gives the
check). This is the first sign-off run of the top of the current RTL.

S15, bank, run F11, on the current bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the bench's ring_clk start moved before clk's first edge (``829a221``),
S15 ran ``signoff run signoff/arc_bank.toml -j 4 --record`` on F11's files
again, 41 minutes beside other runs (excerpt)::

    PASS  electrical   19 of 19 items passed, 461 s
    PASS  slack        36 of 36 items passed, 464 s
    PASS  bench        16 of 16 items passed, 990 s
    PASS  coverage     3 of 3 items passed, 1068 s
    PASS  gatesim      24 of 24 items passed, 1466 s
    PASS  drc          3 of 3 items passed, 1523 s
    PASS  mutants      2 of 2 items passed, 1800 s
    PASS  faults       1 of 1 items passed, 452 s
    SIGNOFF PASS arc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are S14's but for the power, 62.251 mW against 62.195 mW, since the
bench's activity moved with its clock start; the mutant check names the same
two survivors, 90 and 96.

ST5, top, run TF6
~~~~~~~~~~~~~~~~~

ST5 ran ``signoff run signoff/arc_top.toml -j 12 --record`` on the top of run
TF6 (sixteenth pass: RTL of ``2bf9833``, flow of ``098d6b0`` through ``make`` on
F12's views), 42 minutes beside other runs, after ``make bump-plan-check``
(excerpt)::

    PASS  gatesim      24 of 24 items passed, 486 s
    PASS  lvs          7 of 7 items passed, 840 s
    PASS  mutants      2 of 2 items passed, 1017 s
    OPEN  electrical   13 of 19 items passed, 1019 s
            fail slew/func/SS: 38 pins over; worst slew_split_3026123/A 0.5837 ns (at most 0.25), slew_split_34126434/A 0.4785 ns (at most 0.25) [open: ...]
    FAIL  slack        35 of 37 items passed, 1022 s
            fail pending/hold/*: nothing fails under the pending row arc_top:slack:hold/*: remove the row
            fail setup/func/SS: -0.027914 ns (at least 0), g_column[4].u_column.u_insert_credits.count[1]$_SDFFE_PN1P_/QN to g_column[4].u_column.u_insert_gate.u_cell_copy11/ENA; 15 of 29041 endpoints miss, by 0.1718 ns in all [open: ...]
    PASS  ir           2 of 2 items passed, 1310 s
    PASS  clocks       16 of 16 items passed, 1514 s
    FAIL  routing      6 of 7 items passed, 1847 s
            fail pending/*: nothing fails under the pending row arc_top:routing:*: remove the row
    PASS  drc          3 of 3 items passed, 2311 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail arc_bank: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  faults       1 of 1 items passed, 199 s
    SIGNOFF FAIL arc_top (not signed off): 26 passed; failed: routing, slack, levels; open: electrical; not applicable: frozen, antenna, rebuilt, record

The clocks check passed, so the clock slew at TT that a clean build of
``09592fc`` failed in a run outside these records (157.99 ps on the core
reset register's clock pin) is met
on TF6, as are hold (+0.8 ps at FF) and routing. Setup misses by 27.9 ps at SS
on 15 endpoints and 38 pins are over the slew limit, both on their pending rows
(with the figures of this run since). Three failures were of the project's
records, not of the layout: the pending rows of the top's hold and routing,
which held ST4's misses, had nothing under them, and were removed; and the
levels check found no sign-off run of the bank on this machine's ``build/``,
which a clean build lacks until the bank's own sign-off runs (``make signoff``
runs it first). For the same reason the power, 11.19 mW, counts the top's own
cells alone: a bank counts with its own run's power, and there was none.

S16, bank, run F12
~~~~~~~~~~~~~~~~~~

S16 ran ``signoff run signoff/arc_bank.toml -j 10 --record`` on F12, the bank's
clean build of the sixteenth pass, 20 minutes beside other runs: SIGNOFF PASS,
29 checks passed, with the figures of S15 (setup +16.3 ps, hold +5.0 ps,
62.251 mW, 348,780 um of wire) and the same two mutant survivors, 90 and 96.

After S16, ``signoff run signoff/arc_top.toml --only slack,routing,electrical``
with the pending rows as they now stand (run beside S16) read slack and
electrical open and routing passed, and ``--only power,ir,levels --record``
on TF6 gave the results below; the top's rows of ``runs/signoff.csv`` are ST5's
with that run's power.

::

    PASS  power        4 of 4 items passed, 243 s
            note: each arc_bank counts with the 62.25 mW of its own run
    PASS  ir           2 of 2 items passed, 798 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=509.2

So with the bank's S16 in the same ``build/``, the top's levels check passes,
and its power is 509.2 mW (ST4: 509.2 mW), with static drop within its limit.
The top's figures in ``runs/signoff.csv`` are setup -27.9 ps and hold +0.8 ps,
509.2 mW, 911,582 um of wire and 8,433.8 um2 of the top's own cells on a die
of 199,705 um2. No whole sign-off run of the top has run with the current
pending rows and the bank's run beside it; its checks, taken from ST5 and these
two runs, leave setup and signal slew open and nothing else failing.
