Bank detailed route and finish
------------------------------

R2 routed G6 in detail with eight threads, on a machine that also ran the top's
placement and three simulations (load average 15 to 18). The router took 56 minutes
and seven passes, and left no violation. The finishing stage then filled the rows,
extracted the wires with the kit's rules and streamed the GDS (F2, 2 minutes).

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Violations after it
     - 12,708
     - 2,369
     - 1,559
     - 48
     - 10
     - 10
     - 0

The router's own lines::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:56:58, elapsed time = 00:56:17, memory = 12693.02 (MB), peak = 15187.17 (MB)
    flow: detailed route left no violations
    flow: every signal net is routed

Timing of F2 with the extracted wires, both corners in one session:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - +24.4 ps
     - 0
     - -12.6 ps
     - -12.6 ps
   * - FF
     - +241.4 ps
     - 0
     - -4.5 ps
     - -10.0 ps

The SS hold miss is the head of scan chain 3. Its first flop is clocked 57 ps after
the mean register arrival, against which the port's minimum input delay of 0 counts,
and the port buffer and wire give only 62 ps::

     0.0  291.2 v input external delay
    25.2  353.1 v u_fence.fence_psn[2879]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   348.1  348.1   clock network delay (propagated)
   -12.6   slack (VIOLATED)

The setup margin from global route to extraction held (+23.7 ps at G6, +24.4 ps at
F2). The timing views for the top were written from F2, one corner a session, with
the extracted wires and the built tree: the clock pin's insertion runs from 229 to
370 ps at SS.

.. image:: arc_bank_final.png
   :width: 420

Sign-off of F2 (S1) failed on five checks, every other check passing: hold at the
head of scan chain 3 (the path above), the clock slew at 27 register clock pins
(101 ps at TT against 60 ps), the slew at 31 scan inputs (282 ps at SS against
250 ps), the static drop (1.23% against 0.5%), and one case analysis without a
reason in its comment, which was then fixed in the constraints::

    FAIL  slack        30 of 36 items passed, 342 s
            fail hold/func/SS: -0.012418 ns (at least 0), scan_in[3] to u_fence.fence_psn[2879]$_DFF_P_/SI; 1 of 16584 endpoints miss, by 0.01242 ns in all
    FAIL  clocks       14 of 16 items passed, 703 s
            fail slew/func/TT: 100.96 ps (at most 60), u_fence.fence_psn[626]$_DFF_P_/CLK; 27 of 7877 pins over
    FAIL  ir           0 of 2 items passed, 1419 s
            fail drop/VDD: 1.2283 % (at most 0.5), 8.6 mV at clkbuf_sram_45994 (90.45, 142.29)
    SIGNOFF FAIL arc_bank (not signed off): 23 passed; failed: ir, slack, clocks, electrical, exceptions

The slow clock pins sit on eight leaves of 10 to 17 fence flops, each already
behind a BUFx24, so the wire and not the drive sets their slew.

The ECO stage (``flow/scripts/eco.tcl``) was written for these misses. It splits
each slow clock leaf in two behind buffers of the leaf's size, repairs slew, and
repairs hold to 5 ps, then reroutes the nets on new cells. Its runs on R2:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - E1
     - hold repair only, extraction in the same session
     - 65 hold buffers; stopped by hand in detailed route to add the splits
   * - E2, E3
     - clock leaves found by net name
     - failed: the timer's names lack the database's escapes
       (``invalid command name "NULL"``)
   * - E4
     - leaves found through the timer's nets, 8 split
     - stopped by hand in detailed route to add the slew repair
   * - E5
     - slew repair (10 buffers), 83 nets rerouted
     - detailed route crashed (exit 139) after 4,744 ``checkConnectivity break``
       lines: extraction had dropped the router's patches from the same database
   * - E6
     - extraction in a separate session
     - ``[ERROR DRT-1231] Pin u_fence.fence_psn\[309\]$_DFF_P_/SE does not have access point``
   * - E7
     - wires of the new cells' neighbours destroyed too (1,794 nets)
     - the same DRT-1231, after 16 minutes
   * - E8
     - new cells placed one site clear of their neighbours
     - the same DRT-1231
   * - E9
     - every old cell set dont_touch during the repairs
     - failed: the leaf split cannot buffer dont_touch loads (RSZ-3006)
   * - E10
     - repairs kept to each cell's footprint
     - the same DRT-1231

The pin is the scan enable of a flop whose footprint E10 kept, so the cause is
still open. The finishing stage therefore still reads the routed database, the ECO
stays out of the chain to GDS, and the four misses above stand in
``signoff/pending``.
