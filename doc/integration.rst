Integration notes
=================

Tetrahedrite-L1C is delivered as the routed top ``l1c_top``, which contains four instances of the hardened partition ``l1c_part``. It sits between four RV32 cores on its north edge and the system fabric and security manager on its south edge. The ports and their behaviour are specified in "Interface and behaviour", and the design in "Design specification". These notes give what the chip team needs to connect, start, test and sign off the block.

Pin map
-------

The block is a strip of 1,059.264 x 179.28 um. The four partitions stand in one row along its north side, each under its core, and the top's own logic fills a band of 54 um along the south edge. Positions below are measured from the lower-left corner of the level named.

.. list-table::
   :header-rows: 1

   * - ``l1c_top`` edge
     - x (um)
     - pins
     - layer
   * - north
     - 5.2 to 131.9, 270.4 to 397.1, 535.7 to 662.4, 800.9 to 927.6
     - ``coreC_if_*`` of cores 0 to 3
     - M3
   * - north
     - 131.9 to 258.6, 397.1 to 523.8, 662.4 to 789.0, 927.6 to 1,054.3
     - ``coreC_ls_*`` of cores 0 to 3
     - M3
   * - south
     - 41.2 to 222.6, 306.4 to 487.8, 571.7 to 753.0, 836.9 to 1,018.3
     - ``scan_in`` and ``scan_out`` bits 8p to 8p + 7 of partitions 0 to 3
     - M3
   * - south
     - 429.6 to 629.6
     - ``axi_*``, ``msg_*``, ``err_flags``, ``clk_core``, ``clk_fabric``, ``rst_core_n``, ``rst_fabric_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 32 to 35, ``bist_*``
     - M5

Every top pin that feeds a single partition pin stands straight across from it, at its x and on its layer, so the wire between them is a few microns long. Each core port has one BUFx2 in the rows between the partitions and the north edge, straight below its pin. The pins in the south span are at least 0.096 um apart.

.. list-table::
   :header-rows: 1

   * - ``l1c_part`` edge
     - x (um)
     - pins
   * - north
     - 0 to 126.7
     - ``if_*``
   * - north
     - 126.7 to 253.4
     - ``ls_*``
   * - south
     - 36.0 to 126.7
     - ``mr_ic_*``, ``clk_core``, ``rst_core_n``
   * - south
     - 126.7 to 217.4
     - ``mr_dc_*``, ``st_*``
   * - south
     - 36.0 to 217.4
     - ``rf_*``, ``key_*``, ``ctl_*``, ``scan_*``, ``test_mode``, ``bist_*``

The partition is 253.368 x 118.8 um. Its signal pins are on M3, at least 0.288 um apart and 2 um from the corners, and its supply pins are its M6 straps. The outer 36 um of its south edge carry no pin, because the top's buffer memories stand under the outer corners of the end partitions.

Clocks
------

``clk_core`` (1.05 GHz) is the clock of the cores, and every core port is timed against it. ``clk_fabric`` (800 MHz) is the fabric's clock and times the AXI port and the message link. The two clocks must be treated as asynchronous. Every crossing inside the block ends in a synchronizer or a Gray-coded FIFO pointer, and no constraint between the two clocks is needed outside it. In scan shift both clocks run at 100 MHz. The block's timing assumes each clock pin is driven by a BUFx4 and every other input by a BUFx2, with 10 fF on every output.

Inside the top, ``clk_core`` drives two trees from its pin. A balanced spine of BUFx12f cells, a repeater every 45 um at most, reaches the four partitions' clock pins, and each partition has its own tree behind its pin. A chain of buffers delays the tree of the band's registers until, in the tree step's estimate at the slow corner, the partitions' core port registers are at least 8 ps ahead of the band's mean arrival. On extracted wires the band comes out faster than that estimate and the spine slower, which in the delivered layout leaves the partitions' core port registers 56.7 ps behind the band's mean at the slow corner and 35.6 ps at the fast one (late arrivals, layout T36 on the parasitics of run R4). The port budgets of both clocks count from the mean clock arrival at the registers of their domain, so a core, AXI or message-link register outside the block sees the block as if its own registers were clocked that much after the clock pin. The hand-off SDC names one register clock pin of the final netlist whose latency is that mean, and the Liberty views include the latency in their arcs.

