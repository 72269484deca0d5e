# Spiraea-ARC

Spiraea-ARC is the atomic result cache of one 400 Gb/s NIC port. It stores the
result of every non-idempotent atomic (fetch-add, swap, compare-swap) until the
requester has acknowledged it, so that a retransmitted atomic is answered with a
replay of its stored result and never executes twice. The top (`arc_top`) steers
requests by source to eight identical bank partitions (`arc_bank`, hardened) and
merges their answers. Each bank holds four 256x64 result memories, four 256x34 tag
memories and one 128x64 watermark register file (72 macros in all), a 32-entry
in-flight table, a per-source RETRY fence and a register-ring node. It is designed
for 1.0 GHz in the ASAP7 kit and one request per cycle. The bank of the current
RTL (commit `2bf9833`'s, which mended the ring node's holding word) is signed
off: run F11, with soft placement blockages over its memory pairs' channels
(`61ab7f6`), passed sign-off S14 with SIGNOFF PASS (setup +16.3 ps, hold
+5.0 ps). The top of this RTL is not signed off: it is running again through
`make` on F11's views (tree TC22 +6.4 ps at SS, global route TG27 -57.7 ps,
detailed route TR16 with no violation and -163.0 ps of setup at SS on its
extraction before the ECO, whose timing pass was running when this pass
landed); its routed ECO on F10's views, TE11, failed in
its route's recovery, which is mended but not yet run. Its last finished run,
TF4 of the earlier RTL, failed its sign-off ST3. The design as a whole is not
signed off.

<img src="runs/arc_bank_final.png" width="300" alt="arc_bank placed cells and memories, run F8">

The picture shows the finished bank of run F8 without its fill and tap cells: the
memories along the north edge and on the east side, and the logic in the rest of
the core.

## Status

The RTL was frozen at commit `f351207`, which restructured the top's answer merge
in two stages (`runs/merge_change.rst`). One change has followed, for a failing
check: commit `2bf9833` stops the ring node's holding register from being
rewritten during a core reset, when a counter read in flight could load it into
its frame; an assertion in the node and the bench's `test=core_reset` cover it
(`runs/thirteenth_pass.rst`). Later RTL changes need a reason from a report, a
review or a failing test, and each one is recorded in `runs/`. The bank of this
RTL is signed off (S14 on F11); the top is not.

* In the fourteenth pass (`runs/fourteenth_pass.rst`, flow of `4b0c5da` and
  `0696baf`) a probe found that the slow pins of S12 are the inputs of clock
  buffers on the first net below each fence row's clock gate, whose loads span
  40 to 70 um and for 80 of the 128 rows lie on both sides of way 3's result
  memory; those nets held 212 to 370 um of wire, and 43 of their pins were
  already over 250 ps at TT on the detailed route R19, before any ECO. The
  ECO's clock and slew passes now give such a net's loads a small balanced tree
  of BUFx12f buffers (trial E55x on R19: 5 clock pins over 90% of their limit,
  against 65). Through `make`, the clock pass E56 and the timing pass E57 ran,
  but the timing pass's route took nine more rows' nets around its new cells
  (up to 980.8 ps), hold read -272.1 ps at FF on its extraction, and the slew
  pass's first route still had 386 markers among the fence rows after 117
  minutes and was stopped; the bank of this flow is not finished. A trial
  floorplan with soft blockages over the memory pairs' channels (B17x) kept
  the fence flops out of way 3's channel and cut the global route's demand by
  9.4%; its detailed route R20x had 10.4% less wire than R19, no clock input over 90% of its limit (68 on R19) and +16.9 ps of setup at SS on its extraction, so the blockages went into the bank's floorplan (`61ab7f6`). Through `make`
  the bank then came out as F11 (B18 to F11): no clock net slow after its
  detailed route, an ECO of 160 cells with one slew round, setup +16.3 ps and
  hold +5.0 ps. Its sign-off S13 failed only on the now stale pending row of
  S12's slow pins; with the row removed, S14 gave SIGNOFF PASS. Scan flush and
  reset simulation pass on F11. The top's routed ECO TE11 failed: its changed nets'
  route left 4 violations, and the whole new global route of its recovery
  overflowed (1,412); the top's timing pass now reroutes the violations' nets
  first (`0696baf`), not yet run.
