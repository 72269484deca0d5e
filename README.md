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
RTL (commit `2bf9833`'s, which mended the ring node's holding word) is signed off:
run F11 passed sign-off S14 with SIGNOFF PASS (setup +16.3 ps, hold +5.0 ps), and
S15 passed again on the current bench. The top of this RTL is not signed off:
its current run, TF6 (a clean build through `make`, sixteenth pass), misses
setup by 27.9 ps at SS on 15 endpoints and has 38 pins over the slew limit,
both in `signoff/pending`, in its sign-off ST5; its clock slew, hold, routing,
LVS, DRC and gate-level checks pass there. The design as a whole is not signed
off.

<img src="runs/arc_bank_final_f11.png" width="300" alt="arc_bank finished, run F11">

The picture shows the finished bank of run F11 as its finish stage draws it, fill
and taps included: the memories along the north edge and way 3's pair on the east
side, each pair with the channel between its two memories.

## Status

The RTL was frozen at commit `f351207`, which restructured the top's answer merge
in two stages (`runs/merge_change.rst`). One change has followed, for a failing
check: commit `2bf9833` stops the ring node's holding register from being
rewritten during a core reset, when a counter read in flight could load it into
its frame; an assertion in the node and the bench's `test=core_reset` cover it
(`runs/thirteenth_pass.rst`). Later RTL changes need a reason from a report, a
review or a failing test, and each one is recorded in `runs/`.

* The bank of this RTL is signed off: run F11 (flow of `61ab7f6`, with soft
  placement blockages over its memory pairs' channels) passed S14, and S15
  passed again with SIGNOFF PASS on the bench of `829a221`. Its scan flush,
  reset simulation and margin check pass on F11.
* The bank's build from an empty `build/` in the sixteenth pass (B19 to F12,
  flow of `09592fc`) repeats F11's timing (+16.3 ps setup at SS, +5.0 ps hold
  at FF), and passed sign-off S16 with SIGNOFF PASS and S15's figures.
* The top's current run is TF6 (flow of `098d6b0` through `make` on F12's views,
  sixteenth pass). Its sign-off ST5 (`runs/signoff.rst`) finds setup
  -27.9 ps at SS on 15 endpoints (column 4's insert-credit counter into its
  insert gate's enables, the port `verdict_ready` into the merge's buffer
  registers, and column 7's request-credit counter into its request gate's
  enables) and 38 pins over the slew limit, each in `signoff/pending` with its
  figure and cause. Its clock slew, hold, routing, LVS, DRC, gate-level runs,
  bench, mutants and faults checks pass. ST5 itself ended SIGNOFF FAIL on the
  project's records: two pending rows of ST4's misses had nothing under them
  (since removed), and this build had no sign-off run of the bank for the
  levels check, which `make signoff` runs first. With the bank's S16 (F12,
  SIGNOFF PASS) beside it, the top's levels, power (509.2 mW) and drop checks
  pass, and its slack and electrical checks read open and routing passed with
  the current rows; no whole run has been made in that state.
