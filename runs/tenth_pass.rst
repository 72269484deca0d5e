Tenth pass: the column balance on the global routes and the ECO's new nets
--------------------------------------------------------------------------

Same machine as the seventh to ninth passes (AMD EPYC, 15 cores, 47 GB). The
ninth pass's last runs (``make top-finish`` in the bank's timing pass E41, and
trial TE4x in its detailed route) were cut off with the session. This pass
balanced the top's columns again on the global routes (TG17x) and found why the
top's routed ECO made setup worse (TE4x). Trials ran by hand beside ``make``.

The bank through ``make`` (E41, then G28 to E44)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bank-finish`` on ``c6c0eab`` ran only the timing pass E41 (1,213 s, eight
threads), whose stamp the cut-off run had left changed. Its database came out
the same as E38's: the slew pass's and the finish's input hashes were unchanged,
so ``make`` ran neither, and F8 and S10 stood.

The column balance changed ``flow/scripts/route.tcl`` and the ECO's estimates
changed ``flow/scripts/eco.tcl``, both inputs of the bank's stages, so
``make bank-finish`` ran the bank again on ``2f222b2`` from its global route,
eight threads, beside the top's trials:

* G28, 258 s, and R17, 3,808 s, with no violation.
* E42 (clock pass), 83 s: no leaf split, no cell added.
* E43 (timing pass), 1,682 s: setup +41.5 ps and hold +2.7 ps at SS, hold
  -3.6 ps at FF before the pass; 20 slow nets split and 140 cells added, as E38,
  with no ``EST-0027`` in its log.
* E44 (slew pass), 1,292 s: one round of 5 cells; setup +41.3 ps and hold
  +19.3 ps at SS, hold +4.9 ps at FF, as E39.

The finish's input hash, which covers ``eco_slew.odb``, came out unchanged, so
the bank's ECO gives the same database with the estimates as without them, and
F8's files and S10 stand on the flow of ``2f222b2``.