* In the thirteenth pass (`runs/thirteenth_pass.rst`) the machine was new and
  `build/` empty, and the RTL changed, so both levels ran from synthesis. The
  bank came out as F10 through `make`: setup +14.0 ps and hold +5.1 ps, scan
  flush, reset simulation and margin check passing, but sign-off S12 failed on
  slew and capacitance. The routed ECO's timing pass rerouted clock nets below
  the fence rows' clock gates that it had not changed (one from 139 um to
  368 um of wire), and its slew pass mends signal nets only; S12's gate-level
  runs also failed on the new assertion's start-up, which is mended. For the
  top, trials on views of the bank's routed database showed that each column
  had been balanced only to its own banks, which left the columns 44 ps apart
  after the tree and 86 ps apart on the global routes (TG23x: -75.0 ps of setup,
  TNS -17,504 ps, mostly input ports into the early columns). The tree now
  brings every column to one level and each bank to its registers with fine
  stages (`dcd09f0`): trial TG25x read -36.3 ps (TNS -1,332 ps) on the same
  placement and views. The top's stage margins were derived from its own
  routed run for the first time (trial route TR14x before any ECO: 115, 55 and
  35 ps), and its margin check failed there on all 88 failing endpoints against
  the old margins of 50, 30 and 20 ps. Through `make` on F10's views with the
  new margins, placement T12 read +109.6 ps, the tree TC21 -16.6 ps and the
  global route TG26 -85.1 ps (TNS -733 ps) at SS, one path to bank 5 over two
  long repeater hops, with no overflow; its detailed route TR15 ended with no
  marker, and on its extracted wires setup reads -101.1 ps at SS and hold
  -52.7 ps at FF before the ECO, with the columns 56.8 ps apart again. The ECO's
  timing pass brought the columns within 6.6 ps and the banks within 5.9 ps at
  SS on those wires, split 617 slow nets and was routing when the pass landed.

* In the twelfth pass the bank ran again from synthesis on a new machine and
  came out as F9 (setup +38.0 ps, hold +5.0 ps), signed off by S11 with SIGNOFF
  PASS; its scan flush and reset simulation pass on F9. The paragraphs below
  describe F8 of the seventh pass's machine, whose files are gone.
* The bank's finished run was F8 (seventh pass, runs B14 to F8), signed off by S10
  with SIGNOFF PASS: setup +41.3 ps and hold +4.9 ps after extraction, no slow
  pin, DRC, LVS, drop and every other check passing. The bank ran again through
  `make` from global route in the eighth pass (G24 to E36, flow of `abf6b4d`) and
  the ninth (G26 to E39, flow of `4756baa`): each time its slew pass's database
  came out the same as the seventh pass's, so F8's files and S10 stand
  (`runs/eighth_pass.rst`, `runs/ninth_pass.rst`). The project's scan flush,
  reset simulation, SLVT share, utilization, clock figures and margin check pass
  on F8; the RC correlation does not (see below).
* The top's figures below are still those of the third pass (runs T10 to TF3,
  sign-off ST2, RTL of `8e34f1a`), which is superseded, wherever no newer run is
  named. On the new RTL and F8's views the top has run through `make` to its
  detailed route: placement TM5 (+47.2 ps against a margin of 50 ps), the tree
  TC10 (+33.2 ps of setup at SS), global route TG12 and TG13 (no overflow,
  -54.3 ps at SS), and the detailed route TR7, which failed on two M6 shorts at
  the banks' edges. Those two shorts were in the router's memory only: its own
  checker, run afresh on the database that it wrote, finds nothing there, and
  the route stage and the routed ECO now count only the router's markers that
  stand in the written database (`runs/ninth_pass.rst`). The channel adjustments
  of the eighth pass had corrupted the global router's M5 capacity (an underflow
  where the grid's straps fill a cell), which put wires onto the banks' edges in
  trial TR8; the top now lowers M3 alone in the channels. With that, trial TG15x
  routed globally with no overflow (-51.5 ps at SS), and its detailed route TR9x
  passed the route stage after one round of rerouting five nets at bank 5's ring
  pins: the first routed top on the new RTL with no standing marker.
