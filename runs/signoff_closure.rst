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

The hold margin after routing went from 10 to 12 ps, since S5 read hold at +0.6 ps where the flow read +10.1 ps. Padded with buffers, the extra margin took the partition past its 63% (N11 at 20 ps, 63.7%; N12 at 15 ps, 63.5%; N17 at 12 ps, 63.5%). The repair after routing now pads hold with the kit's delay cells (HB1 to HB4), which the flow otherwise bars with the other small cells, and the repairs after the tree and at global route pad with buffers at 10 ps and not at all. With delay cells in every stage, two runs of four (N21 and N22) ended with gcell edges over their tracks at global route, and with buffers after the tree at 10 ps the mouth of the first data cache channel at the row gap ended one track over after repair (N24 and N25). In N24 that edge, from (169.86, 60.42) to (170.43, 60.99) um, held 21 wires on 20 tracks.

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

Drop-point registers on the links
---------------------------------

In R1, 1,225 of the top's 1,242 setup misses in sign-off lay behind a partition's store link or a miss channel, which crossed the band from the partition's pins to an intake queue or a refill channel in one cycle:

::

    1093  -124.5 ps  st_valid     -> intake queues      110   -97.7 ps  st_data    -> intake queues
      10   -92.1 ps  mr_dc_valid  -> refill channels      5  -135.2 ps  mr_dc_strb -> refill channels
       5   -81.3 ps  mr_ic_valid  -> refill channels      2    -6.3 ps  st_strb    -> intake queues
       6   -22.5 ps  write-combining buffer -> AXI write FIFO; 11 endpoints inside the band       (R1, SS)

The plan puts a register stage at each partition's drop point on these links, and the RTL had it only on the key link and the sweep and lock controls. Each partition's store link and its two miss channels now pass through registers of their own (commit f2057cb, ``g_link_drop``). A store reaches its intake queue a cycle later, within the twelve credits' round trip, and a miss request waits in its register until its refill channel takes it. The bench's twelve runs pass with the same figures (``wcb_store_intake_per_kcycle`` 1000, hit latency 4), the top's mutants check catches 25 of 30 with the same five survivors as M6 (M7), and both Murphi models pass as they stand, with every switched-off rule failing as expected (MC1).

Where the registers stand decided the runs that followed (setup at SS in the flow):

.. list-table::
   :header-rows: 1

   * - run
     - the link registers
     - result
   * - T19
     - held under each partition
     - stopped at global route: the west intake queue drawn out over 640 um, its head paths at -341.5 ps
   * - T20
     - left to the placer
     - -69.4 ps, -2.0 ns in all, about 90 endpoints; partition 0's store registers beside its queue, 590 um from its pins (-64.8 ps)
   * - T21
     - set midway between driver and loads after global placement and locked for the second placement, which moved them all the same
     - -166.6 ps, -21.5 ns
   * - T22, T23
     - regions midway between each partition's store pins and the write-combining buffer's memory, for partitions 0 to 3 and 0 to 2
     - -182.0 and -171.2 ps, on other paths of the band that the changed placement lengthened
   * - T26
     - such a region for partition 0 alone
     - stopped: 13 router violations in the repair after routing

