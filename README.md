# Spiraea-ARC

Spiraea-ARC is the atomic result cache of one 400 Gb/s NIC port. It stores the
result of every non-idempotent atomic (fetch-add, swap, compare-swap) until the
requester has acknowledged it, so that a retransmitted atomic is answered with a
replay of its stored result and never executes twice. The top (`arc_top`) steers
requests by source to eight identical bank partitions (`arc_bank`, hardened) and
merges their answers. Each bank holds four 256x64 result memories, four 256x34 tag
memories and one 128x64 watermark register file (72 macros in all), a 32-entry
in-flight table, a per-source RETRY fence and a register-ring node. The block runs
at 1.0 GHz in the ASAP7 kit and takes one request per cycle.

<img src="runs/arc_bank_final.png" width="300" alt="arc_bank routed and filled, run F2">
<img src="runs/arc_top_place.png" width="420" alt="arc_top placed, run T6">

The pictures are the bank routed and filled (run F2) and the placed top (run T6,
banks shown by their abstracts, the top's logic in the south strip).

## Status

The figures below come from the RTL of commit `aad5ebd` and the flow of commits
`6623f8c` to `1d2ac49` on top of it, as each run record in `runs/` states. The bank
has been taken to GDS (runs B5, C7, G6, R2, F2) and through a full sign-off run,
which fails on four checks that stand in `signoff/pending`. The top has its clock
tree and is in global routing. It has not been routed in detail, streamed or
signed off, so nothing is signed off yet, and the RTL is not frozen.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, bank | 1.0 GHz at SS, 0.63 V, 100 C | +24.4 ps setup at SS after extraction | run F2, sign-off S1 |
| Core clock, top | 1.0 GHz at SS | -219.9 ps setup after the clock tree, open | run TC1 |
| Lookup latency | at most 10 cycles | 9 cycles | sign-off S1, bench `test=latency` |
| Request rate | at least 0.99 a cycle | 1.0 | sign-off S1, bench `test=workload` |
| Cells | about 24,000 a bank, 207,000 in all | 23,358 a bank and 20,604 top synthesized (207,468); 29,573 placed a bank, 34,302 top | runs F2, TC1 |
| SRAM macros | 72 | 72 | runs F2, T6 |
| SLVT share | at most 32% | bank 0.62%, top 0.4% | `make figures` on F2, run T6 |
| Bank utilization | 54% at start | 60.4% (cells and macros over core), 48.5% (cells over rows) | `make figures` on F2 |
| Top aspect | about 1:1.6 | 1:1.50 (546.48 x 365.04 um), open | run T6 |
| Channels | at most 12 um | 11.664 um and 10.8 um | run T6 |
| Global-route overflow | 0 | bank 0; top 102 after 30 passes, open | runs G6, TG1 |
| DRC | 0 | bank 0; top not routed | sign-off S1 |
| Boundary skew | at most 15 ps | bank means -7.9 to +5.6 ps at SS, +26.1 to +63.1 ps at FF; pairs not measured | run TC1 |
| Clock slew at registers | at most 60 ps at TT | bank 101 ps on 27 pins, open | sign-off S1 |
| Static IR drop | 0.5% bank, 2.0% top | bank 1.23%, open; top not run | sign-off S1 |
| Mutants | 26 of 30, and 14 of 20 in control logic | bank 30 and 18; top 27 and 18 | sign-off S1; CI at `ddd1cd4` |
| Coverage | 90% of lines and branches | bank 99.3% and 99.4%; top 99.5% and 99.5% | sign-off S1; CI at `ddd1cd4` |
| RC correlation | median 5%, 95th percentile 15% | medians -11.5% to +5.1%, 95th percentiles 29.7% to 65.2%, open | `make figures` on F2 |
| Margin check | no late surprise after extraction | passes (closest endpoint +24.4 ps) | `make figures` on F2 |
| Sign-off | SIGNOFF PASS | bank FAIL (S1); top not run | `runs/signoff.rst` |

The run records are in `runs/`, the open items of sign-off in `signoff/pending`, and
the figures of each sign-off run in `runs/signoff.csv`.

## Closed and open

Closed: the specification and interface documents, the design review table, the
two Murphi models, the RTL of both levels, the testbench and its reference model
(all twelve runs pass at both levels), the constraints of both modes, scan at both
levels (chains stitched one clock-gate branch at a time, `scan_enable` buffered),
the bank's flow to GDS with no DRC violation, the bank's timing views from its
routed and extracted database, the scan shift flush and the four-state reset
simulation (both levels, each with a fault run that it catches), the figure
scripts, and CI with coverage and the reset simulation.

Open, at the bank: hold at the head of one scan chain (-12.4 ps), the clock slew
of eight fence-row leaves, the slew of 31 scan links, and the static drop of 1.23%.
The routed ECO stage that repairs the first three stops in detailed route on one
scan flop's SE pin (DRT-1231), so it is not yet in the chain to GDS.

Open, at the top: the clock tree's latency of about 850 ps, whose clock gates on
the shared logic stand so early that port budgets cannot reach them (-219.9 ps);
the boundary skew at FF; the last 102 tiles of global-route overflow; detailed
routing, GDS and sign-off; flat timing across both levels, which needs the routed
top.

Open, in the flow: the pre-route RC table misses the correlation limits on every
layer; a change of any shared stage script reruns both levels from that stage, so
the stages after the bank's routing and the top's placement in this pass were run
with the stage scripts directly, in the same environment as `make`, as the run
records say.

Known weaknesses: the twelve bench runs take about 34 s of the 40 s that signoff
allows them; one line group of the ring node (a counter read already waiting when a
core reset begins) is never reached; the fence keeps the order of refused atomics
only if the transport offers them again in PSN order, which the interface states as
a port rule and the Murphi models check at two PSNs only; synthesis merges bank 6's
two reset registers with the top's own, so the top has 14 reset registers where the
specification plans 16; the top's input buffers feed clock-gate enables straight
from the ports, which is the first RTL change that the top's tree calls for.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog and KLayout as installed with the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), Python 3, and Rumur (Debian
package `rumur`) for the Murphi models.

