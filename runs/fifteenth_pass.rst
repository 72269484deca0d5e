Fifteenth pass: the top's ECO route, its crossing chains, and its first sign-off on the current RTL
---------------------------------------------------------------------------------------------------

The machine and ``build/`` of the fourteenth pass were kept (``build/`` was
linked again by hand). The top's ECO through ``make``, which that pass left in
its timing pass, had stopped with the session. Because the checkout was laid
anew, ``make`` unpacked the Liberty copies again and synthesized both levels
once more; both netlists came out the same, and no later stage of the bank
reran. All runs of this pass use the RTL of ``2bf9833`` (with the assertion
commits up to ``06f8f1b``) and eight threads through ``make``; the trials
(names ending in ``x``) ran at six threads beside it.

The bank's figures on F11
~~~~~~~~~~~~~~~~~~~~~~~~~

``make figures-bank FIGURES_THREADS=4`` on F11 (flow of ``61ab7f6``):

.. list-table::
   :header-rows: 1

   * - Figure
     - F11
     - F10
   * - SLVT share
     - 0.32% (99 of 30,499 cells)
     - 0.49%
   * - Utilization (cells over rows; cells and macros over core)
     - 49.1%; 60.9%
     - 50.3%; 61.7%
   * - Insertion at the port registers, clk (SS; FF)
     - 297.3 to 374.9 ps; 181.6 to 248.8 ps
     - 305.6 to 396.8 ps; 183.9 to 267.7 ps
   * - RC correlation, medians and 95th percentiles on M2 to M6
     - -12.7% (M6) to +3.8% (M3); 33.2% to 59.1%: FAIL
     - -11.2% to +0.2%; 27.7% to 54.6%: FAIL
   * - Margin check
     - passes: no endpoint fails at the finish (setup +16.3 ps at SS)
     - passes

The margins derived from F11 (95th percentile of the data shift to the
extracted route at the 242 endpoints under 100 ps there) are 95, 100 and 5 ps at
placement, after the tree and at global route, against the table's 90, 35 and
20 ps; the tree's figure is large because the ECO's splits and hold cells
change paths after the tree. The table was not changed, since the check passes
on F11 with it. The RC table still misses the specification's limits, as on
F10 (in the README's open items).

The top's ECO timing pass on F11's views: TE12, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-finish`` restarted the top's timing pass (TE12, flow of
``71ff8cf``). Before its repairs it read -163.0 ps of setup at SS and -45.0 ps
of hold at FF on TR16's extraction. A probe read those paths (``report_checks``
on TR16's extraction): 315 endpoints fail setup at SS, 203 of them
``verdict_ready`` into the merge's buffer registers (about -55 ps: the port's
budget counts from the mean clock arrival of the registers that it faces,
814.3 ps, while those registers are clocked at 674.8 ps), 66 ``insert_data``
ports into column 0, and the worst four from the bank request registers into
banks 5 and 6 (-163.0 ps into ``u_bank5/request_data[33]``: three wires of
51.8 to 61.3 fF, each with a slew of 382 to 473 ps). At FF 400 endpoints or more
fail hold, most of them column head registers into the merge buffers (-45.0 ps:
column 2's strip clocks the merge buffer 110 ps after column 3's head
registers).

TE12 split 748 slow nets, repaired setup (8 buffers, 16 sizings) and hold
(1,209 buffers), 2,132 cells in all, and rerouted 2,036 nets. Its route of the
changed nets stopped on ``DRT-1231`` at
``g_column[1].u_column.u_answer_fifo.entry[270]$_DFF_P_/SE`` with 6,513
violations at 60% of the first iteration; the retry read 6,532, 6,529 and 6,529
violations at its fifth, tenth and fifteenth iterations (3,858 shorts, 1,629
end-of-line keep-outs; most of them at y 25 to 75 um, the logic band south of
the banks), so the stage was stopped. The top's timing pass now destroys every
signal wire and routes the whole block in detail on the guides of the ECO's
incremental global route, as the route stage routes from its own, then routes
the violations' nets again (``705e3e0``); the whole new global route of TE11's
recovery is no longer a step of the top.