* In the tenth pass (`runs/tenth_pass.rst`) the global-route stage balances the
  top's columns again on the global routes, since column 2's clock delay line
  detoured around crowded M6 in the strip: through `make` (TC11, TG19) setup at
  global route came to -20.0 ps at SS (-51.5 ps before), with no overflow. Its
  trial route TR11x failed with 3 standing markers at bank 5's ring output pins
  after two rounds of rerouting, whose guides drop through a global-route column
  that the bank's edge splits; TR9x's clean round had been luck. On TR11x's
  extracted wires setup reads -71.2 ps at SS: input ports into column 0's
  registers, whose clock arrives 126 ps before the port budget's reference, so
  the columns part again between the global routes and the extracted wires.
  The routed ECO had timed the nets that it makes on wire-load models, which took
  TE4x from -64.8 ps to -112.4 ps of setup; it now estimates them from their
  placement. The bank ran again through `make` on that flow (G28 to E44) and
  its result came out unchanged, so F8 and S10 stand.
* In the eleventh pass (`runs/eleventh_pass.rst`) the global-route stage copies
  the guides of the banks' pin nets out of the global-route cells that a bank's
  edge splits, and the top's detailed route TR12 passed the route stage through
  `make` with no marker and no round of rerouting: the first routed top on the
  new RTL through `make` (TC12, TG20, TR12 on `e68d8d8`). A probe found that the
  columns part on the extracted wires because the layer RC table times the
  delay lines' M6 wires in the strip 2 to 6 ps a stage faster than the
  extraction; the ECO's timing pass now balances the columns again on the
  extracted wires (`flow/arc_top/eco_steps.tcl`). The bank's ECO ran again for
  that change (E45 to E47) and came out unchanged. The top's ECO then ran
  through `make` (TE7, TE8 on `6422dd7`): the balance brought the spread of the
  column means at SS from 75 ps (TR11x) to 29.6 ps, and after its repairs and
  route (no marker) setup reads -57.3 ps at SS and hold -6.1 ps at FF on the
  extracted wires. The worst paths now run from the core reset register under
  column 2's leaves to the clock-gate enables of column 0's and column 4's
  answer FIFOs, 158 ps earlier. The slew pass TE9 then took setup to -12.0 ps
  at SS and hold to +2.9 ps at FF on its last extraction, with 163 signal nets
  still over 225 ps, and the finish TF4 read the same setup and hold on its
  own extraction: the first finished top on the new RTL. Its sign-off ST3 ended
  SIGNOFF FAIL: setup -12.0 ps on 19 endpoints, 129 pins over the slew limit,
  and 18 routing and DRC markers on the clock trunk, whose rule doubles the
  width on M6 and M7 where the kit forbids even multiples; hold, LVS, the clock
  figures and the scan output budget passed (`runs/signoff.rst`).

* In the twelfth pass (`runs/twelfth_pass.rst`) the machine was new and
  `build/` empty, so both levels ran again from synthesis through `make`. The
  bank came out as on the sixth pass's machine, not as F8 (its tree repeats C19,
  its global route G22), which confirms that a result is tied to the machine
  that made it; its routed ECO stopped twice on `DRT-1231` and recovered. For
  ST3's misses, the top's clock trunk now uses three times the minimum width
  and spacing on M6 and M7 (the kit forbids even multiples there), and the core
  reset register is hung on a net of its column's clock-gate tree that arrives
  with the earliest column's gates (533.9 ps at SS against 586.4 ps on its old
  leaf, trial TC14x). The top's tree and global route ran only as trials on
  views of the bank's routed database (TC14x, TG22x), since the bank's finished
  views came too late in the session: the reset register left the worst paths
  (its worst meets setup by 24.3 ps at SS on the extracted wires of the trial
  route TR13x, before any ECO),
  but setup at global route read -52.1 ps at SS, between columns, because the
  tree clocks column 1 60 to 80 ps later than the others to meet banks 1 and 5,
  whose clock pins arrive that much later on this tree (not traced). The trial's
  detailed route TR13x ended with no marker after 24 iterations, so the wider
  trunk routes clean in the router's check; sign-off's DRC has not yet read it.
  The top's tree, global and detailed route then started through `make` on F9's
  views at the end of the session.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, bank | 1.0 GHz at SS, 0.63 V, 100 C | +16.3 ps setup at SS after extraction on the current RTL (F10: +14.0 ps; F9 of the earlier RTL: +38.0 ps) | run F11, sign-off S14; run F10, sign-off S12 (run F9, sign-off S11) |
