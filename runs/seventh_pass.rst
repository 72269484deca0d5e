Seventh pass: the bank finished through the routed ECO, the top's clock gates on their leaves
---------------------------------------------------------------------------------------------

The machine was replaced again (an AMD EPYC with 15 cores, AVX2 and FMA; the
processor of the last one was not recorded), and every result was rebuilt through
``make`` at eight threads in an empty build folder. This machine ran each stage
about 1.8 to 2.1 times as long as the last: the bank's placement 512 s (279 s), its
detailed route 51 minutes (24). The bank ran from synthesis to its detailed route
(B14, C20, G23, R13) with the flow of ``cd67629``, and its routed ECO and finish
(E31, E32, E33, F8) with the ECO script of ``f6e308c``. Sign-off runs S9 and S10
read F8. The top was placed again (TM5), its tree tried twice on views of the
bank's routed database (TC8x, TC9x), and then run through ``make`` on F8's views
with the tree of ``b5742a9`` (TC10, TG12, TR6).

Repeat on another machine
~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's placement (B14) gave the same first 20 report lines as B13 (+99.8 ps
at SS, 26,195 cells), and the top's (TM5) the same as TM4 (+47.2 ps at SS, 39,438
cells). The tree stage did not repeat: on the same placement figures, C20 has
29,638 cells as C19 does, but 29,202 LVT and 84 SLVT cells against 29,203 and 83,
and the same setup slack (+38.7 ps at SS). From there the results part: global
route G23 read +24.1 ps at SS with 29,857 cells (G22: +23.7 ps, 29,825), and the
routed ECO's timing pass started from +41.5 ps at SS (E30: +37.8 ps).

Inputs, thread count and tool versions (OpenROAD 26Q2, Yosys 0.69) were the same,
so the first difference came with the machine, at the tree stage. This is the
second such case (*Repeatability*, section "Not found and not checked"). Not
checked: whether the two placement databases are the same byte for byte, since the
last machine's database is gone; only the report lines were compared. Runs repeat
on one machine at a fixed thread count, which is what the flow claims. A result
is tied to the machine that made it.

Bank: routed ECO and finish (E31, E32, E33, F8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes went into the ECO script (``f6e308c``):

* Its incremental global routes now get the route stage's layer adjustments (M2
  0.3, M3 0.25, M5 0.1, the rest 0.2). Until E30 they ran without any, so the guides
  of the changed nets could take all of a crowded gcell's tracks.
* A stopped or unclean detailed route now recovers in three steps: first the wires
  of the nets on the stopping pin's cell are destroyed and routed again, for at most
  two such pins (DRT-1231); then every signal wire is destroyed and the block is
  routed globally anew, not incrementally, with the route stage's settings, and
  then in detail; then the nets of the last violations are routed again, at most
  twice.

The clock pass (E31) split no leaf (clock slew within 55 ps at TT; setup +200.4 ps
and hold +3.6 ps at TT before it) and added no cell, in 79 s. The timing pass (E32)
started at +41.5 ps of setup and +2.7 ps of hold at SS, and -3.6 ps of hold at FF::

    flow: 20 slow signal nets split by a buffer
    flow: the ECO added 140 cells
    flow: 33 of 140 new cells moved out of tiles over 70% of cell area, the farthest by 18.0 um; 0 found no tile within 15 um and stay
    flow: 140 nets rerouted
    flow: every signal net is routed

Its first detailed route ended clean: 959 violations after the first iteration, then
52, 22, 3, 3 and 0, in 22 minutes for the whole pass. No recovery step ran. This run
can't tell the two changes apart, and it also started from a different database
than E30 (the tree stage's one-cell difference above). The recovery steps are
therefore still untried on a real stop.

The slew pass (E33) read four signal nets over 225 ps on E32's extracted wires: the
fence flop's net ``_02944_`` (driver edge 326.8 ps; S8's worst net), one half of a
split net (``slew_split_net_47831``, 11 loads), and ``_07519_`` and ``_04600_``
(driver edges 209.7 and 201.2 ps). It added 5 buffers in one round; the second round
read none. After it: setup +41.3 ps and hold +19.3 ps at SS, setup +260.9 ps and hold
+4.9 ps at FF. The finish (F8) reports the same slack with fill in place.

Bank sign-off (S9, S10)
~~~~~~~~~~~~~~~~~~~~~~~