TE13, TE14 and TF5 through ``make`` on ``705e3e0``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: The top from its ECO (ps, SS; hold at FF where both are given)
   :header-rows: 1

   * - Run
     - Stage
     - Setup
     - Hold
     - Notes
   * - TE13
     - ECO timing pass, 2,252 s
     - -336.0 (its route's extraction)
     - +17.0, -4.9 (FF)
     - same repairs as TE12 (2,132 cells); whole route on the ECO's guides in about 12 minutes, no violation, no antenna violation
   * - TE14
     - ECO slew pass, 3 rounds
     - -179.8
     - +18.5, -1.6 (FF)
     - 463, 236 and 185 signal nets over 225 ps at the rounds' starts; 619, 323 and 189 cells (1,131); each round's route ended clean; worst setup at the rounds' starts -336.0, -152.9 and -343.8 ps
   * - TF5
     - finish, 173 s
     - -179.8 (TNS -3,049.9)
     - +18.5, -0.4 (FF)
     -

The crossing chains into the north row's banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe read TE13's 88 failing endpoints at SS. The worst six run from a
column's bank register into a bank of the north row: -336.0 ps into
``u_bank6/request_data[0]``, -251.2 ps into ``request_data[2]``, -246.7 and
-198.6 ps into two ``ack_data`` bits of bank 6, -189.2 and -84.0 ps into two
``insert_data`` bits of bank 5. The worst one's chain, read from the database
(``odb``), goes from the driver at (311.2, 57.5) um south of bank 2 to a buffer at
(311.0, 202.0), north of it, back to (311.9, 61.3) and north again to
(300.7, 202.5), beside bank 6's pin: its three crossings of the south row of
banks carry 214.2, 223.9 and 207.0 um of wire, each with a slew near 440 ps.
Every bank's pins face south, so a net into a bank of the north row crosses
the south row once, through a channel between two banks that holds no rows.
The placement stage's repair had buffered such nets as if over a bank, and the
legalizer put the buffers alternately at the row's south and north edges. On
TE13's database 16 bank input nets cross the row two or three times (up to
706.1 um of wire in all), and they are exactly the worst setup paths; the
ECO's slow-net splits on them land at the same two edges (a buffer aimed at
y 136 um over bank 2 is placed at y 202.2 um, 66 um away), so the slew pass
does not shorten them.

The ECO's timing pass at the top now moves each such chain's buffers to the
two mouths of the channel that makes the shortest way to the pin, half of
them south of the row and the rest north of it, and sizes the buffer that
drives the crossing to a BUFx12f. Trial TE15x, which removed the chains'
buffers with the resizer instead, stopped on the incremental global route
(``GRT-0703``); trial TE16x moves them.

TE16x ran the timing pass on TR16's ECO clock pass (``eco_clock.odb``) with
that change, at six threads beside the other runs. It moved 100 buffers of the
16 chains (six or eight a chain, three or four south of the row; channels at
x 141.0, 283.6 and 426.2 um), split 714 slow nets (748 in TE13), made the same
setup and hold repairs (8 and 1,209 buffers; 2,098 cells in all) and routed the
whole block on its guides with no violation. The first round of its slew pass,
which was stopped after it had read the timing pass's extraction, gives:

.. list-table:: The timing pass's result on its own route's extraction
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at SS; FF (ps)
     - Signal nets over 225 ps
   * - TE13 (chains as placed)
     - -336.0
     - +17.0; -4.9
     - 463
   * - TE16x (one crossing a chain)
     - -52.9
     - +20.6; -2.6
     - 427

