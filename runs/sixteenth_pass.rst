Sixteenth pass: the ring node's round trip in the bench, and the core reset register's clock pin
--------------------------------------------------------------------------------------------------

This pass ran on a new machine with an empty ``build/``. Two faults were
found outside this pass's runs: a sign-off of a clean build of ``09592fc``
failed the clock slew check at the top, and a one-line change of the ring node
passed every test. All runs of this pass use the RTL of ``2bf9833`` and eight
threads through ``make``.

The ring node's addresses past its last counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fault sets the node's last counter address one too high
(``LAST_COUNTER_ADDRESS = 4'(2 + COUNTER_COUNT - 0)``), so that bank address 7
and top address 5 are taken for counters. A read of such an address still
returns 0, since no counter answers it, but the node holds the frame for the
handshake with clk. The interface gives a frame that reads no counter a round
trip of exactly 9 ``ring_clk`` cycles, and the bench held frames only to the
bound of 9 to 32 cycles, and read no address past a node's last counter.

The bench now holds every frame that reads no counter (a write, a frame to no
node, or a read of an address that is not one of its node's counters) to
exactly 9 cycles, and ``test=ring_reset`` reads bank address 7 of each bank and
top addresses 5 to 7, each expected to read 0 (``df2e3a0``). With the fault
planted (``tests/faults/ring_last_counter.patch``), ``signoff run
signoff/arc_top.toml --only bench`` failed ``test=ring_reset`` with 9 errors,
the first "ring frame 0f00000000 reads no counter and returned after 13
ring_clk cycles, expected exactly 9"; without it the bench passed 16 of 16. The
fault is listed under ``[[fault]]`` of the top's configuration, and sign-off's
``faults`` check planted it and saw the bench fail (1 of 1). CI's top bench
step now runs that check too: ``.ci/run`` on a clean clone of ``df2e3a0`` with
an empty HOME passed 8 of 8 steps, the top's bench step with its mutants and
the fault in 1,131 s.

A clean build of the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

``make`` built both levels from the empty ``build/`` with the flow of
``09592fc`` (the commits after it change the bench only): the bank B19 to F12,
whose finish reads setup +16.3 ps and hold +19.4 ps at SS and +5.0 ps at FF, as
F11 did, and the top T13 (placement, +106.6 ps at SS, its margin 115 ps), TC23
(tree, +16.1 ps at SS, hold -1.6 ps at FF), TG28 (global route, -39.9 ps at SS,
hold -34.4 ps at FF) and TR17 (detailed route, no violation, 3,307 s beside the
other runs). The ECO's clock pass TE19 then read one register clock leaf over
its 55 ps: ``clknet_1_0__leaf_clkbuf_clk_strip2_net``, which it does not split,
since the net also drives the next level of the tree. The build was stopped in
its timing pass, once the cause below was known.

The core reset register's clock pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The failing pin is the clock pin of the top's core reset register,
``core_rst_n$_DFF_P_`` (157.99 ps at TT against 60 ps in that
sign-off). The tree stage hangs that register on a net of its column's
clock-gate tree whose arrival is near the earliest column's gates
(``hang_early_registers``). In TC23 it chose
``clknet_1_0__leaf_clkbuf_clk_strip2_net``, 84.6 um from the register: an upper
net of column 2's gate tree whose BUFx24 driver also drives 13 BUFx24 leaf
buffers. The register stayed where placement had put it, at (406.4, 48.1) um,
with its driver at (329.2, 40.5) um. A probe (the level's TT views, the
register's clock pin and net) read:

.. list-table:: The core reset register's clock pin at TT
   :header-rows: 1

   * - Run
     - Parasitics
     - Edge (ps, rise)
   * - TC23
     - placement estimate
     - 74.3
   * - TE19 (on TR17's route)
     - the clock pass's extraction
     - 153.5
   * - TC24 (moved)
     - placement estimate
     - 51.3 at SS (the stage's own log)
   * - TE20 (on TR18's route)
     - the clock pass's extraction
     - 41.2
   * - TE21
     - the timing pass's extraction
     - 37.5

The tree stage now moves the register beside the driver of the net that it
hangs on, and the legalizer after the tree places it (``098d6b0``). In TC24 it
moved 84.6 um to (329.2, 40.2) um; its clock arrives at 530.5 ps at SS and
343.0 ps at FF, 41.3 ps before the earliest column's gates at SS (549.5 ps on
the long stub of TC23). The top then ran from its tree through ``make``:

.. list-table:: The top after the move
   :header-rows: 1

   * - Run
     - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - TC24
     - tree
     - +18.0
     - -1.6
   * - TG29
     - global route
     - -23.5
     - -15.5
   * - TR18
     - detailed route, no violation (3,223 s)
     - -16.0 (extracted, before the timing pass)
     - -21.4
   * - TE20
     - clock pass: no register clock leaf over 55 ps, no cell added
     - as TR18
     - as TR18
   * - TE21
     - timing pass: 1,354 cells (411 splits), 8 chains unfolded (42 buffers), whole route on the ECO's guides, no violation
     - -13.1
     - +1.6
   * - TE22
     - slew pass: three rounds (175, 69 and 56 nets over 225 ps at their
       starts, 302 cells), each routed with no ``DRT-1231`` stop and no
       violation; 46 nets stay over 225 ps
     - -27.9
     - +0.8
   * - TF6
     - finish (173 s)
     - -27.9 (TNS -166.4)
     - +0.8 (SS +13.9)

The timing pass reads -13.1 ps of setup at SS on its route's extraction,
against -52.9 ps in TE17, the same pass in the fifteenth pass. The runs differ
from placement on: this pass's T13 reads +106.6 ps where T12 read +109.6 ps,
with the same scripts and a bank whose finish repeats F11's figures, and after
the tree TC22 read +6.4 ps, TC23 +16.1 ps and TC24 +18.0 ps. Why T13 differs
from T12 was not traced, and no run separates the move's share in TE21's
figures from that difference. The probe figures above come
from ``flow/scripts/openroad.tcl``'s TT views with the stage's own extraction
read once, not from sign-off's extraction.

.. figure:: arc_top_final.png
   :width: 500

   Run TF6 without fill and tap cells (``make pictures``): the eight banks in
   two rows (their abstracts hatched), the channel between the rows, and the
   top's logic in the band south of the banks.

The top's sign-off ST5 and its own checks on TF6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ST5 ran ``signoff run signoff/arc_top.toml -j 12 --record`` on TF6 (*Sign-off
runs*). The clocks check passed (16 of 16), and with it the clock slew at TT;
hold, routing, LVS, the gate-level runs (24 of 24), the bench, mutants and
coverage passed too. Setup failed at SS (-27.9 ps, 15 endpoints, 171.8 ps in
all) and 38 pins are over the slew limit at SS; both stand in
``signoff/pending`` with their causes. The pending rows of the top's hold and
routing, which held ST4's misses, had nothing under them and were removed.

``make flat-timing`` on F12 and TF6 fails: setup -27.9 ps at SS (14 endpoints,
the top's own paths of the setup row), hold +0.3 ps at SS and -20.6 ps at FF on
1,753 endpoints, all from banks 0 to 3 into the top, and 2,243 (SS) and 1,958
(FF) top-bank register pair checks over 15 ps. On every bank's output hold at
FF, flat timing reads 23.3 to 24.4 ps less than the top's timing through the
bank's FF view. Sign-off's help (closing, section asap7 at 20,000 cells and
more) gives a cause of that size: ``write_timing_model`` counts a clock port's
driving cell into every arc, and the bank's functional constraints, from which
its views are written, set a driving cell on ``clk`` and ``ring_clk``. Writing
the views without it reruns the top from its tree, and was not tried.

``make figures-top`` on TF6: SLVT 3.49% of the top's 46,356 cells and 0.83% of
290,348 with the banks; the top's cells take 22.4% of its rows; the RC
correlation fails as before (medians -14.5% on M6 to +60.3% on M7, 95th
percentiles 32.7% to 92.1%); the margin check fails. Its vt_share and
utilization groups first failed for want of the bank's figures, which ``make
figures-bank`` then wrote on F12 (the same figures as on F11, its margin check
passing), and ran again alone.

.. list-table:: The top's margin check on TF6 (ps, setup at SS; hold at FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Margin
     - Derived from TF6
     - Hold
   * - placement (T13)
     - +67.1
     - 115
     - 90
     - -11.4
   * - tree (TC24)
     - +10.6
     - 55
     - 65
     - -1.6
   * - global route (TG29)
     - -10.5
     - 35
     - 40
     - -15.6
   * - finish (TF6)
     - -27.9
     - 0
     - -
     - +0.8

All 14 endpoints that fail at the finish showed positive slack less the margin
at placement or after the tree: seven enables of column 4's insert gate copies
and two of column 7's request gate copies (``u_cell_copy11/ENA``: +181.6 ps at
placement, +61.4 ps after the tree, +12.5 ps at global route, -27.9 ps at the
finish), and five merge buffer registers behind ``verdict_ready`` (about
+120 ps at placement and +11 ps after the tree). The figures time each stage
with the bank's final views.

The project's scan flush (``make scan-flush-top``: 6 chains, 76,411 bits) and
reset simulation (``make reset-sim-top``: 13,747 signals in 18 groups known
from cycle 56 on) pass on TF6's netlists with F12's.

Open after this pass
~~~~~~~~~~~~~~~~~~~~

* The top is not signed off: setup -27.9 ps at SS on 15 endpoints and 38 pins
  over the slew limit (``signoff/pending``).
* The credit counters' paths into their clock gates' enables lose up to
  210 ps from placement to the finish; not traced.
* The port ``verdict_ready`` misses setup into the merge's buffer registers,
  which the tree clocks earlier than the registers that its budget counts from.
* The slew pass's splits aimed over a bank land at its edge (up to 72.8 um from
  their aim), and 46 nets stay over 225 ps after its three rounds.
* The margin check fails; the table keeps TR14x's margins.
* Flat timing's hold at FF from banks 0 to 3 into the top, and the boundary
  skew; the bank's views written without the clock ports' driving cell were
  not tried.
* The RC table's 95th percentile, and ``make bank-rate``, as before.
