Partition outline for the 6:1 strip
====================================

The strip must be 6:1 (5.8 to 6.2) and at most 195,100 um2, with every partition at 63% after routing. The partition of F5 was 227.9 x 133.4 um at 62.4%, with north and south logic rows of 17.7 and 11.9 um over two rows of way columns (103.3 um with their gap). At 63% and a height of about 118 um, those rows keep about 7 um each, and the partition widens to about 254 um, which gives each pair channel about 6 um more.

Runs
----

All runs are on the RTL of 8b44c81 and end at detailed routing and the repair after it. N1 changed the outline only. N2 also budgeted the core ports at 450 ps in the partition's SDC (380 ps of the top plus what the top adds) and kept the south pins clear of the outer 42 um of the south edge, under which the top's buffer memories now stand.

.. list-table::
   :header-rows: 1

   * - run
     - outline and settings
     - global route
     - final (flow)
     - utilization
   * - N1
     - 254.5 x 118.26 um, row gap 6.27 um, core ports at 380 ps, density 0.60
     - 0 edges over, setup +11.0 ps after repair
     - setup +20.9 ps, hold +10.3 ps, 0 violations
     - 63.1%
   * - N2
     - as N1, core ports at 450 ps, south pins clear of 42 um
     - 2 edges over by one track (row gap at x 213 um, channel mouth at x 170 um)
     - stopped
     - 
   * - N3
     - 253.4 x 118.8 um, row gap 6.81 um
     - 1 edge over before repair, at the mouth of the first data-cache channel (x 172.7, y 62.1 um)
     - stopped
     - 
   * - N4
     - as N3, density 0.56 and routability-driven placement
     - mouths clear; 2 edges over after repair, at the south pins (x 48.5 um) and under the key region
     - stopped
     - 
   * - N5
     - as N4, south pins clear of 36 um and at least 0.288 um apart
     - 0 edges over, setup -64.7 ps on the request-queue clock gates
     - setup -1.2 ps (one gate), hold +12.6 ps, 0 violations
     - 63.0%
   * - N6
     - as N5, request-queue gates clocked one buffer later, 25 ps setup margin after routing
     - 0 edges over, setup -19.0 ps after repair
     - setup +25.0 ps, hold +10.1 ps, 0 violations
     - 63.1%

Congestion
----------

At 380 ps the new outline routed at once (N1). The 450 ps port budget made the placer pull the request copies toward the north pins, and the overflow of N2 and N3 sat where each data-cache channel meets the row gap:

.. list-table::
   :header-rows: 1

   * - gcell edge (um)
     - tracks
     - wires
   * - (172.71, 62.13) to (173.28, 62.70)
     - 15
     - 16
   * - (213.18, 59.28) to (213.75, 59.85)
     - 26
     - 27

A wider row gap (N3) moved the overflow into the channel mouth, and a lower placement density with the routing estimate (N4) cleared the mouths. N4's remaining edges lay at the south pins, which the 42 um clearance had packed toward its west end, and under the key region. With 36 um of clearance (the memory and its halo end 35.25 um inside the west partition) and the pins at least two tracks apart, N5 routed with no edge over.

Request-queue clock gates
-------------------------

N5 missed by 1.2 ps on one path, from ``ls_req_valid`` to the enable of the data cache's first request-queue clock gate. The tree reaches that gate 306 ps before the mean arrival, because the gate's registers have a tree of their own behind it, and the gate needs 70 ps of setup:

::

    438.0  438.0   clock network delay (propagated)
    450.0  888.0 ^ input external delay
     21.0  913.9 ^ input7644/Y (BUFx6f_ASAP7_75t_SL)
     39.5  953.4 ^ remap11898/Y (AND2x6_ASAP7_75t_SL)
    ...
    131.6 1083.6   clock network delay (propagated)
    -70.0  983.6   library setup time
                    -2.3   slack (VIOLATED)

The eight gates whose enables come from core inputs now take their clock through one more buffer (``request_gate_delay_*`` in the tree script), which moves each gate and its queue registers together by about 25 ps. In N6 no path misses, and the repair after routing keeps 25 ps of setup in hand, since sign-off read setup 23 ps worse than the flow on the last whole run (S2).

Not checked
-----------

N6 has not been through the sign-off command. The per-path margin between the flow's extraction and sign-off's is taken from S2, on the old outline.
