Sign-off runs
-------------

Each run is ``signoff run`` on one level's configuration in ``signoff/``, in both
modes, with no ``--only``, and ``--record`` so that its figures go to
``runs/signoff.csv``. A check that fails stands in ``signoff/pending`` with its
figure and cause; sign-off reports such a run as open rather than passed only when
every failure has a row there.

S1, bank, run F2
~~~~~~~~~~~~~~~~

S1 ran on the bank of run F2 (the routed, filled and extracted database of the RTL
of ``aad5ebd`` and the flow of ``ddd1cd4``). It ended FAIL: 23 checks passed and five
failed. The checks that failed, with their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Cause
   * - slack
     - hold -12.4 ps at SS, from ``scan_in[3]`` to the head of its chain
     - 0 ps
     - the flow repaired every scan input to no hold margin before extraction;
       the head flop is clocked 57 ps after the mean register arrival from which
       the port's minimum input delay counts
   * - clocks
     - clock slew 101 ps at TT on 27 of 7,877 clock pins
     - 60 ps
     - eight clock leaves of 10 to 17 fence flops along one row behind a BUFx24,
       whose wire sets the slew
   * - electrical
     - slew 282 ps at SS on 31 scan inputs, 269 ps at FF on the inputs of two
       memory clock buffers
     - 250 ps
     - scan links between clock-gate branches met the limit on global-route
       parasitics only
   * - ir
     - 1.23% on VDD and 1.14% on VSS, 8.6 mV at the memory clock buffer
       ``clkbuf_sram_45994`` (90.45, 142.29 um) between the north-row memories
     - 0.5%
     - the bank grid has not been reworked for the channels between memories
   * - exceptions
     - the case analysis on ``scan_enable`` had no comment right above it
     - every exception with its reason
     - fixed in the constraints of commit ``1d2ac49``

Figures that passed: setup +24.4 ps at SS, lookup latency 9 cycles, request rate
1.0 a cycle, power 62.2 mW, 23,358 synthesized cells, coverage 99.3% of lines and
99.4% of branches, all 30 mutants and 18 of 20 control-logic mutants killed, and no
DRC violation. The first four checks stand in ``signoff/pending``; the run's figures
are the bank's rows of ``runs/signoff.csv``.

The fixes that followed, in the flow of the next pass: hold repair keeps the stage's
margin at each chain head, the tree builder's leaf clusters are capped at 16 sinks
within 20 um, and the global-route stage repairs slew to 15% below the limit. The
static drop has no fix yet.