Column balance on the global routes (TG17x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TG15x showed that column 2's delay line detours around crowded M6 in the strip on
the global route's wires, which the tree stage cannot see on placement estimates
(``runs/ninth_pass.rst``). The global-route stage now runs the level's step
``after_global_route`` (``cc11fba``): it reruns the tree stage's column balance
(strip delay stages, the earlier bank's stages and the pin buffers' sizes) with
each measurement on the global route's wires, and before each one the changed
nets are routed again incrementally. The incremental routes run under the
router's default, which allows no congestion; no run stopped on it.

A probe on TG15x's database read the offset of each bank's port registers from
the top registers facing them, pair by pair:

.. list-table:: Mean offset of the bank side at SS (ps), TG15x's database
   :header-rows: 1

   * - wires
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - bank 4
     - bank 5
     - bank 6
     - bank 7
   * - placement estimates
     - -2.9
     - 0.0
     - -1.1
     - -0.5
     - 1.5
     - 6.9
     - 7.4
     - 7.3
   * - global routes
     - -28.4
     - -42.4
     - -24.8
     - -8.9
     - -22.2
     - -41.0
     - -21.8
     - 0.9

On the global routes every column's strip registers stand 9 to 42 ps later
than the banks that they face, so the column balance of the tree stage does not
hold once routed. The same probe showed that an incremental global route of one
changed delay line takes about 10 s, but only inside the session that routed the
design: after reading a saved database the router holds no routes, and the
probe's estimates then lost most wires.

Trial TG17x ran the global-route stage of ``cc11fba`` on TC10's tree database,
as TG15x did, at one thread, 735 s (TG15x: 453 s):

.. list-table:: TG15x against TG17x, global routes, TC10's tree
   :header-rows: 1

   * - figure
     - TG15x
     - TG17x
   * - setup at SS (ps)
     - -51.5
     - -17.1
   * - setup TNS at SS (ps)
     - -424.9
     - -58.7
   * - hold at FF (ps)
     - -24.5
     - -18.7
   * - column means of the clk registers at SS (ps)
     - 582.2 to 630.6
     - 576.1 to 587.4
   * - bank offsets at SS after the balance (ps)
     - -42.4 to 0.9
     - -11.8 to 15.2
   * - clk pairs over 15 ps, both corners (of 17,808)
     - 10,012
     - 5,115
   * - overflow
     - 0
     - 0

The worst path of TG17x runs from the input port ``insert_data[14]`` through
four repeaters to column 0's register ``insert_data[11]``, whose clock arrives
at 531.5 ps against the port budget's 617.1 ps, so the early leaf costs the path
86 ps. The column-to-column path of TG15x (column 2's request credits into
column 3's) now misses by 7.5 ps. The registers inside each column still spread
by 24 to 45 ps at SS, and that spread, not the columns' means, now sets the
pairs over the bank skew limit.

Trial TG18x then also levelled the register groups inside each column on the
global routes (the tree stage's ``level_groups`` ahead of the column balance,
each measurement after an incremental route), on the same tree database, 1,242 s.
It added 166 delay stages at the groups' roots and made the route worse:

.. list-table:: TG17x against TG18x
   :header-rows: 1

   * - figure
     - TG17x
     - TG18x
   * - setup at SS (ps)
     - -17.1
     - -42.4
   * - hold at SS and FF (ps)
     - +1.2 and -18.7
     - -26.9 and -35.7
   * - spread of the clk registers in a column at SS (ps)
     - 24.0 to 45.3
     - 39.9 to 58.6
   * - clk pairs over 15 ps, both corners
     - 5,115
     - 4,470

The level of each column is the mean of its large groups, and on the global
routes column 2's came out at 631.6 ps against column 3's 586.7 ps, so the
stages raised column 2's groups and its request-credit path into column 3
missed by 42.4 ps with 108 ps of skew. The change was not kept.

Trial TR11x: TG17x routed in detail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The route stage of ``cc11fba`` on TG17x's global route, seven threads: 18,511
markers after the first iteration (TR9x: 18,390), then 2,631, 1,554, 112, 59, 26
and 21, and 6 from the middle iterations to the last, 2 hours 17 minutes. All six
stood in the written database, on M6 at bank 5's east edge between the bank's
obstruction and the nets to its ring output pins, as in TR9x
(``ring_link_data[294]``, ``[295]``, ``[303]``, ``[304]``, ``[306]``). The stage's
two rounds of rerouting did not clear them this time::

    flow: 6 of the router's 6 markers stand in the written database, checked in 20 s
    flow: 5 of the router's 11 markers stand in the written database, checked in 44 s
    flow: 3 of the router's 14 markers stand in the written database, checked in 42 s

Each round moved the shorts to other heights on the same nets (the first
round's five at y 219.1 to 225.6 um, none at the boxes of the first six), so the
stage failed after 3 hours 33 minutes with 3 markers on ``ring_link_data[294]``,
``[303]`` and ``[306]`` and wrote ``route_failed.odb``. A round destroys only the
wires and keeps the guides, and these guides drop to the pins through the
global-route column from x 276.4 to 277.0 um, of which only 0.088 um lies
outside the bank's M1 to M6 obstruction (``runs/ninth_pass.rst``). Rerouting
in detail inside them can only move the short, and TR9x's clean round was luck.
The fix has to keep the guides of a bank's edge pins out of a column that the
bank's edge splits; it was not made in this pass.

A probe read TR11x's written database (``route_failed.odb``) on the ECO clock
pass's extraction. Setup is -71.2 ps at SS (TNS -2,947.9 ps) and hold -57.1 ps
at FF. The worst paths run from the input ports ``insert_data[*]`` into column
0's insert registers, whose clock arrives at 514.6 ps against the port budget's
reference register at 640.5 ps (column 2's answer FIFO). The columns that the
global-route stage had balanced part again on the extracted wires:

.. list-table:: Mean clock arrival of each column's clk registers at SS (ps)
   :header-rows: 1

   * - wires
     - column 0
     - column 1
     - column 2
     - column 3
   * - global routes (TG17x, after the balance)
     - 576.1
     - 587.4
     - 579.6
     - 585.1
   * - extraction of TR11x's database
     - 556.2
     - 630.9
     - 597.2
     - 594.5

The spread of the column means grows from 11 ps to 75 ps, column 1 alone by
43.5 ps. Whether the detailed route left the guides of column 1's delay line or
the extraction reads its wires differently from the global router's estimate
was not traced. Either way the balance must be read on the extracted clock
wires, in the ECO's clock pass, before the top's setup and boundary skew can
close.

The ECO's new nets on wire-load models (TE4x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TE4x's timing pass ran again on TR9x's database after its clock pass, with the
scripts of ``6a7e9da``, at six threads: 451 slow nets split, 2,258 cells added,
2,269 nets routed again, and its detailed route ended with no violation (13,928
markers after the first iteration, then 544, 211, 4 and 0), 56 minutes in all.
The slew pass that followed read the timing pass's result on extracted wires::

    flow: before the ECO's timing pass at SS, setup -64.8 ps, hold -56.6 ps
    flow: before the ECO's timing pass at FF, setup 133.3 ps, hold -60.1 ps
    flow: slew round 1 reads 357 signal nets over 225 ps, worst setup -112.4 ps, worst hold -24.1 ps

The timing pass had made setup 47.6 ps worse, although its setup repair ended at
+0.075 ps and its hold repair at -15.9 ps by its own figures. The log has the
cause: ``EST-0027 no estimated parasitics. Using wire load models.`` The pass
reads the extraction alone, so every net that a split or a repair makes has no
parasitics, and the resizer timed it on wire-load models. A probe on the written
database read the worst path: a hold cell (``hold26629``, HB4xp67) that the hold
repair had put after column 0's ``request_data[1]`` drives 25.7 fF of wire to
two loads 57 um apart, with a 535 ps edge and 356.8 ps of delay at SS.

The ECO now makes placement estimates of every net before it reads the
extraction (``extract_stage`` in ``flow/scripts/eco.tcl``). The extraction
still annotates every routed net: the probe read -112.4 ps at SS both ways. A
net that a repair makes or changes is then estimated from its placement: a
buffer put on the same net 100 um away afterwards raised no ``EST-0027`` and
moved setup to -143.2 ps on its estimated wire. The slew
pass of TE4x was stopped in its first round's detailed route once the cause was
known, to free its threads for the bank. The change is an input of the bank's
ECO stages too, so the bank runs them again.

Trial TE5x: the ECO with the estimates on TR11x
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see the ECO's change at the top before the pin fix, the ECO's passes ran by
hand on TR11x's failed route (its 3 markers at bank 5 included), seven threads,
scripts of ``2f222b2``. This is a trial on a database that did not pass the
route stage, and no figure of it can stand for the top. The clock pass read
setup +56.6 ps and hold -55.1 ps at TT and added no cell. The timing pass read
setup -71.2 ps and hold -55.5 ps at SS and -57.1 ps at FF, split 447 slow nets
and added 1,885 cells (TE4x: 2,258), and its log has no ``EST-0027``. By the
resizer's own figures its setup repair ended at +0.122 ps and its hold repair at
+0.416 ps with 16 hold cells, where TE4x's ended at -15.9 ps. Its detailed route
stopped once on ``DRT-1231`` at ``u_merge.buffer_data[651]``'s scan enable, and
the pass's recovery step was routing again when this record was written, so the
figures on its extracted wires are not recorded here.