The registers are left to the placer. Partition 0's store registers stand beside its intake queue, where their outputs reach the queue over a few microns and their inputs come over the top's longest wire (-61.7 ps in, +186.7 ps out in T25). Three buffers on their leaf clock, about 70 ps, move that slack across (T27: the flow's setup from -61.7 to -28.7 ps).

Partition spine and alignment
-----------------------------

In R1 the spine that clocks the partitions drove 133 um of wire a stage, and its delay scaled like wire from SS to FF: a partition pin was reached at FF in 0.615 of its SS time, the band's registers in 0.548. The partitions' port registers were then later against the band at FF than at SS, which is where the core inputs missed hold (-27.6 ps at FF, -14.6 ps at SS). Each stage now drives at most 45 um (T20), and the ratio is 0.558 (T24).

The alignment loop set the band's mean arrival level with the partitions' port registers in the tree step's estimate. On extracted wires the band's tree came out faster and the spine slower, which left the partitions' port registers 37 to 42 ps later against the band's mean: +10 ps in the estimate and +47 ps extracted in T18, +14 and +56 ps in T20. The core inputs then missed hold, and the core outputs and scan outputs setup. Aligned 40 ps further on (T24), the core outputs took hold buffers, up to six each, and missed setup by 61.4 ps on about 280 endpoints. Aligned 20 ps further on (T25), the flow's setup was -61.7 ps on 40 endpoints, -0.7 ns in all, and the partitions' port registers stood about 30 ps behind the band's mean at SS and at FF alike.

Slew after routing
------------------

Sign-off of T25 (S8) found 21 pins over the slew limit, up to 0.62 ns against 0.32 ns, on the intake queues' line gate enables and the logic near them, where R1 had none:

::

    fail slew/func/SS: 21 pins over; worst u_wcb.g_intake[1].u_intake.g_line[0].u_gate.u_icg/ENA 0.623 ns (at most 0.32)   (S8)

The repair after routing now repairs the nets over the limit alone, with every other net held, as it does for the test-control trees. Its buffers are sized for slew, and on a March test data net to the west buffer memory they cost 300 ps of setup (T28, -158.8 ps); setup is therefore repaired next on the nets that the slew repair made or changed, with every other net held (T30, -46.5 ps). A slew repair of the whole top at global route, as the stock flow does, resized 40,663 cells, and detailed routing then had 38,934 violations at its third iteration (T29, stopped). Sign-off of T30 (S9) passes the electrical check.

Sign-off of T30
---------------

S9 ran the command's slack and electrical checks on T30 (its clocks check was stopped unfinished, since the release run judges it):

::

    PASS  electrical   13 of 13 items passed
    fail setup/func/SS: -0.045964 ns (at least 0), u_bist.ram_wdata[27]$_DFF_P_/QN to u_refill.u_ram.u_ram/wd_in[27];
                        37 of 44768 endpoints miss, by 0.2709 ns in all
    fail hold/func/FF:  -0.011714 ns (at least 0), core1_if_req_addr[20] to g_part[1].u_part/if_req_addr[20]; 9 of 44722 endpoints miss

.. list-table::
   :header-rows: 1

   * - item
     - R1 (T18)
     - S9 (T30)
   * - top setup at SS
     - -135.2 ps, 1,242 endpoints, -70.4 ns
     - -46.0 ps, 37 endpoints, -0.27 ns
   * - top hold
     - -27.6 ps at FF, 266 endpoints
     - -11.7 ps at FF, 9 endpoints; -10.2 ps at SS, 2 endpoints
   * - top electrical
     - passes
     - passes

The setup misses left are the March test engine's data to the west buffer memory across half the band (-46.0 ps, 5 endpoints), a path inside the engine (-35.3 ps) and one inside the write-combining buffer (-22.0 ps), two of partition 0's store link registers (-18.8 ps), and 26 core inputs by at most 4.0 ps. The hold misses are core inputs, most of them ``if_req_addr[20]``, whose register in the partition needs 15 to 20 ps more hold at FF than the other core inputs in the partition's view. Both stay in ``signoff/pending``.

Release run R2
--------------

``make signoff`` from a clean clone of 48caa14 rebuilt N26 and T30 to the same DEF files and ran the command at both levels, in 109 minutes:

::

    SIGNOFF PASS l1c_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN l1c_top (not signed off): 28 passed; open: mutants, slack; not applicable: frozen, antenna, faults, record

    l1c_top  fail setup/func/SS: -0.045964 ns (at least 0), u_bist.ram_wdata[27]$_DFF_P_/QN to u_refill.u_ram.u_ram/wd_in[27];
                  37 of 44768 endpoints miss, by 0.2709 ns in all
    l1c_top  fail hold/func/FF: -0.011714 ns (at least 0), core1_if_req_addr[20] to g_part[1].u_part/if_req_addr[20]; 9 of 44722 endpoints miss
    l1c_top  PASS  electrical   13 of 13 items passed
    l1c_top  PASS  clocks       16 of 16 items passed
    l1c_top  PASS  drc   3 of 3 items passed; note: the deck ran on 382 of the die's 1908 windows
    flat     func slow setup -0.0463 ns, 206 failing; func fast hold -0.0060 ns, 3 failing

The top's figures equal S9's, since the layout is the same. Its port skew on ``clk_core`` is 46.1 ps at FF against 47.6 ps, on 17 registers of the top's own ports, and the clock slew 32.7 ps. The flat timing of both netlists misses setup on the March test engine's paths as the top's run does, on the top's scan output 32 in the functional mode (-40.8 ps) and, by up to 24.3 ps, on core inputs into partition registers, and hold by 6.0 ps on ``if_req_addr[20]`` of cores 0 and 1 and by 1.6 ps on ``bist_fail``.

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
   * - T19
     - link registers under the partitions (f2057cb, with the regions later dropped)
     - stopped at global route, -341.5 ps
   * - T20
     - link registers to the placer; spine with a repeater every 45 um
     - setup -69.4 ps, -2.0 ns, hold -12.6 ps
   * - T21
     - link registers locked midway for the second placement; band aligned 40 ps on
     - setup -166.6 ps, -21.5 ns
   * - T22, T23
     - store link regions midway, for partitions 0 to 3 and 0 to 2
     - setup -182.0 and -171.2 ps
   * - T24
     - T20 with the band aligned 40 ps on
     - setup -61.4 ps, -8.3 ns, core outputs behind hold buffers
   * - T25
     - T20 with the band aligned 20 ps on (a863c65)
     - setup -61.7 ps, -0.7 ns, hold -16.8 ps
   * - S8
     - sign-off of T25, slack and electrical (clocks stopped unfinished)
     - setup -82.6 ps on 36 endpoints, hold -30.6 ps at FF; 21 pins over the slew limit
   * - T26
     - store link region for partition 0 alone
     - stopped, 13 router violations after the repair
   * - T27
     - T25 with useful skew on partition 0's store link registers
     - setup -28.7 ps, -0.16 ns
   * - T28
     - T27 with the slew repair after routing
     - setup -158.8 ps on the March test data to the west memory
   * - T29
     - T28 with a slew repair of the whole top at global route
     - stopped, 38,934 router violations at the third iteration
   * - T30
     - T28 with setup repaired on the slew repair's nets (80b3a71)
     - setup -46.5 ps, -0.2 ns, hold -9.6 ps, 0 violations
   * - S9
     - sign-off of T30, slack and electrical (clocks stopped unfinished)
     - setup -46.0 ps on 37 endpoints, hold -11.7 ps at FF on 9; electrical passes
   * - R2
     - release 1.1, make signoff from a clean clone of 48caa14
     - partition SIGNOFF PASS; top SIGNOFF OPEN on slack (setup -46.0 ps, hold -11.7 ps) and mutants

Partition input pins
--------------------

The top's hold misses fall on a few core inputs, most on ``if_req_addr[20]``, whose pin needs 144 to 196 ps of hold in the partition's fast view against about 100 ps for most other address bits. The probe P2 read the routed partition N26, rebuilt from commit 34c2700 to the same DEF as R2. The placement stage buffers every input at its pin, but its setup repair, which runs before the port nets are held (they are held only from the clock tree on), took the port buffer off 46 data inputs and drove each pin net to one or two buffers inside the way pairs, up to about 60 um from the pin. Those pins then carry the wire to the way pairs:

.. list-table::
   :header-rows: 1

   * - pin
     - capacitance in the fast view
     - load at the pin
   * - ``if_req_addr[20]``
     - 21.7 fF
     - two buffers at 59 and 62 um from the pin
   * - ``if_req_addr[27]``
     - 21.1 fF
     - two buffers in the instruction cache's fourth way pair
   * - ``if_req_addr[21]``
     - under 1 fF
     - its port buffer at the pin

At the top, the hold repair after routing of T30 inserted 2,292 buffers and left ``if_req_addr[20]`` at -10.7 ps, because the slew at that partition pin was already over the level that the repair keeps inputs of hardened blocks under, so no buffer could be added in front of it. The slow slew on the long pin net is also likely to lengthen the core-input setup paths at the top, which was not measured. The fix is to hold each input port buffer and its pin net from the placement stage on, as the clock tree stage does today, so that the setup repair can buffer only behind the port buffer. That changes the partition's layout, so it needs a new partition layout, its whole sign-off and a new top. It was not run, and the hold miss stays in ``signoff/pending``.

Two further changes were started and not run through sign-off, so nothing of them is in the design:

- A second set of the March test engine's macro pin registers beside the west buffer memory, loaded from the same sequence, for the top's worst setup path (the engine's data to that memory across half the band). The March test of the top passed on the RTL with it (2,568 cycles, the same as before). Its top layout read -171.7 ps at SS in the flow's own timing on extracted wires (-95.1 ns in all), against -46.5 ps for T30, with the worst paths now on partition 3's miss link and its drop registers (-116 to -126 ps). The band's placement moved with the change, so it is not judged yet, and it was not taken into the design.
- A bench check of the rotating order of every round-robin picker at the top, against the mutant that survives in the refill request picker (bit 2 of the pointer stuck at 0). The twelve bench runs passed with it and their figures unchanged. The mutant applied to every picker failed all twelve runs. Applied to the AXI request picker alone, it failed only the fabric reset run, the only one in which two miss channels wait for AXI at once. The check was not taken into the bench, because the sign-off command's bench may not reach inside the design and its mutants are simulated on a flattened copy, so the check would not count there. Such a mutant needs a test at the ports, with the read address channel held off so that several miss channels wait.

The top's DRC on three further draws of windows (seeds 1 to 3) was started on T30 and did not finish, so the deck has still run on only 382 of the top's 1,908 windows.

Port buffers on every input
---------------------------

The fix of the previous section was run as N27, with every input's port buffer and pin net held from the port buffering on. The partition's setup then missed by 32 ps on the enables of the data cache's request-queue clock gates, whose path from ``ls_req_valid`` could no longer shed its BUFx2, so N28 left the two inputs that reach a clock-gate enable (``if_req_valid`` and ``ls_req_valid``) free. N28 met setup by 48.8 ps, but ``if_req_addr[20]`` still presented 20.6 fF in the fast view, and the placement log showed why. The port buffering had inserted only 260 input buffers, because the timing-driven global placement had already put buffers of its own on 46 pin nets, and the port buffering skips a pin net that drives buffers. P2's reading, that the setup repair had removed the port buffers, was wrong.

N29 therefore also holds the input pin nets through both global placements and frees them just before the port buffering. Every used data input then gets its buffer at the pin (305 of them), and the largest input pin in the fast view is ``if_req_addr[24]`` at 5.8 fF. The partition met its flow timing with margin, and the top built on its views met hold on every core input:

.. list-table::
   :header-rows: 1

   * - run
     - buffered inputs
     - largest input pin, fast view
     - partition setup / hold
     - top setup / hold
   * - N26 and T30
     - 260
     - 21.7 fF (``if_req_addr[20]``)
     - +27.0 / +10.0 ps
     - -46.5 / -4.3 ps
   * - N27 and T32
     - 260
     - not read
     - -32.3 / +12.0 ps
     - -107.2 / +4.2 ps
   * - N28 and T33
     - 260
     - 20.6 fF (``if_req_addr[20]``)
     - +48.8 / +12.4 ps
     - -85.6 / +5.0 ps
   * - N29 and T34
     - 305
     - 5.8 fF (``if_req_addr[24]``)
     - +35.7 / +11.6 ps
     - -38.8 / +4.6 ps

Figures are the flow's own, on extracted wires, setup at SS and hold at FF. The top's placement moves with every new set of partition views, so T32 and T33 mostly measure that movement. Their worst paths lay on the write-combining buffer's intake and the AXI write data, not on the core ports.

While the N28 change was being written into N29, the line that buffers the partition's outputs was deleted by an editing slip, so N29 and T34 were laid out without output port buffers. Each output is driven by its own logic cell, which the repair sized for the 10 fF load of the partition's constraints. T34's worst setup endpoints are now those outputs, the scan outputs (-38.8 ps) and the fetch response data (-29.7 ps). The output buffering was put back in N30, and the first global route ended one track over under the load/store port, where the 45 further input buffers and the 328 output buffers fill the top rows. N31 spread the logic again around the port buffers with an incremental global placement, and one edge at the row gap's channel mouth, a known hot spot (runs N24 and N25), ended one track over after repair. The release run R3 (``make signoff`` from a clean clone of 7d7c746) rebuilt N29 and T34 and read them at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - R2 (N26, T30)
     - R3 (N29, T34)
   * - top setup at SS
     - -46.0 ps, 37 endpoints
     - -40.7 ps, 15 endpoints, all inside the band
   * - top hold at FF
     - -11.7 ps, 9 endpoints
     - -1.9 ps, 19 endpoints
   * - partition port skew at SS
     - 39.4 ps
     - 48.5 ps against 47.6 ps, on two of the data cache's request-queue registers
   * - partition utilization after routing (targets script)
     - 62.8%
     - 62.5% against 63%, without the 328 output buffers
   * - flat timing, setup and hold
     - -46.3 and -6.0 ps
     - -67.6 and +3.6 ps, the worst on the top's scan output 32, the partitions' reset synchronizers and their unbuffered fetch response outputs

::

    fail port_skew/func/SS/clk_core: 0.048534 ns (at least 0.0476), u_dcache.g_queue[2].entry_request[101]$_DFF_P_/CLK at 0.3698, mean 0.4183; 2 of 1833 port registers over
    FAIL  utilization l1c_part     62.5% of cells, taps and macros over the core, target 63%

The top's other checks that had ended passed. Its clocks, DRC, constraints, exceptions and mutants checks had not ended when the run was stopped. The change would have cost the partition its SIGNOFF PASS and the utilization target, both through the output buffers that the same change had lost, so it was reverted (07b4408) and the layout stays that of release 1.1. The next attempt is the input buffering of N29 together with the output buffers, with the overflow of N30 and N31 removed at its cause, which would also restore the utilization and let the request-queue registers' skew be read again.

Every port buffered, and rounds of repair on extracted wires
------------------------------------------------------------

N32 took N31's placement, with every used input and output buffered at its pin, and routed it again globally after the repair, as a whole. The incremental route after the repair had left the vertical edge at the mouth of the first data cache channel at the row gap (x 172.7 um, y 55.3 um) at 17 wires for the 16 that the report gave. The router's own summary of that route said that each of its 36 edges over the adjusted capacity still had free tracks, so the report's capacity is the adjusted one, and the flow's check is stricter than its comment claimed. The whole route ended with no edge over even the adjusted capacity, and stored no congestion marker. The router had, however, written its earlier route's markers into the new report file, which the check then read as an overflow. The check now counts each route's markers in the database as the route ends, clears them before the next route, and takes a route that stores none as clean.

N32 passed sign-off's slack and electrical checks, but its port skew was 63.4 ps:

::

    fail port_skew/func/SS/clk_core: 0.063367 ns (at most 0.0476), u_dcache.g_queue[3].entry_request[59]$_DFF_P_/CLK at 0.3194, mean 0.3828; 77 of 1833 port registers over

The clock paths of the data cache's four request queues showed the cause. In release 1.1 the gates of queues 1 to 3 hung one buffer below a third-level tree buffer. In N32 the tree builder hung the gates of queues 0 and 3 straight on a third-level buffer about 80 um away, and queue 3's registers came up to 63 ps early. N33 levels the queue gates after the tree. A gate whose registers arrive more than 15 ps ahead of the mean of the core port registers, in the tree step's estimate, gets a buffer in front of its clock pin, up to three. In N33 only queue 3's gate needed one. Sign-off's clocks check then passed, with a port skew of 36.6 ps. The step takes the port registers as every cell in the fan-in and fan-out of the core ports that has a clock pin, where the script that writes the views counts flip-flops alone. On R4's partition, with sign-off's parasitics at SS, the step's set holds the views script's 1,469 registers and the eight request-queue gates, whose earlier clock pins take the mean from 378.7 to 377.8 ps, well inside the step's 15 ps threshold. Its comment names the enable from ``ls_req_valid``, which holds for the data cache's gates, while the instruction cache's gates take theirs from ``if_req_valid``.

N33 also gives the partition's ``scan_in`` and ``scan_out`` the 450 ps budget of its core ports. These bits pass through the top to its own scan ports without a register, and the top's ``scan_out[9]`` missed setup by 22.4 ps on the partition's own path to its pin (E2), with 52 ps of buffer and wire at the top.

At the top the ECO stage now ends with rounds of repair on extracted wires. Each round repairs setup, hold and the limits, routes the changed nets and is kept only if it gains. The probes E1 to E4 ran them on routed tops in a work folder:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - rounds
     - setup before
     - setup after
     - hold before
     - hold after
   * - E1
     - release 1.1 (T30)
     - 3
     - -46.5
     - -22.4
     - -9.6
     - +2.4
   * - E2
     - release 1.1 (T30)
     - up to 10, 6 kept
     - -46.5
     - -22.4
     - -9.6
     - +2.5
   * - E3
     - T35, on N32's views
     - 3
     - -40.3
     - -29.2
     - -1.3
     - +10.5
   * - E4
     - T35, rounds for any gain
     - 5 kept
     - -40.3
     - -27.9
     - -1.3
     - +10.5

Slack is the flow's, on extracted wires, in ps, setup at SS and hold at the worse corner. Every round ended with no router violation. The rounds stop at about -22 ps, where the worst paths are the partitions' scan outputs, the March test engine's data to the buffer memories and core outputs that carry hold buffers. T36 is the whole top flow on N33's views with the rounds in the ECO stage. Its existing repairs took it from -52.0 ps of setup and -35.2 ps of hold to -22.7 and +5.0, and the rounds to -22.4 and +5.1. Sign-off's slack check of T36 read:

::

    fail setup/func/SS: -0.033478 ns (at least 0), g_part[0].u_part/st_data[0] to g_link_drop[0].store_data[0]$_DFF_P_/D; 40 of 44768 endpoints miss, by 0.2295 ns in all
    fail hold/func/FF: -0.001154 ns (at least 0), core3_if_req_addr[8] to g_part[3].u_part/if_req_addr[8]; 2 of 44722 endpoints miss, by 0.002279 ns in all

The worst setup path is partition 0's store link into its drop registers. The placer puts them at x = 750 um, under partition 3 and beside the write-combining buffer's intake, so the link crosses about 650 um of band in one cycle. Held nearer the partition they had cost other paths of the band more (T19 to T26, section Drop-point registers on the links). T37 repeated T36 with rounds for any gain, and ended at the same -22.4 ps in the flow with less total negative slack (-0.80 against -1.01 ns), so it was not kept.

Run R4 (``make signoff`` from a clean clone of fec57db) rebuilt N33 and T36 to the same DEF files. The partition's run ended in SIGNOFF PASS, and the top's slack check read what T36's had. The top's run ended in SIGNOFF OPEN with slack alone open. The project's own scripts ran on a copy of R4's build (R4S):

::

    SIGNOFF PASS l1c_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  slack        33 of 36 items passed, 1372 s
    PASS  clocks       16 of 16 items passed, 6129 s
    SIGNOFF OPEN l1c_top (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, faults, record
    FLAT func slow setup wns_ns -0.0455 tns_ns -5.6163 failing 518 partition_wns_ns -0.0455
    FLAT shift slow setup wns_ns -0.0264 tns_ns -0.0457 failing 2 partition_wns_ns -0.0264
    FLAT func fast hold wns_ns 0.0070 tns_ns 0.0000 failing 0 partition_wns_ns 0.0105

Flat timing across the hierarchy
--------------------------------

The flat timing of R4S times both netlists together, on sign-off's parasitics of R4, with the top's constraints. Its worst path in the shift mode, and the worst but one in the functional mode, is the reset into partition 3's first synchronizer stage:

::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: g_part[3].u_part/u_reset_sync.reset_stage1$_DFF_P_
                   380.0  382.8 ^ input external delay
      13.4   77.2   64.0  482.3 ^ rebuffer32780/Y (BUFx3_ASAP7_75t_R)
      14.7   85.4   83.9  566.2 ^ load_slew29136/Y (BUFx3_ASAP7_75t_R)
      22.0  123.2   91.0  811.3 ^ load_slew30802/Y (BUFx3_ASAP7_75t_R)
      14.5   30.8   76.4  887.7 ^ rebuffer1782/Y (BUFx12f_ASAP7_75t_R)
       2.5   25.5   56.5  944.2 ^ g_part[3].u_part/input7531/Y (BUFx2_ASAP7_75t_R)
                   952.0  952.0   max_delay
                   -33.6  918.4   library setup time
                          -26.4   slack (VIOLATED)

Both levels bound ``rst_core_n`` by one core period without clock latency. At the top each partition is its timing view, and the view puts a setup check from ``clk_core`` on the reset pin that subtracts the partition's own clock latency. In a session on R4's top database with the slow view and no parasitics, that check added 261 ps to the required time at each partition's reset pin, where the partition's own share is 91 ps (its input buffer and the synchronizer's setup). The top thus read about 650 ps of slack there, and its repairs left the reset net on BUFx2 and BUFx3 cells of 64 to 91 ps each across the strip. The top's own slack check passes this path on that credit; only flat timing counts it in full.

The fix disables the view's check on the reset pin and ends the top's share of the bound at the partition pins, 120 ps short of the period. In T38, on dcdaed4 with that change alone, the reset nets met their bound, but the timing-driven placement then moved the whole top: the flow's setup after routing was -31.0 ps and -6.46 ns in all, against -22.7 ps and -0.87 ns in T36, and -57.2 ps after the rounds, on the March test data into the refill memory. The change was not kept.

The worst path in the functional mode is a core input into a partition's index stage:

::

    Startpoint: core1_ls_req_addr[13] (input port clocked by clk_core)
    Endpoint: g_part[1].u_part/u_dcache.g_pair[1].u_pair/copy_mixed[8]$_DFF_P_
                   836.7  836.7   clock network delay (propagated)
                   380.0 1216.7 v input external delay
       0.7   11.1   28.6 1247.5 v port_buffer34363/Y (BUFx2_ASAP7_75t_R)
       1.4   16.8   40.8 1288.4 v hold59488/Y (BUFx4_ASAP7_75t_R)
       1.0   12.9   32.2 1320.6 v hold59489/Y (BUFx2_ASAP7_75t_R)
       1.1   13.1   30.8 1351.4 v hold60633/Y (BUFx2_ASAP7_75t_R)
       3.6   26.6   38.7 1390.1 v g_part[1].u_part/input7358/Y (BUFx2_ASAP7_75t_R)
      25.0   73.4   45.8 1435.9 v g_part[1].u_part/rebuffer9205/Y (BUFx3_ASAP7_75t_SL)
       0.6   19.0   51.2 1487.1 v g_part[1].u_part/u_dcache.g_pair[1].u_pair/hold19643/Y (HB1xp67_ASAP7_75t_R)
       0.8   19.4   36.0 1523.2 v g_part[1].u_part/u_dcache.g_pair[1].u_pair/hold21249/Y (HB1xp67_ASAP7_75t_R)
       4.1   29.1   42.6 1565.8 v g_part[1].u_part/u_dcache.g_pair[1].u_pair/hold16131/Y (BUFx2_ASAP7_75t_R)
       2.8   40.5   65.9 1631.7 v g_part[1].u_part/u_dcache.g_pair[1].u_pair/_3131_/Y (AO32x1_ASAP7_75t_R)
       7.0   52.8   61.8 1693.5 ^ g_part[1].u_part/u_dcache.g_pair[1].u_pair/_3132_/Y (XOR2x2_ASAP7_75t_L)
                   768.0 1720.0   clock network delay (propagated)
                          -45.5   slack (VIOLATED)

The path carries hold buffers at both levels, three at the top (104 ps at SS) and three inside the partition (130 ps). Its input delay counts from a register that the top's constraints pick as the one nearest the mean clock arrival. Timed flat, that choice runs over the partitions' registers too, and picked one in partition 3 (``u_dcache.miss_addr[25]``, 836.7 ps late at SS). The top's own sign-off picks ``u_wcb.g_intake[2].u_intake.g_line[1].data[37]``, as the specification's budgets intend. A probe on R4's flat netlists with that pin as the reference for every core port moved the miss across the window rather than removing it: the core inputs read -1.9 ps, and the core outputs -39.7 ps (``core1_if_req_ready``). So the miss is the window between setup at SS and hold at FF on the core ports, with the clock variation between the band and the partitions, that the top's own checks also show. The boundary register stage at the core ports would widen it. The flat script's reference choice differs from the specification's and stays as it is; this is listed in the README.

Band alignment on extracted wires
---------------------------------

The tree step aligns the band with the partitions in its own estimate and stops once the partitions are at least 8 ps ahead of the band at SS. In T36 it stopped after nine stages, with the band at 842.4 ps and the partitions' core port registers at 818.6 ps (late arrivals). On R4's extracted wires (sign-off's parasitics, one corner a session, the partition's views) the same means read:

.. list-table::
   :header-rows: 1

   * - corner
     - band, 18,770 registers
     - partition clock pins
     - partitions' core port registers
     - partitions against the band
   * - SS
     - 791.5 ps
     - 490.2 ps
     - 848.2 ps
     - 56.7 ps later
   * - FF
     - 435.7 ps
     - 277.0 ps
     - 471.3 ps
     - 35.6 ps later

The band came out 50.9 ps faster than its estimate and the spine 29.6 ps slower, so the partitions stood 80.5 ps further behind the band than the tree step had placed them, against 37 to 42 ps in T18 and T20. With the partitions late, the core inputs take hold buffers at FF and the core outputs lose setup at SS, which is where R4's misses lie.

T39 added three stages to the chain (12 in all) from the same placement. The core inputs then took no hold buffer at the top, and became the worst paths at -18.2 ps. The core outputs, whose hold the later band makes harder, carried 170 to 230 ps of hold buffers and missed setup by up to 6.7 ps. The flow's setup went from -22.4 to -18.0 ps and its total from -1.01 to -0.88 ns, but the repair round that was kept left 3,739 pins at or over a limit, and the rounds that cleared them lost 61 to 104 ps of setup. So a shift of the alignment moves the miss between the core inputs and outputs without closing both, since each side's window between setup at SS and hold at FF is narrower than the clock variation between the band and the partitions. T39 was not kept.

Release run R5
--------------

R5 is ``make signoff`` from a clean clone of dcdaed4 with an empty build, followed by ``make handoff``, in 3 h 32 min. Its layouts are R4's DEF files, and its figures are R4's:

::

    SIGNOFF PASS l1c_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  slack        33 of 36 items passed, 1079 s
            fail setup/func/SS: -0.033478 ns (at least 0), g_part[0].u_part/st_data[0] to g_link_drop[0].store_data[0]$_DFF_P_/D; 40 of 44768 endpoints miss, by 0.2295 ns in all
            fail hold/func/FF: -0.001154 ns (at least 0), core3_if_req_addr[8] to g_part[3].u_part/if_req_addr[8]; 2 of 44722 endpoints miss, by 0.002279 ns in all
    SIGNOFF OPEN l1c_top (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, faults, record
    func   slow  setup     -0.0455      -5.6163      518          -0.0455         0.017352
    shift  slow  setup     -0.0264      -0.0457        2          -0.0264         0.503921
    targets: PASS
    same views: PASS

The make run ended with an error because the flat timing summary failed. The other own scripts and their refusals passed, and ``make handoff`` wrote every view.
