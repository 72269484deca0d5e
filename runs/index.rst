Run records
===========

Every run of the flow that decided something is in this table, failed ones too.
Slack is at the SS corner with 5% derates and 30 ps of setup uncertainty, from the
stage's own report, with ideal clocks up to placement and the stage's estimated or
extracted wires after it. Overflow is the trial global route that the placement
stage runs at its end, or the global route itself. Cell area excludes macros, taps
and fill.

The bring-up runs B1, B2 and T0 to T2 ran on RTL and scripts that were changing
between commits; B3 and T3 ran on the RTL of commit ``aad5ebd`` with the flow of
commit ``cd95951``, and C6 and G5 continue B3 with the clock-tree and routing
scripts as committed after them. Every later run uses the RTL of ``aad5ebd``. B5,
C7, G6, R2 and F2 ran through ``make`` with the flow of commit ``6623f8c`` (R2 and
F2 with the stage scripts as committed in ``ddd1cd4``, which left them unchanged for
the bank). T5 and T6 ran through ``make`` with the flow of ``5ed650f``. The bank's
ECO runs and the top's runs from TC1 on ran the stage scripts directly, with the
environment that ``make`` gives them, because a change to a shared stage script
makes ``make`` rerun both levels from that stage; their scripts are those of commit
``1d2ac49`` and the commit that follows it. The second pass, on a new machine with
an empty ``build/``, took the bank through ``make`` with the flow of ``3a6c0c1``
(B6 to F3) and the top, on the RTL of ``3a6c0c1``, through ``make`` up to its clock
tree (T7, TC2) and with the stage scripts of ``520c854`` run directly after it.
The third pass ran on the RTL of ``8e34f1a`` with the flow of ``b954fbd`` and took
both levels through ``make`` alone, from an empty ``build/`` on a new machine: B8 to
F5 at the bank and T10 to TF3 at the top. Its first session (B7 to F4, T9, TX1 and
the top's tree TC4) was cut off with its machine, and TC4 left no result. Run TS1
synthesized the top alone, on the two-stage answer merge of ``f351207``.
Placement rows give hold with ideal clocks at SS, the clock-tree and route rows hold
at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells placed
     - Cell area (um2)
     - Record
   * - B1
     - arc_bank
     - global placement
     - -178.8
     - -21,582
     - -8.8
     - not run
     - not routed
     - 22,437
     - not reported
     - `Bank placement`_
   * - B2
     - arc_bank
     - placement
     - +46.3
     - 0
     - -9.0
     - 0
     - not routed
     - 25,528
     - 4,313
     - `Bank placement`_
   * - B3
     - arc_bank
     - placement, views
     - +87.1
     - 0
     - -9.0
     - 0
     - not routed
     - 25,167
     - 4,692
     - `Bank placement`_
   * - T0
     - arc_top
     - placement
     - +54.7
     - 0
     - -8.2
     - 17,434
     - not routed
     - 28,880
     - 5,111
     - `Top placement`_
   * - T1
     - arc_top
     - placement
     - +52.7
     - 0
     - -2.7
     - 6,877
     - not routed
     - 29,543
     - 5,169
     - `Top placement`_
   * - T2
     - arc_top
     - placement
     - +53.1
     - 0
     - -8.8
     - 221
     - not routed
     - 29,284
     - 5,145
     - `Top placement`_
   * - T3
     - arc_top
     - placement
     - +51.0
     - 0
     - -4.9
     - 222
     - not routed
     - 27,381
     - 4,965
     - `Top placement`_
   * - C6
     - arc_bank
     - clock tree
     - +30.7
     - 0
     - -6.2 (FF)
     - not run
     - not routed
     - 31,208
     - 5,772
     - `Bank clock tree and global route`_
   * - G5
     - arc_bank
     - global route
     - +20.9
     - 0
     - -0.7 (FF)
     - 0
     - not routed
     - 31,595
     - 5,812
     - `Bank clock tree and global route`_
   * - B5
     - arc_bank
     - placement
     - +93.7
     - 0
     - -9.0
     - 0
     - not routed
     - 25,945
     - 4,776
     - `Bank clock tree and global route`_
   * - C7
     - arc_bank
     - clock tree
     - +36.3
     - 0
     - +0.2 (FF)
     - not run
     - not routed
     - 29,402
     - 5,601
     - `Bank clock tree and global route`_
   * - G6
     - arc_bank
     - global route
     - +23.7
     - 0
     - +0.3 (FF)
     - 0
     - not routed
     - 29,573
     - 5,619
     - `Bank clock tree and global route`_
   * - R2, F2
     - arc_bank
     - detailed route, fill, GDS
     - +24.4
     - 0
     - -4.5 (FF)
     - 0
     - 0
     - 29,573
     - 5,618
     - `Bank detailed route and finish`_
   * - E1 to E10
     - arc_bank
     - routed ECO
     - not finished
     - not reached
     - not reached
     - not run
     - DRT-1231
     - not reached
     - not reached
     - `Bank detailed route and finish`_
   * - T4
     - arc_top
     - global placement (fences)
     - diverged
     - not reached
     - not reached
     - not run
     - not routed
     - not reached
     - not reached
     - `Top placement`_
   * - T5
     - arc_top
     - placement
     - +30.8
     - 0
     - -8.8
     - 951
     - not routed
     - 31,292
     - 5,351
     - `Top placement`_
   * - T6
     - arc_top
     - placement
     - +30.8
     - 0
     - -8.8
     - 511
     - not routed
     - 31,292
     - 5,351
     - `Top placement`_
   * - TC1
     - arc_top
     - clock tree
     - -219.9
     - -7,829.5
     - -8.3 (FF)
     - not run
     - not routed
     - 34,302
     - 6,039
     - `Top clock tree and routing`_
   * - TG1
     - arc_top
     - global route
     - failed on overflow
     - not reached
     - not reached
     - 102
     - not routed
     - 34,302
     - 6,039
     - `Top clock tree and routing`_
   * - B6
     - arc_bank
     - placement
     - +93.7
     - 0
     - -9.0
     - 0
     - not routed
     - 25,945
     - 4,776
     - `Bank, second pass to GDS`_
   * - C8
     - arc_bank
     - clock tree
     - +18.3
     - 0
     - +0.2 (FF)
     - not run
     - not routed
     - 29,524
     - 5,610
     - `Bank, second pass to GDS`_
   * - G7
     - arc_bank
     - global route
     - +22.8
     - 0
     - +0.1 (FF)
     - 0
     - not routed
     - 29,626
     - 5,619
     - `Bank, second pass to GDS`_
   * - R3, F3
     - arc_bank
     - detailed route, fill, GDS
     - +13.5
     - 0
     - -3.7 (FF)
     - 0
     - 0
     - 29,626
     - 5,619
     - `Bank, second pass to GDS`_
   * - E11
     - arc_bank
     - routed ECO, then finish
     - +8.1
     - 0
     - -32.3 (FF)
     - not run
     - 0
     - 29,835
     - not reported
     - `Bank, second pass to GDS`_
   * - T7
     - arc_top
     - placement
     - +13.6
     - 0
     - -9.0
     - 184
     - not routed
     - 31,615
     - 5,385
     - `Top, second pass to GDS`_
   * - TC2
     - arc_top
     - clock tree
     - -75.5
     - -5,348.0
     - -4.8 (FF)
     - not run
     - not routed
     - 34,928
     - 6,105
     - `Top, second pass to GDS`_
   * - T8, TC3
     - arc_top
     - clock tree, per-group core resets (not taken)
     - -75.9
     - -4,545.8
     - -22.9 (FF)
     - not run
     - not routed
     - 34,207
     - 6,029
     - `Top, second pass to GDS`_
   * - TG3 to TG5
     - arc_top
     - global route
     - stopped or crashed
     - not reached
     - not reached
     - 109 (TG3)
     - not routed
     - not reached
     - not reached
     - `Top, second pass to GDS`_
   * - TG6
     - arc_top
     - global route
     - -363.2
     - -55,159.6
     - -55.2 (FF)
     - 187
     - not routed
     - 35,522
     - 6,181
     - `Top, second pass to GDS`_
   * - TR1, TF1
     - arc_top
     - detailed route, fill, GDS
     - -391.6
     - -60,594.9
     - -58.0 (FF)
     - 187
     - 0
     - 35,522
     - 6,181
     - `Top, second pass to GDS`_
   * - B7 to F4
     - arc_bank
     - placement to GDS, views (first session of the third pass)
     - +2.7
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - not recorded
     - not recorded
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - T9
     - arc_top
     - placement (first session of the third pass)
     - +18.6
     - 0
     - not recorded
     - 261
     - not routed
     - 33,152
     - not recorded
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - TX1
     - arc_top
     - clock tree and global route on a scratch copy of T7
     - -241.6
     - not recorded
     - -81.5 (FF)
     - not recorded
     - not routed
     - not recorded
     - not recorded
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - B8
     - arc_bank
     - placement
     - +93.7
     - 0
     - -9.0
     - 0
     - not routed
     - 25,945
     - 4,776.2
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - C10
     - arc_bank
     - clock tree
     - +18.3
     - 0
     - +0.2 (FF)
     - not run
     - not routed
     - 29,524
     - 5,609.7
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - G9
     - arc_bank
     - global route
     - +22.2
     - 0
     - +0.4 (FF)
     - 0
     - not routed
     - 29,632
     - 5,620.2
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - R5, E14, E15, F5
     - arc_bank
     - detailed route, ECO, fill, GDS, views
     - +3.2
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 29,740
     - 5,636.6
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - T10
     - arc_top
     - placement
     - +18.6
     - 0
     - -8.8
     - 253
     - not routed
     - 33,152
     - 5,511.2
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - TC5
     - arc_top
     - clock tree
     - -73.5
     - -12,304.0
     - -4.9 (FF)
     - not run
     - not routed
     - 36,713
     - 6,254.6
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - TG8
     - arc_top
     - global route
     - -247.1
     - -58,866.4
     - -88.2 (FF)
     - 276
     - not routed
     - 37,853
     - 6,391.4
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - TR3, TF3
     - arc_top
     - detailed route (32 violations left on one net), fill, GDS by hand
     - -231.8
     - -53,845.6
     - -49.8 (FF)
     - 276
     - 32
     - 37,853
     - 6,391.4
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - TX2
     - arc_top
     - global placement on a scratch copy, to trace the changed ring_clk chain
     - not read
     - not read
     - not read
     - not run
     - not routed
     - not read
     - not read
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - BE1
     - arc_bank
     - ECO on a scratch copy of R5 with a changed clock pass
     - -52.5
     - not read
     - -26.5 (FF)
     - 0
     - 0
     - not read
     - not read
     - `Third pass: registered FIFO read side, routed ECO, reworked top grid and tree`_
   * - TS1
     - arc_top
     - synthesis of the two-stage answer merge
     - not timed
     - not timed
     - not timed
     - not run
     - not routed
     - 30,650 synthesized
     - 5,511.9 (synthesis)
     - `Two-stage answer merge`_
   * - BH1
     - arc_bank
     - placement with the input ports' hold repair, on B9's netlist and grid
     - +112.6
     - 0
     - +1.4 (SS and FF)
     - 0 (trial)
     - not routed
     - 26,195
     - 4,783.2
     - `Input-port hold at placement and margins from one run (BH1, CH1)`_
   * - CH1
     - arc_bank
     - clock tree on BH1
     - +34.6
     - 0
     - -3.2 (FF)
     - not run
     - not routed
     - 28,951
     - 5,544.6
     - `Input-port hold at placement and margins from one run (BH1, CH1)`_
   * - G10 to G17
     - arc_bank
     - global route of C10, repeated with one and four threads
     - +22.2
     - 0
     - +0.4 (FF)
     - 0
     - not routed
     - 29,632
     - 5,620.2
     - `Bank run repeatability`_
   * - R6, R7
     - arc_bank
     - detailed route of G10 and G11, four threads
     - not read
     - not read
     - not read
     - 0
     - 0
     - 29,632
     - 5,620.2
     - `Bank run repeatability`_
   * - C11 to C13
     - arc_bank
     - clock tree of a later placement, repeated with two and four threads
     - +31.3
     - 0
     - -2.5 (FF)
     - not run
     - not routed
     - 28,830
     - 5,531.8
     - `Bank run repeatability`_
   * - B9
     - arc_bank
     - placement, shaped outline and new grid
     - +70.1
     - 0
     - -8.9 (SS, ideal)
     - 0 (trial)
     - not routed
     - 25,455
     - not read
     - `Fourth pass: shaped bank, channel straps, split leaves and the two-stage merge`_
   * - C14, G18, R8
     - arc_bank
     - tree, global and detailed route of B9
     - +45.7 (extracted route)
     - 0
     - -0.9 (FF)
     - 0
     - 0
     - 28,833 after the tree
     - not read
     - `Fourth pass: shaped bank, channel straps, split leaves and the two-stage merge`_
   * - E16
     - arc_bank
     - routed ECO's clock pass on R8, stopped
     - not read
     - not read
     - not read
     - 0
     - 102 left by the ECO's route
     - not read
     - not read
     - `Fourth pass: shaped bank, channel straps, split leaves and the two-stage merge`_
   * - CT1
     - arc_bank
     - tree on B9's placement with split leaves (trial)
     - +38.7
     - 0
     - -2.4 (FF)
     - not run
     - not routed
     - not read
     - not read
     - `Fourth pass: shaped bank, channel straps, split leaves and the two-stage merge`_
   * - B10 to F6
     - arc_bank
     - placement to GDS with derived margins and split leaves
     - +40.1
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 30,296
     - 5,637.1
     - `Fourth pass: shaped bank, channel straps, split leaves and the two-stage merge`_
   * - C16 to E20
     - arc_bank
     - tree with the memories' feed on B10's placement, routed ECO stopped
     - +41.5 (extracted route)
     - 0
     - -3.6 (FF)
     - 0
     - 53 left by the ECO's route
     - not read
     - not read
     - `Fourth pass: shaped bank, channel straps, split leaves and the two-stage merge`_
   * - E21 to F7
     - arc_bank
     - both ECO passes again on R10, to GDS
     - +41.8
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 29,996
     - 5,611.9
     - `Fourth pass: shaped bank, channel straps, split leaves and the two-stage merge`_
   * - TM1
     - arc_top
     - placement on the two-stage merge and the shaped outline
     - +50.2
     - 0
     - -4.7 (SS, ideal)
     - trial, extra passes
     - not routed
     - 42,519
     - not read
     - `Fourth pass: shaped bank, channel straps, split leaves and the two-stage merge`_
   * - EW1
     - arc_bank
     - trial: the ECO's slew pass on F7's ECO result
     - +41.8
     - 0
     - +4.9 (FF)
     - not run
     - 0
     - 30,000
     - not read
     - `Fifth pass: the routed ECO's slew pass and route recovery, the top's first trials on the new tree`_
   * - B11 to R11
     - arc_bank
     - placement to detailed route on the flow of ``f5082d5``
     - +37.8 (extracted route)
     - 0
     - -4.0 (FF)
     - 0
     - 0
     - not read
     - not read
     - `Fifth pass: the routed ECO's slew pass and route recovery, the top's first trials on the new tree`_
   * - E23 to E26
     - arc_bank
     - the ECO's clock pass on R11, each stopped in its detailed route
     - not read
     - not read
     - not read
     - 0
     - 164, 35, 2 and 2
     - not read
     - not read
     - `Fifth pass: the routed ECO's slew pass and route recovery, the top's first trials on the new tree`_
   * - E27, E28
     - arc_bank
     - clock pass at TT (no change); timing pass stopped in its detailed route
     - +37.8
     - 0
     - -4.0 (FF, before repair)
     - 0
     - 256
     - not read
     - not read
     - `Fifth pass: the routed ECO's slew pass and route recovery, the top's first trials on the new tree`_
   * - B12x, C18x
     - arc_bank
     - trial: placement and tree with a site of padding at each legalization
     - +32.9 (tree)
     - 0
     - +0.4 (FF)
     - not run
     - not routed
     - not read
     - not read
     - `Fifth pass: the routed ECO's slew pass and route recovery, the top's first trials on the new tree`_
   * - TM2, TM3
     - arc_top
     - placement on ``f351207`` against B11's early views
     - +47.2
     - 0
     - -3.3 (SS, ideal)
     - trial, extra passes
     - not routed
     - 39,438
     - 7,309.2
     - `Fifth pass: the routed ECO's slew pass and route recovery, the top's first trials on the new tree`_
   * - TC7x, TG11x
     - arc_top
     - trial: tree from the floorplan and global route, against F7's views
     - -60.2 (global route)
     - -2,172.8
     - -42.6 (FF)
     - 0
     - not routed
     - 43,332 (tree)
     - 8,169.3 (tree)
     - `Fifth pass: the routed ECO's slew pass and route recovery, the top's first trials on the new tree`_
   * - TR4x, TR5x
     - arc_top
     - trial: detailed route, trunk rule on M4 to M7, then on M6 and M7
     - not read
     - not read
     - not read
     - 0
     - 131 (stopped), 3
     - not read
     - not read
     - `Fifth pass: the routed ECO's slew pass and route recovery, the top's first trials on the new tree`_
   * - B13, C19, G22, R12
     - arc_bank
     - the bank again on a new machine from ``c7f6978``
     - +23.7 (global route)
     - 0
     - +0.0 (global route)
     - 0
     - 0
     - 29,825 (global route)
     - not read
     - `Sixth pass: the bank again on a new machine, and new cells kept out of crowded tiles`_
   * - E29, E30
     - arc_bank
     - clock pass (no change); timing pass with new cells kept out of crowded tiles, stopped in its detailed route
     - +37.8
     - 0
     - -4.0 (FF, before repair)
     - 0
     - 232
     - not read
     - not read
     - `Sixth pass: the bank again on a new machine, and new cells kept out of crowded tiles`_
   * - TM4
     - arc_top
     - placement on the new machine against B13's early views
     - +47.2
     - 0
     - -3.3 (SS, ideal)
     - trial, extra passes
     - not routed
     - 39,438
     - not read
     - `Sixth pass: the bank again on a new machine, and new cells kept out of crowded tiles`_
   * - B14, C20, G23, R13
     - arc_bank
     - the bank again on another machine from ``cd67629``; the tree stage differs by one cell's threshold voltage
     - +24.1 (global route)
     - 0
     - +0.6 (global route)
     - 0
     - 0
     - 29,857 (global route)
     - not read
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - E31, E32, E33, F8
     - arc_bank
     - routed ECO (clock, timing and slew passes) and finish, flow of ``f6e308c``
     - +41.3
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - 247,593 with fill
     - 5,613 (sign-off)
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - S9, S10
     - arc_bank
     - sign-off of F8: S9 FAIL on a stale pending row, S10 SIGNOFF PASS
     - +41.3
     - 0
     - +4.9
     - 0
     - 0 (sign-off)
     - not read
     - 5,613
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - TM5
     - arc_top
     - placement against B14's early views
     - +47.2
     - 0
     - -3.3 (SS, ideal)
     - trial, extra passes
     - not routed
     - 39,438
     - not read
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - TC8x, TC9x
     - arc_top
     - tree trials with a clock gate copy per leaf group (ICGx8DC, ICGx5), on views of R13
     - +17.6, +32.8
     - 0
     - -3.3, -7.0
     - not routed
     - not routed
     - 43,265 (TC8x)
     - 8,490.8 (TC8x)
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - TC10, TG12
     - arc_top
     - tree on F8's views and global route, flow of ``b5742a9``
     - +33.2 (tree), -54.3 (global route)
     - -433.7 (global route)
     - -25.7 (FF, global route)
     - 0
     - not routed
     - 42,322 (tree), 44,129 (global route)
     - not read
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - TR6
     - arc_top
     - detailed route of TG12, stopped with 2 violations
     - not read
     - not read
     - not read
     - 0
     - 2
     - not read
     - not read
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - TR6r-x
     - arc_top
     - trial: TR6's two violation nets destroyed and routed again
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - TE1x
     - arc_top
     - trial: routed ECO on TR6r-x; clock pass, timing pass stopped on a pin name
     - -45.8 (before repair)
     - not read
     - -47.7 (FF, before repair)
     - 0
     - 0
     - not read
     - not read
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - TE2x
     - arc_top
     - trial: timing pass again with the pin-name fix, stopped on overlaps of up-sized locked cells (DPL-0033)
     - -45.8 (before repair)
     - not read
     - -47.7 (FF, before repair)
     - 0
     - not routed
     - not read
     - not read
     - `Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves`_
   * - G24, R14, E34, E35, E36
     - arc_bank
     - the bank again through ``make`` from global route, flow of ``abf6b4d``; ``eco_slew.odb`` byte for byte E33's, so F8 and S10 stand
     - +41.3
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - as F8
     - 5,613 (sign-off of F8)
     - `Eighth pass: the bank repeated through make, the top's ECO and its slow crossing nets`_
   * - TE3x
     - arc_top
     - trial: ECO timing pass on TR6r-x with resized cells unlocked; legalized, then the route of the changed nets stopped twice (DRT-1231) and a whole new route stayed at 423 violations; stopped by hand
     - -45.8 (before repair)
     - not read
     - -47.7 (FF, before repair)
     - 0
     - 423
     - not read
     - not read
     - `Eighth pass: the bank repeated through make, the top's ECO and its slow crossing nets`_
   * - TG13, TR7
     - arc_top
     - global route as TG12, then the detailed route with violation rounds: the same 2 M6 shorts at the banks' edges after both rounds, failed
     - -54.3 (global route)
     - -433.7 (global route)
     - -25.7 (FF, global route)
     - 0
     - 2
     - not read
     - not read
     - `Eighth pass: the bank repeated through make, the top's ECO and its slow crossing nets`_
   * - TG13x
     - arc_top
     - trial: global route with M3 and M5 lowered by 80% in the channels beside the banks
     - -47.2 (global route)
     - -763.3 (global route)
     - -26.0 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Eighth pass: the bank repeated through make, the top's ECO and its slow crossing nets`_
   * - G26, R15, E37, E38, E39
     - arc_bank
     - the bank again through ``make`` from global route, flow of ``4756baa``; the finish's input hash unchanged, so F8 and S10 stand
     - +41.3
     - 0
     - +4.9 (FF)
     - 0
     - 0
     - as F8
     - 5,613 (sign-off of F8)
     - `Ninth pass: the router's markers checked on the written database`_
   * - TR8
     - arc_top
     - trial: detailed route of TG13x's global route; 33 markers at the north row's bank edges for ten iterations, 4 after the 40th; stopped by hand once TG13x's M5 capacity was found corrupt
     - -47.2 (global route)
     - -763.3 (global route)
     - -26.0 (FF, global route)
     - 0
     - 4 (router)
     - not read
     - not read
     - `Ninth pass: the router's markers checked on the written database`_
   * - TG14x
     - arc_top
     - trial: global route with the pins' stretch of each channel left at full capacity; the same M5 underflow, stopped in its congestion iterations
     - not reached
     - not reached
     - not reached
     - not reached
     - not routed
     - not read
     - not read
     - `Ninth pass: the router's markers checked on the written database`_
   * - TG15x
     - arc_top
     - trial: global route with M3 alone lowered by 80% in the channels, no underflow
     - -51.5 (global route)
     - -424.9 (global route)
     - -24.5 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Ninth pass: the router's markers checked on the written database`_
   * - TGD1x
     - arc_top
     - trial: TG15x with the trunk's double-width rule on the columns' 32 delay-line nets
     - -182.0 (global route)
     - -16,087.9 (global route)
     - -14.3 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Ninth pass: the router's markers checked on the written database`_
   * - TR9x
     - arc_top
     - trial: detailed route of TG15x with the route stage's check; 6 markers stood at bank 5's ring output pins, one round of rerouting their 5 nets, after which none stood; passed
     - -51.5 (global route)
     - -424.9 (global route)
     - -24.5 (FF, global route)
     - 0
     - 0 (6 stale router markers)
     - not read
     - not read
     - `Ninth pass: the router's markers checked on the written database`_
   * - TG16x, TR10x
     - arc_top
     - trial: global route with the pins' stretch of each channel spared (``a40d755``, reverted); route stopped in its first iteration
     - -128.2 (global route)
     - -7,295.8 (global route)
     - -20.6 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Ninth pass: the router's markers checked on the written database`_
   * - TE4x
     - arc_top
     - trial: ECO clock and timing passes on TR9x; 451 slow nets split, 2,258 cells added; still routing at the record
     - -64.8 (before repair)
     - not read
     - -60.1 (FF, before repair)
     - 0
     - not read
     - not read
     - not read
     - `Ninth pass: the router's markers checked on the written database`_
   * - TM7, G27, R16, E40, E41
     - both
     - ``make top-finish`` on ``6a7e9da``: the top from synthesis to placement (+47.2 ps as TM5), the bank's route again; stopped in E41
     - +47.2 (placement)
     - not read
     - not read
     - not read
     - 0 (bank)
     - as TM5
     - not read
     - `Ninth pass: the router's markers checked on the written database`_
   * - E41
     - arc_bank
     - ``make bank-finish`` on ``c6c0eab``: the timing pass again, the same database as E38
     - as E38
     - not read
     - as E38
     - 0
     - 0
     - as E38
     - as E38
     - `Tenth pass: the column balance on the global routes and the ECO's new nets`_
   * - TG17x
     - arc_top
     - trial: global route with the columns balanced again on the global routes (``cc11fba``), TC10's tree
     - -17.1 (global route)
     - -58.7 (global route)
     - -18.7 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Tenth pass: the column balance on the global routes and the ECO's new nets`_
   * - TG18x
     - arc_top
     - trial: TG17x with the register groups levelled again on the global routes; worse, not kept
     - -42.4 (global route)
     - -129.0 (global route)
     - -35.7 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Tenth pass: the column balance on the global routes and the ECO's new nets`_
   * - TR11x
     - arc_top
     - trial: detailed route of TG17x; 6 markers at bank 5's ring output pins, 3 after two rounds of rerouting; failed
     - -71.2 (extracted, SS)
     - not read
     - -57.1 (FF, extracted)
     - 0
     - 3
     - not read
     - not read
     - `Tenth pass: the column balance on the global routes and the ECO's new nets`_
   * - TE4x (again)
     - arc_top
     - trial: TE4x's timing pass again on TR9x; routed clean, but setup -112.4 ps after it (new nets timed on wire-load models); slew pass stopped
     - -112.4 (after the timing pass)
     - -9,718.1 (after the timing pass)
     - -24.1 (FF, after the timing pass)
     - 0
     - 0
     - not read
     - not read
     - `Tenth pass: the column balance on the global routes and the ECO's new nets`_
   * - G28, R17, E42, E43, E44
     - arc_bank
     - ``make bank-finish`` on ``2f222b2`` from global route; the finish's input hash unchanged, so F8 and S10 stand
     - +41.3
     - 0.0
     - +4.9 (FF)
     - 0
     - 0
     - as F8
     - as F8
     - `Tenth pass: the column balance on the global routes and the ECO's new nets`_
   * - TC11, TG19
     - arc_top
     - ``make top-grt`` on ``2f222b2``: the tree as TC10 (+33.2 ps) and the global route with the column balance
     - -20.0 (global route)
     - -129.2 (global route)
     - -17.2 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Tenth pass: the column balance on the global routes and the ECO's new nets`_
   * - TE5x
     - arc_top
     - trial: the ECO's clock and timing passes on TR11x's failed route, with the estimates of new nets; 447 slow nets split, 1,885 cells added; still routing at the record
     - -71.2 (before repair)
     - -2,947.9 (before repair)
     - -57.1 (FF, before repair)
     - 0
     - not read
     - not read
     - not read
     - `Tenth pass: the column balance on the global routes and the ECO's new nets`_
   * - TW1x
     - arc_top
     - probe: TR11x's failed route with the edge guides widened and the wires of 164 ring-pin nets destroyed, routed again in detail; 0 of the router's 8 last markers stand
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
     - `Eleventh pass: the guides at the banks' edges and the columns on the extracted wires`_
   * - PB5
     - arc_top
     - probe: the ECO's column balance on TE5x's clock-pass database (extracted, no repair); bank offsets within 7.1 ps at SS but bank 6 (17.5 ps)
     - -39.7 (before repair, -71.2 before the balance)
     - not read
     - -22.8 (FF, before repair)
     - not routed
     - not read
     - not read
     - not read
     - `Eleventh pass: the guides at the banks' edges and the columns on the extracted wires`_
   * - TC12, TG20
     - arc_top
     - ``make top-route`` on ``e68d8d8``: the tree as TC11, the global route with the edge guides widened (5,709 guides added)
     - -17.1 (global route)
     - -58.7 (global route)
     - -18.7 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Eleventh pass: the guides at the banks' edges and the columns on the extracted wires`_
   * - TR12
     - arc_top
     - ``make top-route`` on ``e68d8d8``: detailed route of TG20, no marker after 40 iterations, no round of rerouting; passed
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
     - `Eleventh pass: the guides at the banks' edges and the columns on the extracted wires`_
   * - TE6x
     - arc_top
     - trial: the ECO's clock and timing passes on TR12; balance to -0.8 to 17.6 ps at SS, then stopped at the first split on EST-0104
     - -69.8 (before repair)
     - not read
     - -55.7 (FF, before repair)
     - 0
     - 0
     - not read
     - not read
     - `Eleventh pass: the guides at the banks' edges and the columns on the extracted wires`_
   * - TE7, TE8
     - arc_top
     - ``make top-finish`` on ``6422dd7``: the ECO's clock pass (no cell) and timing pass with the column balance on the extracted wires; 1,320 cells added, routed with no marker; read on its extraction (probe PB6)
     - -57.3 (extracted)
     - -2,154.3 (extracted)
     - -6.1 (FF, extracted)
     - 0
     - 0
     - not read
     - not read
     - `Eleventh pass: the guides at the banks' edges and the columns on the extracted wires`_
   * - TE9
     - arc_top
     - ``make top-finish`` on ``6422dd7``: the ECO's slew pass, three rounds, 749 cells; 163 signal nets still over 225 ps on its last extraction
     - -12.0 (extracted)
     - not read
     - +2.9 (FF, extracted)
     - 0
     - not read
     - not read
     - not read
     - `Eleventh pass: the guides at the banks' edges and the columns on the extracted wires`_
   * - TF4
     - arc_top
     - ``make top-finish`` on ``6422dd7``: the finish from TE9's database; the first finished top on the new RTL; not signed off
     - -12.0
     - -88.9
     - +2.9 (FF)
     - 0
     - not read
     - not read
     - not read
     - `Eleventh pass: the guides at the banks' edges and the columns on the extracted wires`_
   * - E45, E46, E47
     - arc_bank
     - ``make bank-finish`` on ``68ed45a``: the ECO's three passes again; the finish's input hash unchanged, so F8 and S10 stand
     - +41.3
     - 0.0
     - +4.9 (FF)
     - 0
     - 0
     - as F8
     - as F8
     - `Eleventh pass: the guides at the banks' edges and the columns on the extracted wires`_
   * - B15, C21, G29, R18
     - arc_bank
     - ``make bank-views`` on ``5f2d4f6`` on a new machine: placement as B14, the tree as C19 of the sixth pass (not C20), global route as G22, detailed route with no marker
     - +23.7 (global route)
     - 0
     - 0.0 (global route)
     - 0
     - 0
     - 29,825 (global route)
     - not read
     - `Twelfth pass: a new machine, the trunk's width and the core reset register`_
   * - E48, E49 (first)
     - arc_bank
     - the ECO's clock pass (no cell), then the timing pass stopped after 107 s on its new slow-net line (odb's wire length read as a pointer); failed
     - +37.8 (before the timing pass)
     - not read
     - -4.0 (FF, before)
     - 0
     - 0
     - not read
     - not read
     - `Twelfth pass: a new machine, the trunk's width and the core reset register`_
   * - E48, E49
     - arc_bank
     - ``make bank-views`` on ``2be41c7``: the clock pass again (no cell), the timing pass with 15 splits and 133 cells; two DRT-1231 stops recovered, 683 router markers none of which stands in the written database (checked in 5,217 s)
     - +37.8 (before the timing pass)
     - not read
     - -4.0 (FF, before)
     - 0
     - 0
     - not read
     - not read
     - `Twelfth pass: a new machine, the trunk's width and the core reset register`_
   * - TR13x
     - arc_top
     - trial detailed route of TG22x, trunk at three times the minimum width and spacing: no marker after 24 iterations
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
     - `Twelfth pass: a new machine, the trunk's width and the core reset register`_
   * - E50, F9
     - arc_bank
     - ``make bank-views`` on ``2be41c7``: the slew pass (one net, one cell) and the finish; signed off by S11
     - +38.0
     - 0.0
     - +5.0 (FF)
     - 0
     - 0
     - not read
     - 5,608.7 (sign-off S11)
     - `Twelfth pass: a new machine, the trunk's width and the core reset register`_
   * - T11
     - arc_top
     - ``make top-place`` on ``5f2d4f6``: placement against B15's early views, as TM5
     - +47.2
     - 0
     - -3.3 (SS, ideal)
     - 0
     - not routed
     - 39,438
     - not read
     - `Twelfth pass: a new machine, the trunk's width and the core reset register`_
   * - TC13x
     - arc_top
     - trial tree on views of R18's routed bank, trunk rule at three times the minimum; stopped on the reset register's arrival read without a timing update; failed
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
     - `Twelfth pass: a new machine, the trunk's width and the core reset register`_
   * - TC14x, TG22x
     - arc_top
     - trial tree and global route on the same views, reset register on column 2's gate tree (``73465f4``)
     - -52.1 (global route; +29.0 after the tree)
     - -1,809.0 (global route)
     - -25.6 (FF, global route)
     - 0
     - not routed
     - 44,422 (global route)
     - not read
     - `Twelfth pass: a new machine, the trunk's width and the core reset register`_
   * - B16, C22, G30, R19
     - arc_bank
     - ``make bank-views`` on ``9705306`` (RTL of ``2bf9833``) on a new machine: placement, tree, global route and detailed route with no marker
     - +13.8 (extracted; +22.1 at global route)
     - 0
     - -10.3 (FF, extracted)
     - 0
     - 0
     - 27,000 (placement)
     - not read
     - `Thirteenth pass: the ring node's holding word, one level for the top's columns`_
   * - E51, E52
     - arc_bank
     - the ECO's clock pass (6 cells) and timing pass (68 splits, 181 hold cells); hold on the routed splits' extraction -156.4 ps at FF
     - +14.0
     - 0.0
     - -156.4 (FF)
     - 0
     - 0
     - not read
     - not read
     - `Thirteenth pass: the ring node's holding word, one level for the top's columns`_
   * - E53, F10
     - arc_bank
     - the slew pass (three rounds, 136 cells, one DRT-1231 recovered) and the finish; sign-off S12 fails on 84 slow pins and one over capacitance
     - +14.0
     - 0.0
     - +5.1 (FF)
     - 0
     - 0
     - 31,726
     - 5,787.9 (sign-off S12)
     - `Thirteenth pass: the ring node's holding word, one level for the top's columns`_
   * - T12
     - arc_top
     - ``make top-place`` on ``395f948``: placement against B16's early views with the margin of 115 ps
     - +109.6
     - 0
     - not read
     - 0
     - not routed
     - 39,865
     - not read
     - `Thirteenth pass: the ring node's holding word, one level for the top's columns`_
   * - TC16x, TG23x, TR14x
     - arc_top
     - trial tree, global route and detailed route on R19's views with the steps of ``0de72c7`` (columns balanced each to its own banks); TR14x no marker, its extraction reads -148.2 ps before any ECO
     - -75.0 (global route; +21.1 after the tree)
     - -17,503.8 (global route)
     - -28.0 (FF, global route)
     - 0
     - 0
     - not read
     - not read
     - `Thirteenth pass: the ring node's holding word, one level for the top's columns`_
   * - TC17x, TC18x, TC19x
     - arc_top
     - trial trees toward one level for the columns: strip stages alone (no change), fine stages beside the column point (33 ps each), beside the banks' drive buffers (68 ps each); stopped
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - not read
     - `Thirteenth pass: the ring node's holding word, one level for the top's columns`_
   * - TC20x, TG25x
     - arc_top
     - trial tree and global route with the columns at one level and fine stages beside each chain's start (``dcd09f0``)
     - -36.3 (global route; +15.5 after the tree)
     - -1,332.4 (global route)
     - -24.7 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Thirteenth pass: the ring node's holding word, one level for the top's columns`_
   * - TC21, TG26, TR15
     - arc_top
     - ``make top-finish`` on ``395f948`` with F10's views: tree, global route and detailed route with no marker; TR15's extraction reads -101.1 ps at SS and -52.7 ps of hold at FF before the ECO
     - -85.1 (global route; -16.6 after the tree)
     - -732.9 (global route)
     - -15.2 (FF, global route)
     - 0
     - not routed
     - not read
     - not read
     - `Thirteenth pass: the ring node's holding word, one level for the top's columns`_
   * - E54x, E55x
     - arc_bank
     - trials of the ECO's clock pass on R19 with the fence rows' first nets split: once with a BUFx24 a half (34 cells), and to 35 um three deep with BUFx12f (202 cells); clock-net input pins over 90% of their limit at TT 18 in 9 nets and 5 in 4 nets (65 in 15 on E51)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - not read
     - `Fourteenth pass: the fence rows' clock nets, the top's ECO route`_
   * - E56, E57
     - arc_bank
     - ``make`` on ``4b0c5da``: the clock pass (202 cells) and the timing pass (74 splits, 222 hold cells, 296 cells); on the timing pass's route, setup -13.2 ps at SS, hold -272.1 ps at FF and nine more fence rows' first nets slow (up to 980.8 ps)
     - -13.2
     - not read
     - -272.1 (FF)
     - 0
     - 0
     - not read
     - not read
     - `Fourteenth pass: the fence rows' clock nets, the top's ECO route`_
   * - E58
     - arc_bank
     - the slew pass's first round (151 cells) stopped while its detailed route still had 386 markers at the 15th iteration, after 117 minutes; no database
     - not read
     - not read
     - not read
     - 0
     - 386 (router, 15th iteration)
     - not read
     - not read
     - `Fourteenth pass: the fence rows' clock nets, the top's ECO route`_
   * - TE11
     - arc_top
     - ``make top-finish`` on F10's views: the ECO's timing pass (617 splits, 1,574 cells); its changed nets' route ended with 4 violations, and the whole new global route left an overflow of 1,412, so the stage failed after 6,566 s
     - -101.1 (extracted, before the ECO)
     - not read
     - -52.7 (FF, before the ECO)
     - 1,412 (whole new global route)
     - 4 (router)
     - not read
     - not read
     - `Fourteenth pass: the fence rows' clock nets, the top's ECO route`_
   * - B17x
     - arc_bank
     - trial from the floorplan on B16's netlist with soft blockages over the ways' pair channels: no fence flop in way 3's channel (314 on C22), demand of the global route 586,657 (647,409 on G30); its detailed route R20x (six threads) ended with no violation on 347,749 um of wire (R19: 387,929 um), no clock input over 90% of its limit (68 on R19), +16.9 ps of setup at SS and -7.7 ps of hold at FF on its extraction
     - +16.9 (extracted route; +20.1 at global route, +32.5 after the tree)
     - 0
     - -7.7 (FF, extracted route)
     - 0
     - 0
     - not read
     - not read
     - `Fourteenth pass: the fence rows' clock nets, the top's ECO route`_
   * - B18, C23, G31, R21
     - arc_bank
     - ``make`` on ``61ab7f6`` from the floorplan with the memory pairs' blockages: placement (26,560 cells), tree, global route and detailed route with no violation, the same figures as trial B17x; no clock net slow on R21's extraction
     - +16.9 (extracted route; +20.1 at global route, +81.6 at placement)
     - 0.0
     - -7.7 (FF, extracted route)
     - 0
     - 0
     - 26,560 (placement)
     - not read
     - `Fourteenth pass: the fence rows' clock nets, the top's ECO route`_
   * - E59, E60, E61, F11
     - arc_bank
     - the ECO (no clock split, 19 signal splits and 158 cells, one slew round of 2 cells) and the finish; sign-off S13 fails only on the stale pending row, and S14 gives SIGNOFF PASS
     - +16.3
     - 0.0
     - +5.0 (FF)
     - 0
     - 0
     - not read
     - 5,645.3 (sign-off S13)
     - `Fourteenth pass: the fence rows' clock nets, the top's ECO route`_
   * - TC22, TG27, TR16
     - arc_top
     - ``make top-finish`` on ``61ab7f6`` with F11's views: tree, global route and detailed route with no violation; TR16's extraction reads -163.0 ps at SS and -45.0 ps of hold at FF before the ECO, whose timing pass was running when the pass landed
     - -57.7 (global route; +6.4 after the tree)
     - -11,581.4 (global route)
     - -25.8 (FF, global route)
     - 0
     - 0
     - not read
     - not read
     - `Fourteenth pass: the fence rows' clock nets, the top's ECO route`_
   * - TE12
     - arc_top
     - ``make top-finish`` on ``71ff8cf`` with F11's views: the ECO's timing pass (748 splits, 2,132 cells); its route of the changed nets stopped on DRT-1231, and the retry held 6,529 violations from the 5th to the 15th iteration, so the stage was stopped
     - -163.0 (extracted, before the ECO)
     - -6,555.6 (extracted, before the ECO)
     - -45.0 (FF, before the ECO)
     - 0
     - 6,529 (router, 15th iteration)
     - not read
     - not read
     - `Fifteenth pass: the top's ECO route, its crossing chains, and its first sign-off on the current RTL`_
   * - TE13
     - arc_top
     - ``make top-finish`` on ``705e3e0``: the timing pass with the whole route on the ECO's guides (2,132 cells), no violation, 2,252 s
     - -336.0 (its route's extraction)
     - not read
     - -4.9 (FF)
     - 0
     - 0
     - not read
     - not read
     - `Fifteenth pass: the top's ECO route, its crossing chains, and its first sign-off on the current RTL`_
   * - TE14, TF5
     - arc_top
     - the slew pass (three rounds, 1,131 cells) and the finish; the first finished top of the current RTL; sign-off ST4 fails
     - -179.8
     - -3,049.9
     - -0.4 (FF)
     - 0
     - 0 (router); 4 M6 spacing (sign-off)
     - 47,948 (finish, without fill and taps)
     - 8,639.8 (sign-off ST4)
     - `Fifteenth pass: the top's ECO route, its crossing chains, and its first sign-off on the current RTL`_
   * - TE15x
     - arc_top
     - trial: the timing pass removing the crossing chains' buffers; stopped on GRT-0703 in the removal
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - `Fifteenth pass: the top's ECO route, its crossing chains, and its first sign-off on the current RTL`_
   * - TE16x
     - arc_top
     - trial: the timing pass moving the 16 crossing chains' buffers to the channels' mouths (``f18a709``), whole route with no violation
     - -52.9 (its route's extraction)
     - not read
     - -2.6 (FF)
     - 0
     - 0
     - not read
     - not read
     - `Fifteenth pass: the top's ECO route, its crossing chains, and its first sign-off on the current RTL`_
   * - TE17, TE18
     - arc_top
     - ``make top-finish`` on ``f18a709``: the timing pass as TE16x (3,223 s); the slew pass's first round stopped on DRT-1231 with 3,266 violations at 60% of its first iteration, and its retry was stopped after 27 minutes
     - -52.9 (TE17's route's extraction)
     - not read
     - -2.6 (FF)
     - 0
     - 3,266 (router, first iteration of TE18's first round)
     - not read
     - not read
     - `Fifteenth pass: the top's ECO route, its crossing chains, and its first sign-off on the current RTL`_
   * - B19, C24, G32, R22, E62, E63, E64, F12
     - arc_bank
     - ``make`` from an empty ``build/`` on ``09592fc``: the bank again, repeating F11's figures
     - +16.3
     - 0.0
     - +5.0 (FF)
     - 0
     - 0
     - 30,499 (finish, ``make figures``)
     - not read
     - `Sixteenth pass: the ring node's round trip in the bench, and the core reset register's clock pin`_
   * - T13, TC23, TG28, TR17, TE19
     - arc_top
     - ``make`` from an empty ``build/`` on ``09592fc`` with F12's views; the core reset register hung 84.6 um from its driver (153.5 ps at TT on TR17's extraction); stopped in the timing pass
     - -39.9 (global route; +106.6 at placement, +16.1 after the tree)
     - -3,116.0 (global route)
     - -34.4 (FF, global route)
     - 0
     - 0
     - not read
     - not read
     - `Sixteenth pass: the ring node's round trip in the bench, and the core reset register's clock pin`_
   * - TC24, TG29, TR18, TE20, TE21, TE22, TF6
     - arc_top
     - ``make top-finish`` on ``098d6b0``: the register beside its driver; timing pass (1,354 cells) and slew pass (three rounds, 302 cells) routed with no stop; sign-off ST5 open on setup and signal slew, clocks passing
     - -27.9 (+18.0 after the tree, -23.5 at global route)
     - -166.4 (flow); -171.8 (sign-off)
     - +0.8 (FF)
     - 0
     - 0
     - 46,356 (finish, without fill and taps)
     - not read
     - `Sixteenth pass: the ring node's round trip in the bench, and the core reset register's clock pin`_

Hold is judged only after the clock tree, so the negative hold figures above are
expected at placement: they are input-port paths that the clock-tree stage repairs.
From BH1 on, the bank's placement repairs them itself.

.. include:: bank_placement.rst

.. include:: top_placement.rst

.. include:: bank_clock_tree.rst

.. include:: bank_routing.rst

.. include:: bank_figures.rst

.. include:: top_clock_tree.rst

.. include:: bank_second_pass.rst

.. include:: top_second_pass.rst

.. include:: third_pass.rst

.. include:: flow_tables.rst

.. include:: signoff.rst

.. include:: merge_change.rst

.. include:: simulations.rst

.. include:: repeatability.rst

.. include:: ci_lanes.rst

.. include:: fourth_pass.rst

.. include:: fifth_pass.rst

.. include:: sixth_pass.rst

.. include:: seventh_pass.rst

.. include:: eighth_pass.rst

.. include:: ninth_pass.rst

.. include:: tenth_pass.rst

.. include:: eleventh_pass.rst

.. include:: twelfth_pass.rst

.. include:: thirteenth_pass.rst

.. include:: fourteenth_pass.rst

.. include:: fifteenth_pass.rst

.. include:: sixteenth_pass.rst
