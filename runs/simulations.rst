Scan flush and reset simulations
--------------------------------

The scan shift flush (``make scan-flush``) traces every chain of a netlist from its
scan input to its scan output, then shifts a pattern of the chain's length plus 64
bits through all chains at once with ``scan_enable`` high, and checks every bit at
the outputs with the chain's delay and inversion. The fault run
(``make scan-flush-fault``) feeds one flop from the flop before its predecessor in
a copy of the netlist, and passes only if the tracer rejects the copy and the flush
fails with wrong bits.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Chains
     - Result
   * - bank, placed (B3's lineage)
     - 0 to 3 of 1,953 flops on ``clk``, 4 of 65 on ``ring_clk``, all inverting
     - ``SCAN FLUSH PASS: 5 chains, 8197 bits checked`` (Verilator, and Icarus in
       four states)
   * - bank, after global route (G5)
     - the same
     - ``SCAN FLUSH PASS: 5 chains, 8197 bits checked``
   * - top, placed (T5) with the placed bank
     - 0 to 3 of 15,624 flops (eight banks each), 4 of 581, 5 of 8,772
     - ``SCAN FLUSH PASS: 6 chains, 72233 bits checked``
   * - bank, skipped link
     - chain 0 broken
     - ``scan: chain 0 FAIL, 964 of 2017 bits wrong``, fault run passes
   * - top, skipped link
     - chain 5 broken
     - ``chain 5 FAIL, 4401 of 8836 bits wrong``, fault run passes

The four-state reset simulation (``make reset-sim``) runs a level's netlist in
Icarus with every data input and ``scan_in`` unknown, resets it as the interface
allows, and checks every control output and every valid bit at each falling edge of
``clk`` for 1,100 cycles after the reset, which covers the first scrub. The fault
run ties one valid flop's clock low in a copy of the netlist, as a clock gate
without the reset in its enable would (DR-9), and passes only if the simulation
names that flop as unknown.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Signals checked
     - Result
   * - bank, synthesized
     - 1,670 in 11 groups
     - ``reset-sim arc_bank: PASS``
   * - top with banks, synthesized
     - 13,649 in 18 groups
     - ``reset-sim arc_top: PASS``
   * - bank, after a trial clock tree
     - 1,670
     - PASS, and its fault run passes
   * - bank fault
     - ``u_valid.g_row[37].way_valid[5]``
     - reported unknown, run fails, fault run passes
   * - top fault
     - ``g_column[6].u_column.u_answer_fifo.count[0]``
     - reported unknown, run fails, fault run passes