The change went into the flow (``f18a709``), and ``make top-finish`` ran the
top's ECO again on it when ST4 had ended. Its timing pass TE17 (3,223 s beside
the other runs) repeated TE16x's figures at eight threads: 16 chains, 100
buffers moved, -52.9 ps of setup at SS and -2.6 ps of hold at FF on its route's
extraction, 427 signal nets over 225 ps. Its slew pass TE18 split 566 nets in
its first round and rerouted 574, and that round's route of the changed nets
stopped on ``DRT-1231`` at the same pin as TE12's
(``g_column[1].u_column.u_answer_fifo.entry[270]$_DFF_P_/SE``) with 3,266
violations at 60% of its first iteration. Its retry had not reached its fifth
iteration after 27 minutes, and the stage was stopped there, so TE18 and a
finish of this flow do not exist; ``eco.odb`` in ``build/`` is TE17's, and
``eco_slew.odb`` and the ``final`` files are still TE14's and TF5's. The slew
pass keeps the ECO's shared route of the changed nets, whose recovery at the top
is a whole new global route that overflowed in TE11; the top's whole route on
the ECO's guides serves its timing pass only, since ``flow/arc_top/eco_steps.tcl``
is read by that pass alone.

The top's sign-off ST4 on TF5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ST4 ran ``make signoff-top`` on TF5 (*Sign-off runs*): SIGNOFF FAIL, 25 checks
passed; failed ``gatesim`` (below), ``routing`` (4 M6 spacing markers between
the clock trunk's net ``clkbuf_clk_trunk_centre1_net`` and two signal nets) and
``slack`` (setup -179.8 ps at SS on 222 endpoints; hold -0.5 ps at FF on one, the
port ``replay_ready`` into the replay arbiter's pointer); ``electrical`` stayed
open on its pending row (163 pins over the slew limit at SS, the worst 755.3 ps).
LVS, DRC, the clocks, IR drop, mutants and coverage passed. Of the setup
misses, 200 are ``verdict_ready`` into the merge's buffer registers (to
-30.8 ps) and six are bank input nets, all among the crossing chains above.

``make figures-top`` on TF5 passed the SLVT share (3.90% of the top's own cells,
0.91% with the banks) and gave the utilization (cells 23.0% of the top's rows)
and the clock figures (port registers on clk 810.3 to 860.6 ps at SS); its RC
correlation failed as on the bank (medians -15.3% to +62.4% on M7, 95th
percentiles 33.5% to 93.8%), and its margin check failed:

.. list-table:: The top's margin check on TF5 (ps, setup at SS; hold at FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Margin
     - Derived from TF5
     - Hold
   * - placement (T12)
     - +58.5
     - 115
     - 100
     - -10.9
   * - tree (TC22)
     - +1.8
     - 55
     - 65
     - -1.5
   * - global route (TG27)
     - -57.7
     - 35
     - 40
     - -25.8
   * - finish (TF5)
     - -179.8
     - 0
     - -
     - -11.3

85 endpoints fail at the finish, and 84 of them showed positive slack less the
margin at placement or after the tree. They are 68 merge buffer registers and
2 merge counters behind ``verdict_ready``, 7 clock-gate enables behind
insert-credit counters, 6 bank input nets among the crossing chains
(``u_bank5/insert_data[87]``: +297.9 ps at placement, +198.9 ps after the tree,
-179.8 ps at the finish), one bank register and one scan output. At
the 1,432 endpoints under 100 ps at any stage the clock arrival moves by up to
373.1 ps after placement and the data by up to 460.9 ps; no stage margin
covers such moves. The figures time each stage with the bank's final views
(the placement T12 ran on the early ones, +109.6 ps in its own report), and
their hold at the finish, -11.3 ps at FF, differs from the flow's (-0.4 ps) and
sign-off's (-0.5 ps); that difference was not traced. The table keeps the
margins derived from TR14x, since a change of the top's rows reruns the top
from placement, which this pass did not do.

.. figure:: arc_top_final.png
   :width: 500

   Run TF5 without fill and tap cells (``make pictures``): the eight banks in
   two rows (their abstracts hatched), the channel between the rows, and the
   top's logic in the band south of the banks.

The project's scan flush (``make scan-flush-top``: 6 chains, 76,411 bits) and
reset simulation (``make reset-sim-top``: 13,747 signals in 18 groups known from
cycle 56 on) pass on TF5's netlists with F11's.

Before ST4, ``make signoff-top`` stopped in its bump-plan check: the
committed plan held the bumps of the top's older 565.488 x 356.400 um outline,
2.16 um off in y from those of its current grid (567.216 x 352.080 um, which
follows the bank's 130.896 x 138.240 um outline). ``make bump-plan`` wrote it
again from the top's grid (``a92dc6c``).

The top's gate-level runs and the bench's clock start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ST4's gate-level runs (``gatesim``) failed all 24 runs at 1 ns, the first clk
edges, on the ring node's holding-word assertion in bank 1. In the top's
netlist each bank's ring reset comes from a register on ring_clk without a
reset (``bank_ring_rst_n[1]$_DFF_P_``), which starts at a random state in a
netlist simulation, and the bench's first ring_clk edge came at 3.37 ns; so the
bank's node saw its ring reset high and could see a random settle count of
zero at clk edges before any reset had acted, and the assertion was enabled.
Two forms of a flag in the node that records a seen ring reset (one in the
node, one in a module of its own) each changed the bank's synthesized netlist
(yosys on the two forms gave netlists that differ from the laid-out one), so
they would need a new layout of both levels, and were not taken. The bench
now starts ring_clk at 0.37 ns, after power_up's ring reset at 0.1 ns and
before clk's first edge (``829a221``). With it, a sign-off run with ``--only
bench,gatesim`` on TF5's netlists passed the bench (16 of 16) and the
gate-level runs (24 of 24), and the ``core_reset`` run still fails on the
assertion (at 393 ns, in bank 5's node) with the holding gate's old enable,
``capture || !rst_n``. The bank's sign-off ran again on the new bench:

S15 (``signoff run signoff/arc_bank.toml -j 4 --record`` on F11, 41 minutes
beside the other runs) gave SIGNOFF PASS, 29 checks passed, with the bench
16 of 16, the gate-level runs 24 of 24, and the mutant check naming the same
two survivors, 90 and 96. Its figures, now the bank's rows of
``runs/signoff.csv``, are those of S14 but for the power, 62.3 mW (62.2 mW with
the old bench's clock start).

Open after this pass
~~~~~~~~~~~~~~~~~~~~

* The top is not signed off. ST4's misses on TF5 stand in ``signoff/pending``
  with their figures and causes: setup -179.8 ps at SS, hold -0.5 ps at FF on
  the port ``replay_ready``, 163 slow pins, 4 M6 spacing markers on the clock
  trunk, and the margin check.
* The top's ECO with the chains' one crossing (``f18a709``) ran through its
  timing pass (TE17, as TE16x); its slew pass TE18 stopped on ``DRT-1231`` in
  its first round's route and was stopped. The slew pass needs the whole route
  on the ECO's guides that the timing pass has, which means a change to the
  ECO's shared script and so a new run of the bank's ECO; then the finish and
  sign-off of the top follow.
* The port ``verdict_ready`` misses setup into the merge's buffer registers,
  which the tree clocks about 140 ps earlier than the registers that the port's
  budget counts from; the tree's placement of the merge's clock was not changed.
* The slew pass's splits aimed over a bank land at its edge, and its three
  rounds leave 185 nets over 225 ps on TE14; the crossing chains are one cause,
  and the others were not traced.
* The top's margins were derived from TF5 (100, 65 and 40 ps) but the table
  keeps TR14x's (115, 55 and 35 ps); the check fails for causes that no margin
  covers.
* The figures' hold at TF5's finish (-11.3 ps at FF) differs from the flow's
  and sign-off's (-0.4 and -0.5 ps); not traced.
* Flat timing on F11 and TF5 (``make flat-timing``) fails: setup -223.1 ps at SS
  (145 endpoints; -179.8 ps with the bank's SS view), hold -8.6 ps at SS and
  -18.7 ps at FF (1,903 endpoints, most of them from banks 0 to 3 into the
  top, where the bank's FF view reads +5.0 ps), and 2,939 (SS) and 4,097 (FF)
  boundary pair checks over 15 ps. The worst hold path runs from bank 0's
  ``answer_data[65]`` register, clocked at 464.4 ps at FF behind the bank's
  answer data clock gate, to column 0's answer FIFO entry, clocked at 541.6 ps.
  Why the FF view reads the south row's output paths about 23 ps better than
  flat timing was not traced.
* The RC table still misses the 95th-percentile limit on every layer at both
  levels.
