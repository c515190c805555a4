Design review
=============

Findings R1 to R14 come from the design review of the first architecture, which worked concrete cases through the requirements and the first plan in three parts: ordinary operation, limits and mode changes, and budgets. Findings S1 to S7 come from a second reading of the revised plan against the requirements, in which nothing was run. Findings V1 to V5 come from the review of the outline, clock and grid plan after the first full pass, and L1 to L8 from the runs that changed the architecture after it, each named in its row. Every fix below is part of the design specification. The last column names the testbench run (``+test=NAME``), the Murphi model, or the run of the flow or the sign-off command that covers each finding. Runs are named as in the table of runs, and a run that has not yet been made is marked so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 34 19

   * - id
     - severity
     - failing case
     - fix
     - test or run
   * - R1
     - serious
     - Load A misses and load B, one cycle behind it, hits and is answered long before A. Responses carry no tag, so the core takes B's data for A's. If B is to A's line, it misses too and the line is filled into two ways.
     - A miss squashes every younger request before it has any effect and replays them in order after the miss.
     - ``miss_order``, pipeline model
   * - R2
     - serious
     - Seven back-to-back store hits. The store buffer is seen full only in the select stage, three requests late, and the fifth store's merged word is dropped. A full store link has the same lag.
     - Ready counts the stores already in the pipeline, and the store link is credited.
     - ``store_stream``, pipeline model
   * - R3
     - serious
     - A store to X+8 that misses, then a load of X+8. The line register holding X never closes, so the refill either misses the store or waits for ever. An uncacheable load or a rekey after a store hangs the same way.
     - A miss, an uncacheable access or a sweep closes its partition's line registers first, and a miss is matched against line registers and entries.
     - ``memory_order``, memory-side model
   * - R4
     - serious
     - A store hit to X in way 7, then a lock of X. The move out of way 7 reads the old word before the buffered entry is written, and the entry then drains into the invalidated way 7 slot. The locked copy stays wrong.
     - A move out of way 7, and every refill write, drains the store buffer first.
     - ``locks``, pipeline model
   * - R5
     - serious
     - Lock X (way 3) in one cycle and a miss in the next reads X's tag before its lock bit is written, then evicts X. A locked line becomes a victim.
     - A lock or unlock that changes a lock bit squashes and replays the younger requests and writes the tag in the slot this frees.
     - ``locks``, pipeline model
   * - R6
     - serious
     - Sixteen back-to-back partial store hits to one cached line take 28 cycles against the required one load or store per cycle. A single-port macro without byte mask needs a read and a write for each.
     - Whole-word stores and stores to buffered words give their data slot to the buffer and run at one a cycle. Partial stores to different words run at one per two cycles. No pipeline with these macros reaches one a cycle there, so the rate is stated and stays listed against the requirement.
     - ``store_rates``
   * - R7
     - serious
     - A core reset alone during a refill leaves the two halves of the response FIFO out of step. Stale words are read as new, the second beat of an old burst is taken for a new miss, and a write burst cut between its beats hangs the AXI write channel.
     - Each reset is synchronized into the other domain and clears both halves of every crossing FIFO but the command FIFO, which only a core reset clears. A half held by the other domain's reset is released only after that domain's own half. A burst starts only with both beats in the fabric FIFO. Responses to transactions from before a core reset are dropped.
     - ``core_reset``
   * - R8
     - serious
     - A fabric reset alone after an uncacheable store reached a device, but before its response, makes the core side issue it again, and the device acts twice.
     - Only cacheable reads and line writes are issued again. An uncacheable load in flight gets status 1, and an uncacheable store in flight sets a bit of ``err_flags``.
     - ``fabric_reset``, memory-side model
   * - R9
     - serious
     - A refill answered with DECERR or SLVERR is written as a valid line, and every later access hits on the error data. A write error reaches nobody.
     - The refill bus carries an error bit. An errored refill writes nothing and answers with status 1. Write errors set a sticky bit of ``err_flags``.
     - ``bus_errors``
   * - R10
     - serious
     - A lock-enable packet sent while the core domain is in reset is accepted and lost. After the reset the keys are the LFSR's reset keys, the same on every chip, and every lock is refused.
     - ``msg_ready`` is low while the core domain is in reset. The last interval and lock enables are kept and applied again. Ports stay closed until keys from a fresh seed are loaded, and ``msg_seed_req`` asks for one.
     - ``core_reset``
   * - R11
     - serious
     - The 64x256 buffer macros, rotated to fit a 40 um band, put all their M4 pins on a horizontal edge. M4 runs horizontally, so no pin has a legal access point and the top cannot route.
     - The buffer macros stand upright with their pin edges facing the logic, and the band is 52 um. The band is now 54 um, with the memories at its two ends (V1).
     - the floorplan check's macro orientation item on every top placement in CI, which CI also runs on a rotated memory and requires to fail; F9 and F11 routed with no router violation
   * - R12
     - serious
     - At 2.6 W/mm2 over a partition and one bump per rail every 5,000 um2, ASAP7 figures scale to about 2.3% of drop at the top against its 1.8% limit.
     - The split stays 2.25% at the top and 0.75% in the partition at 1.25 times peak. The top's M7 to M9 straps are sized from an IR run on the bare grid, with each bump's pad as its feed points, before the first placement. After the first full pass the shares became the specification's limits of 1.9% at the top and 0.5% in the partition at peak.
     - the bare-grid IR run of the top (record "Static IR drop of the bare top grid"); the sign-off ``ir`` check, passed in S2 and open in S3
   * - R13
     - moderate
     - The first outline was already at 63.25% after synthesis, and scan, hold buffers and repair add 8 to 24%, which puts the routed partition at 67 to 71%.
     - The partition is sized for 63% after routing, first at about 36,200 um2 (272 x 133 um), and the die becomes 1,134 x 189 um. After synthesis the outline was set from the routed cell area, at 253.368 x 118.8 um (V2).
     - the floorplan check's utilization item in CI; 62.4% in F5, 63.1% in N6, 62.8% in N26 and the release runs R1 and R2, whose partition runs are SIGNOFF PASS
   * - R14
     - moderate
     - One core storing to two arrays in turn closes its single line register on every store. Each store then needs a macro read and write, and intake falls to about one store in two cycles for the whole top.
     - Two open line registers per partition, closed oldest first.
     - ``store_stream``
   * - S1
     - serious
     - A load miss to a line just stored by the same core, while the write-combining buffer is busy with other partitions' lines. The store is still queued in an entry, and the refill is read from memory before it, so the load returns the old bytes.
     - The miss waits until every entry of its line that exists when it is accepted has been written and acknowledged.
     - ``memory_order``, memory-side model
   * - S2
     - serious
     - A miss on a line that sits in another core's open line register. That core keeps storing to the line, so the register never goes idle for 256 cycles, and the miss waits for ever.
     - A miss closes every partition's line register that holds its line, and only entries present when the miss is accepted can hold it.
     - ``memory_order``
   * - S3
     - serious
     - A core writes a DMA descriptor with cacheable stores and then rings the doorbell with an uncacheable store. The doorbell reaches AXI while the descriptor is still in the write-combining buffer, and the DMA engine reads the old descriptor.
     - An uncacheable load or store closes its partition's line registers and leaves only when every earlier store of that core has been acknowledged.
     - ``memory_order``, memory-side model
   * - S4
     - serious
     - An uncacheable byte load is issued as an 8-byte read, which also reads the neighbouring device registers and triggers their read side effects.
     - Loads carry byte strobes, and the uncacheable read's address and size are taken from them.
     - ``uncached``
   * - S5
     - serious
     - After a core reset, transactions from before it are still in flight. An old line write lands after a new store to the same bytes, or an old read response answers a new miss. With a one-bit reset epoch in the ID, two resets bring the old epoch back.
     - After a core reset the fabric side starts no transaction until every earlier one has answered, and drops every response that arrives in that time, so the drop does not depend on an epoch bit.
     - ``core_reset``, memory-side model
   * - S6
     - serious
     - An invalidate packet gives no sign of completion, so software cannot know when the cache is clean. A refill in flight when the sweep starts is written after it and leaves a stale line.
     - The sweep holds the ports, finishes the miss in flight first, and ``msg_ready`` stays low after the packet until every sweep is done.
     - ``message_link``, memory-side model
   * - S7
     - serious
     - A core stores to a line and then stores nowhere else for a long time. Nothing closes its line register, so the store never reaches memory, and another core, or a device reading memory, never sees it.
     - A line register closes into an entry 256 cycles after the store that opened it, whatever later stores to its line.
     - ``memory_order`` (a lone store in each line register of every partition must be in memory within 600 cycles)
   * - V1
     - serious
     - Within 195,100 um2 and 5.8:1, four partitions at 63% leave a band of at most about 58.6 um, while the built band needed 66 um because the links crossing the buffer memories overflowed at 52 and 60 um. The nearest outline to 6:1 with a 66 um band needs 204,700 um2 and breaks the area goal.
     - The buffer memories stand at the two ends of the band, under the outer corners of the end partitions, which keep their pins clear of the outer 36 um. No wire of the band crosses a memory, and the band is 54 um in a die of 1,059.264 x 179.28 um (5.91:1, 189,904 um2).
     - the floorplan check's outline item (ratio and area) in CI, which CI also runs on a die 20% taller and requires to fail; T2 routed the 54 um band with no edge over and no router violation
   * - V2
     - moderate
     - Putting a half's eight tag macros in a row of their own, as the revised plan suggested, takes 117.0 um of a 118.8 um half and leaves 1.7 um for four pin channels.
     - The suggestion is dropped. Each way column keeps its tag on its data macro, and the height comes from north and south logic rows of about 7 um, with that logic moved into the wider channels.
     - partition runs N1 to N6 at 118.26 to 118.8 um, N6 routed with no edge over
   * - V3
     - serious
     - Tapping each partition's clock pin at the depth of the band's registers makes its port registers arrive 346 ps after the reference mean, which leaves the outputs 196 ps short and costs about 225 ps of hold delay on each core input at the fast corner. Aligned instead, the 346 ps lead is unshared, so its derates cost at least 35 ps, and the partition keeps at most about 20 ps at the slow corner.
     - The partition budgets its core ports at 450 ps, the top's 380 ps plus its port buffer, wire and the unshared derates. The top builds the band's tree with the partitions off the clock, hangs the four partition pins on a balanced spine, and delays the band's tree by a chain of buffers until its mean arrival is within one stage ahead of the partitions' core port registers at SS. The fifth cycle stays in reserve.
     - T2 in the flow (core inputs -3.1 ps, outputs +29.2 ps); the top's sign-off setup and hold at SS and FF and the flat timing of ``make signoff-flat``, not yet run on this layout
   * - V4
     - serious
     - The specification's own load per partition (49.6 mW of macros and the measured logic, about 58.8 mW) is only about 1.8 times below sign-off's Liberty-based 104 mW, so the grid of the first pass would read about 1.9% even at that power, and a pending row could not stand in for a weak grid.
     - Peak power for the grid is the macros at the specification's powers plus the measured logic. The grid is to be fixed at the cause of the threefold gap between the bare-grid run and sign-off, with margin.
     - the sign-off ``ir`` check at both levels; the project's own drop run at the specification's power (``make signoff-drop``, runs D2 and R4S)
   * - V5
     - moderate
     - The bump script rounds the die height over 50 um, so a 175 um die gets three bump rows and 37 um of edge with no bump, and the end columns sit 31.5 um in from the ends. S3's worst node already lies west of the first bump column.
     - The bump counts are to be rounded up, with the outer bumps within 25 um of every edge. The bump script rounds the counts up, which on the 1,059.264 um die puts the end columns 4.6 um in from the ends.
     - the bump table of "Power grid as built"; the sign-off ``ir`` check at the top
   * - L1
     - serious
     - The key link and the sweep controls ran from the renewal unit into each partition in one cycle, across up to 700 um of the strip. The key words to partition 3 missed setup by 44 ps (first full pass).
     - The key valid, the sweep controls and the lock enables are registered beside each partition. The sweep handshake is four-phase, so the extra cycle needs nothing else.
     - F3 and every later top build; rekeys in ``core_reset`` and ``message_link``
   * - L2
     - serious
     - With a bank of key-word registers for each partition, four copies of the 88 key bits ran along the band past the east buffer memory, where the band had M6 alone, and detailed routing left 1,588 violations at the memory's pin edge (F5, top).
     - The key index and key words are registered once for each pair of partitions.
     - F8 and every later top build, routed with no router violation; rekeys in ``message_link``
   * - L3
     - moderate
     - The message link stored its seed words with a variable part-select, which the sign-off command's mutation check read as a store of words 0 and 3 only, and four bench runs failed under that reading.
     - Each seed word has a constant select of its own.
     - the sign-off command's bench check, 16 of 16 in S3; seeds in ``message_link`` and ``core_reset``
   * - L4
     - serious
     - A laid-out binary trunk along the band, with the partition pins hung from its nodes, split at the die's centre, where most of the band's logic lies. Paths across the centre shared only the root, and the 5% derates of about 650 ps of unshared clock path on each side left the write-combining buffer's control 193 ps short (run T1).
     - The tree builder builds the band's whole tree, so its registers and clock gates are balanced together, and only the partition pins hang from a spine of their own.
     - T2 in the flow (core ports within 3 ps, and the worst path, -166.4 ps, that of L5); the top's sign-off run, not yet made on this layout
   * - L5
     - serious
     - With the band's tree and the spine of T2, the store link of each partition missed setup into its intake queue in the write-combining buffer by up to 166 ps, because the placer put partition 3's queue about 600 um from the partition (run T2).
     - Fixed in the RTL after the release run R1; a few paths remain open in sign-off. Held in regions under their partitions, the queues crowded the band and timing got worse (runs T4 and T7), so they are left to the placer. The cells that select each buffer memory's inputs stand beside it, which took the March test engine's paths to the east memory from -207.6 to -115.4 ps (T10), and the select is registered beside each memory (L8). In the release run R1 the store and miss links still missed setup in sign-off (-135.2 ps, 1,225 of 1,242 failing endpoints behind a partition's store link or a miss channel). Each partition's store link and its two miss channels now pass through a register stage at its drop point, placed between the partition and the intake queue or refill channel that it feeds, as the plan had them. A store reaches its intake queue one cycle later, and the credit round trip grows by that cycle, which the twelve credits cover (the store stream still runs at one a cycle). A miss request waits in its register until its channel takes it, and the partition sees ready from that register. The order between a partition's stores and its miss is unchanged, because a miss leaves the partition only once every credit is home, so every earlier store is in the write-combining buffer before the miss enters its register. The memory-side Murphi model already lets a sent miss wait in its arrived state and a store wait on its link for any number of steps, so it covers the added stage on the data cache's channel and on uncacheable reads as it stands. It has no fetch-miss channel. There the stage lengthens the window in which later stores of the same core, taken once the fetch miss has left its wait for credits, can reach a line register before the fetch's check. The order between a core's two ports is free ("Interface and behaviour", section Order and hazards), so that outcome is allowed.
     - the bench's twelve runs on the new RTL (``wcb_store_intake_per_kcycle`` 1000, hit latency 4), the model check as it stands, T14 and T18 in the flow before the change (-119.8 and -93.9 ps), and the runs after it in the runs record *Closing the sign-off misses of S4 and S5* (sign-off S9 on T30 and the release run R2: setup -46.0 ps on 37 endpoints, none of them a miss channel, two of them store link registers)
   * - L6
     - moderate
     - At the 450 ps port budget, the clock gates of the request queues, whose enables come straight from the core request inputs, are clocked about 300 ps ahead of the mean, and the enable of one missed setup by 1.2 ps (run N5).
     - The data cache's request-queue gates are the super-low threshold flavour of the ICG cell, whose enable setup is about 22 ps shorter. One more buffer ahead of each gate (N6) met the budget but took the queue registers past the port skew limit in sign-off (S5).
     - N26 in the flow (setup +27.0 ps); the release runs R1 and R2, SIGNOFF PASS at the partition (port skew 39.4 ps)
   * - L7
     - moderate
     - At the 450 ps port budget the placer drew the request copies toward the north pins, and global routing left one or two gcell edges over at the mouths of the data cache's channels and at the south pins, which a 42 um clearance had packed together (runs N2 to N4).
     - Placement runs at a density of 0.56 and heeds the routing estimate, the south pins keep clear of the outer 36 um only, and they stand at least two tracks apart.
     - N5 and N6, with no gcell edge over at global route
   * - L8
     - moderate
     - The top's March test engine switched both buffer memories' input multiplexers from its state decode, through one net that fans out to every input of both memories at the band's two ends. That path set the top's worst setup, -119.8 ps in the flow and -172.4 ps in sign-off (T14, S4).
     - Each memory takes the engine's active flag through a register of its own beside it. The copy rises with the engine's first memory enable, which is registered too, and falls one cycle after the engine's flush, so the memory's own users are held off for one cycle more.
     - the top's bench, coverage and mutants checks (run M6); the March test on the top's netlist in ``make signoff``; T16 and T18 in the flow, with no March test path among the misses

Checked and found to hold in the first round: macro counts and widths (16 KB per cache, 28-bit tags), the timing budgets of the port, index and compare paths, the buffer drain rates, the sweep length, the victim guarantee with way 7 unlocked, pin counts on every edge, and the cell counts against the sign-off capacity.
