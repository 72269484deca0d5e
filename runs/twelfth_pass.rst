Twelfth pass: a new machine, the trunk's width and the core reset register
--------------------------------------------------------------------------

The machine was replaced again (an AMD EPYC with 15 cores and 47 GB, as before)
and ``build/`` started empty, so both levels ran from synthesis through ``make``
at eight threads on the flow of ``5f2d4f6`` and ``2be41c7``. Two changes went into
the top's tree steps for the misses of sign-off ST3, and the routed ECO gained
lines that say where its slow nets run. The top's runs on the new tree steps
were trials on views of the bank's routed database, beside the bank's routed ECO,
since the bank's finished views came too late in the session for the top's
route through ``make``.

What changed (``5f2d4f6``, ``2be41c7`` and the commits that follow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock trunk's non-default rule is now three times the minimum width and
  spacing on M6 and M7. ST3 found 14 M6.W.3 and 2 M7.W.3 markers on the doubled
  trunk: the kit forbids a width that is an even multiple of the minimum on M6
  and M7. A wire wider than the minimum also needs 72 nm of spacing on both
  layers (the technology LEF's spacing table), more than the doubled rule's
  64 nm, which fits ST3's two M6 spacing markers between a trunk wire and a
  signal wire. Three times the minimum is 96 nm of width and of spacing.
* The registers in ``level(early_registers)`` are hung on the tree of their
  column's clock gates after the tree is built (``hang_early_registers``). At
  the top that is the core reset register ``core_rst_n$_DFF_P_``, which drives
  the enables of every column's clock gates and set the worst setup paths of
  TE8 and ST3 from a leaf of column 2's register strip.
* The routed ECO writes one line on each slow net that it mends (its worst
  edge, driver, the box of its pins with the half-perimeter, and the macros or
  banks under that box), lists the nets still slow after the slew pass's last
  round, and says how far the legalizer moved each new cell from where the ECO
  put it. ST3's slowest pins were the ECO's own split buffers, and TE8 and TE9's
  logs did not say where those nets ran. The first version read odb's routed
  wire length, which reads as a pointer from Tcl, and stopped the bank's timing
  pass after 107 s (E49, below); the half-perimeter stands in for it
  (``2be41c7``).

The bank on the new machine (B15, C21, G29, R18, E48, E49)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bank-early-views`` and then ``make bank-views``, eight threads:

* Synthesis 38 s; floorplan 16 s; grid 66 s; placement (B15) about 13 minutes,
  +99.8 ps at SS and 26,195 cells, the first report lines of B13 and B14.
* Tree (C21), 503 s: +38.7 ps at SS, 29,638 cells, 29,203 LVT and 83 SLVT. These
  are C19's figures of the sixth pass's machine, not C20's of the seventh (29,202
  and 84). From there the bank follows the sixth pass: global route G29, 305 s,
  +23.7 ps at SS and 29,825 cells as G22 (G23: +24.1 ps, 29,857); detailed
  route R18, 3,241 s, no marker.
* The ECO's clock pass (E48), 98 s: setup +197.3 ps and hold +2.5 ps at TT
  before it, no leaf split, no cell. Its timing pass (E49) then stopped after
  107 s on the new slow-net line (odb's wire length read as a pointer); with
  ``2be41c7`` the clock pass ran again (87 s, the same figures) and the timing
  pass ran through.
* E49, 8,013 s. Before it: setup +37.8 ps and hold +1.7 ps at SS, hold -4.0 ps at
  FF, E30's start of the sixth pass (E46 of the last machine started at +41.5 ps).
  It split 15 slow nets and added 133 cells, as E30 did. The first slow-net lines
  show what the ECO splits at the bank::

      flow: slow net _02247_: worst edge 296.3 ps, driver u_fence.fence_psn\[284\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) at (111.0, 57.2), 2 cell loads, pins in (80.5, 50.0) to (111.8, 57.5), 38.9 um of half-perimeter, blocks under the pins' box: g_way\[3\].u_result_ram.u_macro
      flow: slow net _11812_: worst edge 251.4 ps, driver _24413_ (OR4x1_ASAP7_75t_L) at (87.1, 22.1), 1 cell loads, pins in (86.9, 22.1) to (87.1, 74.0), 52.1 um of half-perimeter, blocks under the pins' box: none
      flow: 11 of 133 new cells placed over 10 um from where the ECO put them, the farthest 13.0 um

  Fence flops with an x1 output driving 35 to 75 um are most of them. The
  route of the changed nets stopped twice on ``DRT-1231`` (``u_fence.fence_psn[1083]``'s
  SE pin, as in E28 and E30, then ``u_request_fifo.g_entry[5].word[33]``'s), and
  each time the ECO's first recovery step routed the stopping cell's nets again.
  The third route in the same session went from 1,445 markers to 683 in four
  iterations and then held 683 for 60 more. The route check read each marker's
  box on the written database: none of the 683 stands there, so the route
  counted as clean (``0 of the router's 683 markers stand in the written
  database, checked in 5217 s``). That check took 87 minutes, 7.6 s a marker,
  since it runs the router's checker once per marker; grouping nearby markers
  into one box would take a few calls. Not changed in this pass: the check is an
  input of the bank's ECO stages, and the bank's run was in flight.

The top's tree steps on views of the bank's routed database (TC13x, TC14x, TG22x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's placement through ``make`` (T11: floorplan 13 s, grid 376 s, placement
1,185 s on B15's early views) read +47.2 ps at SS, hold -3.3 ps and 39,438 cells,
TM5's figures. The bank's finished views were hours away, so the bank's views
were written by ``flow/scripts/views.tcl`` (one session a corner) from a copy of
R18's routed database with its extraction from the ECO's clock pass, in a trial
folder, and the top's tree and routes ran on them by hand, six threads, beside
the bank's ECO. These views lack the ECO's 133 cells; the bank's clock tree is
the same, since the clock pass added none.

* TC13x (scripts of ``5f2d4f6``) hung the reset register on the clock-gate strip
  net of column 2 and then stopped: the arrival at the moved pin reads only after
  a timing update, which the step did not make. Its line before the stop::

      flow: clk register core_rst_n$_DFF_P_ hung on clkbuf_clk_strip2_net in column 2: 422.6 ps at SS and 275.9 ps at FF, from 586.4 and 374.9 on its leaf; the column's 348 gates at 539.3 ps at SS

  The strip net arrives 117 ps before the column's gates, which sit a subtree of
  the builder's lower. Hung there the register would give that much hold margin
  away on its paths into its own column's registers, for no setup need. The
  step now walks the gate tree below the strip buffer and takes, among its nets
  that arrive within 30 ps before the earliest column's gates, the one whose
  driver is nearest the register (``73465f4``).
* TC14x (``73465f4``), about 34 minutes with the CI run beside it::

      flow: clk register core_rst_n$_DFF_P_ hung on clknet_leaf_12_clkbuf_clk_strip2_net in column 2's gate tree (27 nets), 7.2 um from its driver: 533.9 ps at SS and 346.8 ps at FF, from 586.4 and 374.9 on its leaf; the earliest column's gates at 533.1 ps at SS, its own column's at 535.1

  After its repairs: setup +29.0 ps at SS (TC12: +33.2 ps), hold -30.7 ps at SS
  and -30.2 ps at FF on one endpoint that the hold repair could not mend, an
  input port (``insert_data[25]``) into a register clocked 55 ps after the port
  budget's reference. 1,602 endpoints missed hold before the repair (worst
  -77.9 ps, the insert and request buffers' spare words).
* TG22x, global route, about 18 minutes: no overflow, 10 trunk nets kept their
  rule, 5,468 guides added beside 32 bank edges; setup -52.1 ps at SS (TNS
  -1,809 ps) and hold -7.4 ps at SS and -25.6 ps at FF, against TG20's -17.1 ps
  (TNS -58.7 ps). No path from the reset register is among the five worst. The
  worst runs between two RTL columns' insert credit counters, launched at
  693.6 ps and captured at 538.1 ps. On these views banks 1 and 5 read their clock
  pin 70 to 80 ps later than the others at SS (372.0 and 383.9 ps against 294 to
  324 ps), so the tree levels clock column 1 later to meet them (mean 647.6 ps
  against 567.7 to 587.7 ps), and the paths between column 1 and its neighbours
  carry that skew. The balance on the global routes read banks 1 and 5 at 213.9
  and 204.8 ps off before its first step. Why the pins of banks 1 and 5 arrive
  so late on this tree was not traced in this pass.

  A probe read the global-route guides of each bank's clock chain on TG22x's
  database. The chains' delay stages alternate between two points 60 um apart
  along the strip (at x 213.3 and 273.3 um in column 1), and the chains of banks
  1 and 5 end on the far point, 86 um east of their pins. Bank 1's last wire has
  128.2 um of guides (66.7 um on M6, 25.1 um on M7, 21.7 um on M4), bank 5's
  281.6 um (177.3 um on M7, 47.9 um on M4, 46.2 um on M6), against 123.1 um for
  bank 0's last wire (89.5 um on M6, 27.9 um on M7) and 224.6 um for bank 4's
  (180.7 um on M7). Column 1's column-point net also runs 16.5 um on M2. Whether
  these wires account for the 200 ps that the balance read on the global routes
  was not measured.

* TR13x, the detailed route of TG22x with the trunk at three times the minimum
  width and spacing on M6 and M7, six threads, about 88 minutes (80 minutes of
  routing) with the bank's ECO and sign-off beside it: 18,355 markers after the
  first iteration, then 2,895, 1,867, 118, 43, and none after the 24th; no round
  of rerouting. The wider trunk routed clean in the router's own check. The
  drawn widths were not measured on the database and sign-off's DRC did not run
  on it, so whether M6.W.3 and M7.W.3 now pass stays for the next finished top.

  A probe extracted TR13x's wires with the kit's rules (four threads, about
  7 minutes) and read them before any ECO: setup -87.5 ps at SS, hold -47.1 ps at
  SS and -53.6 ps at FF (TR12 before its ECO, trial TE6x: -69.8, -53.3 and
  -55.7 ps). The core reset register's worst path now meets setup by 24.3 ps at
  SS, into the enable of a clock gate of column 0's answer FIFO (before: -57.3 ps
  after the ECO's timing pass on TR12, TE8). The worst three paths run into
  column 0's insert data (-87.5 ps), column 4's insert credit counter (-68.7 ps)
  and the merge's buffer (-63.1 ps), between clock columns, as at global route.

The bank's slew pass and finish (E50, F9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* E50, the slew pass, 1,482 s: before it setup +38.0 ps and hold +10.8 ps at SS,
  hold +5.0 ps at FF; one net over 225 ps (a fence flop driving 55.6 um, 225.6 ps),
  which took a buffer beside its driver; one round, one cell, routed with no
  marker and no ``DRT-1231`` stop; then no net over 225 ps.
* F9, the finish, 166 s: setup +38.0 ps at SS, hold +10.9 ps at SS and +5.0 ps at
  FF on its own extraction (F8: +41.3 ps, +19.3 ps and +4.9 ps). The views of
  each corner followed (61 to 67 s each).

F9 is the bank that ``make`` gives on this machine from the committed files. It
is not F8, which the seventh pass's machine made and S10 signed off; F8's files
went with that machine.

Sign-off S11 on F9 ran with SIGNOFF PASS (*Sign-off runs*), and the project's
scan flush and reset simulation passed on F9's netlist.

``make figures-bank`` on F9 (about 9 minutes, four threads): SLVT 85 of 29,959
cells (0.28%), utilization 47.9% of the rows and 59.9% of the core, port
registers at 325.0 to 366.4 ps at SS and 195.6 to 236.3 ps at FF (spread 41.4 and
40.8 ps), margin check passing (no endpoint fails at the end; the measured shifts
still give 85, 35 and 10 ps against the table's 90, 35 and 20 ps). The RC
correlation fails as before, on the 95th percentiles (31.1% on M2 to 60.4% on M6;
medians -5.7% on M6 to +2.3%), so ``make figures`` exits with a failure, as it did
on F8.

CI: ``.ci/run`` on a clean clone of ``73465f4``, with an empty HOME, passed 8 of
8 steps in 1,305 s (the longest step, the top's bench, 1,299 s), beside the bank's
routed ECO and the trial tree TC14x. The later commits of this pass change only
the run records, the flow guide, the pending rows and the README.

Open after this pass
~~~~~~~~~~~~~~~~~~~~

* The top through ``make`` on F9's views: its tree, global and detailed route
  were started at the end of the session (TC15 onward) and are not recorded
  here; the ECO, finish and sign-off of a top with the new trunk rule and the
  reset register's new place have not run.
* Column 1's lateness on this machine's tree (banks 1 and 5 read 70 to 80 ps
  later at their clock pins on the global routes), which sets the worst setup
  paths of TG22x and TR13x; the boundary skew of DR-8.
* The ECO's slow nets at the top: the new lines will say where they run in the
  next top ECO.
* The route check's cost per marker, and the RC table's 95th percentile.
