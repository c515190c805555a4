One-line store streams and the layouts of release 1.4
=====================================================

Release 1.3 ran the line register's 256-cycle count from the store that opened it. A stream of stores to one line then lost a cycle each time its register reached the bound, and the layout that carried the reset repairs missed timing by more than release 1.2's. The RTL was mended at commit e1a2a41, four RTL changes and a placement region went into a new top layout, and the flat timing script was brought in line with the port budgets. Release run R7 rebuilt both levels and ran them through sign-off.

One-line store streams
----------------------

A register that reaches its bound requests its flush and takes no store until the grant. The next store to its line waited for that grant although the other register was free. The intake's head did not pop in that cycle, each expiry added one store to the intake queue, and the queue, which pops at most one store a cycle, never caught up. Once the store link's credits were used, ``ls_req_ready`` fell for a cycle, 258 cycles apart. Such a store now opens the free register. The waiting register is then the older one, and the write-combining buffer grants a partition's older register first, so the two entries of the line are made in order and written in order, as entries of one line always are.

``store_stream`` gained two one-word streams of 1,100 stores (testbench description, section Reset and store-bound phases). With the same bench (simulator, seed 1):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``store_stream``
   * - 82fe558, release 1.3
     - fails with 5 errors: core 0's ready low at stream cycles 783 and 1041 on a cached word, and every core's ready low on the four-core store-miss streams, first at cycle 269 on cores 0 and 3; 998 of the 1,100 stores taken in the first 1,000 cycles
   * - e1a2a41, the mend alone
     - passes, ``store_hits_one_word_per_kcycle`` 1000
   * - 4edb670 and later
     - passes, 1000

Over seeds 1 to 8 every store was in memory within 297 cycles of its acceptance, against the phase's limit of 320. The other eleven runs give the same figures on the mended RTL as on release 1.3.

Timing
------

The worst paths of release 1.3's top (R6) were read, and each was shortened in the RTL where its structure, not its placement, set the delay.

.. list-table::
   :header-rows: 1

   * - path in R6 (setup at SS)
     - change
     - commit
   * - ``popped`` to ``queue_count`` in partition 0's store intake, -73.3 ps, 49 endpoints
     - the line compares, masks and full tests are formed for both head candidates, and the pop flag selects the results
     - 19e4836
   * - ``read_entry2`` to the write request FIFO, -72.7 ps, 133 endpoints
     - the issued entry's address, mask and uncached flag are looked up a cycle earlier into registers
     - cb3bbae
   * - ``u_core_fifo_hold`` to the write request FIFO, -61.7 ps, 43 endpoints
     - the FIFO's write half has its own copy of the core FIFO hold
     - 03ab2ee
   * - ``axi_rready`` and ``axi_bready`` in flat timing, -3.8 ps
     - the ready outputs are gated by their own copy of the fabric reset synchronizer
     - 03ab2ee
   * - ``expected`` to ``mismatch`` in the top's March test engine, -195.9 ps at global route in T47
     - each buffer memory's word is reduced before the expected value picks
     - 71f536f

The top was then laid out again on a partition of the same outline (N38). Without a region for partition 0's store link registers, the placer set them beside the intake queue, 575 um from the partition's pins, and the rounds' slew repair strung that wire until it missed by 279.9 ps (T41). The region of 7c311ee holds them midway. The top met setup in the flow at +0.4 ps with hold +5.0 ps (T48), against -45.9 ps and +4.5 ps for T40. Sign-off reads the core inputs a few picoseconds worse than the flow's extraction does, and one repair buffer's input over the slew limit, which the flow reads within it.

The partition's utilization
---------------------------

The targets script wants 62.5 to 63.5%. On R6's outline the partition of release 1.4 synthesizes to 32,887 cells and covers 62.6% after routing (N38). Narrower and lower outlines were tried first: 250.992 um wide (N35, 63.1%), 117.72 um high (N36, 63.3%) and 252.288 um wide (N37). Each changed the die, and none gave a top layout that could be kept. On the 1,049.76 um die of N35 the bump map has 21 columns whose outer bumps stand 24.9 um in, and the bare grid dropped 1.93% at a corner (T42). With 9.65 um ends to keep the die at 1,059.264 um, global routing overflowed (T43). On N36 and N37 the top missed by 205 ps (T44) or overflowed (T45). Wider M8 straps brought the bare grid to 1.89%, but changed the placement, and global routing then missed by 1,152 ps (T46). The outline therefore stays at 253.368 x 118.8 um, and 62.6% meets the target by 0.1 point.

Flat timing
-----------

