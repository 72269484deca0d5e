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

Open, from these runs: ``scan_enable`` drives 8,230 pins through no buffer (an
84 ns slew after the port buffer), because placement repairs the design with
``scan_enable`` held constant; chains should be stitched within one clock-gate
branch to remove most scan hold buffers; the memories are clocked 55 ps after the
latest register at SS.