| Core clock, top | 1.0 GHz at SS | on the current RTL through `make`: +109.6 ps at placement (margin 115 ps), -16.6 ps after the tree, -85.1 ps at global route (TNS -732.9 ps), -101.1 ps on the extracted wires of the detailed route TR15 before the ECO, and its ECO TE11 failed in its route's recovery, open; trial TG25x -36.3 ps at global route; on the earlier RTL -231.8 ps at SS on the superseded merge, and on the new one +47.2 ps at placement, +33.2 ps after the tree, -17.1 ps at global route with the columns balanced on the global routes (-51.5 ps before), -69.8 ps on the extracted wires of the passed route TR12 before the ECO's repairs, -57.3 ps after the ECO's timing pass, -12.0 ps after its slew pass and at the finish (TNS -88.9 ps), open | runs T12, TC21, TG26, TR15, TE11, trial TG25x; run TF3, sign-off ST2; runs TM5, TC12, TG20, TR12, TE8, TE9, TF4, trials TG15x, TE6x |
| Hold | no miss at SS or FF | bank +19.4 ps (SS), +5.0 ps (FF) on F11 (F10: +23.9 and +5.1 ps; F9: +10.9 and +5.0 ps); top -79.1 ps (SS), -49.8 ps (FF) on the superseded top; on the new one +20.7 ps (SS) and +2.9 ps (FF) at the finish, passing in sign-off ST3 | runs F10 and F9, sign-offs S12 and S11; sign-off ST2; runs TE9, TF4, sign-off ST3 |
| Lookup latency | at most 10 cycles | 10 cycles | sign-off S10, bench `test=latency` |
| Request rate | at least 0.99 a cycle | 1.0 | sign-off S10, bench `test=workload` |
| New atomics per bank | depth/64 with a 64-cycle round trip: 0.50 a cycle at the depth of 32 | 0.4174 a cycle, missed: an in-flight entry serves one atomic every 75 cycles at best, so a depth of 32 gives at most 0.43 (in `signoff/pending`) | `make bank-rate` (bench run `test=bank_rate`) on `244b03c` |
| Cells | about 24,000 a bank, 207,000 in all | 23,645 a bank synthesized and 31,726 finished (F10, current RTL); earlier RTL: 23,358 a bank and 30,650 top synthesized (217,514), 42,519 top placed | sign-off S12, runs F10, TS1, TM1 |
| SRAM macros | 72 | 72 | runs F7, TM1 |
| SLVT share | at most 32% | bank 0.49% on F10 (0.28% on F9); top 4.45% of its own cells (superseded) | `make figures` on F10, F9 and TF3 |
| Bank utilization | 54% at start | 61.7% (cells and macros over core), 50.3% (cells over rows) on F10 (F9: 59.9% and 47.9%) | `make figures` on F10 and F9 |
| Outline | about 1:1.6; bank at most 18,600 um2, top 205,000 um2 | top 565.488 x 356.400 um (1:1.587, 201,540 um2); bank 130.464 x 140.400 um (18,317 um2) | runs F8, TM1, sign-off S10 |
| Channels | at most 12 um | 11.664 um and 10.8 um | run TM1 |
| Global-route overflow | 0 | bank 0; top 0 on the new tree (276 tiles on the superseded top) | runs G28, TG20, TG8 |
| LVS, DRC | no short or open, no violation | bank passes; top 1 short and 32 router violations on one net (superseded), open; the new top's route TR12 ended with no router marker, and ST3 on TF4 found no short or open but 2 M6 spacing and 16 M6/M7 width markers on the clock trunk's doubled wires, open | sign-off S10, ST2, ST3; run TR12 |
| Boundary skew | at most 15 ps | 7,378 top-bank register pairs over the limit at SS on the superseded top; on the new tree 5,115 of 17,808 pair checks at SS and FF over the limit on the global routes, and 4,035 on the extracted wires after the ECO's column balance (9,904 before it), open | `make flat-timing` on F5 and TF3; runs TG20, TE8 |
| Clock slew at registers | at most 60 ps at TT | bank passes on F11 and F10; top passes on TF4 (337.3 ps on 89 pins on the superseded top) | sign-off S14, S12, ST3, ST2 |
| Port-register skew | at most 50 ps | bank passes on F11 and F10; top passes on TF4 (67.2 ps on the superseded top) | sign-off S14, S12, ST3, ST2 |
| Insertion at the bank's port registers | reported at SS and FF | 305.6 to 396.8 ps at SS, 183.9 to 267.7 ps at FF on F10 (F9: 325.0 to 366.4 and 195.6 to 236.3 ps) | `make figures` on F10 and F9 |
| Slew, signal pins | at most 250 ps | bank passes on F11 (sign-off S14); 84 pins over at SS on F10, the worst 679.9 ps, most of them clock-buffer inputs on the fence rows' first nets, and one pin over the capacitance limit, open (F9 passed); the ECO that splits those nets did not finish (E56 to E58); top 129 pins at SS on TF4, the worst 705.7 ps (2,294 on the superseded top), open | sign-off S14, S12, S11, ST3, ST2 |
| Static IR drop | 1.0% bank, 1.5% top | bank passes on F11 and F10; top passes on TF4 | sign-off S14, S12, ST3 |
| Mutants | 26 of 30, and 14 of 20 in control logic | bank 30 and 18; top 30 and 18 | sign-off S10; bench runs on `f351207` |
| Coverage | 90% of lines and branches | 100% at both levels | sign-off S10; bench runs on `f351207` |
| RC correlation | median 5%, 95th percentile 15% | per layer on wires over 20 um, table fitted on F5, measured on F10: medians -11.2% (M6) to +0.2%, 95th percentiles 27.7% to 54.6% (on F9: -5.7% to +2.3%, 31.1% to 60.4%), open | `make figures` on F10 and F9 |
| Margin check | no late surprise after extraction | bank passes on F10 (derived margins 85, 85 and 15 ps against the table's 90, 35 and 20 ps); top: margins derived from its own routed run for the first time (115, 55 and 35 ps); on that run's extraction 88 endpoints fail, all 88 hidden by the old margins and 32 still hidden by the new ones, where the tree moves their skew (in `signoff/pending`); not yet run on a finished top with the new margins, open | `make figures` on F10; `make figures-margins` on T12, TC16x, TG23x, TR14x |
| Scan shift flush | every bit through every chain of the final netlists | bank passes on F11, F10 and F9 (5 chains, 8,197 bits); top fails on TF3 (chain 4 forked, fixed in the configuration, not rerun) | `make scan-flush` |
| Reset | no control output or valid bit unknown after reset | bank passes on F11 and F10; top 13,747 signals known on the synthesized top of `f351207` | `make reset-sim` |
| Sign-off | SIGNOFF PASS | bank SIGNOFF PASS on the current RTL (S14 on F11); FAIL on F10 (S12: slew and capacitance, and the gate-level runs on the assertion's start-up, since mended); SIGNOFF PASS on the earlier RTL (S11 on F9); top FAIL (ST3 on TF4: setup -12.0 ps on the core reset register's paths, 129 slow pins, 2 M6 spacing and 16 M6/M7 width markers on the clock trunk's doubled wires), open | `runs/signoff.rst` |

The bank's figures on the current RTL come from run F11 (RTL of `2bf9833`, flow
of `61ab7f6`, fourteenth pass) and its sign-off S14 where the table names them,
and otherwise from run F10 (flow of `9705306`, thirteenth pass), its sign-off S12
and `make figures-bank` on it; the
top's on the current RTL from T12, TC21 and TG26 (flow of `395f948`) through
`make` on F10's views, and from the trials TC16x to TC20x, TG23x, TG25x and TR14x
on views of F10's routed database R19 (flow of `0de72c7` and `dcd09f0`). The
bank's figures of the earlier RTL come from run F9 (flow of `2be41c7`, twelfth
pass) and its sign-off S11 where the table names them; the others from
run F8 (flow of `cd67629`, routed ECO script of
`f6e308c`, figures read at `6c224e4`) and its sign-off S10; `make` gave the same
database on the flow of `2f222b2` (G28 to E44) and on that of `68ed45a` (E45
to E47). The top's figures on the new RTL come from TM5 (flow of `2f222b2`) and
TC12, TG20 and TR12 (flow of `e68d8d8`) and TE7 to TF4 (flow of `6422dd7`)
through `make` on F8's views, and from
the trials TG15x and TR11x of the ninth and tenth passes; none is a signed-off
figure. The run records are in `runs/` (`runs/index.rst`, the last pass in
`runs/fourteenth_pass.rst`), the open items of sign-off in `signoff/pending`, and the
figures of each sign-off run in `runs/signoff.csv`.

