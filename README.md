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

<img src="runs/arc_top_place.png" width="360" alt="arc_top placed, run T3">

The picture is the placed top of run T3 (banks shown by their abstracts, the top's
logic in the south strip).

## Status

Commit `cd95951` (flow) on the RTL of `aad5ebd`. Both levels are synthesized at
full size and placed at SS with setup met. The bank has also been taken through its
clock tree and global route (run G5: +20.9 ps setup at SS, -0.7 ps hold at FF, no
overflow). Detailed routing, GDS and sign-off are not done, so nothing is signed off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | bank +87.1 ps, top +51.0 ps setup at placement (ideal clocks) | runs B3, T3 |
| Lookup latency | at most 10 cycles | 9 cycles | bench `test=latency` |
| Request rate | at least 0.99 a cycle | 1.0 | bench `test=workload` |
| Cells | about 24,000 a bank, 207,000 in all | 23,358 a bank, 20,604 top, 207,468 synthesized | runs B3, T3 |
| SRAM macros | 72 | 72 | runs B3, T3 |
| SLVT share | at most 32% | bank 0%, top 0.2% at placement | runs B3, T3 |
| Bank utilization | 54% at start | 55.0% placed | run B3 |
| Top aspect | about 1:1.6 | 1:1.50 (546.48 x 365.04 um), open | run T3 |
| Channels | at most 12 um | 11.664 um and 10.8 um | run T3 |
| Trial global-route overflow | 0 | bank 0, top 222 (one net), open | runs B3, T3 |
| Mutants | 26 of 30, and 14 of 20 in control logic | top 27 and 18, bank 30 and 18 | signoff `mutants`, testbench of commit `350f55a` |
| Coverage | 90% of lines and branches | top 99.5% and 99.5%, bank 99.3% and 99.4% | signoff `coverage`, testbench of commit `350f55a` |
| Static IR drop | 0.5% bank, 2.0% top | not run | |
| Sign-off at both levels | SIGNOFF PASS | not run | |
| RC correlation and margin figures | median 5%, 95th percentile 15% | not run (needs routed databases) | |

The run records are in `runs/`, the open items of sign-off in `signoff/pending`.

## Closed and open

Closed: the specification and interface documents, the design review table, the
two Murphi models (both pass), the RTL of both levels, the testbench and its
reference model (all twelve runs pass at both levels), the constraints of both
modes, the flow from synthesis to placement at both levels with scan flops
stitched by location, the bank's timing views, and CI.

Open: the top's last overflowing net and its aspect ratio; the bank's FF hold
(-0.7 ps after global route) and its unbuffered `scan_enable` net; the top's clock
tree; detailed routing, fill and GDS; the hand-off views; sign-off at
both levels; flat timing, the scan shift simulation and the four-state reset
simulation; the RC correlation and the margin check; coverage in CI, which the
specification asks for from RTL freeze on.

Known weaknesses: the twelve bench runs take about 34 s of the 40 s that signoff
allows them, so a slower machine may cross the limit; one line group of the ring
node (a counter read already waiting when a core reset begins) is never reached;
the fence keeps the order of refused atomics only if the transport offers them
again in PSN order, which the interface states as a port rule and the Murphi
models check at two PSNs only.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog and KLayout as installed with the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and Rumur (Debian package
`rumur`) for the Murphi models.

## Use

The test command, which CI runs:

    make ci

It runs the bench of both levels under `signoff` (design, bench, and mutants with
`CI_MUTANTS=1`), the bank's flow from synthesis to global placement with its stage
checks, `signoff run --early` on both levels, and the floorplan and scan target
check, and closes with a count of passed and failed steps.

Other targets:

| Command | What it builds |
|---|---|
| `make bank-place`, `make top-place` | one level to placement, in `build/LEVEL/` |
| `make bank-views` | the bank's abstract and its SS, TT and FF timing views |
| `make model` | both Murphi models (outside CI) |
| `make tech` | the technology set-up, regenerated from the installed kit |

`build/` holds every result and is never committed; a stage reruns when the content
of its inputs changes. The documents are in `doc/` (specification, interface,
integration notes, design review).
