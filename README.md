# Spiraea-ARC

Spiraea-ARC is the atomic result cache of one 400 Gb/s NIC port. It stores the
result of every non-idempotent atomic (fetch-add, swap, compare-swap) until the
requester has acknowledged it, so that a retransmitted atomic is answered with a
replay of its stored result and never executes twice. The top (`arc_top`) steers
requests by source to eight identical bank partitions (`arc_bank`, hardened) and
merges their answers. Each bank holds four 256x64 result memories, four 256x34 tag
memories and one 128x64 watermark register file (72 macros in all), a 32-entry
in-flight table, a per-source RETRY fence and a register-ring node. It is designed
for 1.0 GHz in the ASAP7 kit and one request per cycle; the bank meets that clock,
the top does not yet (see below).

<img src="runs/arc_bank_final.png" width="300" alt="arc_bank routed and filled, run F3">
<img src="runs/arc_top_final.png" width="420" alt="arc_top routed and filled, run TF1">

The pictures are the bank routed and filled (run F3) and the top routed and filled
(run TF1, banks shown by their abstracts, the top's logic in the south strip).

## Status

Both levels have been taken from synthesis to GDS in this pass and run through
`signoff` in both modes, and nothing is signed off. The bank (runs B6 to F3, RTL of
commit `aad5ebd`, flow of `3a6c0c1`) ends OPEN in sign-off S3: every check passes
but four, each with its row in `signoff/pending`. The top (runs T7 to TF1, RTL of
`3a6c0c1`, placed and given its tree through `make`, routed and finished with the
stage scripts of `520c854` run directly) misses setup by 391.6 ps and hold by
111.5 ps, and its sign-off ST1 fails; its misses are listed in `signoff/pending`
too. The RTL is not frozen: the top's worst paths run through the answer FIFOs'
read multiplexers into the merge in one cycle, which calls for an RTL change at
the FIFOs' read side (see Closed and open).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, bank | 1.0 GHz at SS, 0.63 V, 100 C | +14.5 ps setup at SS after extraction | run F3, sign-off S3 |
| Core clock, top | 1.0 GHz at SS | -391.6 ps setup at SS after extraction (TNS -60,595 ps), open | run TF1, sign-off ST1 |
| Hold | no miss at SS or FF | bank -3.3 ps (SS), -3.7 ps (FF); top -111.5 ps (SS), -58.0 ps (FF), open | sign-off S3, run TF1 |
| Lookup latency | at most 10 cycles | 9 cycles | sign-off S3, bench `test=latency` |
| Request rate | at least 0.99 a cycle | 1.0 | sign-off S3, bench `test=workload` |
| Cells | about 24,000 a bank, 207,000 in all | 23,358 a bank and 20,604 top synthesized (207,468); 29,626 placed a bank, 35,522 top | runs F3, TF1 |
| SRAM macros | 72 | 72 | runs F3, TF1 |
| SLVT share | at most 32% | bank 0.51%; top 6.70% of its own cells, 1.32% with its banks | `make figures` on F3 and TF1 |
| Bank utilization | 54% at start | 60.4% (cells and macros over core), 48.5% (cells over rows) | `make figures` on F3 |
| Top aspect | about 1:1.6 | 1:1.50 (546.48 x 365.04 um), open | run T7 |
| Channels | at most 12 um | 11.664 um and 10.8 um | run T7 |
| Global-route overflow | 0 | bank 0; top 187 tiles, left to the detailed router, open | runs G7, TG6 |
| Routing layers | top to M7 | top: 543 nets on M8, open | sign-off ST1 |
| LVS | no short or open | bank passes; top 4 shorts into banks 0 to 3, open | sign-off S3, ST1 |
| DRC | 0 | bank 0 (sign-off S3); top 0 after the router (run TR1), but 36 M8 spacing markers in sign-off's sampled windows, open | sign-off S3, ST1 |
| Boundary skew | at most 15 ps | 5,301 top-bank register pairs over the limit at SS, 2,894 at FF, open | `make flat-timing` on F3 and TF1 |
| Clock slew at registers | at most 60 ps at TT | bank 121.6 ps on 23 pins; top 244.4 ps on 121 pins; open | sign-off S3, ST1 |
| Static IR drop | 0.5% bank, 2.0% top | bank 1.17%; top 5.30% on VDD and 6.86% on VSS with the bump plan; open | sign-off S3, drop check on TF1 |
| Mutants | 26 of 30, and 14 of 20 in control logic | bank 30 and 18; top passes | sign-off S3, ST1 |
| Coverage | 90% of lines and branches | bank and top above 99% | sign-off S3, ST1 |
| RC correlation | median 5%, 95th percentile 15% | bank medians -11.6% to +18.0%, 95th percentiles 26.8% to 67.4%; top medians -7.7% to +42.6%, 95th percentiles 31.9% to 74.7%; open | `make figures` on F3 and TF1 |
| Margin check | no late surprise after extraction | bank passes (closest endpoint +19.3 ps); top fails: 578 of the 613 endpoints that fail at the end passed earlier stages with margin | `make figures` on F3 and TF1 |
| Scan shift flush | every bit through every chain of the final netlists | bank 5 chains, 8,197 bits; top 6 chains, 72,233 bits; both pass | `make scan-flush-bank`, `scan-flush-top` |
| Reset | no control output or valid bit unknown after reset | bank 1,670 and top 13,649 signals known; both pass | `make reset-sim-bank`, `reset-sim-top` |
| Sign-off | SIGNOFF PASS | bank OPEN (S3); top FAIL (ST1) | `runs/signoff.rst` |

The run records are in `runs/` (`runs/index.rst`), the open items of sign-off in
`signoff/pending`, and the figures of each sign-off run in `runs/signoff.csv`.

## Closed and open

Closed: the specification and interface documents, the design review table, the
two Murphi models, the RTL of both levels, the testbench and its reference model
(all twelve runs pass at both levels, and on the final netlists from random
starts), the constraints of both modes, scan at both levels, the flow of both
levels from synthesis to GDS with no DRC violation left by the router, the bank's
timing views from its routed and extracted database, the scan shift flush and the
four-state reset simulation on both final netlists, the figure scripts, flat timing
across both levels, and CI (7 of 7 steps pass on a clean clone at `91a7d1e`; the later commits change records, documents and pending rows only).

Open, at the bank (sign-off S3, each in `signoff/pending`): hold of -3.3 ps at the
head of scan chain 3 and -3.7 ps on one scan link; the clock slew of the port
registers' leaves (121.6 ps); the slew of 12 pins up to 257.8 ps; the static drop
of 1.17% in the two rows above the last M6 strap. The routed ECO stage now routes
clean (run E11), but its clock-leaf splits moved the capture clocks after its hold
repair, so it left hold at -32.3 ps and stays out of the chain to GDS.

Open, at the top (sign-off ST1, each in `signoff/pending`): setup (-391.6 ps) on
the paths from the eight answer FIFOs' read multiplexers through the merge's
selection to `replay_data` and `verdict_data`, which cross the strip in one cycle;
the insert buffer's head clock gate, whose 104 registers spread along the strip
and leave its enable 409 ps of tree, and the port-register skew of 146.1 ps that
the same spread gives; hold (-111.5 ps at SS) on scan links into answer-FIFO
entries whose moved clock gates arrive late once routed; 1,993 pins over the slew
limit, since the top's global-route stage repairs on placement estimates; the
boundary skew of DR-8 (thousands of pairs over 15 ps in flat timing); four LVS
shorts into the south banks and the bank LEF differences, because the top was
placed against the bank's early LEF, whose obstructions stop 0.65 um short; 543
nets on M8, which also give 36 M8 spacing markers; a static drop of 5.30% on VDD and 6.86% on VSS; the scan chain of
`ring_clk`, which enters bank 0 through the top's own flops and so rewires a bank
input that the RTL ties to the port (sign-off `equiv` and `rtl`). The RTL change
that the first item calls for, a registered read side of the answer FIFO, is not
made yet, so the RTL is not frozen.

Open, in the flow: the pre-route RC table misses the correlation limits; the top's
global-route stage repairs on placement estimates, since repairs on its global
routes did not finish (runs TG3 to TG6); a change of a shared stage script reruns
both levels, so the top's stages after its clock tree in this pass ran with the
stage scripts directly, as the run records say.

Known weaknesses: the twelve bench runs take about 34 s of the 40 s that signoff
allows them; one line group of the ring node (a counter read already waiting when a
core reset begins) is never reached; the fence keeps the order of refused atomics
only if the transport offers them again in PSN order, which the interface states as
a port rule and the Murphi models check at two PSNs only; synthesis merges bank 6's
two reset registers with the top's own, so the top has 14 reset registers where the
specification plans 16; one core reset register drives every clock-gate enable of
the top through about 340 ps of buffers (run TC3 removed it with per-group reset
registers, without moving the worst slack, so that change was not taken).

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
| `make bump-plan` | the top's bump plan, `signoff/arc_top.bumps.toml`, from its grid (`make bump-plan-check` compares) |
| `make model` | both Murphi models (outside CI) |
| `make tech` | the technology set-up, regenerated from the installed kit |

`build/` holds every result and is never committed; a stage reruns when the content
of its inputs changes. The documents are in `doc/` (specification, interface,
integration notes, design review).
