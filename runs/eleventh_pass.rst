Eleventh pass: the guides at the banks' edges and the columns on the extracted wires
------------------------------------------------------------------------------------

Same machine as the seventh to tenth passes (AMD EPYC, 15 cores, 47 GB). The
tenth pass's last trial (TE5x, the ECO on TR11x's failed route) was cut off with
the session in its detailed route and left no result. This pass fixed the cause
of the top's failed detailed routes (the guides to the banks' edge pins), found
why the columns part on the extracted wires, and gave the ECO a column balance
of its own. Trials and probes ran by hand beside ``make``.

The guides at the banks' edges (``e68d8d8``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global router's cells at the top are 0.57 um square from the die's origin.
A probe on TG19's global route read, for each bank, how much of the cell that
holds each of its edges lies outside the bank:

.. list-table:: Part of the split global-route cell outside each bank edge (um)
   :header-rows: 1

   * - banks
     - west
     - east
     - south
     - north
   * - 0 and 4
     - 0.330
     - 0.306
     - 0.510 (bank 0), 0.090 (bank 4)
     - 0.450 (bank 0), 0.300 (bank 4)
   * - 1 and 5
     - 0.528
     - 0.108
     - 0.510, 0.090
     - 0.450, 0.300
   * - 2 and 6
     - 0.156
     - 0.480
     - 0.510, 0.090
     - 0.450, 0.300
   * - 3 and 7
     - 0.354
     - 0.282
     - 0.510, 0.090
     - 0.450, 0.300

All 32 edges split a cell. At bank 1's and bank 5's east edges only 0.108 um
of the cell lies outside the bank's M1 to M6 obstruction, yet the router counts
tracks there, and TR9x's and TR11x's guides to bank 5's ring output pins climb
on M7 up that column and drop to the M4 pins inside it
(``runs/ninth_pass.rst``, ``runs/tenth_pass.rst``). The global-route stage's
level step now ends with ``widen_edge_guides``
(``flow/arc_top/cts_steps.tcl``): each guide of a net on a bank pin that enters
a split cell beside the bank gets a copy, on the same layer, in the next cell
outward, from four cells before the bank's span to four after it, so that the
copies also meet the net's guides where it turns outside the bank. No guide is
taken away. On TG19's database it added 5,585 guides on 2,941 nets in 8 s
(520,036 guides before). For ``ring_link_data[294]`` the M7 climb, the drop
through M6 and M5 and the M4 run to the pin each gained a twin in the column
from x 277.02 to 277.59 um, outside the bank.

The change is in the top's level step, an input of the top's tree and
global-route stages alone, so the bank's stamps did not change.

