Top placement
-------------

The top was placed against the bank's abstract and its SS and FF timing views.
Timing met from the first run. Its trial global route did not, and these runs
found out why.

Placed without blockages over the channels, the top's registers were pulled into
the 12 um channels between the banks (+10.9 ps, 1,563 overflows). T0 added soft
blockages over the channels so that the top's logic stays in the south strip.
Slack rose to +54.7 ps, but the trial route overflowed 17,434 times, 13,996 of them
on M3 along the strip's upper edge.

The congestion map showed that 11,601 of the 11,923 reported items were vertical
edges of zero capacity over the south row, each on a net about 200 tiles long. The
global router blocks the top routing layer over a macro that is obstructed up to
the layer below it. The bank's abstract is obstructed from M1 to M6 and the top
stopped at M7, so M7 had no capacity over any bank and the north row's buses had
no path south. A one-bank test gave 216,000 M7 resources with the bank's M6
obstruction and 687,000 without it. T1 routes the top globally up to M8 with zero
capacity on M8 itself, which leaves M7 open over the banks. Vertical overflow was
gone and 6,877 overflows remained.

In T1 the ring and scan hops of the north row ran from each bank's east edge to the
next bank's west edge, and the resizer buffered them in straight lines across the
banks, where no horizontal layer is free (27 nets of 221 tiles each). T2 moves the
banks' side pins into the lowest 21 um of their edges and the top's west pins along
the strip, and leaves 4.32 um side margins for the 41 to 54 nets that run along
each side edge. Overflow fell to 221 tiles on one net.

Synthesis had also merged the eight per-bank reset flops of each domain into one,
whose buffer tree crossed bank 1. T3 keeps the 16 flops apart (the synthesis script
fails if a kept name matches nothing).

.. list-table::
   :header-rows: 1

   * - Figure
     - T0
     - T3
   * - Die (um)
     - 542.16 x 352.08
     - 546.48 x 365.04
   * - Setup WNS at SS
     - +54.7 ps
     - +51.0 ps
   * - Hold WNS
     - -8.2 ps
     - -4.9 ps
   * - Trial global-route overflow
     - 17,434
     - 222
   * - Placed cells
     - 28,880
     - 27,381
   * - SLVT share
     - not reported
     - 0.2%

.. image:: arc_top_place.png
   :width: 480

T4 fenced each column's logic into the strip under its banks with regions of
the global placer (``dbRegion`` and ``dbGroup``). The placer diverged at its first
iteration (GPL-0304): the scan swap rebuilds every flop, and the rebuilt flops had
left their groups, so the regions held almost no cells. With the groups kept, it
stalled at an overflow of 1.39 in every region and diverged later (GPL-0305). The
fences were dropped. T5 instead moves each column's cells into the strip under its
banks after global placement (2,560 of 6,938 moved), and lets legalization and
repair follow. It also leaves ``scan_enable`` free, so that its net is buffered,
with the enable launched from a virtual shift clock (``constraints/arc_top.func.sdc``).

T5's trial route overflowed 951 times, 221 tiles each on two nets: the ring hops
from bank 7 to bank 6 and from bank 6 to bank 5, whose repair buffers had been
legalized into the channels of the south row, so that each wire between two of them
crossed a south-row bank with no layer running east. T6 lifts every buffer of a
chain between north-row bank pins into the channel between the rows before
legalization (261 buffers on 138 hops). Its trial route left 511 overflows, all in
tiles of 1 to 8 on many nets, at the mouths of the channels between columns 0 and 1
and between columns 2 and 3 (M6 221, M2 136, M4 99).

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - Setup WNS at SS (ideal clocks)
     - +30.8 ps
     - +30.8 ps
   * - Hold WNS (ideal clocks)
     - -8.8 ps
     - -8.8 ps
   * - Trial global-route overflow
     - 951
     - 511
   * - Placed cells
     - 31,292
     - 31,292
   * - Buffers
     - 10,685
     - 10,685

Setup fell from +51.0 ps (T3) to +30.8 ps, and buffers rose from 6,774 to 10,685,
because the column registers now stand under their banks, far from the shared
logic and the pins, and the 8,833-pin ``scan_enable`` net is buffered.

Still open: the top's aspect is 1:1.50 against the specification's about 1:1.6,
because the bank's outline (taller than planned, with 7,877 flops) sets the height.
The trial route runs 10 iterations against the routing stage's 30.