## Closed and open

Closed: the specification and interface documents with the two-stage merge and its
review (MR-1 to MR-5 in the design review table), the two Murphi models, the RTL of
both levels, the testbench and its reference model (every bench run passes
at both levels, 100% coverage, 30 of 30 mutants killed at each level), the
constraints of both modes, the bank's outline for a top of 1:1.6 with its check,
the bank's grid within its 1.0% share, the bank's clock slew and port-register
skew, the layer RC table's
generator and the stage margins' derivation, the flow guide (`doc/flow.rst`), the
hand-off views of both levels through `make handoff`, and CI (8 of 8 steps pass on
a clean clone at `76c942b` on the thirteenth pass's machine, 945 s of steps, with the
top's run on F11's views beside them; later commits change only the flow guide, the
run records, the pending rows and the README).

Closed at the bank, on the current RTL: run F11 (floorplan with the memory
pairs' blockages, `61ab7f6`) passed sign-off S14 with SIGNOFF PASS, and the
project's scan flush and reset simulation pass on it. F10's sign-off S12 had
failed on clock-buffer inputs on the fence rows' first clock nets, which
crossed way 3's result memory; with the blockages no clock net was slow after
the detailed route. The project's figures on F11 (`make figures-bank`: SLVT
share, utilization, port-register insertion, RC correlation and the margin
check) were not run in this pass; on F10 they passed except the RC
correlation, and the derivation there asked for 85 ps after the tree, against
the table's 35 ps; the bank's margins were not changed. The
earlier RTL's bank was signed off (S11 on F9, S10 on F8). Its RC correlation is
open with the flow's (below).