Probe TW1x tried it on TR11x's failed route at seven threads: the guides of
that database widened (5,709 guides added on 2,941 nets), the wires of the 164
nets on the ring pins of banks 1, 2, 5, 6 and 7 destroyed, and the detailed
router run again as the route stage runs it. A router started afresh on a
routed block stopped once on ``DRT-1231`` at ``u_merge.buffer_data[651]``'s
scan enable, as TE5x's ECO did; with that cell's nets' wires destroyed too, it
ran through: 94 markers after the first iteration, then 27, 22 and 8, and 8
to its last. The u_bank5 shorts of TR11x's nets (``ring_link_data[294]`` to
``[306]``) stood in the 5th iteration's report and were gone by the 50th. The
last 8 markers (7 shorts and a cut spacing on M2 to M4 in the channel below
bank 7's south-west corner, x 329.2 and 430.9 to 432.4 um) did not stand in
the written database: ``0 of the router's 8 markers stand in the written
database, checked in 44 s``. The probe took 1 hour 12 minutes with its restart.

Why the columns part on the extracted wires (probe PB4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On TR11x's extracted wires the column means of the clk registers at SS had
parted from 11 ps to 75 ps (``runs/tenth_pass.rst``). Probe PB4 read the clock
arrival at SS at the input and output of every buffer from the root to each
column's strip buffers, once on TG17x's global routes with the layer RC table
and once on TR11x's database with its extraction, and the routed length of each
delay-line wire by layer (``report_wire_length``):

.. list-table:: clk arrival at each column's strip head input at SS (ps)
   :header-rows: 1

   * - column
     - global routes (TG17x)
     - extraction (TR11x)
     - shift
     - layers of the column point and strip stages
   * - 0
     - 356.1
     - 347.2
     - -8.9
     - mostly M4 (four of six wires)
   * - 1
     - 364.6
     - 404.6
     - +40.0
     - M6 (all six, 27 to 28 um of M7 on two)
   * - 2
     - 358.3
     - 371.0
     - +12.7
     - M4 and M6 (three each)
   * - 3
     - 376.7
     - 390.2
     - +13.5
     - M6 (six of seven)

Every delay-line wire kept its global route's length and layers within 4 um
(column 1's column-point wire: 92.3 um globally, 88.5 um routed), so the
detailed route did not detour. The shift comes from the wires' timing: each of
column 1's M6 wires read 2.3 to 5.5 ps more on the extraction than on the
table (25.5 ps over six wires), its buffers 0.7 to 3.8 ps more each (9.5 ps),
and the trunk above it 7.4 ps more. Column 3's M6 wires read 1.1 to 5.6 ps
more and its one M4 wire 2.9 ps less; column 0's M4 wires read up to 1.2 ps
less. Whether the neighbours' coupling in the strip or the table's M6 figure,
fitted on the bank's wires, makes the difference was not traced further. The
global-route stage cannot see it, so the balance has to be read again on the
extraction.

The ECO's column balance (``68ed45a``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's timing pass now runs the level's own steps first, on the extracted
wires, before it splits or repairs anything (``flow/arc_top/eco_steps.tcl``;
the bank has no such file). At the top they reread the offsets of each bank's
port registers from the top registers facing them, then change only the ends
of the chains: a stage is taken out next to the strip head or the bank's pin
buffer, or a new one stands beside it, so no routed stage moves. Each change is
timed at once, with the nets that it makes estimated from their placement
(``est::estimate_parasitic_net``) and every other net on its extraction. Each
bank's pin buffer is then sized again against its registers at SS and FF, and
the nets of taken-out stages lose their wires so that the ECO routes them again
with its new cells. The file sources the top's tree steps for their helpers; it
is an input of the ECO's passes alone, so the tree and both routes keep their
results when it changes. Since ``flow/scripts/eco.tcl`` changed, the bank's
ECO passes run again.

Probe PB5 ran the step on TE5x's clock-pass database (TR11x's failed route,
extracted), two threads, 109 s. A first version that placed a new stage at the
chain's next point, 60 um along, moved bank 3 by 50 ps with one stage and left
bank 1 at -24.4 ps; the kept version puts a new stage beside the pin and takes
a stage out only when the offset is at least 0.6 of what that stage adds on
the extracted wires:

.. list-table:: Mean offset of each bank's pairs at SS (ps), PB5
   :header-rows: 1

   * - step
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - bank 4
     - bank 5
     - bank 6
     - bank 7
   * - extraction, before
     - 14.5
     - -30.2
     - 0.8
     - -18.1
     - 37.6
     - -50.2
     - 13.4
     - 3.9
   * - after the strip and bank stages and the pin buffers' sizes
     - 1.2
     - 1.1
     - 0.8
     - 0.7
     - 1.9
     - 7.1
     - 17.5
     - -0.5

The same pin-buffer sizes leave the pairs 0.1 to 22.8 ps off at FF (bank 6 the
worst). Column 0 gained two strip stages and column 1 lost one and gained two; banks 0, 3
and 5 gained a stage of their own. On the timer's figures, before any repair,
setup at SS went from -71.2 ps to -39.7 ps, hold at SS from -55.5 ps to
-3.8 ps and hold at FF from -57.1 ps to -22.8 ps. These rest on placement
estimates for the changed nets and on a database that failed its route, so they
show the step's direction, not the top's result.

The top through ``make`` (TC12, TG20, TR12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-route`` on ``e68d8d8``, eight threads. The level step's file changed,
so the tree ran again: TC12, 1,032 s, with TC11's figures (setup +33.2 ps at SS,
hold -7.0 ps at FF). The global route TG20, 661 s, no overflow, read setup
-17.1 ps at SS (TNS -58.7 ps), hold +1.2 ps at SS and -18.7 ps at FF, and 5,115
clk pair checks over 15 ps (10,012 before its column balance). These are trial
TG17x's figures to the 0.1 ps and its guide count (5,709 added on 2,941 nets),
not TG19's of the tenth pass (-20.0 ps, TNS -129.2 ps, 7,192 pairs), although
TG19 ran the same scripts but the new step on the same tree; why TG19 differed
was not traced.

The detailed route TR12 passed the route stage with no round of rerouting:
18,352 markers after the first iteration (TR11x: 18,511), then 2,648, 1,810,
103, 59, 26, 22 for eleven iterations, 18 to 14, 7 to 6, and 0 after the 40th,
4,504 s in all (TR11x: 2 hours 17 minutes to its last iteration, then two
rounds and a failure). ``flow: detailed route left no violations``, every
signal net routed, no antenna violation, ``route.odb`` written at 18:08. The
markers still lay at the banks' edges late in the route: 17 of the 20th
iteration's 18, all 8 of the 35th and 6 of the 40th's 7 named bank 5 (the
20th's also bank 4), on M4 to M6 at bank 5's east edge (x 276.7 to 277.0 um,
y 218.5 to 227.6 um) on the nets to its ring output pins, and the router
cleared the last of them in its last iteration. The copies
gave it room that it used only slowly, so a later route may still end on such
markers. This is the first route of the top on the new RTL that passes the
route stage through ``make``.

Trial TE6x: the ECO's column balance on TR12
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see the balance on the routed top ahead of ``make``, the ECO's clock and
timing passes ran by hand on a copy of TR12's ``route.odb``, seven threads,
scripts of ``5c851cb``. The clock pass (2 minutes 35 s) split no clock leaf and
added no cell. The timing pass read setup -69.8 ps and hold -53.3 ps at SS and
hold -55.7 ps at FF on TR12's extraction before it (TR11x: -71.2, -55.5 and
-57.1 ps). The balance took the clk pair checks over 15 ps at SS and FF from
9,904 to 4,513, on the estimates of the changed nets:

.. list-table:: Mean offset of each bank's pairs at SS (ps), TE6x
   :header-rows: 1

   * - step
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - bank 4
     - bank 5
     - bank 6
     - bank 7
   * - extraction, before
     - 12.4
     - -31.2
     - 1.1
     - -18.2
     - 35.5
     - -51.2
     - 13.4
     - 4.2
   * - after the strip and bank stages and the pin buffers' sizes
     - -0.8
     - 0.5
     - 1.1
     - 0.7
     - 0.2
     - 6.6
     - 17.6
     - -0.2

At FF the same sizes leave the pairs 0.0 to 22.7 ps off, bank 6 again the
worst, since column 2's later bank stood 13.4 ps off, under the 0.6 of a stage
that the rule then asked for. The pass then stopped at its first split of a
slow net: ``[ERROR EST-0104] inconsistent parasitics state``. Each change of the
balance leaves its nets on the estimator's list of nets to estimate again, and
the resizer refuses to start while that list is not empty; PB5 had timed the
balance but run no resizer command after it. Two changes followed before
``make`` reached the top's timing pass: the balance now changes a chain whenever
that leaves the offset smaller, that is over half a stage (``d0ddabe``; on PB5's
database bank 6 came to 7.3 ps at SS and 18.2 ps at FF, and setup before repair
to -50.7 ps against -39.7 ps with 0.6), and after the balance the step estimates
every net, reads the pass's extraction again at every corner and estimates the
changed clock nets over it (``6422dd7``). On PB5's database the slacks read the
same before and after that, and a split by ``insert_buffer`` after it ran.

The top's routed ECO through ``make`` (TE7, TE8, TE9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-finish`` on ``6422dd7``, eight threads, from TR12's route, once the
bank's E47 had ended:

* TE7 (clock pass), 142 s: setup +58.3 ps and hold -53.3 ps at TT before it, no
  clock leaf split, no cell added.
* TE8 (timing pass), 3,721 s. The balance ran as in PB5's second version: column
  0 gained two strip stages and column 2 one, column 1 lost one and gained two,
  banks 0, 3 and 5 a stage of their own, and the pin buffers came to pair offsets
  of -5.0 to 7.1 ps at SS and 0.0 to 17.9 ps at FF (bank 6 the worst at FF).
  The clk pair checks over 15 ps at SS and FF went from 9,904 to 3,775 on the
  estimates of the changed nets. Then 442 slow nets were split; the setup repair
  found 57 endpoints, worst -49.8 ps (column 0's ``insert_data`` registers), and
  ended at +0.057 ps by its own figures; the hold repair found 892 endpoints,
  worst -23.8 ps, and ended at +5.0 ps with 107 hold cells; 1,320 cells added in
  all, 22 cells sized to another layout, 1,346 nets routed again. Its detailed
  route ran through without a ``DRT-1231`` stop: 8,396 markers after the first
  iteration, then 358, 164, 4 and 0.

Probe PB6 read TE8's database on the slew pass's extraction of it (two threads):
setup -57.3 ps at SS (TNS -2,154.3 ps), hold +16.2 ps at SS and -6.1 ps at FF, the same figures as
the slew pass's own first line. The column means of the clk registers at SS now
stand at 591.8, 600.6, 621.4 and 594.4 ps (spread of the means 29.6 ps, against
75 ps on TR11x), and 4,035 clk pair checks at SS and FF are over 15 ps. Column
2 came out later than its neighbours after the stage that the half-stage rule
added there. The worst setup paths are no longer column paths: they run from the
core reset register ``core_rst_n$_DFF_P_``, which stands under column 2's leaves
(clock at 670.1 ps), through its reset buffers (``place16717`` to
``place16721``, two of them with 124.5 ps and 75.2 ps edges and 133 to 136 ps of
delay) to the clock-gate enables of column 0's and column 4's answer FIFO
entries (clock at 512.1 ps): -57.3 ps with 158 ps of skew against it. The
timing pass's repair had judged these nets on their placement estimates. The
register (``core_rst_n <= stretch_done`` in the top's RTL, an SDFHx1) was placed
at (400.1, 49.7) um in column 2's part of the strip, on a leaf of column 2's
register strip, and its output reaches every column's answer-FIFO clock gates.
Neither a place for it on an early leaf nor a copy per column has been tried;
either is for the next pass, the copy only as an RTL change with this report as
its reason.

TE9, the slew pass, reads each round on its own extraction and repairs setup
and hold there too. Round 1 read 278 signal nets over 225 ps, setup -57.3 ps
and hold -6.1 ps, and added 400 cells; round 2 read 191 nets over 225 ps, setup
-37.9 ps and hold +2.8 ps, and added 191 cells; round 3 read 158 nets over
225 ps, setup -31.7 ps and hold +2.9 ps, and added 158 cells. The pass stops
after its third round and reads the result once more: 163 signal nets still over
225 ps, setup -12.0 ps and hold +20.7 ps at SS, hold +2.9 ps at FF, 749 cells
added in all, 8,883 s. So on the top's last extraction before its finish only
setup (-12.0 ps) and the slow nets (163 over the ECO's 225 ps, against
sign-off's 250 ps) stand open of these figures. The top's finish TF4 then ran
from TE9's database, 334 s, and its final timing on its own extraction read
setup -12.0 ps at SS (TNS -88.9 ps), hold +20.7 ps at SS, and setup +151.6 ps
and hold +2.9 ps at FF. This is the first finished top on the new RTL.
``make signoff-top`` ran on it after this pass had first landed: sign-off ST3
ended SIGNOFF FAIL, with setup, slew and the clock trunk's width and spacing
markers failing (*Sign-off runs*, ST3).

The bank through ``make`` again (E45 to E47)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's hook changed ``flow/scripts/eco.tcl``, an input of the bank's ECO
passes, so ``make bank-finish`` on ``68ed45a`` ran them again, eight threads,
beside the top's route: E45 (clock pass), 123 s, no cell; E46 (timing pass),
1,599 s, setup +41.5 ps and hold +2.7 ps at SS and hold -3.6 ps at FF before
it, 20 slow nets split and 140 cells added; E47 (slew pass), 1,530 s, one round
of 5 cells, setup +41.3 ps and hold +19.3 ps at SS, hold +4.9 ps at FF. These
are E42 to E44's figures, and the finish's input hash, which covers
``eco_slew.odb``, came out unchanged, so ``make`` did not run the finish and F8
and S10 stand on the flow of ``68ed45a``. The bank has no level steps of its
own for the ECO.

A ``make top-finish`` started at 18:12, while E46 ran, walked the top's finish
to the bank's final layout and started the bank's timing pass a second time in
the same folder. It was stopped after two minutes. Its extraction wrote the
same clock-pass extraction again (the same size; E46 had read it before), and
its ``tee`` truncated ``build/arc_bank/logs/eco.log``, so E46's own log stands
only in ``make``'s console output. E46's database was written by E46 alone.
A level's ``make`` must not run while ``make`` runs the other level's stages
that it depends on; the top's runs started only after E47.
