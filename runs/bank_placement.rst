Bank placement
--------------

B1 was the first full-size placement of ``arc_bank`` (in-flight depth 16). Global
placement reported a worst setup slack of -178.8 ps and a TNS of -21,582 ps. The
worst paths all ended at the in-flight entries' state registers and at the enables
of their clock gates::

    u_inflight.g_entry[15].u_state_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)  910.74 1089.55 -178.81 (VIOLATED)
    u_inflight.g_entry[15].age[3]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)  947.11 1124.84 -177.73 (VIOLATED)
    u_inflight.g_entry[11].valid$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)    941.18 1114.75 -173.58 (VIOLATED)

They started at the allocation decision of way selection and ran through the
choice of the free entry into every entry's write enable, which is one cycle of
logic more than the stage has. The RTL was changed so that the entry write is
taken from the commit register one edge after E6 and merged into the next read,
which is equivalent at the ports. B2 placed the same bank at +46.3 ps with no
global-route overflow.

The in-flight depth was then set to 32, the depth within the accepted 8 to 32 that
comes nearest 24,000 synthesized cells a bank. A trial timing run of that RTL in a
scratch flow missed by 19.9 ps on the insert's search of 32 entries into the
memories' enables, and way selection missed by 11.5 ps on the free-entry pick. The
search now runs a cycle early on the operation about to issue, entry ways are kept
one-hot, the two lowest free entries are found a cycle ahead and the fence row
select is decoded a cycle early. The trial run then closed at +28.0 ps, and B3
placed the bank at +87.1 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - B2 (depth 16)
     - B3 (depth 32)
   * - Synthesized cells
     - 23,903
     - 23,358
   * - Flip-flops
     - 6,894
     - 7,877
   * - Placed cells (taps)
     - 25,528 (2,880)
     - 25,167 (2,976)
   * - Core (um)
     - 121.392 x 133.920
     - 121.392 x 140.400
   * - Utilization
     - 55%
     - 55.0%
   * - Setup WNS at SS
     - +46.3 ps
     - +87.1 ps
   * - SLVT share
     - 0%
     - 0%

The worst B3 paths are the ring node's 32-bit counters and the in-flight
table's overdue selection::

    u_ring_node.counter_value[63]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  946.80  849.85   96.95 (MET)
    u_inflight.count_select[31]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)       940.44  841.16   99.27 (MET)

.. image:: arc_bank_place.png
   :width: 360

Not checked in these runs: the clock tree, routing and extraction, so the +87.1 ps
rests on ideal clocks and placement parasitics, and on the memories' typical-only
timing views with a 10% derate (an estimate). Hold at placement is -9.0 ps on input
ports to their input registers, left to the clock-tree stage.
