Integration notes
=================

Tetrahedrite-L1C is delivered as the routed top ``l1c_top``, which contains four instances of the hardened partition ``l1c_part``. It sits between four RV32 cores on its north edge and the system fabric and security manager on its south edge. The ports and their behaviour are specified in "Interface and behaviour", and the design in "Design specification". These notes give what the chip team needs to connect, start, test and sign off the block.

Clocks
------

``clk_core`` (1.05 GHz) is the clock of the cores, and every core port is timed against it. ``clk_fabric`` (800 MHz) is the fabric's clock and times the AXI port and the message link. The two clocks must be treated as asynchronous. Every crossing inside the block ends in a synchronizer or a Gray-coded FIFO pointer, and no constraint between the two clocks is needed outside it. In scan shift both clocks run at 100 MHz. The block's timing assumes each clock pin is driven by a BUFx4 and every other input by a BUFx2, with 10 fF on every output.

Resets and start-up
-------------------

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted at any time. Each must be held low for at least four cycles of its own clock with that clock running, and each may be applied alone. While a domain is in reset, none of its ports accepts a transfer. A core reset loses every store that has not yet been written on AXI, and a fabric reset alone loses no cacheable store but may set bits 4 to 7 of ``err_flags`` (an uncacheable store of that core was cut off and may or may not have reached its device). "Design specification", section Clocks and resets, gives the full effect of each reset.

After a core reset the caches stay closed (``req_ready`` low on every core port) until they have keys from a fresh seed. The start-up is:

#. Run both clocks and release both resets.
#. ``msg_seed_req`` is high. The security manager sends a seed packet, and the rekey interval and lock enables where they differ from the kept values. After a fabric reset, and after the first reset of both domains, the interval is 0 and every lock enable is clear.
#. The seed starts a rekey of partitions 0 to 3 in order. Each takes about 90 core cycles (the 64-cycle tag sweep, 16 key writes and the handshake), and each core's ports open when its own partition is done.
#. ``msg_seed_req`` falls when all four partitions have keys.

The interval and lock enables survive a core reset, so after one only the seed has to be sent again.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external input and output delay
     - left inside the block
   * - ``coreC_*``
     - ``clk_core``
     - 0.380 ns
     - 0.542 ns, including the top's wire to the partition
   * - ``axi_*``, ``msg_*``
     - ``clk_fabric``
     - 0.560 ns
     - 0.660 ns
   * - ``err_flags``, ``bist_run``, ``bist_done``, ``bist_fail``, ``scan_en``, ``test_mode``
     - ``clk_core``
     - 0.380 ns
     - 0.542 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - ``clk_core``, and ``clk_fabric`` for chain 35
     - 3.0 ns
     - 6.97 ns

Every core, AXI and message-link input goes straight into a register, and every output comes straight from one. The cores abut the block, so the 0.380 ns covers the core's own logic and the wire to the pin. ``rst_core_n`` and ``rst_fabric_n`` are asynchronous at the pins. ``err_flags`` is sticky and changes only on an error or a clear packet, so a reader in another clock domain may synchronize it.

What software sees
------------------

Sweeps clear valid and lock in every slot of the caches they select. A rekey sweeps both caches of one partition and loads new keys. It holds that core's ports for about 90 cycles, and afterwards every line of the core misses and every lock is gone. Software that needs constant-time access to locked lines must therefore lock them again after each rekey. A lock of a line that is already locked costs one hit and changes nothing, so periodic locking is cheap. The rekey interval is set in core cycles over the message link, and 0 stops periodic rekeys.

An invalidate packet sweeps the caches whose bits are set. ``msg_ready`` stays low after the packet until every sweep it asked for is done, so the next packet that the security manager gets accepted marks the completion. The sweep waits for the miss in flight, so no line fetched before the invalidate is left in the cache.

The caches are not coherent. The instruction cache does not see stores, and a data cache does not see the stores of other cores. Code written at run time, and data used by several cores, must be reached through uncacheable addresses or be invalidated by a message-link packet. A cacheable store leaves its line register at the latest 256 cycles after the last store to its line and is then written on AXI in turn. An uncacheable load or store of a core leaves only after every earlier store of that core has been acknowledged on AXI, so an uncacheable store after a buffer of cacheable stores (a DMA doorbell) is safe. An uncacheable load reads exactly the bytes its strobes select when they form a naturally aligned 1, 2, 4 or 8 bytes, and otherwise the whole 8-byte word.

A write error cannot be reported to the store, which was answered long before. It sets the core's bit of ``err_flags``, and a clear-errors packet resets it.

BIST
----

A March C- test covers every macro of both levels at functional speed.

