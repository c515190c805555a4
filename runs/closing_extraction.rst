Closing rounds on sign-off's extraction
=======================================

The top of release 1.5 (layout T54) read setup -72.2 ps, hold +5.0 ps and no slew miss in the flow, and sign-off read setup -129.5 ps, hold -1.6 ps and 27 pins over the slew limit. The flow's gate passed it, since the final report took no limit of slew or capacitance. This record gives the cause, the closing rounds that now end both ECO stages, and release run R9.

Cause
-----

The flow's last repairs and its final report judged the routed wires by the layout tool's own extraction, and sign-off extracts the DEF with the open extractor. On T54's final database, in one session of the layout tool with the functional constraints:

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup, SS
     - hold, FF
     - pins over a limit
   * - the layout tool's extraction, as the final report had it
     - -72.2 (-16.75 ns)
     - +5.1
     - 23
   * - the same, with each cut layer's resistance set in the database
     - -72.2 (-16.75 ns)
     - +5.1
     - 23
   * - sign-off's SPEF of S12
     - -129.5 (-22.88 ns)
     - -4.5
     - 27

The timer on sign-off's SPEF gives sign-off's setup and slew figures exactly. Its hold at FF is 2.9 ps worse than sign-off's, since both corners are loaded in one session. The last rounds of repair on extracted wires (``6_final.log`` of T54) ended with the message that 23 pins were still past their limits, on their own parasitics, and nothing read it.

The open extractor's SPEF of the same DEF, with each cut at the platform's resistance (``flow/extract.tcl``), equals the one that sign-off wrote, line for line apart from the date. The final report and the closing rounds therefore read that SPEF, and the gate fails on any pin over a limit of slew, capacitance or fanout (``electrical``). On T54 the new report reads setup -129.5 ps, hold -4.5 ps and the 27 slew pins, and the gate fails with 29 items when ``signoff/pending`` is empty.

Closing rounds
--------------

Both ECO stages end in closing rounds (``flow/closing.tcl``). A round writes the DEF, extracts it, and repairs one kind of miss with every cell in place locked. The drivers of the nets over a limit are raised to the strongest buffer or inverter, or, once none is left to raise or their round was lost, the ends that miss hold are padded. The nets whose pins changed are routed again and the design is extracted once more. A round is kept if it leaves fewer nets over a limit or better hold, and neither worse, and costs setup no more than 10 ps, and otherwise it is taken back with its wiring. The layout that is written is always one that an extraction after its last routing change has judged.

The trials that led there ran in scratch folders, from T54's routed database of the ECO stage or from its final database:

.. list-table::
   :header-rows: 1

   * - run
     - closing repair
     - result
   * - T60
     - the ECO stage's first repairs on sign-off's extraction, then the rounds of repair on extracted wires
     - after three rounds -94.9 ps and -43.0 ns of TNS on the rounds' own extraction, where T54 had -128.8 ps and -17.8 ns after two; stopped
   * - T61
     - slew repair on the nets over a limit and hold repair that may break setup, cells free
     - 2,404 nets touched; round 2 read setup -779.1 ps and 51 nets over a limit; stopped
   * - T62
     - as T61, with strong low-threshold buffers and hold repair that keeps setup
     - 2,809 nets touched; round 2 read setup -295.4 ps and 33 nets over a limit; stopped
   * - T63
     - as T62 in trials, cells locked, limits and hold in rounds of their own
     - limits round 24 to 8 nets but setup -383.5 ps, taken back; hold round kept, hold +1.3 ps, setup -129.7 ps
   * - T64
     - drivers raised in place of buffering, then hold
     - 24, 12 and 6 nets over a limit, setup -122.1 and -99.1 ps; the fourth round raised nothing more and was taken back; hold round kept: 6 nets, setup -99.8 ps, hold +1.4 ps

The repair's own buffering on the long routed nets did the damage in T61 to T63. On the refill unit's bus data it first strung weak regular-threshold buffers (setup -323.8 ps before routing), and with strong buffers alone the routed buffers still sat on the same detoured wire (``rebuffer26072`` at 210.6 ps for 7 fF). With cells free, the repairs also moved neighbours and changed the pins of 1,928 nets for 24 repaired, and the rerouted nets detoured round the band's crowded edges. Raising a driver changes its net alone. Setup repair on sign-off's parasitics over the whole routed top was taken back by the repair itself each time (timed in full it ended worse), so the closing rounds do not repair setup.