Flat timing read the top's SDC, whose port delays take their reference pin from the register nearest the mean clock arrival. With the partitions' registers in the netlist, that was a partition register clocked about 470 ps late, so outputs such as ``bist_fail`` showed hold misses that the top's budgets do not have, and core inputs showed more hold than they have. Each flat run now reads the SDC that the top's sign-off wrote for its mode and corner, whose reference pins are the top's own registers. On R6's netlists and parasitics the hold figure moves from -19.5 ps on ``bist_fail`` and ``bist_done`` to -13.4 ps on core inputs into the partitions' store queues. A run with 100 ps more hold uncertainty must fail, and fails at -110.8 ps.

Results
-------

Release run R7 (``make signoff`` from a clean clone of d4ecebd with an empty build, then ``make handoff``) rebuilt N38 and T48 to the same DEF files. The figures of release 1.2 and 1.3 are those of their release runs (R5 with R4S, and R6).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - release 1.4 (R7)
   * - top setup at SS, sign-off
     - -33.5 ps, 40 endpoints, -0.23 ns in all
     - -73.3 ps, 574 endpoints, -10.07 ns in all
     - -7.8 ps, 26 endpoints, -0.088 ns in all
   * - top hold at FF, sign-off
     - -1.2 ps, 2 endpoints
     - -2.8 ps, 15 endpoints
     - +5.6 ps, met
   * - top electrical, sign-off
     - passes
     - passes
     - one pin 33.7 ps over the slew limit
   * - flat timing, functional setup
     - -45.5 ps, 518 endpoints
     - -74.7 ps, 1,681 endpoints
     - -125.9 ps, 7 endpoints, -0.187 ns in all (the reset into partition 3)
   * - flat timing, shift setup
     - -26.4 ps (the reset)
     - +43.1 ps
     - -125.9 ps (the reset into partition 3)
   * - flat timing, hold
     - +7.0 ps
     - -19.5 ps on ``bist_fail`` and ``bist_done``
     - -0.2 ps on 2 core inputs
   * - partition utilization after routing
     - 62.6%
     - 62.4%
     - 62.6%
   * - partition setup and hold, sign-off
     - +17.4 ps and +10.5 ps
     - +44.3 ps and +8.8 ps
     - +20.6 ps and +10.1 ps

The flat figures of release 1.2 and 1.3 count the ports from a register among all, and those of R7 from the top's own, so the hold rows are not alike. On R6's data with the new reference, flat timing gives functional setup -74.7 ps on 607 endpoints and hold -13.4 ps. The flat reset miss is the one that the integration notes describe: the top bounds ``rst_core_n`` by one core period to each partition pin, while the partition's own share is about 120 ps. It moved from partitions 0 and 3 (-26.4 ps) to partition 3 alone, with a longer wire on T48.

Every ready output meets its budget in R7's sign-off at every corner, and ``axi_rready`` and ``axi_bready`` are no longer among the flat misses.

From R7's log:

::

   SIGNOFF PASS l1c_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN l1c_top (not signed off): 27 passed; open: slack, electrical; not applicable: lock, frozen, antenna, faults, record
   fail setup/func/SS: -0.007841 ns (at least 0), core0_ls_req_addr[13] to g_part[0].u_part/ls_req_addr[13]; 26 of 44906 endpoints miss, by 0.08783 ns in all
   fail slew/func/SS: 1 pins over; worst load_slew66841/A 0.3537 ns (at most 0.32)
   FLAT func slow setup wns_ns -0.1259 tns_ns -0.1871 failing 7 partition_wns_ns -0.1259
   FLAT func fast hold wns_ns -0.0002 tns_ns -0.0003 failing 2 partition_wns_ns -0.0002
   PASS  utilization l1c_part     62.6% of cells, taps and macros over the core, target 63%
   DROP l1c_top VSS PASS 0.846% (at most 1.90), 5.92 mV at clkbuf_leaf_136_clk_core at 529.0380 38.3400

What failed or went unchecked
-----------------------------

- The top's setup on 25 core inputs and ``axi_arready`` and its one slew pin stay open. The flow's extraction reads both within their limits, and no ECO after routing was made for them.
- The flat reset miss stays open. A tighter bound on the reset at the top was not tried, because it changes the layout.
- The partition's utilization meets its target by 0.1 point, on an outline that did not change.
- The top flow stays sensitive to small changes in its inputs. Of eight top layouts after the RTL changes, two could be kept (T42 and T48), and T42's narrower die failed the bare grid's drop.
- The one-word streams' weaknesses are listed in the testbench description.
- The stuck-bit refusal of the March test at the top plants its bit in a partition's memory, so the top's own engine, whose compare changed in 71f536f, is not seen to fail on a stuck bit of a buffer memory. Its compare is the old one rewritten for words of all zeros or all ones, which are the only words the engine writes, and the top's March test passes in 2,568 cycles.
- The flat timing run on R6's data, the bare-grid trial IR3 and the sign-off check S10 were made in the working build, not from a commit's clean clone.