## Use

The test command, which CI runs:

    make ci

It runs the bench of both levels under `signoff` (design, bench, coverage, and
mutants with `CI_MUTANTS=1`), the bank's flow from synthesis to global placement
with its stage checks, `signoff run --early` on both levels, the floorplan and scan
target check, and the four-state reset simulation of both synthesized levels with
its fault runs. It closes with a count of passed and failed steps.

Other targets:

| Command | What it builds or runs |
|---|---|
| `make bank-place`, `make top-place` | one level to placement, in `build/LEVEL/` |
| `make bank-cts`, `-grt`, `-route`, `-finish` (and `top-`) | the later stages of a level |
| `make bank-eco` | the routed ECO stage (not yet in the chain to GDS) |
| `make bank-views` | the finished bank's abstract and its SS, TT and FF timing views |
| `make handoff` | GDS, netlist, SPEF, DEF and SDC of both levels and the bank's views, in `build/handoff/` |
| `make signoff` | both levels to GDS, `signoff run` at each, then the project's own checks |
| `make scan-flush LEVEL=...` | the scan shift flush of a final netlist (`make scan-flush-fault` breaks a link) |
| `make reset-sim LEVEL=...` | the four-state reset simulation (`make reset-sim-fault` breaks a reset) |
| `make figures LEVEL=...` | SLVT share, utilization, clock figures, RC correlation and stage margins |
| `make flat-timing` | both levels' final netlists and parasitics timed flat in `sta` |
| `make model` | both Murphi models (outside CI) |
| `make tech` | the technology set-up, regenerated from the installed kit |

`build/` holds every result and is never committed; a stage reruns when the content
of its inputs changes. The documents are in `doc/` (specification, interface,
integration notes, design review).
