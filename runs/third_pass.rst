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
