Run records
===========

Every run of the flow that decided something is in this table, failed ones too.
Slack is at the SS corner with 5% derates, 30 ps of setup uncertainty and ideal
clocks, from the stage's own report. Overflow is the trial global route that the
placement stage runs at its end. No run has been routed in detail yet, so no DRC
count exists. Cell area excludes macros, taps and fill.

The bring-up runs B1, B2 and T0 to T2 ran on RTL and scripts that were changing
between commits; B3 and T3 ran on the RTL of commit ``aad5ebd`` with the flow of
commit ``cd95951``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells placed
     - Cell area (um2)
     - Record
   * - B1
     - arc_bank
     - global placement
     - -178.8
     - -21,582
     - -8.8
     - not run
     - not routed
     - 22,437
     - not reported
     - `Bank placement`_
   * - B2
     - arc_bank
     - placement
     - +46.3
     - 0
     - -9.0
     - 0
     - not routed
     - 25,528
     - 4,313
     - `Bank placement`_
   * - B3
     - arc_bank
     - placement, views
     - +87.1
     - 0
     - -9.0
     - 0
     - not routed
     - 25,167
     - 4,692
     - `Bank placement`_
   * - T0
     - arc_top
     - placement
     - +54.7
     - 0
     - -8.2
     - 17,434
     - not routed
     - 28,880
     - 5,111
     - `Top placement`_
   * - T1
     - arc_top
     - placement
     - +52.7
     - 0
     - -2.7
     - 6,877
     - not routed
     - 29,543
     - 5,169
     - `Top placement`_
   * - T2
     - arc_top
     - placement
     - +53.1
     - 0
     - -8.8
     - 221
     - not routed
     - 29,284
     - 5,145
     - `Top placement`_
   * - T3
     - arc_top
     - placement
     - +51.0
     - 0
     - -4.9
     - 222
     - not routed
     - 27,381
     - 4,965
     - `Top placement`_

Hold is judged only after the clock tree, so the negative hold figures above are
expected at placement: they are input-port paths that the clock-tree stage repairs.

.. include:: bank_placement.rst

.. include:: top_placement.rst