Open, at the top of the current RTL: its detailed route TR15 through `make` ended
with no marker (-101.1 ps of setup at SS on its extracted wires before the ECO,
the columns 56.8 ps apart again there); its ECO's timing pass TE11 failed when
its changed nets' route left 4 violations and the recovery's whole new global
route overflowed (1,412). The top's timing pass now reroutes the violations'
nets first (`0696baf`), which has not run; the ECO, finish, sign-off and the
margin check on a finished top with the new margins have not run. At global
route TG26 reads -85.1 ps at SS on one path to bank 5 over two long repeater
hops; the trial TG25x on views of the routed bank read -36.3 ps. With the
columns at one level, the balance on the global routes raised every column by
about 120 ps (TG25x), which costs the port paths the derate on that insertion.
The rest of this section describes the top of the earlier RTL.

Open, at the top: setup and slew (in `signoff/pending` with ST3's figures), the

Open, at the top: setup and slew (in `signoff/pending` with ST3's figures), the
clock trunk's width and spacing markers (ST3 fails on them; since `5f2d4f6` the
trunk's rule is three times the minimum width and spacing on M6 and M7, which has
run only in the trial route TR13x of the twelfth pass, with no router marker,
not through sign-off), the core
reset register's paths (since `73465f4` the register hangs on its column's gate
tree, which took it out of the worst paths at the tree and global route of trial
TC14x and TG22x, not yet through sign-off), the boundary skew of DR-8,
and the scan flush, reset simulation and flat timing on the finished top TF4,
which have not run. On the new RTL the tree
from the floorplan, the global route without overflow and the detailed route with
no marker have run through `make` (TC12, TG20, TR12): the global-route stage now
copies the guides of the banks' pin nets out of the cells that a bank's edge
splits, where TR11x had failed. The clock gates stand on their leaves, so their
enables no longer bind. The global-route stage balances the columns on the global
routes (-17.1 ps of setup there), but the tree still leaves 5,115 boundary pair
checks over 15 ps on the global routes, and on TR12's extracted wires setup reads
-69.8 ps at SS before the ECO (trial TE6x), with the columns parted again. The
ECO's timing pass now balances the columns on the extracted wires; through `make`
(TE8) it brought the banks' mean pair offsets at SS from -51.2 to 35.5 ps down to
-5.0 to 7.1 ps, and after its repairs setup reads -57.3 ps at SS and hold -6.1 ps
at FF on the extracted wires, with 4,035 pair checks over 15 ps; its slew pass
(TE9) then brought setup to -12.0 ps and hold at FF to +2.9 ps. The worst paths
run from the core reset register, which stands under column 2's leaves, to the
clock-gate enables of columns 0 and 4, 158 ps earlier: that register needs a
place on the tree that suits its fanout, or its paths a proven exception. The
routed ECO adds about 1,300 to 2,000 cells in the strip (442 slow nets split in
TE8).