The partition's closing round found N38 clean (setup +53.1 ps, hold +10.1 ps, no pin over a limit) and changed nothing, so its DEF is N38's.

Release run R9
--------------

R9 ran ``make signoff`` and ``make handoff`` in a clone of a770a05 whose build held the stages of CI run C19. Synthesis, the partition's ECO stage and the whole top flow ran again, as their stamps required. The partition's DEF equals N38's. The top's stages up to routing equal T54's, and its closing rounds ran as follows:

.. code-block:: text

   6_final_close0: 24 nets over a limit, worst setup -129.5 ps, worst hold -4.5 ps
   6_final_close1: 24 drivers raised, 46 nets touched
   6_final_close1: 14 nets over a limit, worst setup -147.7 ps, worst hold -4.6 ps
   6_final_close1 taken back
   6_final_close2: hold, 324 nets touched
   6_final_close2: 24 nets over a limit, worst setup -130.0 ps, worst hold 1.3 ps

In T64 the same limits round gained 7.4 ps of setup, and here it lost 18.2 ps. T64 started from the final database, without the placement regions and the routing state that the flow's session still holds. The cause of the difference was not traced, and two runs are too few to tell which figure is typical.

The remaining slew pins sit on two-pin nets between repair buffers with 100 to 120 um between their pins, routed with 345 to 371 um of wire (``load_slew31228/A``, ``rebuffer32919/A``, ``rebuffer9080/A``, ``rebuffer26072/A``), and one of 24 um routed with 272 um (``load_slew63008/A``). Most of their delay is in the wire, so neither a stronger driver nor buffers along the same route bring their far ends under 320 ps.

R9's sign-off of the top:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 27 pins over; worst load_slew31228/A 0.8725 ns (at most 0.32)
   FAIL  slack        34 of 37 items passed
         fail pending/hold/*: nothing fails under the pending row l1c_top:slack:hold/*: remove the row
         fail setup/func/SS: -0.12991 ns (at least 0), u_refill.bus_data[23]$_DFF_P_/QN to u_refill.rf_data[151]$_DFFE_PP_/D; 369 of 44902 endpoints miss, by 16.78 ns in all
         fail output_setup/func/SS: -0.018706 ns (at least 0), u_refill.bus_data[42]$_DFF_P_/QN to scan_out[32]; 1 of 844 endpoints miss, by 0.01871 ns in all

The slack check's failure on the pending row for hold is that row's alone: hold met at every corner (+5.1 ps at FF, +17.7 at TT and +33.1 at SS), and the row was dropped in 8050a69. With the rows of 8050a69, S13 (slack and electrical on T65 in R9's build) ends with both checks open and every failing item pending.

The partition's run ends in SIGNOFF PASS with R8's figures (setup +20.6 ps, hold +10.1 ps, port skew 29.2 ps, drop 0.484%, 104.3 mW, utilization 62.6%). Both top runs pass 27 checks, with drop 1.219%, 463.9 mW, port skew 20.3 ps, clock slew 47.2 ps, DRC on 382 of 1,908 windows and mutants 27 of 30 and 17 of 20. The own scripts pass scan shift, the four-state reset run, the March test, targets (62.6%, SLVT 8.7% and 11.3%), the grid report, the own drop run at the top (0.964% and 1.077%) and the reset check, and each refuses its bad input. Flat timing fails and refuses its bad input:

.. code-block:: text

   FLAT func slow setup wns_ns -0.1300 tns_ns -26.1421 failing 608 partition_wns_ns -0.0426
   FLAT func fast hold wns_ns -0.0033 tns_ns -0.0089 failing 7 partition_wns_ns -0.0033
   FLAT shift slow setup wns_ns 0.1485 tns_ns 0.0000 failing 0 partition_wns_ns 0.1652

The flat hold misses run from ``core0_ls_req_wdata[1]`` into partition 0's request-queue registers, and the reset into partition 3 meets setup by 165.2 ps. ``make handoff`` wrote every view and its same-views check passed, and R9 took 2 h 53 min. CI run C20, from a clean clone of a770a05 beside R9, passed in 46.0 minutes and built the same DEF files.

What failed or went unchecked: the top misses setup, the ``scan_out[32]`` budget and the slew limit by as much as T54 did, and no ECO or flow change in this work moved them. The limits round was judged on one run in the flow and one scratch run, whose outcomes differ in sign. No scripts or patches of ECOs or metal changes were retired, so none stands outside the build. The drop maps and tables of ``runs/ir_peak_power.rst`` were not made again on R9.
