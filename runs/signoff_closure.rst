Closing the sign-off misses of S4 and S5
========================================

Runs S4 and S5 left the partition failing on port skew alone, and the top on setup, on hold at its core inputs, on the slew of its test-mode enables and on DRC rule M4.W.3. The runs below worked each at its cause. Every partition run starts from the placement of N6, which none of them changed, and each top run rebuilds the top on the partition's new views.

Partition port skew
-------------------

In S5 twelve registers of the data cache's third request queue were clocked 56.7 ps after the mean of the 1,832 port registers, against 47.6 ps. Their clock gate took its clock through an extra BUFx4f (N6), because its enable comes straight from ``ls_req_valid`` and the tree reaches the gate about 300 ps ahead of the mean. Without the buffer (N9) the enable missed again, by 2.3 ps:

::

    FAIL slack:setup/func/slow worst -2.3 ps, total -2.3 ps      (N9, ls_req_valid to u_dcache.g_queue[0].u_gate.u_icg/ENA)

The gate's setup is the largest term on that path (57 to 60 ps for the regular ICG at SS, 34 to 40 ps for the super-low threshold one). With all eight request-queue gates in the super-low flavour (N10 to N20) the enable met its budget, but the faster gate moved the instruction cache's queue registers as far the other way:

::

    fail port_skew/func/SS/clk_core: 0.056293 ns (at most 0.0476),
         u_icache.g_queue[2].entry_request[93]$_DFF_P_/CLK at 0.3229, mean 0.3792; 90 of 1832 port registers over   (N20)

Only the data cache's four gates now take the super-low flavour. The instruction cache's gates meet the budget in the regular one. In N26 sign-off's clocks check passes in both modes at every corner.

Partition hold, area and routing
--------------------------------

The hold margin after routing went from 10 to 12 ps, since S5 read hold at +0.6 ps where the flow read +10.1 ps. Padded with buffers, the extra margin took the partition past its 63% (N11 at 20 ps, 63.7%; N12 at 15 ps, 63.5%; N17 at 12 ps, 63.5%). The repair after routing now pads hold with the kit's delay cells (HB1 to HB4), which the flow otherwise bars with the other small cells, and the repairs after the tree and at global route pad with buffers at 10 ps and not at all. With delay cells in every stage, two runs of four (N21 and N22) ended with gcell edges over their tracks at global route, and with buffers after the tree at 10 ps the mouth of the first data cache channel at the row gap ended one track over after repair (N24 and N25):

::

    capacity:20 usage:21 congestion:1   bbox = (169.8600, 60.4200) - (170.4300, 60.9900)     (N24)

M3 now keeps 15% of its tracks back for pin access, in place of 20%. N26 routed with no edge over and no router violation at 62.8%.

A repair after the tree had hung logic on ``if_req_addr[22]`` itself (N13), which sign-off's port-buffer check refused. The port buffers and port nets are now held from the tree on.

Tag macros' M4 cuts (M4.W.3)
----------------------------

The 324 markers of S4D lay on the ties between the tag macros' 96 nm M4 supply pins and their 0.216 um M5 straps. The grid generator draws each tie as two bars of V4 with M4 over the pin's whole height, 96 nm, four times M4's minimum width, and the rule forbids even multiples. The memories are empty cells in the layout, so at the top the tie's M4 stands alone. At the partition's own DRC the deck draws the macros as their LEF pins, which cover the tie, and so S5's samples found nothing. A single row of cuts (N14) kept the 96 nm of M4. Patches of 120 nm M4 (N15) crossed the macros' obstruction and left 3,840 router violations. The last stage now redraws each tie as one bar of cut under 72 nm of M4, inside the pin, on the final layout, which leaves the grid that placement and routing saw unchanged. The partition's drop with half the V4 cut area at these ties is in the sign-off runs below.

Top
---

The top's worst path in S4 ran from the March test engine's state decode to the east buffer memory's inputs (-172.4 ps in sign-off, -119.8 ps in the flow). Each buffer memory now takes the engine's active flag through a register of its own beside it (design review L8). On the partition views of N19 the top's flow setup went from -119.8 to -70.2 ps (T16), with no March test path among the misses:

::

    292 g_part -> u_wcb           (store links into the intake queues)
     21 g_part -> scan_out
     19 u_wcb -> u_wcb
      8 g_part -> u_refill        (miss links)
      6 core ports

Each top run lands differently on small changes of the partition's views, because the band's alignment chain and the timing-driven placement follow them: T17, on N20's views, read -202.2 ps, and T18, on N26's, -93.9 ps. The store links and the write-combining buffer's paths to the AXI write FIFO cross the band in one cycle, and closing them needs a register stage at each partition's drop point (design review L5).

The test-mode enables of the write-combining buffer's line clock gates missed the slew limit after routing (0.446 ns against 0.32 ns in S4). The repair after routing now repairs the trees of ``scan_en`` and ``test_mode`` alone, with case analysis lifted and every other net held. On T14's routed database it resized 44 cells and added 38 buffers on 35 nets.

Hold on the core inputs at FF (-20.8 ps in S4) comes from two differences between the flow and sign-off. Sign-off's extraction of the partition spine's long wires gives the same total resistance and capacitance as the flow's in another network, which is 21 ps slower at FF, and sign-off picks the mean-arrival reference register at each corner alone (5 ps). Two fixes were tried and dropped:

- The top's repair after routing took the core inputs 25 ps earlier for hold (E1, on T14's routed database). It touched 4,726 nets, and detailed routing still had 3,035 violations at its 23rd iteration when it was stopped.
- The partition took a hold budget of -25 ps on its core inputs (N18, N19). Sign-off then read the partition's core inputs 24.8 ps short of setup at SS, on 230 endpoints (N19), because a core input's window at sign-off, setup at SS plus hold at FF, is narrower than the two differences together.

The window is set by the clock paths of the top's registers and the partitions' port registers, which scale differently from SS to FF. The miss stays in ``signoff/pending``.

Release run R1
--------------

``make signoff`` from a clean clone of 4231917 rebuilt N26 and T18 to the same DEF files and ran the command at both levels:

::

    SIGNOFF PASS l1c_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN l1c_top (not signed off): 28 passed; open: mutants, slack; not applicable: frozen, antenna, faults, record

    l1c_top  fail setup/func/SS: -0.13518 ns (at least 0), g_part[0].u_part/mr_dc_strb[4] to u_refill.channel_size[1][0]$_DFFE_PP_/D;
                  1242 of 43368 endpoints miss, by 70.42 ns in all
    l1c_top  fail hold/func/FF: -0.027603 ns (at least 0), core2_ls_req_addr[23] to g_part[2].u_part/ls_req_addr[23]; 266 of 43322 endpoints miss
    l1c_top  PASS  drc   3 of 3 items passed; note: the deck ran on 382 of the die's 1908 windows
    l1c_part port_skew/func/SS/clk_core 0.039435 ns (at most 0.0476), rf_data_q[55]$_DFF_P_/CLK at 0.34, mean 0.3795; 0 of 1832 port registers over
    l1c_part drop/VDD 0.48386 % (at most 0.5), 3.39 mV at u_dcache.g_pair[2].u_pair/g_way[0].u_way.u_tag.u_ram

Before and after, in sign-off:

.. list-table::
   :header-rows: 1

   * - item
     - S4 and S5 (N6, T14)
     - R1 (N26, T18)
   * - partition port skew at SS
     - 56.7 ps, 12 registers over
     - 39.4 ps, none over
   * - partition setup and hold
     - +29.3 and +0.6 ps
     - +6.8 and +6.6 ps
   * - partition drop
     - 0.418%
     - 0.484%
   * - top setup at SS
     - -172.4 ps, 610 endpoints, -20.8 ns
     - -135.2 ps, 1,242 endpoints, -70.4 ns
   * - top hold at FF on core inputs
     - -20.8 ps, 289 endpoints
     - -27.6 ps, 266 endpoints
   * - top test-enable slew at SS
     - 0.446 ns on 9 pins
     - within 0.32 ns
   * - top DRC rule M4.W.3
     - 324 markers
     - none in the same 382 windows

The partition's port skew is 39.4 ps at SS against 47.6 ps, setup +6.8 ps and hold +6.6 ps. At the top the DRC sample of 382 windows has no marker of rule M4.W.3, the electrical check passes the test-enable slew and every port buffer, and the levels check rests on the partition's passed run. The top's setup (-135.2 ps, 1,242 endpoints) and hold on core inputs (-27.6 ps at FF, 266 endpoints) stay open. The worst setup paths now run on the miss links into the refill channels, such as ``g_part[0].u_part/mr_dc_strb[4]`` to ``u_refill.channel_size[1][0]``, with the store links and the write-combining buffer's paths to the AXI write FIFO behind them. The flat timing of both netlists reads setup -129.7 ps and hold -13.3 ps on five endpoints (``signoff/pending``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - N9
     - no delay buffer ahead of the request-queue gates
     - setup -2.3 ps on a data cache gate's enable
   * - N10
     - all eight request-queue gates super-low
     - setup +25.9 ps, hold +4.8 ps in the final report
   * - N11, N12, N13
     - hold margin after routing 20, 15, 12 ps (buffers)
     - 63.7%, 63.5%, 63.4%; N13 failed sign-off's port-buffer check
   * - N14, N15, N16
     - tag ties in one row; with 120 nm patches; redrawn at the floorplan together with the port nets held from placement on (so the overflow is not tied to either change alone)
     - M4 still 96 nm; 3,840 router violations; one edge over at global route
   * - N17
     - ties redrawn on the final layout, port nets held from the tree on
     - 0 violations, 63.5%
   * - N18, N19
     - core-input hold budget of -25 ps, with buffers and with delay cells
     - 63.8%; 62.9% but sign-off setup -24.8 ps
   * - N20
     - delay cells in every stage, no hold budget, port buffers held
     - sign-off slack, electrical, routing and DRC pass; port skew 56.3 ps early
   * - N21, N22
     - regular instruction cache gates
     - one and two edges over at global route
   * - N23
     - buffers after the tree and at global route, delay cells after routing
     - 63.6%
   * - N24, N25
     - hold margin 10 ps after the tree, then none at global route
     - one and two edges over at the first data cache channel's mouth
   * - N26
     - M3 reserve 15%
     - setup +27.0 ps, hold +10.0 ps, 62.8%, 0 violations
   * - E1
     - T14's repair after routing with the core inputs 25 ps earlier for hold
     - stopped, 3,035 violations at iteration 23
   * - T15
     - N13's views, test-control repair and core-input hold after routing
     - setup -551.3 ps on the March test engine's paths
   * - T16
     - March test select registers, N19's views
     - setup -70.2 ps, TNS -10.2 ns, hold +8.2 ps
   * - T17
     - N20's views
     - setup -202.2 ps, TNS -52.0 ns
   * - T18
     - N26's views
     - setup -93.9 ps, TNS -24.7 ns, hold +4.2 ps, 0 violations
