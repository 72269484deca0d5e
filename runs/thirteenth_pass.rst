Thirteenth pass: the ring node's holding word, one level for the top's columns
------------------------------------------------------------------------------

The machine was replaced again (an AMD EPYC with 15 cores and 47 GB) and
``build/`` started empty. The RTL changed for the first time since ``f351207``:
the ring node's holding word was rewritten during a core reset while the ring
side could still load it into a read frame. Both levels therefore run again from
synthesis. The bank ran through ``make`` at eight threads; the top's runs after
its placement were trials on views of the bank's routed database, since the
bank's finished views came too late in the session for the top's route through
``make``.

The holding word during a core reset (``2bf9833``, ``244b03c``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock gate of the ring node's ``holding`` register was enabled by
``capture || !rst_n``. The register has no reset, so for the whole core reset
it was written at every ``clk`` edge: with the counter's value, then with 0 once
the counter had cleared, then with whatever ``read_select`` picked. A counter
read whose acknowledge was still in the node's two ``ring_clk`` synchronizer
stages when ``rst_n`` fell then loaded a word that changed under it. In RTL
simulation that word is 0 or the count, both legal at the port; in silicon the
loading ``ring_clk`` edge has no relation to those ``clk`` edges, so the frame
can take a mix of old and new bits. The ``qualified`` crossing of
``u_ring_node.holding`` in both sign-off configurations states that the word is
held while the acknowledge loads it, which was untrue in that state.

The enable is now ``capture`` alone, and the node asserts that ``holding``
changes only at the edge after a capture (``holding_stable``). The bench run
``test=core_reset`` lets ``rst_n`` fall five times while a read of bank 5's hits
counter is in flight, 1.5 to 3.5 ``ring_clk`` cycles after the node took the
frame, and checks that each read returns 0 or the count before the reset. With
the old enable and the assertion, sign-off's bench failed that run::

    FAIL  bench        15 of 16 items passed
    Assertion failed in arc_tb.dut.u_bank5.u_ring_node.holding_stable

With the new enable all twelve runs pass at both levels (``signoff run ... --only
design,bench``, 28.8 s and 35.2 s of simulation). Sign-off's Verilator build checks
the concurrent assertion without ``--assert``; this was tried on a small module
with and without the flag. Yosys reads the RTL without assertions, so the
netlists and the mutants do not carry it, and the bank's synthesized netlist is
the same byte for byte with and without it.

The bank's bench simulates the top's RTL around the bank, so the top's ring node
carries the assertion in the gate-level runs too. There every run failed it in
sign-off S12 (below): from random and all-ones starts the clock gate's latch
begins in a random state and the word changed at the first ``clk`` edges. The
check is now disabled while the node's ring reset holds and until its settle
count has run out (``0cfb932`` and the commit after it). With the old enable the
``core_reset`` run still fails on it, and the gate-level runs of the bank pass
(below).

The RTL has 31 other clock-gate instances, some in generate loops, whose
enable includes the core reset. Their places were read: they stand in the
FIFOs, tables, pipeline and merge of ``clk``, and the ring node's counter gates,
whose counters the reset clears. None of them feeds a register that ``ring_clk``
reads. Both sign-off configurations list no crossing out of ``clk`` other than
the core reset, the two toggles and the holding word with its select, and the
crossings check of sign-off S12 (below) judges that list against the netlist.

The rate of new atomics per bank (``244b03c``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bank-rate`` runs the bench with ``+test=bank_rate``, outside sign-off's
twelve runs: bank 0 with 32 of its sources, both outputs always ready, every
EXECUTE taken at the edge at which it is offered (``t``), its insert at
``t + 64``, the next PSN of the source at ``t + 65`` and the acknowledgment at
``t + 66``, counted over 15,000 cycles after 3,000 of warm-up::

    bank_rate: 6261 new atomics and 0 RETRY in 15000 cycles after 3000 cycles of warm-up
    FIGURE bank_rate 0.4174
    bank-rate: FAIL, one bank takes 0.4174 new atomics a cycle, below the target 0.50

The requirement's depth/64 is 0.50 at the depth of 32. An in-flight entry is
held from its lookup's commit to its insert and can be reserved again two cycles
after the insert frees it, so it serves one atomic every 75 cycles at best
(32 / 75 = 0.43), and inserts take the issue slot ahead of lookups, which
lengthens each verdict's latency to about 11.7 cycles in this run. The miss is
listed in ``signoff/pending``. With ``RATE_TARGET=0.40`` the same run passes,
which shows that the comparison can pass. Each source has one atomic in flight
here, so the in-flight table never fills; a run with more sources than entries
would measure the table's own limit, and was not run. Starting the first
atomics at other offsets gave 0.4219, so only the second decimal place is
significant.

Flow changes
~~~~~~~~~~~~

* A stage's stamp hashes only the figures of the margin table's rows for every
  level and for its own level (``9705306``). A new top margin had rerun the
  bank from synthesis.
* The route check groups the router's markers into windows of 40 um and checks
  each window once (``2bf9833``). In the twelfth pass it ran once per marker,
  87 minutes for 683 markers; in this pass's slew round of the bank, 13 markers
  took 16 s.

The bank through ``make`` (B16, C22, G30, R19, E51 to E53, F10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new RTL synthesizes the bank to 23,645 cells (23,358 before), and the
floorplan derives a die of 18,095 um2 from it (18,317 um2 before). The machine
is faster than the last pass's: the tree took 184 s and the detailed route
1,698 s (503 s and 3,241 s before).

.. list-table:: The bank's stages at SS (ps); hold at FF where both are given
   :header-rows: 1

   * - Run
     - Stage
     - Setup
     - Hold
     - Notes
   * - B16
     - placement, 408 s
     - +84.1
     - -0.2 (FF, ideal)
     - 27,000 cells
   * - C22
     - tree, 184 s
     - +34.2
     - +11.8, +0.1 (FF)
     -
   * - G30
     - global route, 289 s
     - +22.1
     - +2.4, -3.1 (FF)
     - no overflow
   * - R19
     - detailed route, 1,698 s
     - +13.8 (extracted)
     - +4.5, -10.3 (FF)
     - no marker
   * - E51, E52
     - ECO clock pass (830 s), timing pass (1,609 s)
     - +14.0
     - -138.4, -156.4 (FF)
     - 6 cells; 68 splits and 181 hold cells, 249 cells
   * - E53
     - slew pass, 4,386 s
     - +14.0
     - +23.9, +5.1 (FF)
     - three rounds, 136 cells; 2 nets over 225 ps
   * - F10
     - finish, 111 s
     - +14.0
     - +23.9, +5.1 (FF)
     -

The timing pass repaired hold to +5 ps on its estimates and then routed; on the
extracted wires of its route, hold read -156.4 ps at FF at the scan inputs of
fence flops beside its splits. Each slew round repaired hold again (59, 12 and
10 hold cells) and each route left less (-51.9 ps, then -35.2 ps), and the
last round's route ended at +5.1 ps. The first slew round stopped once on
``DRT-1231`` (``u_fence.fence_psn[735]$_DFF_P_/SI``) and recovered. Each
round's route left 13 router markers, none of which stands in the written
database, checked in 14 to 16 s in two windows.

Sign-off S12 on F10 failed on the gate-level runs (the assertion above) and on
slew and capacitance; every other check passed (*Sign-off runs*). The slow pins
are mostly the inputs of clock buffers below the fence rows' clock gates. A
probe read three of them on each saved stage's extraction:

.. list-table:: Slew at SS on the stages' own extraction (ps)
   :header-rows: 1

   * - Pin
     - R19
     - E51
     - E52
     - E53 round 1
     - F10
   * - ``clkbuf_part_310/A``
     - 180.1
     - 180.1
     - 183.2
     - 429.7
     - 547.2
   * - ``clkbuf_part_996/A``
     - 53.8
     - 53.8
     - 537.1
     - 540.6
     - 535.7
   * - ``u_fence.fence_psn[2534]$_DFF_P_/SI``
     - 186.8
     - 186.8
     - 185.5
     - 189.4
     - 679.9

The wire capacitance of the net that drives ``clkbuf_part_310`` rose only from
44.7 to 55.7 fF over the same stages. The net that drives ``clkbuf_part_996``
(``clknet_0_u_fence.g_row[121].u_gate.gated_clk``, 12 pins, none of which moved)
held 139 um of wire after the clock pass (M2 2.3, M3 31.0, M4 28.1, M5 55.1,
M6 22.9 um) and 368 um after the timing pass (M2 4.6, M3 67.7, M4 103.8, M5
109.5, M6 82.1 um): the timing pass's incremental route took it around the fence
rows, where its 249 new cells went, although the ECO had not changed it. The
slew pass mends signal nets only, so such clock nets stay slow. Why the router
took the unchanged net up again was not traced. The pending row keeps S12's
figures.

The project's scan flush (5 chains, 8,197 bits) and reset simulation (1,670
signals in 11 groups known from cycle 35) pass on F10. ``make figures-bank`` on
F10: SLVT 156 of 31,726 cells (0.49%), utilization 50.3% of the rows and 61.7%
of the core, port registers at 305.6 to 396.8 ps at SS (spread 91.2 ps; F9:
41.4 ps) and 183.9 to 267.7 ps at FF, margin check passing, and the RC
correlation failing on M2 to M6 (95th percentiles 27.7% to 54.6%, medians
+0.2% to -11.2%). The derivation on F10 gives 85, 85 and 15 ps against the
table's 90, 35 and 20 ps; the table's tree margin is 50 ps short of it, and the
bank's margins were not changed in this pass.

The top's columns at one level (trials TC16x to TC20x, TG23x, TG25x, TR14x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trials ran on views of R19's routed database and its extraction, from the
top's placement T12 of ``make`` (below, with the old margins: +46.6 ps at SS),
at six threads beside the bank's ECO.

TC16x and TG23x, the tree and global route of the steps as they were, show
where the top's setup goes. After the tree the columns' registers stood at
576.0, 616.0, 621.2 and 579.6 ps at SS (columns 0 to 3); on the global routes
at 586.4, 672.1, 652.3 and 587.7 ps, and setup read -75.0 ps at SS (TNS
-17,503.8 ps), hold -28.0 ps at FF. The worst paths run from ``insert_data``
into column 0's registers: the port budget counts from the registers' mean
arrival (713.8 ps on the launch side), and column 0 captures at 553.4 ps. Each
column was balanced only against its own two banks. A strip stage adds 20 to
80 ps, as the chain's end moves between its two points, so which of several
levels a column lands on is a matter of rounding.

* TC17x: each column's strip stages aim at one level for all columns, the
  latest at which any column's later bank meets its registers. The strip
  stages came out as before (columns at 576.4, 616.1, 619.7 and 579.1 ps),
  because every column's need was below 0.6 of a stage. Stopped in its global
  route (TG24x).
* TC18x: single BUFx4 stages beside the column point take up the rest. They
  levelled the columns (619.0 to 623.0 ps), but each took the first strip
  stage's 60 um of wire from the trunk cell and added 33 ps, and the banks then
  stood up to 30.1 ps off at SS and 40.7 ps at FF. Stopped in its global route.
* TC19x: the same stages beside each bank's drive buffer added 68 ps each.
  Stopped in its tree.
* TC20x: the fine stages stand beside the first stage of their chain, where they
  drive no long wire (about 25 ps each), and each bank takes its own before its
  pin buffer is sized (``dcd09f0``). After the tree (970 s): columns at 626.7,
  616.1, 619.7 and 630.6 ps, banks within 10.2 ps at SS and 18.8 ps at FF, setup
  +15.5 ps and hold -2.1 ps at FF. Its global route TG25x (730 s): no overflow,
  columns at 741.9, 741.5, 745.0 and 734.6 ps, setup -36.3 ps at SS (TNS
  -1,332.4 ps) and hold -24.7 ps at FF (TNS -1,872.1 ps), against TG23x's
  -75.0 ps (TNS -17,503.8 ps). The balance on the global routes raised every
  column by about 120 ps to meet the banks, whose pins read 150 ps later there
  than on the placement estimates; its first round read column 2's facing
  registers at 1,169 ps, one global route of a changed stage that the next
  round undid. The raised level costs the port paths the 5% derate on the
  added insertion.

TR14x, the detailed route of TG23x (2,898 s, no marker), was extracted with the
kit's rules (four threads) for the margins of the top.

The top's margins from its routed run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top had kept the starting margins (50, 30 and 20 ps) after its routed runs,
and its sign-off ST3 on TF4 missed 19 endpoints that no stage's margin had
caught. ``make figures-margins`` on T12, TC16x, TG23x and TR14x's extraction
(four threads) gives:

.. list-table:: The top's margin derivation on TR14x, 849 endpoints under 100 ps at SS (ps)
   :header-rows: 1

   * - Stage
     - Shift, 95th percentile
     - Clock part, 95th percentile
     - Data part, 95th percentile
     - Margin
   * - placement
     - +226.0
     - +188.1
     - +113.1
     - 115
   * - tree
     - +73.3
     - +128.9
     - +54.2
     - 55
   * - global route
     - +40.5
     - +93.3
     - +30.7
     - 35

154 of the 849 endpoints are the enables of clock-gate copies that the tree
makes; before the tree they are read at the gate that they copy (``dcd09f0``),
where the first run of the figures had stopped. Against the old table the check
failed: TR14x's extraction reads -148.2 ps of setup at SS before any ECO, and
all 88 failing endpoints showed positive slack less the margin at placement or
after the tree. ``flow/tech/margins.csv`` now gives the top 115, 55 and 35 ps
(``395f948``). The check step read again on the same databases with those margins
still finds 32 of the 88 hidden, 22 at placement and 10 after the tree, whose
clock part the margins do not cover::

    margins: check: 88 endpoints fail at final, 32 of them showed positive slack less the margin at place or cts

TR14x is a trial route before the ECO, whose repairs would
shorten the shifts, and its tree is the old one; the check on a finished top
with these margins has not run.

The top through ``make`` (T12, TC21, TG26, TR15)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On F10's views and the new margins, eight threads:

* T12, placement (531 s): +109.6 ps at SS against the margin of 115 ps, 39,865
  cells. The stamps of synthesis, floorplan and grid also hash the margin rows,
  so those stages ran again, with the same results.
* TC21, the tree (985 s): setup -16.6 ps at SS (TNS -200.5 ps), hold -2.1 ps at
  FF.
* TG26, global route (754 s): no overflow, columns at 645.3, 656.9, 657.2 and
  647.3 ps at SS, setup -85.1 ps at SS (TNS -732.9 ps), hold -15.2 ps at FF. The
  worst path runs from a request launch register to bank 5's
  ``request_data[33]`` through two repeater hops of 245.0 and 165.8 ps on wires
  of 46 fF; the next worst are ``verdict_ready`` into the merge's buffers at
  -22.0 ps.
* TR15, detailed route (2,277 s): no marker. The ECO's clock pass split one
  clock leaf and added no cell (84 s). On the extracted wires before the
  timing pass, setup reads -101.1 ps at SS and hold -54.6 ps at SS and -52.7 ps
  at FF. The columns' facing registers stand at 654.8, 673.6, 682.8 and
  626.0 ps at SS there (a spread of 56.8 ps, against 11.9 ps on TG26's global
  routes), and the banks -35.4 to +20.3 ps off. Reading the extraction, sign-off's
  timing tool reports wires of eight chain nets at the pins of the next-but-one
  cell of their chain (``clkbuf_bank5_clk_pin not connected to net
  clkbuf_clk_bank_level172_net``): a fine stage stands beside the cell that it
  was placed for, and a stage added later in front of that cell takes its wire
  back past it. The router reported no short there.
* TE10, the ECO's timing pass, began with the column balance on the extracted
  wires: two rounds of strip stages (columns 0 and 3 from 9 and 8 stages to 10
  each) brought the facing registers to 687.7, 689.4, 682.8 and 689.4 ps at SS,
  and bank stages and pin buffers brought the banks within 5.9 ps at SS and
  10.8 ps at FF. It then split 617 slow nets and added 1,574 cells. Its route
  stopped once on ``DRT-1231`` (``g_column[6].u_column.u_answer_fifo.entry[443]$_DFF_P_/SI``)
  and was routing again, after destroying the five nets of that cell, when the
  pass landed.

CI: ``.ci/run`` on a clean clone of ``f6d2bad``, with an empty HOME, passed 8 of 8
steps in 896 s, beside the top's detailed route. The later commits of this pass
change only the specification's margin section, the run records, the pending rows
and the README.

Open after this pass
~~~~~~~~~~~~~~~~~~~~

* The bank's slew and capacitance at sign-off (S12): the routed ECO must keep, or
  mend, the clock nets that its incremental route takes up; then the bank's ECO,
  finish and sign-off run again.
* The bank's tree margin: F10 asks for 85 ps against the table's 35 ps.
* The top's ECO, finish and sign-off after TR15, and the margin check on a
  finished top with the new margins.
* The columns part again on the extracted wires (56.8 ps on TR15, 6.6 ps after
  the ECO's balance), and the fine stages' places once a later stage goes in
  front of their cell.
* The level to which the global-route balance raises the columns (about 120 ps
  more insertion in TG25x), and TG26's path to bank 5 over two long repeater hops.