.. list-table::
   :header-rows: 1

   * - latency
     - value (layouts N33 and T36, run R4)
     - reported by
   * - ``clk_core`` at the top's core-domain registers, mean
     - 738.1 ps at SS, 528.3 ps at TT, 407.7 ps at FF, midway between early and late
     - the sign-off command's clock figures on extracted wires; at every corner, the arrival at the reference pin of the hand-off SDC
   * - ``clk_core`` at the partitions' core port registers, mean
     - 848.2 ps at SS and 471.3 ps at FF, late arrivals, against 791.5 and 435.7 ps at the top's registers
     - the arrival at the partition pins on extracted wires plus the partition's own mean
   * - ``clk_core`` from a partition's clock pin to its core port registers, mean
     - 358.0 ps at SS, 253.2 ps at TT, 194.3 ps at FF, over 1,469 registers
     - the latency file written with each of the partition's views, at SS, TT and FF on extracted wires
   * - ``clk_fabric`` at the fabric-domain registers
     - 401.7 to 417.7 ps at SS by the tree builder, before the derates; 386.0 ps at SS, 286.8 ps at TT, 229.4 ps at FF in sign-off, midway between early and late
     - the tree stage's log and the sign-off command's clock figures; at every corner, the arrival at the reference pin of the hand-off SDC

Resets and start-up
-------------------

``rst_core_n`` and ``rst_fabric_n`` are active low and may be asserted at any time. A reset must be held low for at least four cycles of each clock, with both clocks running, and each reset may be applied alone. While a domain is in reset, none of its ports accepts a transfer. A core reset loses every store that has not yet been written on AXI, and a fabric reset alone loses no cacheable store but may set bits 4 to 7 of ``err_flags`` (an uncacheable store of that core was cut off and may or may not have reached its device). "Design specification", section Clocks and resets, gives the full effect of each reset.

After a core reset the caches stay closed (``req_ready`` low on every core port) until they have keys from a fresh seed. The start-up is:

#. Run both clocks and release both resets.
#. ``msg_seed_req`` is high. The security manager sends a seed packet, and the rekey interval and lock enables where they differ from the kept values. After the first reset of both domains the interval is 0 and every lock enable is clear. A fabric reset alone leaves the values in use, but clears the copies that the link sends again after a core reset, so the interval and lock enables must be sent again after every fabric reset.
#. The seed starts a rekey of partitions 0 to 3 in order. A rekey closes an idle partition's ports for 87 core cycles (the 64-cycle tag sweep, 16 key writes and the handshake), and each core's ports open when its own partition is done.
#. ``msg_seed_req`` falls when all four partitions have keys.

The interval and lock enables survive a core reset, so after one only the seed has to be sent again.

Port budgets
------------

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

The partition is closed against its own budgets, which matter only where it is used outside this top.

.. list-table::
   :header-rows: 1

   * - partition ports
     - external input and output delay
     - left inside the partition
   * - ``if_*``, ``ls_*``, ``scan_in``, ``scan_out``
     - 0.450 ns
     - 0.472 ns
   * - ``mr_*``, ``rf_*``, ``st_*``, ``key_*``, ``ctl_*``, other test ports
     - 0.380 ns
     - 0.542 ns
   * - every port in ``shift``
     - 3.0 ns
     - 6.97 ns

The 450 ps on the partition's core ports are the top's 380 ps plus what the top adds in front of the partition pin: its port buffer (about 29 ps at SS), a few microns of wire (about 2 ps) and the 5% derates of the clock paths that the two levels do not share (about 40 ps), rounded to 450. The scan bits pass through the top to its own scan ports, so they take the same budget. "Design specification", section Budgets, gives the derivation of every budget.

Supply and bumps
----------------

The block has one supply, VDD and VSS at 0.7 V, with no power switch or second domain. It is fed from bumps at 50 um pitch over the whole die, VDD and VSS alternating in a checkerboard, landing on M9. Each bump feeds the grid where its pad covers a crossing of its own net's M8 and M9 straps. The top's grid runs from the M1 and M2 rails up to M9, and M8 and M9 carry power only. Each partition lands its M6 supply pins on the top's M7 straps. The bump positions, the straps of every layer and the via arrays as built are listed in "Power grid as built", which is generated from the final databases of both levels.

The static drop limit is 1.9% at the top and 0.5% in a partition at the workload's peak power, which together make 3% at 1.25 times peak. The drop is judged by the sign-off command's ``ir`` check at each level, with the bumps' feed points as the top's sources. That check counts the memories at their Liberty power, about twice the specification's figures, so its drop is an overstatement. The measured drop is listed in the README.

What software sees
------------------

Sweeps clear valid and lock in every slot of the caches they select. A rekey sweeps both caches of one partition and loads new keys. It closes an idle partition's ports for 87 core cycles, and afterwards every line of the core misses and every lock is gone. Software that needs constant-time access to locked lines must therefore lock them again after each rekey. A lock of a line that is already locked costs one hit and changes nothing, so periodic locking is cheap. The rekey interval is set in core cycles over the message link, and 0 stops periodic rekeys.

