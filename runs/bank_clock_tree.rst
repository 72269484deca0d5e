Bank clock tree and global route
--------------------------------

These runs took the placed bank of B3 through the clock-tree stage and the global
route with the stage scripts ``cts.tcl`` and ``route.tcl``, with three or four
threads on a busy machine. Setup is at SS and hold at FF, both with the
estimated parasitics of the stage.

C1 hung the memories' clock pins straight on the nearest register leaf and added
no port buffers. Hold repair stopped at -48 ps on a port register, which no buffer
could fix without a buffer at the port itself. C3 added a buffer at every port and
gave each memory its own clock buffer fed one level above the nearest leaf
(hanging them directly on a leaf had put the memories at 543 ps and left -322 ps of
hold). It then ran out of hold buffers (RSZ-0060 after 6,097). C4 allowed hold
buffers up to 40% of the cells and passed with 6,213 of them, but the bank then
overflowed in global route (G1 and G2 stopped with overflow left after 33 and 21
extra passes).

Most of those buffers sat on scan inputs. The chains are stitched by location and
hop between clock-gate branches that the tree builder balances only coarsely, so
the launch and capture clocks of a chain hop differ by up to 215 ps. C6 repairs
scan inputs to 0 ps of hold and every other path to the clock-tree margin of the
margin table (15 ps at FF). That took 253 buffers on functional paths and 2,541 on
scan inputs. G5 then routed with no overflow after M5's capacity was lowered to 10%
(the only overflow left in a trial was 15 tiles on M5 at the west end of the south
pin row).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Overflow
     - Cells
   * - C4
     - hold buffers up to 40% of cells
     - +29.8 ps
     - +11.3 ps
     - overflow (G1, G2)
     - not reported
   * - C6
     - scan inputs repaired to 0 ps
     - +30.7 ps
     - -6.2 ps (TNS -91 ps)
     - not routed
     - 31,208
   * - G5
     - global route, M5 at 10%
     - +20.9 ps
     - -0.7 ps (TNS -0.8 ps)
     - 0
     - 31,595

The tree of C6 has 253 to 412 ps of insertion at SS for the registers and 467 ps at
the memories, a spread of 215 ps, and 1,406 clock buffers. The detailed route of G5
was started with eight threads and had not finished its first pass when these
records were written, so no DRC count, extraction or final timing exists yet.

These three weaknesses were fixed before the next runs, which start again from
placement with the flow of commit ``6623f8c``.

B4 left ``scan_enable`` free in every stage, so that placement buffers its net. It
then timed the enable at 1 GHz from the port, with 450 ps to reach every scan flop
and clock gate. The bank placed at +19.5 ps, and its clock tree (C7a) failed by
140 ps (TNS -126,870 ps) on exactly those paths. Its worst path, and the enable
of a clock gate in the ``clk`` group::

     550.0  919.4 v input external delay
       0.6 1096.6 v ring_out_data[34]$_SDFFE_PN0P_/SE (SDFHx1_ASAP7_75t_L)
    1000.0 1000.0   max_delay
    -140.0   slack (VIOLATED)

     550.0  919.4 ^ input external delay
      14.8 1202.5 ^ u_issue.u_issue_gate.u_cell/SE (ICGx1_ASAP7_75t_R)
     196.8 1196.8   clock network delay (propagated)
     -30.0 1166.8   clock uncertainty

The clock gates stand about 170 ps earlier in the tree than the registers, so
their test enables cannot be reached in 450 ps. The enable changes only between shift cycles at
100 MHz, and both sign-off modes hold it constant, so the flow now launches it from
a virtual shift clock that is unrelated to ``clk`` and ``ring_clk``. It is still
buffered for slew, capacitance and fanout. B5 placed at +93.7 ps.

C7 builds the tree on B5, with the chains stitched one clock-gate branch at a time
(352 branches on ``clk``). Hold buffers fell from 2,794 in C6 to 1,110, of which 103
stand in front of the memories. G6 routed globally with no overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Overflow
     - Cells
   * - B5
     - ``scan_enable`` buffered, chains by branch
     - +93.7 ps (ideal)
     - -9.0 ps (ideal, SS)
     - 0 (trial)
     - 25,945
   * - C7
     - clock tree on B5
     - +36.3 ps
     - +0.2 ps
     - not routed
     - 29,402
   * - G6
     - global route
     - +23.7 ps
     - +0.3 ps
     - 0
     - 29,573

The tree of C7 still clocks the memories later than the registers: 420 ps at the
latest memory against 297 ps at a port register at SS.

The detailed route of G5 (R1) was stopped in its second pass, after 35 minutes and
12,189 violations at the end of the first, once C7 had shown the better start.
