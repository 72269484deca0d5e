Top clock tree and routing
--------------------------

The top's tree (``flow/arc_top/cts_steps.tcl``) takes the banks' sixteen clock pins
off their nets, splits ``clk`` below a root buffer into one branch buffer for each
column and one for the shared logic, lets the tree builder build a tree under each
branch, and then hangs each bank's clock pin on its column's branch through a chain
of buffers that brings the bank's insertion delay (from the bank's SS view of F2)
level with the mean of the strip registers that face it. ``ring_clk`` is handled
the same way from its port. Before that structure, the stock tree builder had put
the banks 103 to 161 ps early at SS on a trial placement.

TC1 ran it on T6 with the bank views of F2. The figures it prints after the tree,
the offset being the bank's clock pin plus its insertion delay less the mean
arrival of the strip registers that face it:

.. list-table::
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``clk`` offset at SS (ps)
     - -4.7
     - -1.6
     - -4.7
     - -7.9
     - +5.6
     - +1.8
     - +4.4
     - +2.6
   * - ``clk`` offset at FF (ps)
     - +31.1
     - +32.1
     - +26.1
     - +29.1
     - +63.1
     - +54.0
     - +46.3
     - +51.8

The means meet the 15 ps of DR-8 at SS and miss it at FF, because the bank's
insertion delay shrinks less from SS to FF than the top's buffers do, and the
registers of one column spread over 20 to 70 ps. The pair-by-pair skew is left to
flat timing, which needs the routed top.

The tree's latency is large: the strip registers are clocked about 850 ps after
the port at SS. The shared logic's clock gates stand at the top of their own
subtrees, far earlier than the registers, so a port's budget, which counts from the
registers' mean arrival, cannot reach them. After repair, capped at 500
iterations, TC1 ends at -219.9 ps of setup at SS (TNS -7,829.5 ps), on paths such as::

       877.0  877.0   clock network delay (propagated)
       500.0 1377.0 ^ input external delay
         0.0 1473.9 ^ u_insert_buffer.u_head_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
       345.6 1345.6   clock network delay (propagated)
      -219.9   slack (VIOLATED)

Hold at FF ends at -8.3 ps (TNS -19.7 ps), with 34,302 cells placed.

Its global route (TG1) left 102 overflowing tiles after 30 extra passes, all at the
mouths of the channels between columns 0 and 1 and between columns 2 and 3, 1 to 7
tiles a net. TG2 leaves the overflow to the detailed router and runs 10 passes
(396 tiles left).