An invalidate packet sweeps the caches whose bits are set. ``msg_ready`` stays low after the packet until every sweep it asked for is done, so the next packet that the security manager gets accepted marks the completion. The sweep waits for the miss in flight, so no line fetched before the invalidate is left in the cache.

The caches are not coherent. The instruction cache does not see stores, and a data cache does not see the stores of other cores. Code written at run time, and data used by several cores, must be reached through uncacheable addresses or be invalidated by a message-link packet. A cacheable store leaves its line register at the latest 256 cycles after the store that opened the register, however often the line is written after it, and is then written on AXI in turn. An uncacheable load or store of a core leaves only after every earlier store of that core has been acknowledged on AXI, so an uncacheable store after a buffer of cacheable stores (a DMA doorbell) is safe. An uncacheable load reads exactly the bytes its strobes select when they form a naturally aligned 1, 2, 4 or 8 bytes, and otherwise the whole 8-byte word.

A write error cannot be reported to the store, which was answered long before. It sets the core's bit of ``err_flags``, and a clear-errors packet resets it.

BIST
----

A March C- test covers every macro of both levels at functional speed.

#. Put the block in ``func`` with both clocks at speed and ``scan_en`` and ``test_mode`` low.
#. Raise ``bist_run`` only while no request is presented or outstanding on any core port, and hold it high. The ports close within 5 core cycles of its rising edge. The test takes 2,568 core cycles from the rising edge of ``bist_run`` to ``bist_done``.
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

``make handoff`` writes the views of both levels into ``build/handoff/l1c_part`` and ``build/handoff/l1c_top``. Every view is made from the level's final routed database (``build/LEVEL/6_final.odb``) and committed files only, and none is committed. The partition's views are made first, because the top's timing views time each partition by the partition's own view of the same corner. Tool versions and the tool that runs each step are listed in the README of the tools folder ("Tools").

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

The power grid as built, with the bump assignment, is in "Power grid as built", made by ``make grid-doc``. The March test of both final netlists is run by ``make signoff-bist``, and its run record is "March test on the final netlists". The block's sign-off status and measured results are listed in the repository's README.

Known departures
----------------

- The partition synthesizes to about 33,000 cells with all eight ways, against the plan's 56,000, and the top's logic to 76,337 cells against 30,000 (run R9), most of it storage that the design states (store intakes, the entry table, line registers, crossing FIFOs and drop-point registers). The outline was sized from the synthesized cells, so the strip keeps its 5.8 to 6.2:1 shape within the die area limit.
- The sign-off size limits (112,000 cells for the partition, 60,000 for the top) are twice the requirements' estimates of 56,000 and 30,000.
- The memories have a typical Liberty view only, which serves every corner, so every timing figure that depends on them is an estimate. They have no layout in the PDK and stay as their abstracts in the GDS.
- The sign-off power and drop checks count the memories at their Liberty power, about twice the specification's figures, so the power and drop figures of both levels are overstated. The command adds ``power.macro_mw`` to Liberty's figure and cannot replace it.
- A stream of partial store hits to different words runs at one every two cycles, because the data macros have one port and no byte mask. The specification states this rate, and it stays listed against the requirement of one load or store per cycle.
- Every store, hit or miss, goes to the write-combining buffer, whose lines leave through the AXI port at most 16 bytes a fabric cycle (12.8 GB/s). One core's whole-word stores to successive words at one a cycle are 8.4 GB/s, and four cores' 33.6 GB/s. Such a stream therefore runs at one a cycle for one core at a time, and streams from several cores at once are held back (``req_ready`` low) once the write-combining buffer is full. This stays listed against the requirement of one load or store per cycle on hits.
- The block is not signed off. The partition's sign-off run ends in SIGNOFF PASS, and the top's misses setup at SS by up to 129.9 ps on 369 endpoints and the ``scan_out[32]`` budget by 18.7 ps, and 27 pins are over the slew limit at SS, the worst by 552.5 ps (run R9, layout T65). Hold is met at every corner. The flat timing of both levels misses setup by 130.0 ps on the top's own paths in the functional mode and hold by 3.3 ps at FF on 7 core-input endpoints of partition 0, and the reset into every partition meets it. Each stands in ``signoff/pending`` with its figure and cause, and the README gives the status of each target.
- Each partition view carries a setup check from ``clk_core`` on ``rst_core_n`` that subtracts the partition's own clock latency, about 265 ps at SS, while the partition bounds its reset by one core period without clock latency. The partition's own share of the bound is about 90 ps at SS (its input buffer and the first synchronizer stage's setup). The top's constraints therefore bound the reset at each partition pin by 567 ps, the period less 120 ps and less the view's credit, and a chip that times the block from the views must do the same or time the reset flat.
