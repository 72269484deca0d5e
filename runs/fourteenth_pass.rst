Fourteenth pass: the fence rows' clock nets, the top's ECO route
------------------------------------------------------------------

The machine and ``build/`` of the thirteenth pass were kept. The top's ECO
through ``make``, which that pass left running, had stopped with the session, so
it ran again from its timing pass (TE11). Since ``0cfb932`` had changed the
top's RTL (an assertion only), ``make`` synthesized the top again; the netlist
came out the same, and no later stage reran. All runs of this pass use the RTL
of ``2bf9833`` and eight threads through ``make``; the trials (runs whose names
end in ``x``) ran at six threads.

The bank's slow clock nets of sign-off S12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off S12 on F10 read 82 pins over the 250 ps slew limit at TT, most of them
the inputs of clock buffers. A probe timed every clock net's input pins on each
saved stage's own extraction at TT (the flow's liberty; sign-off's reads the
same within a few picoseconds on these wire-bound edges: 535.7, 538.8 and
549.3 ps at SS, TT and FF on one pin):

.. list-table:: Clock-net input pins over 250 ps at TT on the bank's stages
   :header-rows: 1

   * - Stage
     - Pins over 250 ps
     - Nets
     - Worst (ps)
   * - R19 (detailed route)
     - 43
     - 8
     - 543.5
   * - E51 (ECO clock pass)
     - 43
     - 8
     - 543.5
   * - F10 (finish)
     - 75
     - 15
     - 538.8

Every such net is the first net below a fence row's clock gate: the row's root
buffer (a BUFx24) drives the row's two tree buffers and the buffers of the
parts into which the tree stage cuts a long leaf, all from one net. Those loads
span 40 to 47 um by 46 to 70 um, and the nets held 212 to 370 um of wire (row
76: 212.3 um on R19 and 265.1 um on F10; row 66: 309.3 um; row 121: 139.5 um
on E51 and 367.8 um after the timing pass), a good part of it on M3. On
C22's tree the loads of the fence rows' first nets span 88.9 um (half
perimeter) at the median, and 80 of the 128 rows have loads on both sides of
way 3's result memory (x 93.2 to 109.9 um, y 42.6 to 84.6 um), where 314 of the
3,072 fence flops stand in the channel between way 3's two memories. Such
wires cross the memory on M5 and M6 only. So the nets were already slow on
R19's detailed route, and the ECO's timing pass made more of them slow. The
ECO read clock slew only at register clock pins (55 ps at TT in its clock
pass) and its slew pass mended signal nets only.

The ECO's clock and slew passes now give such a net's loads a small tree of
their own (``4b0c5da``): the loads are cut in two along their longer side, and
each half again, until every group spans at most 35 um (half perimeter), at
most three cuts deep, with a BUFx12f at each group's centre, so every load of
the row gains the same stages. A net whose loads lie within 35 um is named in
the log and not split, since only its route's detour makes it slow, and a
level that builds its own tree (the top) is not split either. Two trials on
R19 chose the form:

.. list-table:: Trials of the clock pass on R19, clock-net input pins at TT
   :header-rows: 1

   * - Trial
     - Split
     - Cells
     - Pins over 90% of their limit
     - Worst (ps)
   * - E51 (as run)
     - none
     - 6
     - 65 in 15 nets
     - 543.5
   * - E54x
     - one cut, a BUFx24 at each half
     - 34
     - 18 in 9 nets
     - 430.1
   * - E55x
     - cuts to 35 um, three deep, BUFx12f
     - 202
     - 5 in 4 nets
     - 306.4