Open, in the flow: the RC table's 95th percentile misses the 15% limit on every
layer. Three attempts are recorded: the kit's set-up values, a fit to the medians
of F5's wires, and the lowest 95th percentile that any one value per layer reaches
on the judged wires themselves, 17.5% to 43.5% on F5 and TF3 (`runs/fifth_pass.rst`).
One value per layer cannot follow each wire's neighbours, so the limit stays open
with that bound as its reason; the medians meet the limit but for M6 (-7.0%).

Known weaknesses:

* Mutants that survive the bench with a written argument that no port sequence
  tells them apart, not checked by a tool: bank 90 and 96, top 92 (the in-flight
  table's age term) and 107 (the ring node's settle-count reset)
  (`runs/simulations.rst`).
* The pipeline Murphi model does not cover the two-stage merge: every cut tried ran
  past five minutes. The merge's credits and arbiters are covered by the bench's
  `test=order` and `test=stall`.
* The fence keeps the order of refused atomics only if the transport offers them
  again in PSN order, which the interface states as a port rule and the Murphi
  models check at two PSNs only.
* The block synthesizes to 217,514 cells, 5% above the requirements' estimate of
  about 207,000, because the two-stage merge adds 40 answer words of 102 bits.
* The top's merge stands where the placer puts it, with no region constraint.
* The sign-off power adds the specification's memory estimates to the memories'
  own Liberty power, so each memory is counted twice (62.3 mW a bank), which makes
  the drop figures pessimistic.
* `flow/tech/libraries.tcl` labels the typical corner 0 C and the fast corner
  25 C, as the platform's settings do, where the kit's Liberty files say 25 C and
  0 C.
* The bank's runs repeat exactly on one machine at a fixed thread count (runs G10
  to G17, R6, R7 and C11 to C13), but not always across machines: the third pass's
  two sessions differed from global route on by a few picoseconds (runs G8 to F4
  against G9 to F5), the fifth pass's tree C17 differed from C16 by one cell's
  threshold voltage, and on the seventh pass's machine the tree C20 differed from
  C19 in the same way on a placement whose report repeats B13's. The cause lies in
  the machine (inputs, threads and tool versions were the same); a result is tied
  to the machine that made it.
* The router's pin access on a routed block loses the only access point of some
  scan flops' SE and SI pins (DRT-1231) on cells that the ECO did not touch: at the
  bank in runs E23 to E30, at the top twice in TE3x. The ECO's first recovery step
  (rerouting the stopping cell's nets) got past both stops at the top, but each
  stop costs a detailed route of about 40 minutes there.
* The ECO's clock pass loads TT alone; its timing and slew passes judge setup at SS
  and hold at SS and FF.
* The ECO's column balance times its changes on placement estimates of the
  changed nets; only the next pass reads them extracted. In TE8 it left column
  2's registers 21 to 30 ps later at SS than the other columns' means.
* The top's global route TG20 repeated trial TG17x's figures to the 0.1 ps, not
  those of TG19, which ran the same scripts but for the new guide step on the same
  tree; why TG19 differed was not traced (`runs/eleventh_pass.rst`).
* The detailed router cleared the markers at bank 5's east edge only in the last
  of TR12's 40 iterations, with the widened guides; a later route may still end
  on them.
* The bank's routed ECO can stop on `DRT-1231` and recover (once in this pass,
  twice in the twelfth), and its routes can hold router markers that do not stand
  in the written database; the route check now reads them in windows of 40 um
  (13 markers in about 15 s), but markers spread over the block still cost about
  7.6 s a window.
