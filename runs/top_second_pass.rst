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
511 in T6. Its picture is ``runs/arc_top_place_t7.png``.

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

Detailed route and finish, TR1 and TF1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TR1 routed TG6 in detail with eight threads in 68 minutes and left no violation; the
router's passes left 19,002, 4,803, 3,805, 234, 12, 4, 3, 3 and 0::

    [INFO DRT-0267] cpu time = 07:40:23, elapsed time = 01:04:32, memory = 13906.65 (MB), peak = 16134.91 (MB)
    flow: wrote build/arc_top/route.odb

TF1 filled the rows, extracted the wires, merged the bank's GDS of F3 into the top's
and wrote the picture ``runs/arc_top_final.png`` (4 minutes)::

    flow: final SS setup_wns -391.6 setup_tns -60594.9 hold_wns -111.5 hold_tns -12418.5
    flow: final FF setup_wns 52.3 setup_tns 0.0 hold_wns -58.0 hold_tns -5063.4

The extracted wires confirm what TG6 read on its global routes: the merge path
misses by 391.6 ps at SS. The worst hold path at SS and FF is a scan link into an
answer-FIFO entry of column 3, whose clock arrives at 1,134.3 ps against 866.3 ps at
the launching flop: the moved clock gates of the answer FIFOs drive their registers
from a buffer at the gate, whose input wire reaches back up to 80 um to the chosen
net, and the routed wire is slower than the placement estimate that chose it.

The project's own scripts on TF1, each in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - TF1
     - Limit
   * - SLVT share
     - 2,380 of the top's 35,522 cells (6.70%); 3,596 of 272,530 with its banks (1.32%)
     - at most 32%, passes
   * - ``clk`` register arrival at SS
     - 805.9 to 1,139.0 ps (spread 333.0 ps)
     - none
   * - ``clk`` register arrival at FF
     - 494.0 to 705.7 ps (spread 211.8 ps)
     - none
   * - Stage margins, setup at SS
     - placement -13.0, clock tree -75.5, global route -363.2, final -391.6 ps
     - the stage's margin
   * - Margin check
     - fails: 613 endpoints fail at the end, 578 of them passed at placement or after
       the tree with their margin
     - none hidden
   * - RC correlation
     - medians -7.7% to +42.6% (M7), 95th percentiles 31.9% to 74.7%; fails on every
       layer
     - median within 5%, 95th percentile within 15%
   * - Scan shift flush, final netlists of both levels
     - 6 chains, 72,233 bits, passes
     - every bit through every chain
   * - Four-state reset, final netlists of both levels
     - 13,649 signals in 18 groups known in all 1,100 cycles, passes
     - no control output or valid bit unknown

The margin check shows the estimate's blind spot at this level: the placement
estimate gave the merge path and the strip's long select lines positive slack, and
only the global routes showed them.

Flat timing (``make flat-timing``) read both levels' final netlists and extracted
wires, one session for each corner, with the bank's Liberty view in a session of its
own for comparison::

    func_SS   FLAT TIMING FAIL: setup WNS -391.6 ps with 423 failing endpoints; hold WNS -151.8 ps with 437 failing endpoints; 5301 boundary pairs over the skew limit of 15 ps
    func_FF   FLAT TIMING FAIL: hold WNS -59.2 ps with 427 failing endpoints; 2894 boundary pairs over the skew limit of 15 ps

At SS the mean ``clk`` arrival at the registers is 906.8 ps at the top and 819.5 to
959.9 ps in the eight banks, so the bank offsets that TC2 balanced to within 28 ps on
placement estimates reach up to 87 ps once routed, and the boundary pairs of DR-8 miss
the 15 ps budget on both sides of every bank edge. Flat hold is 40 ps worse than the
top's own figure with the bank's view (-151.8 against -111.5 ps at SS), on paths out of
bank 3 into the strip.