In E54x each half still held 53 to 310 um of wire for loads spanning 44 to
80 um. In E55x the new nets held 13 to 45 um, but the first net of row 39,
three pins over 29.6 um, was routed over 234 um of wire (306.4 ps): a detour
that no split shortens. Its route of the changed nets took 16.5 minutes
(8 minutes in E54x). The first attempt of E54x stopped on a Tcl error ("can't
read names") right after it loaded the database, in a procedure that the change
did not touch; it did not recur on the next start, and its cause was not found.
The second attempt stopped because ``insert_buffer`` appends a number to the
net name that it is given, which the script now allows for.

The bank's ECO through ``make`` on ``4b0c5da`` (E56 to E58)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock pass E56 (1,049 s) made the same 202 cells as E55x: 14 fence rows'
first nets, each cut three deep, and three leaves of two registers on both
sides of way 3's result memory. On its extracted wires the timing pass E57 read
+14.2 ps of setup at SS and hold -120.7 ps at SS and -122.1 ps at FF (E52:
-156.4 ps at FF), split 74 slow signal nets, inserted 222 hold cells (296 cells
in all) and rerouted 274 nets, in 2,647 s. On its route's extraction the slew
pass E58 read -13.2 ps of setup at SS and -272.1 ps of hold at FF, 29 signal
nets over 225 ps, and nine first nets of fence rows that had not been slow
before, up to 980.8 ps (row 41): the timing pass's route had taken them
around the fence rows' new cells, as it had taken row 121 in E52. Its first
round split seven of them three deep, and one half of E56's tree and row 88's first net (now two loads) once more,
left row 39's first net (two loads within 11.6 by 10.0 um, 315.4 ps) and one
leaf of the tree's own (``clknet_1_1__leaf_clk_regs``, 228.9 ps) as they were,
and added 151 cells.

That round's route did not converge in the time left: its detailed route
reported 1,334 markers at the 5th iteration (01:45), 1,033 at the 10th
(02:15) and 386 at the 15th (03:06), about 10 minutes an iteration, centred at
(85, 44) um among the fence rows (198 end-of-line keep-outs, 65 shorts, 49
spacing), and the stage was stopped there, after 117 minutes. The timing
pass's own route had reported 340 markers at its 5th iteration and 23 at its
15th. So E58 and a finish of this flow do not exist; ``eco_slew.odb`` and the
``final`` files in ``build/`` are still F10's, and ``make`` reruns the slew pass,
whose stamp has changed. Splitting the fence rows' nets adds cells where the
block is most crowded, and each ECO route there takes other clock nets around
them.

A trial floorplan with soft blockages over the four ways' pair channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the slew pass, trial B17x ran the bank from its floorplan with a soft
placement blockage over the channel of each way's memory pair (between the
result memory's pins and the tag memory's), on the synthesized netlist of B16,
to the global route. The blockage kept every fence flop out of way 3's
channel (314 on C22), and the rows whose first net's loads lie on both sides of
way 3's result memory fell from 80 to 47 of 128; their loads' median span
stayed at 86.8 um (88.9 um), so a fence row stays spread over the block. The
global route's demand fell from 647,409 to 586,657 (9.4%; M3 213,349 to
191,994, M5 116,513 to 95,131), with no overflow; setup read +32.5 ps after
the tree (C22 +34.2 ps) and +20.1 ps at global route (G30 +22.1 ps).

Its detailed route R20x (2,052 s at six threads) ended with no violation and
held 347,749 um of wire and 416,689 vias, against 387,929 um and 456,155 vias
on R19. On its extracted wires, timed by the probe at TT, no clock-net input pin
is over 90% of its limit (68 in 18 nets on R19), setup reads +16.9 ps at SS
(R19 +13.8 ps) and hold -7.7 ps at FF (R19 -10.2 ps), and the timer lists 34
slew violators over 250 ps against 161 on R19. The trial ran at six threads
and R19 at eight, so the figures compare two routes, not two settings alone.
The blockage went into the bank's floorplan (``61ab7f6``), and ``make`` started
the bank from its floorplan, and then the top, at the end of this pass.

The top's ECO timing pass TE11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TE11 ran ``make top-finish`` on F10's views. Before its repairs it read as TE10
had: -101.1 ps of setup at SS and hold -54.6 ps at SS and -52.7 ps at FF on
TR15's extraction; the columns' balance brought them within 6.6 ps of each
other and the banks within 5.9 ps at SS; 617 slow nets were split and 1,574
cells added, and 1,562 nets rerouted. The route of the changed nets stopped
once on ``DRT-1231`` at ``g_column[6].u_column.u_answer_fifo.entry[443]$_DFF_P_/SI``
(as in TE10), recovered, and ended with 4 violations. The shared recovery then
destroyed every wire and routed the top globally anew; that global route, which
lacks the route stage's steps for the banks' pin nets (the widened guides at
the banks' edges and the columns' balance), left an overflow of 1,412 (M3 499,
M7 397, M2 200), and the stage failed after 6,566 s. The top's timing pass now
routes the violations' nets again first, at most twice, before any whole new
route (``0696baf``, in ``flow/arc_top/eco_steps.tcl``, which replaces the ECO's
``route_in_detail`` for that pass); the bank and the top's other passes keep the
shared order. The change has not yet run.

