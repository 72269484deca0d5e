Bank, second pass to GDS
------------------------

B6, C8, G7, R3 and F3 took the bank from synthesis to GDS again through ``make``,
on the RTL of ``aad5ebd`` (the bank's sources are unchanged since) and the flow of
commit ``3a6c0c1``, on a new machine with an empty ``build/``. The flow changes
since F2 answer sign-off S1: the tree builder's leaf clusters are capped at 16 sinks
within 20 um, each scan chain head keeps the stage's hold margin, and the
global-route stage repairs slew to 15% below the limit. Eight threads, while the
top's placement and sign-off runs shared the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS
     - Cells
     - Cell area (um2)
   * - B6
     - placement
     - 4 min
     - +93.7 ps (ideal clocks)
     - -9.0 ps (ideal clocks)
     - 25,945
     - 4,776.2
   * - C8
     - clock tree, 1,419 clock buffers
     - 5 min
     - +18.3 ps
     - +9.5 ps at SS, +0.2 ps at FF
     - 29,524
     - 5,609.7
   * - G7
     - global route, no overflow
     - 3 min
     - +22.8 ps
     - +6.4 ps at SS, +0.1 ps at FF
     - 29,626
     - 5,619.4
   * - R3
     - detailed route, 0 violations
     - 32 min
     - not timed
     - not timed
     - 29,626
     - 5,619.4
   * - F3
     - fill, extraction, GDS
     - 2 min
     - +13.5 ps
     - -4.7 ps at SS, -3.7 ps at FF
     - 29,626
     - 5,619.4

The router's passes left 12,929, 2,252, 1,678, 78, 7 and 0 violations::

    [INFO DRT-0267] cpu time = 03:21:20, elapsed time = 00:28:09, memory = 12382.36 (MB), peak = 15009.13 (MB)

The five chain heads kept their margin (``flow: 5 scan chain heads keep the hold
margin of 10 ps`` at global route), but the head of chain 3 still lost 11 ps to
extraction: at global route it had +6.4 ps, with its flop clocked at 356.8 ps, and
after extraction -4.7 ps, with its flop clocked at 344.6 ps. The stage margin does not
cover a head whose capture clock moves that much between the estimate and
extraction.

Sign-off S2 on F3 (``runs/signoff.rst``) shows what the three flow changes gained:
hold at SS from -12.4 to -3.3 ps, scan-link slew from 31 pins up to 282 ps to 12 pins
up to 257.8 ps. The clock slew limit is still missed, now on 23 pins up to 121.6 ps,
on the leaves of the port registers along the bank's edge rather than on the fence
rows: the cap on the cluster diameter moved the slow leaves, not the cause.

E11, the routed ECO stage on R3 with the retry on a pin without an access point,
ran beside the top's runs on four threads in a folder of its own, and the finishing
stage then ran on its database. It split nine clock leaves, repaired 2 slew nets and
4 setup endpoints, added 189 hold buffers (209 cells in all) and rerouted 197 nets.
Its detailed route met no DRT-1231, so the retry was not exercised, and ended with no
violation after 20 minutes::

    flow: before the ECO at SS, setup 13.5 ps, hold -4.7 ps
    flow: before the ECO at FF, setup 232.8 ps, hold -3.7 ps
    flow: 9 clock leaves split
    [INFO RSZ-0032] Inserted 189 hold buffers.
    flow: every signal net is routed

After extraction, though, hold was worse than before it::

    flow: final SS setup_wns 8.1 setup_tns 0.0 hold_wns -14.7 hold_tns -41.2
    flow: final FF setup_wns 216.7 setup_tns 0.0 hold_wns -32.3 hold_tns -161.4

The worst path at FF runs between two in-flight registers whose capture flop sits on
a split leaf: its clock arrives at 239.5 ps against the launch flop's 175.4 ps. Each
half of a split leaf gets a new buffer, so its flops are clocked a buffer later than
their neighbours, and the hold repair had been computed on the wires extracted before
the split. The stage therefore needs two rounds: the clock changes routed and
extracted first, then the hold and slew repair. It stays out of the chain to GDS.

The project's own scripts on F3 (``make figures LEVEL=arc_bank``, ``make
scan-flush-bank``, ``make reset-sim-bank``), each in a session of its own:

.. list-table::
   :header-rows: 1

   * - Figure
     - F3
     - Limit
   * - SLVT share
     - 152 of 29,626 cells, 0.51%
     - at most 32%, passes
   * - Utilization
     - cells 48.5% of the rows, cells and macros 60.4% of the core
     - 54% at the start
   * - ``clk`` register arrival at SS
     - 266.9 to 376.8 ps (spread 109.9 ps)
     - none
   * - ``clk`` register arrival at FF
     - 167.6 to 241.4 ps (spread 73.8 ps)
     - none
   * - ``ring_clk`` register arrival at SS
     - 152.9 to 175.4 ps
     - none
   * - Stage margins, setup at SS
     - placement +93.7, clock tree +23.8, global route +22.8, final +19.3 ps
     - the stage's margin (50, 30, 20, 0 ps)
   * - Stage margins, hold at FF
     - placement -11.6, clock tree +0.2, global route +0.1, final -3.6 ps
     - the stage's margin (0, 15, 10, 0 ps)
   * - Margin check
     - passes: no endpoint fails setup after extraction
     - no endpoint that fails at final passed earlier with margin
   * - RC correlation, nets over 20 um
     - medians -11.6% (M5) to +18.0% (M2), 95th percentiles 26.8% to 67.4%; fails on
       every layer
     - median within 5%, 95th percentile within 15%
   * - Scan shift flush, final netlist
     - 5 chains, 8,197 bits, passes
     - every bit through every chain
   * - Four-state reset, final netlist
     - 1,670 signals in 11 groups known in all 1,100 cycles after reset, passes
     - no control output or valid bit unknown

The RC figures come from few nets on M2 (11 nets): most bank nets change layer along
their length, and a net counts for a layer only when 0.8 of its routed length is on
it. The fitted per-layer values (``rc_correlation.txt``) move the medians within 12%
but leave the 95th percentiles between 34% and 63%, so a single capacitance per unit
length does not describe these nets; the pre-route table stays as it is, and the
limit is open.

Static drop. Sign-off feeds the bank over its 26 M6 pin shapes, the straps from y 2.9
to y 138.2 um. The drop map of S3 (``ir/VDD.voltage.csv`` in the sign-off folder) puts
every cell above 6 mV in the two rows at y 140.7 and 142.3 um, above the last strap,
and within those rows in the channels between the north-row memories (x 20 to 25, 55
to 60 and 85 to 90 um), where the memory clock buffers stand: 8.22 mV at
``clkbuf_sram_45994``, 8.15 mV at ``clkbuf_sram_35993``, 7.16 mV at
``clkbuf_sram_05990``. Elsewhere the drop stays under 4 mV. The fix is a strap at the
bank's north edge, which the next pass of the bank grid is to add.
