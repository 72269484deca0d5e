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