#. Put the block in ``func`` with both clocks at speed and ``scan_en`` and ``test_mode`` low.
#. Raise ``bist_run`` and hold it high. The test takes about 2,600 core cycles.
#. ``bist_done`` rises at the end. ``bist_fail`` is then high if any macro failed. Both stay until the next rising edge of ``bist_run`` or a core reset.
#. Lower ``bist_run`` and apply a core reset before any request, because the test destroys the macros' contents. The core ports stay closed while the test runs.

Scan
----

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - clock
   * - 8p to 8p + 7
     - partition p
     - ``clk_core``
   * - 32 to 34
     - the top's core-domain logic
     - ``clk_core``
   * - 35
     - the top's fabric-domain logic
     - ``clk_fabric``

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and clocks both clock ports at 100 MHz. ``test_mode`` opens every clock gate, and it must stay at 1 through capture as well. ASAP7 scan flops have only an inverted output, so each chain inverts, and patterns must be generated from the routed netlist. The reset synchronizers are ordinary scan flops, so the reset seen by the logic during capture is the value shifted into them. Hold both reset pins high in ``shift``.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/l1c_part`` and ``build/handoff/l1c_top``. Every view is made from the level's final routed database (``build/LEVEL/6_final.odb``) and committed files only, and none is committed. The partition's views are made first, because the top's timing views time each partition by the partition's own view of the same corner. Tool versions and the tool that runs each step are listed in ``tools/README.rst``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corner
     - mode
     - command
   * - GDS
     - ``LEVEL.gds``
     - (none)
     - (none)
     - the flow's stream of ``6_final.def`` (``make gds-part``, ``make gds-top``), copied
   * - LEF
     - ``LEVEL.lef``
     - (none)
     - (none)
     - ``flow/handoff/abstract.tcl``
   * - netlist
     - ``LEVEL.v``
     - (none)
     - (none)
     - ``flow/handoff/abstract.tcl``
   * - Liberty
     - ``LEVEL_slow.lib``
     - SS
     - ``func``
     - ``flow/handoff/views.tcl`` with ``CORNER=slow``
   * - Liberty
     - ``LEVEL_typical.lib``
     - TT
     - ``func``
     - ``flow/handoff/views.tcl`` with ``CORNER=typical``
   * - Liberty
     - ``LEVEL_fast.lib``
     - FF
     - ``func``
     - ``flow/handoff/views.tcl`` with ``CORNER=fast``
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - SS, TT, FF
     - (none)
     - ``flow/handoff/views.tcl``, in the session of each corner
   * - SDC
     - ``LEVEL_func.sdc``
     - SS
     - ``func``
     - ``flow/handoff/modes.tcl`` with ``MODE=func``
   * - SDC
     - ``LEVEL_shift.sdc``
     - SS
     - ``shift``
     - ``flow/handoff/modes.tcl`` with ``MODE=shift``

The GDS contains the ASAP7 cells, and the top's GDS contains the partition's GDS in place of its abstract. The memories have no layout in the PDK and stay as their abstracts in both. The netlist is the routed one, with the scan chains stitched.

The partition's LEF has its supply pins on M6, where the top lands on them, and its rails on M1 and M2. The top's database has no supply terminals, because its bumps are not in it, so its abstract gives each supply net one pin made of that net's M9 straps.

Each Liberty view is written in a session with only its own corner's libraries loaded, from a copy of the ``func`` constraints without the ``set_driving_cell`` lines. The timing model would otherwise count the clock port's driving cell into every arc, and with several corners loaded every view would get the slow corner's clock-to-output. The memories have a typical view only, which serves every corner, so timing that depends on them is an estimate.

The PDK's extraction rules hold a single corner, so the three SPEF files of a level carry the same parasitics, with coupling capacitance kept. At the top, each partition is a cell, and its inside is in the partition's own SPEF.

The SDC files are the committed constraints of each mode as read on the final layout at the slow corner and written out as plain SDC. The port delays' mean-arrival reference is resolved to a register clock pin of the final netlist, so the files need no helper script, and they name the drivers and loads that the block assumes.

The top must be built with the views that the partition's final build writes. Each stage of the top records the hash of every file that it reads, and ``make handoff-same-views`` compares the recorded slow and fast Liberty views and LEF of the partition (synthesis, floorplan and clock tree) and its GDS (the top's stream) with the hand-off views. It fails when one differs or when no stage records it, and ``make handoff`` fails with it. The check was seen to fail on a fast view with one table value raised by 1 ps (``make handoff-same-views-refuses``). The typical view is not read by the top's build.

The power grid as built, with the bump assignment, is in "Power grid as built" (``doc/grid_as_built.rst``, made by ``make grid-doc``). The static drop is judged by the sign-off command's ``ir`` check, and the March test of both final netlists is run by ``make signoff-bist``, whose record is in ``runs/bist.rst``. The block's sign-off status and measured results are listed in the repository's README.