* A clean build of `09592fc` failed sign-off's clock slew at TT on the core
  reset register's clock pin (157.99 ps against 60, in a sign-off run outside
  this pass's records). The tree hung that register
  on an upper net of its column's gate tree 84.6 um from the net's driver
  (TC23; 153.5 ps at TT on its route's extraction); the tree stage now moves
  it beside that driver (`098d6b0`; 37.5 ps after TF6's timing pass).
* A ring node whose first address past its last counter is taken for a
  counter passed every test, since such a read still returns 0; the bench now
  holds every frame that reads no counter to the interface's round trip of
  exactly 9 cycles and reads those addresses, and the fault is planted by
  sign-off's `faults` check of the top, in CI too (`df2e3a0`).

The run records are in `runs/` (`runs/index.rst`; the last pass in
`runs/sixteenth_pass.rst`), the open items of sign-off in `signoff/pending`, and
the figures of each sign-off run in `runs/signoff.csv`.

<img src="runs/arc_top_final.png" width="400" alt="arc_top finished, run TF6">

The picture shows the finished top of run TF6 without its fill and tap cells:
the eight banks in two rows (their abstracts hatched), the channel between the
rows, and the top's logic in the band south of the banks.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, bank | 1.0 GHz at SS, 0.63 V, 100 C | +16.3 ps setup at SS after extraction | run F11, sign-off S14 |
| Core clock, top | 1.0 GHz at SS | -27.9 ps at SS after extraction (TNS -171.8 ps, 15 endpoints), open; through `make`: +106.6 ps at placement (margin 115 ps; `make figures` reads +67.1 ps there on the bank's final views), +18.0 ps after the tree, -23.5 ps at global route, -16.0 ps on the detailed route's extraction before the ECO, -13.1 ps after its timing pass, -27.9 ps after its slew pass | runs T13, TC24, TG29, TR18, TE21, TE22, TF6, sign-off ST5 |
| Hold | no miss at SS or FF | bank +19.4 ps (SS), +5.0 ps (FF); top +13.9 ps (SS), +0.8 ps (FF) | run F11, sign-off S14; run TF6, sign-off ST5 |
| Lookup latency | at most 10 cycles | 10 cycles | sign-off S14, ST5, bench `test=latency` |
| Request rate | at least 0.99 a cycle | 1.0 | sign-off S14, ST5, bench `test=workload` |
| New atomics per bank | depth/64 with a 64-cycle round trip: 0.50 a cycle at the depth of 32 | 0.4174 a cycle, missed: an in-flight entry serves one atomic every 75 cycles at best, so a depth of 32 gives at most 0.43 (in `signoff/pending`) | `make bank-rate` (bench run `test=bank_rate`) on `244b03c` |
| Cells | about 24,000 a bank, 207,000 in all | synthesized 23,645 a bank and 30,668 top (219,828 in all); finished 30,499 a bank and 46,356 top (290,348 in all), without fill and taps | sign-off S14, ST5; `make figures` on F12 and TF6 |
| SRAM macros | 72 | 72 | runs F12, TF6 |
| SLVT share | at most 32% | bank 0.32%, top 3.49% of its own cells, 0.83% in all | `make figures` on F12 and TF6 |
| Bank utilization | 54% at start | 60.9% (cells and macros over core), 49.1% (cells over rows) | `make figures` on F11 |
| Outline | about 1:1.6; bank at most 18,600 um2, top 205,000 um2 | top 567.216 x 352.080 um (1:1.611, 199,705 um2); bank 130.896 x 138.240 um (18,095 um2) | sign-off ST4, S14 |
| Channels | at most 12 um | 11.664 um and 10.8 um | runs TM1, TF6 |
| Global-route overflow | 0 | bank 0; top 0 | runs G31, TG27 |
| LVS, DRC | no short or open, no violation | both levels pass | sign-off S14, ST5 |
| Boundary skew | at most 15 ps | 2,243 (SS) and 1,958 (FF) top-bank register pair checks over the limit, open; flat timing also reads setup -27.9 ps at SS (14 endpoints) and hold -20.6 ps at FF on 1,753 endpoints from banks 0 to 3 into the top, where the bank's FF view reads +2.7 ps or more, open | `make flat-timing` on F12 and TF6 |
| Clock slew at registers | at most 60 ps at TT | both levels pass | sign-off S14, ST5 |
| Port-register skew | at most 50 ps | both levels pass | sign-off S14, ST5 |
| Insertion at the bank's port registers | reported at SS and FF | 297.3 to 374.9 ps at SS, 181.6 to 248.8 ps at FF | `make figures` on F11 |
| Slew, signal pins | at most 250 ps | bank passes; top 38 pins over at SS (35 at TT and FF), the worst 583.7 ps, open | sign-off S14, ST5 |
| Static IR drop | 1.0% bank, 1.5% top | both levels pass | sign-off S14, ST5 |
| Mutants | 26 of 30, and 14 of 20 in control logic | both levels pass the check | sign-off S14, ST5 |
| Coverage | 90% of lines and branches | both levels pass the check | sign-off S14, ST5 |
| RC correlation | median 5%, 95th percentile 15% | per layer on wires over 20 um, table fitted on F5: bank medians -12.7% (M6) to +3.8%, 95th percentiles 33.2% to 59.1% (F11); top medians -14.5% (M6) to +60.3% (M7), 95th percentiles 32.7% to 92.1%, open | `make figures` on F11 and TF6 |
| Margin check | no late surprise after extraction | bank passes (derived 95, 100 and 5 ps on F11 and on F12 against the table's 90, 35 and 20 ps); top fails: 14 endpoints fail at the finish and all 14 showed positive slack less the margin at placement or after the tree (derived 90, 65 and 40 ps against the table's 115, 55 and 35 ps), open | `make figures` on F11, F12 and TF6 |
| Scan shift flush | every bit through every chain of the final netlists | bank passes (5 chains, 8,197 bits, F11); top passes (6 chains, 76,411 bits) | `make scan-flush` on F11 and TF6 |
| Reset | no control output or valid bit unknown after reset | bank passes (F11); top passes (13,747 signals in 18 groups known from cycle 56) | `make reset-sim` on F11 and TF6 |
| Sign-off | SIGNOFF PASS | bank SIGNOFF PASS (S14, S15 on the current bench, and S16 on its clean build F12); top not signed off (ST5: setup and signal slew in `signoff/pending`; it failed on two pending rows with nothing under them, since removed, and on the levels check, for want of a bank sign-off in that build) | `runs/signoff.rst` |

The bank's figures come from run F11 (RTL of `2bf9833`, flow of `61ab7f6`,
fourteenth pass), its sign-offs S14 and S15 and `make figures-bank` on it, and
from F12, its clean build in the sixteenth pass (flow of `09592fc`), where
named; the top's from runs T13 to TF6 (sixteenth pass: T13 to TG28 through
`make` with the flow of `09592fc`, TC24 to TF6 with that of `098d6b0`, on
F12's views), its sign-off ST5, and `make figures-top`, `make flat-timing`,
`make scan-flush-top` and `make reset-sim-top` on it. Figures of earlier runs
and of the earlier RTL stand in the run records.

## Closed and open

Closed: the specification and interface documents with the two-stage merge and its
review (MR-1 to MR-5 in the design review table), the two Murphi models, the RTL of
both levels, the testbench and its reference model (every bench run passes at
both levels, and the coverage and mutant checks pass), the constraints of both
modes, the bank's outline for a top of 1:1.6 with its check, the bank's grid
within its 1.0% share, the layer RC table's generator and the stage margins'
derivation, the flow guide (`doc/flow.rst`), the hand-off views of both levels
through `make handoff`, and CI (8 of 8 steps pass on a clean clone at `ecc4cdc`
with an empty HOME, 1,041 s of steps, 17.4 minutes in all beside other runs;
later commits change only the run records, `runs/signoff.csv` and this README).

Closed at the bank, on the current RTL: run F11 passed sign-off S14 with SIGNOFF
PASS, and S15 passed again on the current bench; the project's scan flush, reset
simulation and margin check pass on it.

Open, at the top of the current RTL (run TF6, sign-off ST5; each item in
`signoff/pending` with its figure and cause):

* Setup, -27.9 ps at SS on 15 endpoints: column 4's insert-credit counter into
  seven enables of its insert gate's copies and column 7's request-credit
  counter into two of its request gate's, whose paths lose up to 210 ps from
  placement to the finish for a cause not traced, and the port `verdict_ready`
  into the merge's buffer registers, which the tree clocks earlier than the
  registers that the port's budget counts from.
* Slew, 38 pins over the limit: splits that the ECO aims over a bank land at
  its edge.
* The margin check: all 14 endpoints that fail at the finish passed the
  placement or tree margin. TF6 derives 90, 65 and 40 ps; the table keeps 115,
  55 and 35 ps from TR14x, since a new value reruns the top from placement.
* Flat timing on F12 and TF6: 2,243 (SS) and 1,958 (FF) boundary pair checks
  over 15 ps, and hold -20.6 ps at FF on 1,753 endpoints from banks 0 to 3 into
  the top, which the bank's FF timing view reads about 23.5 ps better; a known
  cause (the clock ports' driving cell in the constraints that the bank's views
  are written from) was not tried.

Open, in the flow: the RC table's 95th percentile misses the 15% limit on every
layer. Three attempts are recorded: the kit's set-up values, a fit to the medians
of F5's wires, and the lowest 95th percentile that any one value per layer reaches
on the judged wires themselves, 17.5% to 43.5% on F5 and TF3 (`runs/fifth_pass.rst`).
One value per layer cannot follow each wire's neighbours, so the limit stays open
with that bound as its reason.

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
* The block synthesizes to 219,828 cells, 6% above the requirements' estimate of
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
  bank in runs E23 to E30, at the top in TE3x, TE10, TE11, TE12 and TE18. The
  top's timing pass therefore routes the whole block again on the ECO's guides,
  its clock trunk included (about 12 minutes in TE13); the bank and the top's
  slew pass keep the route of the changed nets, which stopped TE18 and routed
  TE22's three rounds without a stop.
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
* The top's margins in the table come from the trial route TR14x before any ECO;
  TF6 derives 90, 65 and 40 ps against them (115, 55 and 35 ps), and the check
  fails for causes that no margin covers (`signoff/pending`).
* The top's placement repair can still buffer a net into a north-row bank as if
  over a bank; only the ECO's timing pass unfolds such chains, after routing,
  and its slow-net splits, aimed halfway, land at a bank's edge when the halfway
  point lies over it.
* `make bank-rate` has each source keep one atomic in flight, so the in-flight
  table never fills there; it measures the rate with the round trip stated, not
  the table's own limit. Its figure moves by 0.005 with the start offsets.
* The four-state reset simulation takes the kit's SRAM models with their timing
  blocks stripped but keeps their write, which ORs new data into the old word;
  the reset checks read control outputs and valid bits only, not the memories'
  data.
* The holding word's assertion runs only in RTL simulation (synthesis drops it),
  and only once the node has left its ring reset and its settle count has run
  out. In the top's netlist simulations the banks' ring resets come from
  registers without a reset, so the check relies on the bench's first ring_clk
  edge coming before its first clk edge; a flag of a seen ring reset in the node
  would not, but it changes the synthesized netlist of the laid-out bank.
* The tree stage moves an early register beside the driver of the gate-tree net
  that it hangs on, with no limit on the move: in TC24 the core reset register
  moved 84.6 um, and its data paths moved with it. Its clock then arrives
  41.3 ps before the earliest column's gates, outside the 30 ps window in which
  the net was chosen. The ECO's clock pass does not split a slow net that
  drives the next level of the tree, so a register left on a long stub of such
  a net is caught only by sign-off (as on TE19, where it read 153.5 ps at TT).
* The clean build's placement T13 read +106.6 ps where T12 read +109.6 ps with
  the same scripts, and its tree TC23 +16.1 ps where TC22 read +6.4 ps; why was
  not traced.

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
