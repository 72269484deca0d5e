Third pass: registered FIFO read side, routed ECO, reworked top grid and tree
-----------------------------------------------------------------------------

The third pass answers the second pass's sign-off misses (S3 at the bank, ST1 at the
top) with one RTL change and a set of flow changes, and then rebuilds both levels
from an empty ``build/`` through ``make``. It ran over two machine sessions. The
first (runs B7 to F4, T9, TX1 and the drop runs IR1 to IR4) was cut off by the loss
of its machine while the top's chain (TC4) and the bank's sign-off (S4) were
running; its logs went with the machine, so its figures here are those read off the
runs' reports while they ran. The second rebuilt everything on a new machine from
the commits that had landed (runs B8 to S5 and T10 to ST2).

RTL change: registered read side of the answer FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ST1 and run TF1 showed the top's worst setup paths (-391.6 ps at SS) from
the answer FIFOs' count and read pointers of the eight columns through their read
multiplexers and the merge's selection to ``replay_data`` and ``verdict_data``, in
one cycle across the strip. Commit ``8e34f1a`` gives each answer FIFO a head
register with its own valid bit: the FIFO's read multiplexer now ends on a flop, and
the merge selects among eight registered heads. An entry is stored in the array
when a write finds the head taken (``store = write && (head_valid || stored)``), the
head reloads when it is free and an entry is waiting or arriving, and the head's
clock gate opens only when the head is empty, a stored entry waits or a write comes.
The specification's answer-FIFO paragraph describes the head register, and the
latency is unchanged (9 cycles, the bench's ``test=latency``).

Before the change went in, a scratch harness (not committed) ran the old and the
new FIFO side by side on the same random pushes and pops for 6 seeds of 200,000
cycles each and compared their outputs: 0 mismatches. A copy of the new FIFO with
its store condition broken gave 199,186 mismatches on the first seed, so the
comparison could fail. The bench, coverage and mutant runs of both levels passed on
the new RTL. Commit ``8836ad5`` names the new valid bit in the reset checks as
synthesis names it (``g_column[*].u_column.head_valid``); the four-state reset
simulation of the synthesized top then passed on 13,649 signals, and its fault run
failed as it must.

Commit ``ff29bb7`` adds insert bursts and the shortest scrub interval to the bench
(the reference model's interval moved from 1 to 2 cycles to match the
specification's shortest interval). That killed two surviving mutants: the top now
kills 29 of 30 mutants and 18 of 20 in control logic, the bank 30 of 30 and 18 of
20. The survivors, argued unobservable at the ports but not proven so, are listed in
the README: the round-robin pointer's reset value, the in-flight table's age term
and the ring node's settle-count reset at the top, and mutants 90 and 96 at the
bank.

Flow changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Miss it answers
   * - ``cab924f``
     - the bank abstract's obstructions cover the whole outline on M1 to the top
       layer and on the Vt layers, at both the early and the final stage; an M6
       pair along the bank's north edge
     - ST1 ``macros`` (12 LEF differences) and ``lvs`` (4 shorts into the south
       banks); S3 ``ir`` (1.17%, the two rows above the last M6 strap)
   * - ``03c109f``
     - the routed ECO in two passes, each with its own extraction: a clock pass
       that splits slow clock leaves and repairs slew, then a timing pass that
       repairs setup and hold on the extracted wires of the routed splits; the
       finish reads the ECO's result; the detailed router's layers set by
       ``set_routing_layers``, since its own layer options are deprecated
       (DRT-0509)
     - S3 ``slack:hold``, ``clocks:slew``, ``electrical:slew``; ST1 ``routing``
       (543 nets on M8) and ``drc`` (M8 spacing)
   * - ``481668c``
     - the top's ``ring_clk`` chain ends with the top's own flops, after bank 7
     - ST1 ``equiv`` and ``rtl`` (``u_bank0/scan_in[4]``)
   * - ``1668d9a``
     - the top's grid: an M7 pair over each bank column's centre, M8 and M9 at
       1.6 um width and 5.4 um pitch; bank halo 1.08, 0.81, 1.08 and 0.7 um; the
       bump plan feeds every strap under each pad
     - ST1 ``ir`` (5.30% on VDD, 6.86% on VSS)
   * - ``40dce5a``
     - the top's tree: repeaters every 60 um on the trunk wires, delay cells in
       front of the branch buffers to level the column branches, the built tree's
       buffers kept ``dont_touch`` against later repair, and clock gates hung on
       nets within 40 um
     - ST1 ``clocks`` (port-register skew) and TC2's repair, which had swapped 25
       buffers of the middle branch to SLVT
   * - ``b954fbd``
     - the ECO's timing pass splits signal nets slower than 225 ps at their
       midpoint with a BUFx6f, since ``repair_design`` there sees no parasitics
       (EST-0027); the top finishes from its detailed route for now
     - S3 ``electrical:slew``

Drop runs on the top's grid, IR1 to IR4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop was judged by ``signoff``'s drop check, with TF1's placement and
power, on grids rebuilt in scratch databases and with the bump plan regenerated for
each grid.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Worst drop, VDD and VSS (limit 2%)
   * - IR1
     - TF1's grid, with the regenerated bump plan
     - 5.30% and 6.86%
   * - IR2
     - M7 pairs over the bank columns
     - 2.38% and 6.73%: the VDD drop at the banks fell, the VSS drop at the
       strip's two ends, beyond the outermost VSS bump columns, stayed
   * - IR3, IR4
     - wide M8 and M9 straps at 5.4 um pitch, each bump fed on every strap under
       its pad (commit ``1668d9a``)
     - 1.19% and 1.04%

Clock-tree experiment on the top, TX1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TX1 tried the tree changes of ``40dce5a`` on a scratch copy of T7's placement (the
second pass's RTL). With the committed steps the tree stage ended at -36.8 ps of
setup at SS and -25.5 ps of hold at FF, and its global route at -241.6 ps of setup
and -81.5 ps of hold at FF, against -363.2 and -55.2 ps for TG6; the column branches'
mean arrivals came to 700.8 to 711.7 ps, from 653.5 to 700.8 ps, and 1,281 clock
buffers were kept from repair. A second try also repeated every single-load clock
hop longer than 60 um: the tree stage fell to -68.1 ps of setup and -96.8 ps of hold
at FF, and the global route to -506.4 ps at SS, so that step was not taken. What the
tries showed:

- the middle branch's estimated wire was 26.5 fF at the tree and 46.5 fF at global
  route (60 ps slower), so the branches balanced on estimates part again once routed;
- at global route the middle branch captured at 839 ps against 997 ps at a column
  launch at SS, but later than the columns at FF, since the tree builder's delay
  hops are wire-dominated (57 fF on one hop to the verdict's clock gate);
- a hold miss of -144 ps from ``insert_data[80]`` to a spare register could not be
  repaired at the tree stage;
- the slew misses of the top come from nets that detour round the south banks on
  M2 and M3 (one net 235 um routed against 147 um of half-perimeter), while M7 was
  4.8% used;
- a ``ring_clk`` leaf spanned 80 um, with 244 ps of slew.

Bank, first session (B7 to F4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank ran through ``make`` with the flow of ``b954fbd``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Notes
   * - B7
     - placement
     - +93.7
     - ideal clocks
     -
   * - C9
     - clock tree
     - +18.3
     - SS +9.5, FF +0.2
     -
   * - G8
     - global route
     - +22.1
     -
     - 0 overflow
   * - R4
     - detailed route
     - +12.5 extracted
     - SS -5.3, FF -5.1
     - 34 minutes, 0 violations
   * - E12
     - ECO, clock pass
     - -14.6
     - SS -12.3, FF -30.3
     - 10 leaves split with 20 buffers; 867 s
   * - E13
     - ECO, timing pass
     -
     -
     - 7 slow nets split; 95 cells added; 598 s
   * - F4
     - finish
     - +2.7
     - SS +22.9, FF +5.1
     - 64 s; views written

The bank's sign-off on F4 (S4) was running when the machine was lost.

Bank, second session (B8 to F5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the new machine the bank ran through ``make`` from an empty ``build/`` with the
flow of ``b954fbd`` (the later commits change the bench and the reset checks only).
Placement and the tree gave the figures of B7 and C9 again; from global route on the
figures differ from the first session's by a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Cells
     - Notes
   * - B8
     - placement
     - +93.7
     - -9.0 with ideal clocks
     - 25,945 (4,776.2 um2)
     - 335 s
   * - C10
     - clock tree
     - +18.3
     - SS +9.5, FF +0.2
     - 29,524 (5,609.7 um2)
     - 1,419 clock buffers; 317 s
   * - G9
     - global route
     - +22.2
     - SS +3.8, FF +0.4
     - 29,632 (5,620.2 um2)
     - 0 overflow; 169 s
   * - R5
     - detailed route
     - +13.3 extracted
     - SS -9.7, FF -1.2 extracted
     - 29,632
     - 0 violations; 31 minutes of routing (2,065 s for the stage)
   * - E14
     - ECO, clock pass
     - -12.1 extracted
     - SS -18.8, FF -36.2 extracted
     - 29,651
     - 8 leaves split with 16 buffers, 3 slew buffers; 11 nets rerouted; 1,008 s
   * - E15
     - ECO, timing pass
     -
     -
     - 29,740
     - 3 slow nets split, 4 cells swapped in Vt for setup, 86 hold buffers; 84
       nets rerouted clean; 0 antenna violations
   * - F5
     - finish
     - +3.2
     - SS +22.4, FF +4.8
     - 29,740 before fill (SLVT 0.5%)
     - 109 s; views written one corner a session

The clock pass, as in E11 and E12, moves the capture clocks of the split leaves and
so trades hold for clock slew (-9.7 to -18.8 ps at SS, -1.2 to -36.2 ps at FF); the
timing pass then repairs hold on the extracted wires of the routed splits, which is
why the ECO runs in two passes::

    flow: before the ECO's timing pass at SS, setup -12.1 ps, hold -18.8 ps
    flow: before the ECO's timing pass at FF, setup 202.5 ps, hold -36.2 ps
    [INFO RSZ-0032] Inserted 86 hold buffers.
    flow: final SS setup_wns 3.2 setup_tns 0.0 hold_wns 22.4 hold_tns 0.0
    flow: final FF setup_wns 222.9 setup_tns 0.0 hold_wns 4.8 hold_tns 0.0

The picture of F5 is ``runs/arc_bank_final.png``.

Clock-pass experiment on the bank, BE1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

BE1 tried, on a scratch copy of R5's routed database with four threads, a clock
pass that moves only the slow registers of a mixed clock net onto a small buffer at
their own centroid (groups at most 30 um wide, the smallest of BUFx4f to BUFx24 that
meets 40 ps on a star-wire estimate) and halves a leaf as before only where every
load is a register. The script stayed in the scratch folder. Both passes ran and
routed clean, and the figures were read from a fresh extraction of each database in
sessions of their own, the committed ECO's database read the same way:

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed ECO (E14, E15)
     - BE1
   * - Clock pins over 60 ps at TT
     - 3, worst 79.0 ps
     - 0, worst 58.1 ps
   * - Hold endpoints before the timing pass, hold buffers added
     - 81, 86
     - 205, 180
   * - Setup at SS
     - +3.2 ps
     - -52.5 ps
   * - Hold at FF
     - +4.8 ps
     - -26.5 ps (TNS -148.6 ps)

The clock slew closed, but timing did not. Hold repair left the ``ack_in_psn``
registers at -26.5 ps at FF (``RSZ-0064``), one of them moved to a new BUFx4f, and
the only setup miss runs from ``insert_credit`` to a result memory's ``ce_in``
through four hold buffers, one of which takes 190 ps. The gated fence leaves also
drive a dummy load of the tree builder (``clkload*``), so BE1 took four of them for
mixed nets and moved only their slow registers, and one such register then read
58.1 ps at TT where the halving had kept the leaf under 49.5 ps. BE1 was not taken.
The next try is to halve every leaf whose loads drive no net of their own, and to
understand the hold loss round the moved registers before the clock pass changes.

Top, placement and tree (T10, TC5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T10 placed the top of the new RTL (22,506 cells synthesized, 8,837 flops, 100 clock
gates) against the placed bank's early views: 33,152 cells (5,511.2 um2) in 769 s,
+18.6 ps of setup with ideal clocks, and 253 overflowing tiles in its trial global
route (226 on M2). These are the figures of T9, the same placement in the first
session.

TC5 built the tree with the steps of ``40dce5a`` against F5's final views: one
branch for each column and one for the shared logic, branch means levelled to 743.7
to 757.2 ps at SS, six early clock gates hung higher on the register tree, and the
bank offsets on ``clk`` at SS of -13.9 to +0.5 ps (worst register 43.4 ps from its
bank). 1,068 clock buffers were built and 1,257 buffers kept from repair. After
repair the stage ended at -73.5 ps of setup at SS (TNS -12,304.0 ps) and -4.9 ps of
hold at FF, in 924 s. The RTL change removed the answer FIFOs' read multiplexers
from the worst paths. The misses now lie at the insert buffer's head clock gate, as
in TC3 (-73.5 ps from column 0's insert credits), and on ``verdict_ready`` into the
columns' new head registers, whose capture clock stands 139 ps before the port
clock from which the input budget counts::

     996.2  996.2   clock network delay (propagated)
     400.0 1396.2 v input external delay
     ...
      17.9 1873.9 v g_column[3].u_column.head_data[38]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     856.9 1856.9   clock network delay (propagated)
     -70.9   slack (VIOLATED)

Top, global route (TG8)
~~~~~~~~~~~~~~~~~~~~~~~

TG8 repaired on placement estimates (1,056 buffers on 541 nets, 832 cells resized,
7 hold buffers) and routed with 276 overflowing tiles left to the detailed router,
in 492 s. Timed on its global routes it reads -247.1 ps of setup at SS (TNS
-58,866.4 ps) and -88.2 ps of hold at FF, against -363.2 ps and -55.2 ps for TG6.
The worst path is no longer the merge. It runs from column 0's insert data to a
bank input register through a chain of seven BUFx3 repeaters and two stages of 218
and 137 ps, launched 164 ps after its capture clock (1,078.0 against 913.9 ps).

Top, detailed route (TR3)
~~~~~~~~~~~~~~~~~~~~~~~~~

TR3 routed TG8 in detail with eight threads. The router's passes left 19,633, 4,690,
3,633, 433, 234, 165, 141 and 95 violations, and from the tenth pass on it stayed
between 32 and 87. Every violation left lies on one net, ``net23377``, between two
BUFx3 repeaters that the global-route stage placed on either side of bank 1, at
(140.2, 141.2) and (268.6, 155.0) um. The router kept the net on M6 across the bank,
where the bank's abstract obstructs M1 to M6 and has its own VDD straps::

    violation type: Short
        srcs: inst:u_bank1 net:net23377
        bbox = (156.0320, 152.0640) - (184.7470, 152.0960) on Layer M6
    violation type: Short
        srcs: net:VDD net:net23377
        bbox = (156.0320, 152.0640) - (184.7470, 152.0960) on Layer M6

A wire across a bank can only run on M7. The global route allowed overflow, so it
could give this net a route through the bank's obstructed layers, and the detailed
router, which searches near its guides, could not move it. TR1 in the second pass
had converged to no violation from 187 overflowing tiles, which lay at the mouths of
the channels between the columns. Where TG8's 276 tiles lie beyond this net was not
read.

Top, finish from the failed route (TF3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since this pass signs off each level however dirty it is, TF3 finished the top from
TR3's failed database (``route_failed.odb``). ``flow/scripts/finish.tcl`` accepts it
only when ``FINISH_FROM=route_failed`` is given by hand, and ``make`` never gives
it, so TF3 ran the finish script directly in the environment that ``make`` gives
it (253 s)::

    flow: WARNING finishing from a detailed route that left violations
    flow: final SS setup_wns -231.8 setup_tns -53845.6 hold_wns -79.1 hold_tns -4698.6
    flow: final FF setup_wns 47.0 setup_tns 0.0 hold_wns -49.8 hold_tns -4222.3

The merge path of TF1 (-391.6 ps) is gone, and setup improved to -231.8 ps (TNS
-53,845.6 ps against -60,594.9 ps), but the worst path now runs between columns,
from column 3's head register through the merge's selection and the pop to the
reload of column 4's head register. Of its miss, 149 ps is clock skew (launch at
1,037.1 ps, capture at 888.4 ps), and about 200 ps is a chain of BUFx3 repeaters
and three stages of 114 to 166 ps on long wires::

    1037.1 1037.1   clock network delay (propagated)
       0.0 1037.1 ^ g_column[3].u_column.head_replay$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     ...
     165.5 1911.9 ^ place15817/Y (BUFx3_ASAP7_75t_L)
     114.0 2025.9 ^ _31709_/Y (OA21x2_ASAP7_75t_SL)
      30.4 2056.3 ^ g_column[4].u_column.head_data[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
     888.4 1888.4   clock network delay (propagated)
    -231.8   slack (VIOLATED)

The worst hold paths at FF run from column 6's head register to ``replay_data``
(-49.8 ps). The top still finishes from its detailed route, without the routed ECO
that repairs hold and slew on extracted wires at the bank. The picture of TF3 is
``runs/arc_top_final.png``.

Scan flush of TF3 and the ``ring_clk`` chain (TX2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan shift flush of the final netlists failed before simulation, when the chain
trace found chain 4 forked::

    scan_chains: ERROR: arc_top: chain scan_in[4]: u_bank7/scan_out[4] feeds 2 links (\u_ring_node.held$_SDFF_PN0_/SI, u_bank6/scan_in[4])
    scan_chains: ERROR: arc_top: 61 scan flops are on no chain, first \bank_ring_rst_n[1]$_DFF_P_, ...
    scan_chains: ERROR: arc_top: u_bank4 chain scan_in[4] is on no chain

Commit ``481668c`` hung the top's ``ring_clk`` flops after bank 7, on the belief
that the banks chain in index order. The RTL chains them in ring order (banks 0 to
3, then 7 down to 4), so the stitch forked the chain at bank 7 and left banks 6 to 4
with no output. Sign-off's ``equiv`` check compares with ``scan_enable`` at 0 and
leaves ``scan_out`` out, so only the flush saw it. The top's configuration now hangs
the flops after bank 4, and the integration notes give the ring order.

TX2 checked the change on a scratch copy of the top taken through synthesis,
floorplan, grid and global placement with the changed configuration, against the
placed bank's early views. The chain trace of its netlist with the bank's final
netlist passed, with the top's 61 ``ring_clk`` flops after the eight banks::

    scan_chains: arc_top chain 4: scan_in[4] to scan_out[4] on ring_clk, 581 flops, inverting
    scan_chains: PASS, chains written to ...

TX2 stopped at global placement, so the flush simulation of a netlist with the
changed chain has not run, and TF3's netlist keeps the forked chain.

Sign-off and the project's own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off runs S5, S6 and ST2 are recorded in ``runs/signoff.rst``. The
project's own scripts ran on F5 and TF3, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank (F5)
     - Top (TF3)
     - Limit
   * - SLVT share
     - 160 of 29,740 cells (0.54%)
     - 1,684 of 37,853 (4.45%); 2,964 of 275,773 with the banks (1.07%)
     - at most 32%, passes
   * - Utilization
     - cells 48.6% of the rows, cells and macros 60.5% of the core
     - cells 14.9% of the rows, cells and macros 78.5% of the core
     - none
   * - ``clk`` register arrival at SS
     - 296.9 to 399.2 ps (spread 102.3 ps)
     - 972.4 to 1,144.4 ps (spread 172.0 ps)
     - none
   * - ``clk`` register arrival at FF
     - 177.7 to 246.0 ps (spread 68.3 ps)
     - 578.7 to 713.0 ps (spread 134.4 ps)
     - none
   * - Stage margins, setup at SS
     - placement +93.7, tree +23.8, global route +22.2, final +3.2 ps
     - placement +18.6, tree -73.5, global route -247.1, final -231.8 ps
     - the stage's margin
   * - Margin check
     - passes, no endpoint fails at the end (closest +3.2 ps)
     - fails, 882 of the 901 endpoints that fail at the end passed placement or the
       tree with their margin
     - none hidden
   * - RC correlation
     - medians -13.9% to +8.0%, 95th percentiles 28.4% to 70.0%, fails
     - medians -15.0% to +22.2%, 95th percentiles 31.0% to 54.7%, fails
     - median within 5%, 95th percentile within 15%
   * - Scan shift flush
     - 5 chains, 8,197 bits, passes
     - fails, chain 4 forked at bank 7 (see above)
     - every bit through every chain
   * - Four-state reset
     - 1,670 signals known in all 1,100 cycles, passes
     - 13,649 signals known in all 1,100 cycles, passes
     - no control output or valid bit unknown

Flat timing (``make flat-timing``) read both levels' final netlists and extracted
wires::

    func_SS   FLAT TIMING FAIL: setup WNS -231.8 ps with 660 failing endpoints; hold WNS -117.4 ps with 474 failing endpoints; 7378 boundary pairs over the skew limit of 15 ps; 1 bank pins without a register on each side
    func_FF   FLAT TIMING FAIL: hold WNS -53.5 ps with 438 failing endpoints; 2412 boundary pairs over the skew limit of 15 ps; 1 bank pins without a register on each side

The boundary pairs of DR-8 miss the 15 ps budget by up to 149 ps at SS, so the
top's tree balanced to the banks' views on estimates still parts from them once
routed. The bank pin without a register is bank 4's ``scan_out[4]``, which the
forked chain left without a load. The margin check shows that the top's placement
and tree stages still see neither the routed wires nor the routed clocks: the tree
stage reads -73.5 ps where the global routes read -247.1 ps.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``8e34f1a``, the registered read side of the answer
FIFO, which the top's sign-off ST1 called for. No other RTL change was made in this
pass. Later RTL changes need a reason from a report, a review or a failing test.
The first candidate is TF3's worst path, from one column's head register through
the merge's selection and the pop to another column's head reload, but 149 ps of
its 231.8 ps miss is clock skew, so the top's tree and routing come first.