* The routed ECO's incremental route can take up clock nets that it did not
  change and lengthen them (139 um to 368 um on one fence gate's net in E52),
  and its slew pass mends signal nets only (`signoff/pending`).
* The top's delay stages alternate between two points 60 um apart, so a strip or
  bank stage adds 20 to 80 ps depending on where the chain ends; the fine stages
  beside each chain's start (about 25 ps each) take up the rest. The ECO's column
  balance on the extracted wires changes only strip and bank stages, not the fine
  ones.
* On the global routes the banks' clock pins read about 150 ps later than on the
  placement estimates (trial TG25x), and the tree's balance there raises every
  column to meet them; why the chains' global routes are that much slower was
  not traced.
* A stage's stamp hashes the margin rows of its level even where the stage does
  not read them, so a new margin also reruns synthesis, the floorplan and the
  grid (with the same results).
* The top's margins come from a trial route before any ECO, on the tree steps
  before the columns were levelled; the ECO's repairs would shorten the shifts.
* `make bank-rate` has each source keep one atomic in flight, so the in-flight
  table never fills there; it measures the rate with the round trip stated, not
  the table's own limit. Its figure moves by 0.005 with the start offsets.
* The four-state reset simulation takes the kit's SRAM models with their timing
  blocks stripped but keeps their write, which ORs new data into the old word;
  the reset checks read control outputs and valid bits only, not the memories'
  data.
* The holding word's assertion runs only in RTL simulation (synthesis drops it),
  and only once the node has left its ring reset.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog and KLayout as installed with the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3, and Rumur (Debian
package `rumur`) for the Murphi models.

## Use

The test command, which CI runs:

    make ci

It checks the technology set-up and cell lists against the installed kit, runs
the bench of both levels under `signoff` (design, bench, coverage, and
mutants with `CI_MUTANTS=1`), the bank's flow from synthesis to global placement
with its stage checks, `signoff run --early` on both levels, the floorplan and scan
target check, and the four-state reset simulation of both synthesized levels with
its fault runs. The benches of both levels start at once, each in a lane of its
own. Once both levels are synthesized, the bank's flow runs in a third lane with
its early and floorplan checks after it, and the top's early check in a fourth
with the reset simulations after it. Each step writes its log to `build/ci/logs/`,
and the run prints the last lines of each passed step and the whole log of each
failed one. It closes with the time of each step and a count of passed and failed
steps, and fails if any step failed.

Other targets:

| Command | What it builds or runs |
|---|---|
| `make bank-place`, `make top-place` | one level to placement, in `build/LEVEL/` |
| `make bank-cts`, `-grt`, `-route`, `-finish` (and `top-`) | the later stages of a level |
| `make bank-eco`, `make eco-slew LEVEL=...` | the routed ECO's clock and timing passes, and its slew pass (in each level's chain to GDS) |
| `make bank-views`, `make top-views` | a finished level's abstract and its SS, TT and FF timing views, in `build/LEVEL/views/` |
| `make handoff` | for both levels, GDS, abstract, SS, TT and FF timing views, netlist, SPEF, DEF and the SDC of both modes, in `build/handoff/LEVEL/`, with a README and a manifest |
| `make signoff` | both levels to GDS, `signoff run` at each, then the project's own checks |
| `make scan-flush LEVEL=...` | the scan shift flush of a final netlist (`make scan-flush-fault` breaks a link) |
| `make reset-sim LEVEL=...` | the four-state reset simulation (`make reset-sim-fault` breaks a reset) |
| `make figures LEVEL=...` | SLVT share, utilization, clock figures, RC correlation and stage margins |
| `make bank-rate` | the bench's `test=bank_rate`: new atomics a cycle in one bank against depth/64 (`RATE_TARGET`) |
| `make flat-timing` | both levels' final netlists and parasitics timed flat in `sta` |
| `make bump-plan` | the top's bump plan, `signoff/arc_top.bumps.toml`, from its grid (`make bump-plan-check` compares) |
| `make model` | both Murphi models (outside CI) |
| `make tech` | the technology set-up, regenerated from the installed kit (`make tech-check` compares) |
| `make rc-table` | the layer RC table fitted on the routed bank and checked on the top (`make rc-table-check` compares) |

A detailed route that leaves violations stops `make` and keeps
`route_failed.odb` for diagnosis; no stage finishes from it (`finish.tcl` takes
only the routed database or the ECO's).

`build/` holds every result and is never committed; a stage reruns when the content
of its inputs changes. The documents are in `doc/` (specification, interface,
integration notes, flow guide, design review).