S9 read F8 (``make signoff-bank``, 12 jobs, 19 minutes): 28 checks passed and only
``electrical`` failed, because nothing failed under its pending slew row
(``nothing fails under the pending row arc_bank:electrical:slew/*: remove the
row``). The slew pass had mended the five pins of S8. Its figures: setup +41.3 ps,
hold +4.9 ps, 62.4 mW, 339,675 um of wire, 5,613 um2 of cells. The row was removed
and sign-off ran again on the same database (S10)::

    SIGNOFF PASS arc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

S10 is the bank's first SIGNOFF PASS (*Sign-off runs*, section "S9 and S10").

The project's own scripts on F8 (``make scan-flush-bank reset-sim-bank
figures-bank``):

* scan flush: ``SCAN FLUSH PASS: 5 chains, 8197 bits checked`` (chains 0 to 3 on
  ``clk`` with 1,953 flops each, chain 4 on ``ring_clk`` with 65);
* reset simulation: ``PASS, 1670 signals in 11 groups known in all 1100 cycles``;
* SLVT share 0.30% (90 of 30,002 cells); utilization 47.9% of the rows (cells),
  59.9% of the core (cells and memories);
* insertion at the port registers: ``clk`` 321.0 to 365.1 ps at SS (spread
  44.2 ps, 291 registers) and 193.3 to 237.0 ps at FF; ``ring_clk`` 157.3 to 179.3 ps
  at SS and 93.3 to 102.3 ps at FF;
* margins: no endpoint fails at the end; the derivation from F8 gives 85 ps at
  placement (table 90), 35 ps after the tree (table 35) and 5 ps at global route
  (table 20), so the table covers every stage;
* RC correlation: FAIL, as in every run since the table was fitted: medians
  -5.1% (M6) to +2.2%, 95th percentiles 31.5% to 57.8% on F8's wires, against the
  lowest reachable with one value per layer of 23.3% to 41.4%. It stays open with
  three recorded attempts (*Fifth pass*, section "Layer RC table").

Top: clock gates on their leaves (TC8x, TC9x, TC10)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In TG11x the tree clocked the merge's and the columns' clock gates 180 to 214 ps
before the registers that feed their enables, since the builder hung a subtree of
its own below each of the RTL's 140 gates (about 100 registers each). The tree
step now splits each gate's registers into leaf groups of at most 16 within 20 um
(the builder's leaf cluster) and gives every group its own copy of the gate, which
drives the group directly. The builder then builds no subtree below a gate.

* TC8x, with ICGx8DC as the copy, on views written from the bank's routed database
  R13 (a trial folder, not ``make``): setup +17.6 ps at SS after the tree, against
  +0.8 ps in TC7x. The worst endpoint was a copy of the merge's replay gate, fed
  from the input port ``verdict_ready``, whose clock now stood 115 ps before the
  port registers' mean instead of about 180. Of the path's required time, 99.5 ps
  was the gate's own enable setup. The kit's DC gates need 75 to 96 ps of setup at
  SS, and ICGx4 and ICGx5 about 48.
* TC9x, with ICGx5 (40 ps output edge at 23 fF at TT), on the same views: +32.8 ps
  at SS against the tree stage's margin of 30 ps. The worst endpoints are now the
  output ``scan_out[1]`` and the merge's buffer registers, not a gate.
* TC10 (``make``, on F8's views): 139 ``clk`` gates and one ``ring_clk`` gate,
  1,087 copies in all, 191 clock buffers. Setup +33.2 ps at SS, hold +14.8 ps at SS
  and -7.0 ps at FF.

Boundary pairs over DR-8's 15 ps did not improve. TC10 has 5,414 ``clk`` pairs
over the limit: 45 to 191 a bank at SS, worst 37.7 ps; at FF 66 to 178 in the south
row and 769 to 1,030 in the north row, worst 48.6 ps. The pin buffer trim leaves the
north banks 11 to 17 ps late at FF while they meet their registers at SS: their
clock wire crosses the south bank, and a wire's delay does not scale between
the corners as the cells' delay does.

Top global route (TG12)
~~~~~~~~~~~~~~~~~~~~~~~

No overflow, in 350 s. At global-route parasitics, setup reads -54.3 ps at SS (TNS
-433.7 ps) and hold -25.7 ps at FF. The worst path runs from column 2's request
credit counter to column 3's (and then to column 7's), and has 119 ps of clock skew
against it: launch at 676.2 ps, capture at 557.3 ps. A probe of the grt database
with a clock-expanded path shows where it comes from. Column 2's six strip delay
stages (BUFx12f, 60 um apart) take 37 to 41 ps each at global-route parasitics,
17 to 18 fF a stage, where column 3's take 27 to 30 ps at 13 fF. The tree stage had
levelled the columns (means 572 to 580 ps at SS) on placement estimates of the same
wires. The strip stages' wires therefore come out longer on the global route than
the tree stage estimated, column by column. A second probe read the global route's
guides of the five 60 um stages between each column point and its strip head: the
guides' half-perimeters sum to 76 to 87 um a stage in the outer columns 0 and 3,
and to 93 to 107 um in the middle columns 1 and 2, where the north row's buses
cross the strip on M6 and M7. The middle columns' stage wires are detoured by
about a quarter. The fix lies in keeping those wires straight (a
non-default rule or routing them first), in the tree stage's estimate of them, or in
levelling the columns again after the global route; none is made yet.

Top detailed route (TR6)
~~~~~~~~~~~~~~~~~~~~~~~~

TR6 ran 64 iterations in 73 minutes at eight threads and stopped ``make`` with two
violations, both shorts on M6 between a top wire and a bank's obstruction, which
covers M1 to M6 over the whole bank::

    [ERROR FLW-0001] detailed route left 2 violations (build/arc_top/reports/route_drc.rpt, database in build/arc_top/route_failed.odb)

* ``net3073``, from bank 4's ``ring_out_data[31]`` (an M4 pin on its east edge,
  5.0 um above its south-east corner) to a repeater in the channel below: the
  wire rises to M6 on the pin itself, 0.267 um inside the bank.
* ``net15174``, from a repeater to bank 4's ``request_data[5]`` on its west edge:
  the wire climbs the 4.32 um margin west of bank 0, and one M6 jog to an M7 track
  ends 0.075 um inside bank 0.

A trial on TR6's database (TR6r-x, the stage's commands run by hand with eight
threads) destroyed the wires of the two nets and ran the detailed router again:
13 violations after its first iteration, then 11, 5, 8 and 0, with no violation left,
in 40 minutes. The route stage now does the same when violations are left, for at
most two rounds, with the violation report's nets (``route_repair.tcl``, shared
with the routed ECO). No stage run through ``make`` has used it yet. The bank's
route needed no round, so its F8 result is what the new stage gives it too, but the
bank reruns from global route under ``make`` because the script changed.

TR5x in the fifth pass left three of the same kind at bank 5's east edge. All five
lie at a bank's edge where a top wire has to reach an edge pin or turn beside the
bank, and the router's last choice was to overlap the obstruction. The bank's
abstract covers its edge pins with the obstruction; a notch in front of each edge
pin, or keeping M6 jogs off the tracks next to a bank's edge, is the next attempt.
The top's chain to the ECO and finish stopped there.

Open at the end of the pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The top's route through ``make`` with the route stage's new rounds, then its ECO
  passes, finish, sign-off, scan flush and flat timing.

Top routed ECO, first trial (TE1x)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO passes ran by hand on TR6r-x's database. The clock pass split no leaf (at
TT before it: setup +81.3 ps, hold -43.7 ps). On the extracted wires, the timing
pass read setup -45.8 ps and hold -41.0 ps at SS, and hold -47.7 ps at FF, and then
stopped before any repair::

    [ERROR FLW-0001] the slew report names u_bank6/request_data[5], which is neither a pin nor a port

The ECO looked pins up by their escaped names only. A bus bit of a hardened
block's pin is found only by its plain name: in a probe on the same database the
escaped name found no pin and the plain name found the pin and its net. The ECO
now tries the plain name when the escaped one finds nothing. The bank never hit
this, since no slow net of the bank ends on a memory's bus pin.

The timing pass ran again with that fix (TE2x). It split 465 slow nets, and setup
repair resized 106 cells: 23 were sized up and 83 changed threshold voltage. Hold
repair inserted 33 buffers. The pass added 2,022 cells in all; 139 were steered out
of crowded tiles, and 386 found no tile within 15 um. Legalization placed every new
cell, but the placement check then stopped the pass::

    [ERROR DPL-0033] detailed placement checks failed.

It listed 15 overlaps, such as ``place13802 (BUFx2) overlaps place13706
(BUFx6f)``. Each lies between cells that the ECO locked in place, one of them a
cell that setup repair had sized up to a wider cell. Sizing with
``-match_cell_footprint`` does not keep a cell's width in this kit, and a locked
cell is not moved by legalization. The bank's timing pass sized no cell up. The
fix is to leave each resized cell unlocked for legalization and reroute the nets
on it, or to keep sizing to cells of equal width. It is not made yet.

* The column skew at global route (above) and the boundary pairs over DR-8 stay
  open.