The top needs the bank's views from its tree on, so it waits for the bank's
finish; a second ``make top-finish`` started beside the bank's ECO began the
bank's timing pass a second time on the same files, and was stopped after
about 30 seconds, before it wrote a database. The flow guide now says to run
one ``make`` at a time in a checkout.

The bank from its new floorplan through ``make`` (B18 to F11), sign-off S13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-finish`` on ``61ab7f6`` ran the bank from its floorplan and then the
top from its tree. The bank's runs repeat the trial B17x's figures up to the
extracted route, although the trial ran at six threads:

.. list-table:: The bank's stages at SS (ps); hold at FF where both are given
   :header-rows: 1

   * - Run
     - Stage
     - Setup
     - Hold
     - Notes
   * - B18
     - placement, 387 s
     - +81.6
     - +3.3 (ideal)
     - 26,560 cells; 8.4 ps short of the placement margin of 90 ps
   * - C23
     - tree, 203 s
     - +32.5
     - +15.2
     -
   * - G31
     - global route, 170 s
     - +20.1
     - +11.3, +0.2 (FF)
     - no overflow
   * - R21
     - detailed route, 1,937 s
     - +16.9 (extracted)
     - +11.4, -7.7 (FF)
     - no violation; 0 clock leaves or upper clock nets slow
   * - E59, E60
     - ECO clock pass (57 s), timing pass (927 s)
     - +16.1
     - +19.5, +5.0 (FF)
     - no cell; 19 splits, 158 cells in all
   * - E61
     - slew pass, 744 s
     - +16.3
     - +19.4, +5.0 (FF)
     - one round, 2 cells
   * - F11
     - finish, 76 s
     - +16.3
     - +19.4, +5.0 (FF)
     -

The ECO's clock pass found no slow clock leaf and no slow upper clock net, and
its timing pass's route took no clock net over the limit: the slew pass read 2
signal nets over 225 ps and no clock net, and its one round ended clean.

Scan flush (5 chains, 8,197 bits) and reset simulation (1,670 signals in 11
groups known from cycle 35) pass on F11.

.. figure:: arc_bank_final_f11.png
   :width: 400

   Run F11 as the finish stage draws it (``flow/scripts/finish.tcl`` through
   ``flow/scripts/picture.py``, fill and taps included): the memories along the
   north edge and way 3's pair on the east side, each pair with the channel
   between its two memories.

Sign-off S13 (``signoff run signoff/arc_bank.toml -j 6 --record``, 26 minutes
beside the top's tree) passed every check but one: ``electrical`` failed only
because nothing failed under the pending row ``arc_bank:electrical:*`` any
more. Its figures: setup +16.3 ps, hold +5.0 ps, 62.2 mW, 348,784 um of wire
(391,422 um on F10) and 5,645.3 um2 of cells. The row was removed, and sign-off
S14 ran again on the same files:

    PASS  electrical   19 of 19 items passed, 139 s
    PASS  slack        36 of 36 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 990 s
    PASS  drc          3 of 3 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1175 s
    SIGNOFF PASS arc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

S14 is the first SIGNOFF PASS of the bank of the current RTL (*Sign-off runs*);
its figures are those of S13 and stand in ``runs/signoff.csv``.

Open after this pass
~~~~~~~~~~~~~~~~~~~~

* The bank's figures on F11 (``make figures-bank``: SLVT share, utilization,
  port-register insertion, RC correlation and the margin check) were not run
  in this pass, and the bank's margins were not derived again.
* The ECO's split of slow upper clock nets (``4b0c5da``) stays in the flow; on
  a placement whose clock nets are not slow it splits nothing. Each ECO route
  among crowded fence rows can still take unchanged clock nets around its new
  cells, which only the slew pass's rounds catch.
* The top on F11's views through ``make``: the tree TC22 read +6.4 ps of setup
  at SS (TC21: -16.6 ps), the global route TG27 -57.7 ps with a TNS of
  -11,581 ps (TG26: -85.1 ps, TNS -733 ps), and the detailed route TR16 ended
  with no violation in 2,512 s; on its extraction setup reads -163.0 ps at SS
  and hold -45.0 ps at FF before the ECO (TR15: -101.1 and -52.7 ps). Those
  paths were not read in this pass. The ECO's timing pass with the rerouting
  of the violations' nets (``0696baf``) was running when this pass landed; its
  finish, sign-off and margin check follow.
* The first attempt of trial E54x stopped on a Tcl error whose cause was not
  found.
