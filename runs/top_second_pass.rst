Top, second pass to GDS
-----------------------

The top's second pass ran on the RTL of commit ``3a6c0c1`` (the input buffers' clock
gates open without ``in_valid``) against the bank of run F3. T7 was placed through
``make`` against the placed bank's early views, and TC2 built the tree through
``make`` with F3's final views. The global route, detailed route and finish ran the
stage scripts directly in the environment that ``make`` gives them, because the
global-route script changed during the pass (runs TG3 to TG6); the scripts are those
of commit ``520c854``.

Placement, T7
~~~~~~~~~~~~~

T7 placed 31,615 cells (5,385.0 um2) in 14 minutes, at +13.6 ps of setup with ideal
clocks, and its trial global route left 184 overflowing tiles (87 on M6), against
511 in T6. Its picture is ``runs/arc_top_place.png``.

Clock tree, TC2
~~~~~~~~~~~~~~~

TC2 built the tree of TC1 (a trunk, one branch for each column and one for the
shared logic) with two additions: the leaf clusters of 16 sinks within 20 um, and a
step that hangs early clock gates higher on the register tree
(``level_gated_branches`` in ``flow/arc_top/cts_steps.tcl``). The report of the
built tree (``cts_gates_built.rpt``) showed the registers behind 30 gates 14 to
72 ps before the mean register arrival of 676.6 ps; 29 gates moved, through a buffer
at the gate, to a later ungated net of their own branch. The bank offsets at SS after
the tree are -27.8 to -10.5 ps on ``clk`` and -23.9 to +3.9 ps on ``ring_clk``; at FF
the banks are 24.8 to 61.0 ps late on ``clk``. 1,075 clock buffers, 34,928 cells,
6,105.4 um2.

After repair TC2 ends at -75.5 ps of setup at SS (TNS -5,348.0 ps, against -219.9 and
-7,829.5 in TC1) and -4.8 ps of hold at FF. The 185 failing endpoints fall in four
groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst (ps)
     - Paths
   * - 99
     - -52.0
     - ``insert_data`` ports to the insert buffer's head and spare registers, spread
       along the strip and clocked up to 100 ps before the mean
   * - 76
     - -54.4
     - the answer FIFOs' read pointers of the eight columns through the merge's
       selection to ``replay_data`` and ``verdict_data``
   * - 2
     - -75.5
     - the core reset register, clocked at 973 ps and driving every clock gate's
       enable through about 340 ps of buffers, to the insert buffer's head gate,
       clocked at 383 ps
   * - 2
     - -22.1
     - ``scan_out`` from bank 4 in the functional mode

The head gate stands 409 ps before its 104 registers, which the placer spreads along
the strip towards the eight columns they feed, so its enable has little of the cycle
left whatever drives it.

TC3 tested an RTL answer to the third group on a worktree of its own: the top
registers its core reset once more for each column, each input buffer and the merge
(11 flip-flops, kept apart in synthesis). Placed (T8, 31,057 cells, -22.3 ps with
ideal clocks) and given its tree through ``make``, it ended at -75.9 ps (TNS
-4,545.8 ps) and -22.9 ps of hold at FF. The reset path was gone, but the same head
gate then failed by the same figure on its functional enable, from the insert
credits of column 7 through the bank select::

     914.7  914.7   clock network delay (propagated)
       0.0  914.7 ^ g_column[7].u_column.u_insert_credits.count[0]$_SDFFE_PN0P_/CLK
     ...
       0.0 1387.5 ^ u_insert_buffer.u_head_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
     395.8 1395.8   clock network delay (propagated)
     -75.9   slack (VIOLATED)

Since the worst slack did not move, the change was not taken into the RTL; the
limit is the gate's place in the tree, which the next pass is to address in the
floorplan (the input buffers' registers kept together beside their gates) rather
than in the RTL.

Global route, TG3 to TG6
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - TG3
     - the stage as the bank runs it: route, then repair on global-route parasitics
     - route in 6 minutes, 109 overflowing tiles, setup -387.1 ps and hold -121.8 ps
       at SS before repair; ``repair_design`` had repaired no net after 30 minutes,
       each repeater rerouting through the whole global router
       (``GlobalRouter::updateDirtyRoutes`` from ``resizeToTargetSlew``); stopped
   * - TG4
     - repairs on placement estimates, between ``-start_incremental`` and
       ``-end_incremental``
     - 559 buffers on 290 nets in a minute, then a crash in the legalizer's move of
       a cell on a net that the router had not seen
       (``GRouteDbCbk::instItermsDirty``, signal 11)
   * - TG5
     - the incremental route opened before the repairs
     - the incremental route of the changed nets had not ended after 25 minutes;
       stopped
   * - TG6
     - repairs on placement estimates, then one global route
     - 12 minutes; 187 overflowing tiles left to the detailed router
       (``-allow_congestion``)

TG6 repaired setup from -75.5 to -44.8 ps on placement estimates (1,001 buffers, 32
gates cloned) and added 3 hold buffers. Timed on its global routes, though, it reads
-363.2 ps of setup at SS (TNS -55,159.6 ps), -99.8 ps of hold at SS and -55.2 ps at
FF (TNS -4,900.8 ps), with 35,522 cells (6,180.6 um2, SLVT 6.7%). The worst setup path
runs from column 4's answer FIFO through the merge's selection to ``replay_data``,
with single buffer stages of 120 and 225 ps where the select lines cross the strip,
and with its capture register clocked 172 ps before its launch register. The
estimate at placement does not see these wires, so the repair there could not
answer them.
