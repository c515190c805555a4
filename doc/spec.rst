Design specification
====================

Tetrahedrite-L1C is the L1 cache cluster of four RV32 real-time cores in the security cluster of an automotive zonal controller. It is built in ASAP7 for 1.05 GHz at the slow corner (SS, 0.63 V, 100 C). Each core has its own partition ``l1c_part``, which holds a 16 KB instruction cache and a 16 KB write-through data cache, both eight-way skewed with 32-byte lines and a keyed index per way. The partition is hardened once and placed four times in the top ``l1c_top``. The top adds the key renewal unit, the message link from the security manager, and a 128-bit AXI4 master with a write-combining buffer and a refill buffer. The cores lie to the north and the system fabric to the south, so the block is a strip of about 6:1 with the core ports on its north edge and the AXI port and message link on its south edge.

Lines can be locked into the cache so that accesses to them take constant time, following Gaudin, Lapôte, Gogniat and Cotret, "Fine-grained dynamic partitioning against cache-based side channel attacks", sections "Fine-grained locking mechanism" and "Implementation with a randomization-based skewed cache". Everything seen at the ports, including the opcodes, the packet formats, the index function and the key generator, is specified in the port-level specification "Interface and behaviour". This document gives the design behind it and does not repeat its tables.

Address map and memories
------------------------

Bit 31 of an address selects uncacheable space, which is reached with single AXI transfers. The cacheable 2 GB give a 26-bit line address (bits 30:5), and bits 4:3 select one of the four 64-bit words of a line. A cache has 8 ways of 64 sets of 32 bytes, which is 16 KB. Each way has one data macro and one tag macro.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - count
     - address
     - contents
   * - data, per way
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 16 per partition
     - set (6 bits) and word (2 bits)
     - the four words of each line
   * - tag, per way
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 16 per partition
     - set (6 bits)
     - line address (26 bits), valid, lock
   * - write-combining buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1 at the top
     - entry
     - one 32-byte line
   * - refill buffer
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1 at the top
     - entry
     - one 32-byte line

That is 128 macros in the four partitions and 2 at the top. Every macro sits behind a wrapper with the March BIST multiplexer. The macros have one port and no byte write mask, so a partial write of a word is a read followed by a write of the merged word. Their Liberty is typical-only, so every figure below that depends on it is an estimate and carries a 10% derate.

Cache pipeline
--------------

Both caches of a partition are one cache module. The store path is enabled only in the data cache. Every lookup reads all eight tag macros and all eight data macros.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - request
     - handshake at the port, and the request register loads at the end of the cycle
   * - 1
     - index
     - each way computes its set from the line address and its own key and drives the address pins of its two macros
   * - 2
     - access
     - the macros read, tags are compared and the hit way's word is selected
   * - 3
     - select
     - hit, lock and victim decisions, store merge, store buffer and age updates, store link transfer
   * - 4
     - response
     - the response register drives ``rsp_valid``, ``rsp_data`` and ``rsp_status``

A request has no effect before the select stage, and the stages never stall one another. A hit is therefore answered four cycles after it is accepted, as "Interface and behaviour" (section Hit latency) requires. The requirement allows five, and the fifth cycle is kept in reserve for timing. The request register is copied once per pair of way columns, and each way's index logic sits beside its macros, so the fan-out from a core port to eight ways is a placed tree. Compare and way select sit where the eight ways' buses meet.

Misses and replay
~~~~~~~~~~~~~~~~~

A miss is blocking. When a load, fetch or lock misses in the select stage, the requests in the index and access stages and the one accepted in that cycle are squashed and queued for replay behind the missing request, and ``req_ready`` falls. The cache ages the candidates, picks the victim, drains its store buffer, and raises its miss request once the buffer is empty and every store credit has returned. The refill bus has no ready, so the buffer must be empty before the first refill word can arrive. The four refill words and then the tag are written into the victim slot, and the queued requests enter the index stage again in order, one per cycle, starting with the missing request, which now hits. A refill with ``rf_error`` writes neither data nor tag, the victim keeps its line, and the request is answered with status 1. A store miss does not allocate and does not stall.

Replacement
~~~~~~~~~~~

Each slot has a two-bit age in flops. A hit sets its slot's age to 0. An allocating miss first increments the age of each of its eight candidate slots, saturating at 3, and then picks its victim from the new ages. The victim is the first invalid candidate, else the unlocked candidate of the highest age, lowest way on a tie, so ages 2 and 3 before the miss count as equal. Store misses leave the ages alone. Way 7 never holds a lock, so every miss finds a victim.

Locks
~~~~~

Lock and unlock are accepted on both ports. A lock that hits in ways 0 to 6 sets the lock bit, and an unlock that hits a locked line clears it. A lock that misses fills the line into ways 0 to 6 with the lock bit already set, and the replayed lock then hits. A lock that hits in way 7 drains the store buffer, moves the line into the victim of ways 0 to 6 with the lock bit set, and invalidates it in way 7. The lock is refused when every candidate in ways 0 to 6 is valid and locked. A lock or unlock that changes a lock bit squashes the younger requests as a miss does. The tag macro is written in the next cycle, which the squash leaves free, and the younger requests are replayed after it, so a miss behind a lock always reads the new lock bit. Such a request is answered at hit latency, and a move is complete before the first replayed request reaches the index stage.

Store buffer
~~~~~~~~~~~~

A store is looked up like a load, which also reads the old word for the byte merge. A store hit leaves the merged word in a four-entry store buffer, one word per entry. A later store to a buffered word merges into its entry. Loads that match a buffered word take it from the buffer.

The buffer writes its oldest entry into the data macro in a cycle whose access stage reads no data, which is a cycle with an empty access stage, a store with all eight strobes set, or a store to a word that is buffered at the start of the cycle. The oldest entry is not written while a store to the same word is in the index, access or select stage, because that store merges into the entry and its merge would be lost. The buffer is drained completely before a refill or a move writes a data macro.

``ls_req_ready`` comes from a register. It is set for the next cycle only when the buffer and the store credits have room for every store already in the pipeline and for the request entering it, counting the entry that a whole-word store frees by its own drain. No store that reaches the select stage therefore finds the buffer full or the store link without a credit. Whole-word stores and stores to buffered words run at one a cycle while at most two words are buffered and the write-combining buffer has room ("Interface and behaviour", section Throughput). With three words buffered, ready falls for a store to a buffered word too, because ready is set before the request is seen and so cannot count on a merge. A stream of partial stores to different words runs at one every two cycles, because each needs a read and a write of one single-port macro. That rate stays listed against the requirement of one load or store per cycle.

Store link and miss requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every store, hit or miss, cacheable or not, leaves the select stage on the store link, one a cycle while the partition holds a credit. The partition starts with twelve credits (``STORE_CREDITS``), enough for the three stores that ready holds back for the pipeline and for the round trip through the drop-point registers, so a store stream runs at one a cycle. Each store link is registered at the partition's drop point, so a store reaches its intake queue one cycle after it leaves the partition, and the top returns a credit when it has written the store into a line register, or for an uncacheable store into its holding register. Each cache has its own miss channel with at most one request in flight, which is a line refill or an uncacheable read. While a fetch miss waits for the credits, the load/store port accepts no new request, so a stream of stores cannot hold the fetch back.

Sweeps
~~~~~~

A sweep clears valid and lock in every set of every tag macro of the selected caches, one set per cycle, so 64 cycles. It also clears the replacement ages of those sets. The ages of invalid slots cannot be seen at the ports, because a slot becomes valid only through a fill, which clears its age, so the reference model leaves them as they are. The partition first closes both ports, finishes the requests in its pipeline and any miss in flight, and waits for every store credit. A refill is therefore never written after the sweep that should have removed it. After a core reset the partition sweeps both caches by itself and keeps its ports closed until its first rekey has loaded keys. The handshake is in "Interface and behaviour", section Partition links.

Top units
---------

Write-combining buffer
~~~~~~~~~~~~~~~~~~~~~~

Each partition has two open line registers (256 data bits, a 32-bit byte mask and the line address) in front of the buffer macro. A store to a line held in a register merges into it. A store to a third line closes the older register into an entry. A register that is closing keeps taking stores to its line until the cycle of its grant, in which it is written into the macro. The bytes of a store placed in the cycle before the grant reach the register only at the end of the grant cycle, so the register is then written into the macro once more in the next cycle, and that cycle has no grant and no write issue. In the grant cycle a store to the line opens the register again for a new entry. The line's stores thus never wait for a flush, and a stream of stores to one or two lines runs at one a cycle across the 256-cycle bound below. Two streams of sequential stores from one core thus cost one macro write and one macro read per line. The 64 entries keep their line address and byte mask in flops.

.. list-table::
   :header-rows: 1

   * - event
     - line registers closed into entries
   * - store to a line that neither register holds, both open
     - the partition's older register
   * - store that completes every byte of the register's line
     - that register
   * - 256 cycles after the store that opened a register, whatever later stores to its line
     - that register
   * - miss
     - every partition's register that holds the miss's line
   * - uncacheable load or store of the partition
     - both of the partition's registers
   * - rekey of the partition
     - both of the partition's registers

Entries are written on AXI as line writes, oldest first, except that an entry whose line already has a write in flight waits and lets younger entries of other lines pass. Entries of one line are thus written in the order they were made, one at a time, because two writes with different IDs may complete in either order. An entry leaves the buffer when its write response has returned.

A miss is sent by the partition only after every earlier store of its load/store port has left on the store link and every credit is home, so every earlier store of that core is in a line register or an entry when the top takes the miss. The miss closes registers as listed above and then waits until every entry of its line that exists at that moment, and any write of its line already on AXI, has been written and acknowledged. Entries of its line made later do not hold it, so a stream of stores from another core cannot starve it. From the miss's first check until its read data has returned, those later entries are held back from AXI, so no write of the line can slip between the check and the read. The refill then holds every earlier store of the requesting core, and every store of another core that was in a line register or entry when the miss was accepted. A store still on another core's store link is not ordered with the miss. A store is in its line register 10 cycles after it is accepted when its partition's intake holds no other store.

An uncacheable store waits in a holding register of its partition, one per partition, and an uncacheable load waits at the top, until no line register or entry holds a store of that partition. The uncacheable load also waits for the partition's uncacheable store. A second uncacheable store waits on the store link, without its credit, until the first has been acknowledged. An uncacheable store waits at the head of its partition's intake, so later stores of that core stay behind it until it has been acknowledged.

Refill buffer
~~~~~~~~~~~~~

The refill buffer assembles each read burst into a line in its macro and sends it over the refill bus, one 64-bit word a cycle, to the requesting cache. The bus is registered at each partition's drop point, so every partition sees the same latency. Each miss channel is registered there too, on its way in: the partition hands its request to a register beside it, which shows the partition ready only while it is empty, and the refill channel takes the request from that register when the channel is idle. A miss therefore reaches its channel one cycle after the partition sends it. The register would hold a request while its channel is still busy, but no input sequence reaches that case. A channel is ready again two cycles after its last delivery, while the partition sends its next request on the channel at least seven cycles after that delivery, once the replayed request has missed again. Each of the eight miss channels has at most one request in flight, and each 128-bit beat takes one entry because the macro has no write mask, so at most 16 of the 64 entries are in use.

AXI master
~~~~~~~~~~

The AXI master runs in the fabric domain with 128-bit data. Core-domain requests and responses cross in asynchronous FIFOs with Gray-coded pointers. A write burst starts only when both of its beats are in the fabric side's FIFO. No two transactions in flight share an ID: a read carries ``100ccc``, where ``ccc`` names its miss channel (four partitions times two caches), and a write carries ``00ssss``, one of 16 write slots, which is freed only by its response.

Read requests leave in the order in which the refill buffer picks them from its waiting miss channels. Channel ``ccc`` is 2p for partition p's instruction cache and 2p + 1 for its data cache. The pick rotates: after channel c it takes the lowest waiting channel above c, and only when none waits above c the lowest waiting channel. After a core reset it starts from channel 0. Up to six picked reads wait between the pick and the port (one in the core side's request register, four in the crossing FIFO and one on the read address channel). While ``axi_arready`` stays low, further channels therefore wait unpicked, and once it rises the port shows the rotation among them.

When a core reset reaches the fabric domain, every transaction still in flight is old. The fabric side starts no new transaction until all of them have answered, so it drops every response that arrives in that time. A reset epoch bit in the AXI ID is not enough on its own, because two core resets within one round trip bring the epoch back to its old value, and an old refill is then taken for a new miss.

An AXI error on a refill or an uncacheable read is returned as status 1. A write error cannot reach the core, whose store was answered long before, so it sets that core's bit of ``err_flags``.

Key renewal and message link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key renewal unit expands seed packets through the LFSR of "Interface and behaviour", section Key renewal, into one 84-bit key per way, 16 per partition. It rekeys one partition at a time at the interval set over the message link. A rekey holds that partition's ports, lets it finish its miss in flight and hand in its stores, sweeps its tags (64 cycles) and writes the 16 keys. The other partitions keep running. After a core reset no partition opens until keys expanded from a seed received since that reset are loaded, and ``msg_seed_req`` stays high until then, so the reset state of the LFSR never serves as a key.

The key link, the sweep requests and the lock enables leave the renewal unit through one register stage, like the refill bus, so none of them crosses the strip into a partition in one cycle and every partition sees them with the same latency. The key valid and the controls are registered for each partition. The 88 bits of key index and key word are registered once for each pair of partitions, under the channel between the two, so the band carries two copies of them rather than four. With a copy for each partition, global routing overflowed at a buffer memory while the memories stood at the band's centre. The sweep handshake is four-phase, so the extra cycle lengthens a rekey by two cycles and changes nothing else. ``ctl_sweep_done`` returns to the renewal unit's own input register.

The message link receiver lies in the fabric domain and passes commands into the core domain. Packets of unknown type or length are consumed whole and dropped. The receiver keeps the last interval and lock enables and sends them again after a core reset. A fabric reset clears the receiver's copies to interval 0 and every lock enable clear and sends nothing, because the core domain still holds the values in use. A core reset after a fabric reset therefore applies the cleared values, unless the security manager has sent the interval and lock enables again. ``msg_ready`` is low while either domain is in reset, and from an invalidate packet until its sweeps are done.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - logic
   * - ``clk_core``
     - 0.952 ns (1.05 GHz)
     - 10 ns
     - partitions, key renewal, write-combining and refill buffers, link stages, core halves of the crossing FIFOs
   * - ``clk_fabric``
     - 1.25 ns (800 MHz)
     - 10 ns
     - AXI protocol engine, message link receiver, fabric halves of the crossing FIFOs

The clocks are asynchronous. Crossing paths are bounded by a maximum delay of 0.952 ns. Each domain has its own reset port and a two-stage reset synchronizer behind a wrapper, and all logic behind it uses the synchronous reset, because ASAP7's scan flops have no asynchronous reset. Each reset is also synchronized into the other domain, and either reset clears both halves of every crossing FIFO, except the command FIFO, which only a core reset clears. Each domain's FIFO halves enter reset two cycles after its own logic, and a half held by the other domain's reset is released only once that domain's own half has been released and the release has been synchronized, so the other half's cleared pointers have crossed first. Each reset pin enters exactly one first stage in each domain of the top, so no two parts of a domain can take a fall of the pin at different edges. ``axi_rready``, ``axi_bready`` and ``msg_ready`` are gated by the fabric domain's synchronized reset, which also clears the AXI master and the message parser. The write request FIFO's core half takes a copy of the core FIFO hold, placed beside it. The copy samples the core domain's synchronized reset, a register of the same domain, so it cannot disagree with the FIFO hold. Its flops carry ``keep``, so synthesis does not merge them with the original. Each partition has its own synchronizer on ``rst_core_n``, which gates its core ports and clears all of its logic.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - core
     - Partitions, line registers, entries and the key unit are cleared, and stores not yet written are lost. The fabric side finishes the transactions in flight and drops their responses as described under AXI master. The partitions sweep their tags and stay closed until keys from a fresh seed are loaded.
   * - fabric
     - The transactions in flight are lost. The core side issues cacheable reads and line writes again, which is safe to repeat. An uncacheable load in flight is answered with status 1 and an uncacheable store in flight sets bit 4 + c of ``err_flags``, because a device access must not be repeated.

Scan and BIST
-------------

Test is full scan with clock gating. Every flop is swapped for its scan twin of the same drive and threshold before the floorplan's regions take their members, and the chains are stitched by location after the first global placement. Each partition has 8 chains in the core domain. The top has 4 chains of its own, chains 32 to 34 in the core domain and chain 35 in the fabric domain, and passes each partition's chains straight through to its own ``scan_in`` and ``scan_out`` bits. Flops are sorted into one vertical strip per chain and walked up and down the strip in bands of 10 um. No chain mixes domains or ends on the first stage of a synchronizer. ASAP7 scan flops have only an inverted output, so chains invert.

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at 100 MHz. The clock gates are ASAP7 ICG cells behind a wrapper, with ``test_mode`` on their test enable. Both test controls are constant in each mode, so the placer's repair leaves their nets alone. The stitch therefore builds their trees itself, with at most 12 loads on each buffer, and gives each partition pin of these trees a buffer of its own at the pin. Case analysis is lifted during the electrical repairs, so that the trees meet the slew limit.

A March C- engine in each partition tests its 32 macros in parallel, and one at the top tests the two buffer macros. BIST runs at functional speed in ``func``. The longest test is that of the 256-word data macros, 10 x 256 = 2,560 accesses, and the test takes 2,568 core cycles from the rising edge of ``bist_run`` to ``bist_done``. At the top, each buffer macro takes the engine's active flag through a register of its own beside the macro (``bist_select_wcb``, ``bist_select_refill``), which switches the macro's input multiplexers and holds off the macro's own users. The copy rises one cycle after the flag, together with the engine's first macro enable, which is also registered, and falls one cycle after the engine's flush. Taken straight from the engine's state decode, the flag had set the top's worst path, across the band to the east macro (run T14). Every word the engine writes is all zeros or all ones, so the top's engine compares each buffer macro's read word as its any-one flag against an expected 0 and its all-ones flag against an expected 1. The reductions stand by their macro, and two flags a macro cross the band to the engine.

Floorplan
---------

The partition is sized for 63% after routing, with scan, clock tree, hold and repair cells, and the top for a strip of 5.8 to 6.2:1 within the specification's die area of 195,100 um2. The outline starts from the routed partition of F5 (32,909 cells at synthesis), whose cells, taps and macros cover 18,874 um2.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - macro area
     - 12,640 um2
     - 16 x 16.72 x 42.0 + 16 x 14.63 x 6.0
   * - cells, taps and macros after routing
     - about 18,900 um2
     - routed partition of F5
   * - core area at 63%
     - about 29,960 um2
     - 18,874 / 0.63
   * - way column
     - 16.72 x 48.54 um
     - data macro 42.0, a 0.54 um gap, tag macro 6.0
   * - height
     - 118.8 um
     - south row 7.29 + 2 x 48.54 + row gap 6.81 + north row 7.62
   * - column pair
     - 58.212 um
     - 2 x 16.72 + channel 23.692 + 1.08 between the backs of two pairs
   * - width
     - 253.368 um
     - 2 x 2.16 at the edges + 16.2 between the halves + 4 x 58.212
   * - core
     - 253.368 x 118.26 um, 29,963 um2
     - one row of 0.27 um off the north and south edges
   * - utilization after routing
     - about 63%
     - 18,874 / 29,963
   * - south pin span
     - 36.0 to 217.4 um
     - the outer 36 um at each end are kept clear, because the top's buffer memory and its 2 um halo reach 35.25 um under the end partitions

The partition is 253.368 x 118.8 um. The instruction cache is the west half and the data cache the east half, each under its own core port. Each half is a 4 x 2 array of way columns, and a way column is a tag macro standing on its data macro, with both pin edges on the same side. The two macros stand 0.54 um apart, because the tag's lowest output pin lies 48 nm above its edge, too close to the data macro's blockage to be reached. Columns pair up with their pin edges facing across a channel of about 23.7 um, and the west column of each pair is mirrored. Each channel holds its pair's request copies, age flops and the logic that feeds only its four macros, in a placement region found from the macros' names and their fan-in. The two rows of columns leave a gap of 6.81 um between them (6.75 um set, on the 0.27 um row grid), which carries the east-west wires of each half. At 5.13 and 6.27 um one or two gcell edges there ended a track over their capacity.

The logic rows along the north and south edges are about 7 um each. The north row holds the port registers, way select and response registers, and the south row the miss, store and refill logic over the link pins. The key registers and the March engine stand in a region of the 16.2 um middle between the halves. Placement is timing and routing driven at a density of 0.56. The 450 ps core port budget draws the request copies toward the north pins, and at 0.60 the channel mouths at the row gap ended a track or two over.

The core ports are on the north edge, the fetch port over the west half (0 to 126.7 um) and the load/store port over the east half. Links, test, clock and reset pins are on the south edge, within 36.0 to 217.4 um. The instruction cache's miss channel, the clock and the reset take the west half of that span, the data cache's miss channel and the store link the east half, and the refill bus, key link, controls and test pins the whole span. Pins are on M3, at least 0.288 um (two tracks) apart and 2 um from the corners. In a trial with 42 um of clearance and pins closer together, two gcell edges at the south pins ended a track over (run N4).

Top
~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - partition step
     - 265.248 um
     - 253.368 + 12, rounded down to the 0.432 um placement grid
   * - channel between partitions
     - 11.88 um
     - 265.248 - 253.368, within the specification's 12 um
   * - die width
     - 1,059.264 um
     - 4 x 253.368 + 3 x 12 + 2 x 5 at the ends, rounded to 0.432 um
   * - band
     - 54 um
     - the upright buffer memory stands from 2.16 to 48.96 um above the die edge, and with its 2 um halo and the partitions' 2 um halo needs 52.96 um of the 56.05 um below the partitions; within the about 58.6 um that the die area allows
   * - north margin
     - 4.43 um
     - 1.08 core margin + 5 port buffer rows x 0.27 + 2.0 halo
   * - die height
     - 179.28 um
     - 118.8 + 54 + 4.43 + 2.0 south margin, rounded to the 0.27 um row grid
   * - aspect ratio
     - 5.91:1
     - 1,059.264 / 179.28, within 5.8 to 6.2
   * - die area
     - 189,904 um2
     - within the specification's 195,100 um2
   * - south pin span
     - 200 um
     - centred on the die, x 429.6 to 629.6 um

The four partitions lie in one row, each under its core, at 265.248 um steps from x = 5.184 um, with plain channels of 11.88 um between them. Rows beside the partitions are removed, so the channels carry wires only. The band along the south edge holds the top's logic. The two buffer memories stand upright at the two ends of the band, the refill buffer at the west end and the write-combining buffer at the east end, each mirrored where needed so that its pin edge faces the logic between them. All their pins are on one edge in M4, which runs horizontally and cannot reach pins along a horizontal edge. Their origin is on a multiple of 2.16 um, the common multiple of the M4 pitch and the row height, because their pins lie 0.012 um above a multiple of the M4 pitch. Every macro has a hard halo of 2 um.

The memories lie under the outer corners of the end partitions, which keep their pins clear of the outer 36 um of their south edge. No wire of the band then has to cross a memory, where only M6 runs east-west. With both memories at the band's centre, every such wire crossed one of them, and the band needed 66 um where the strip now needs 54.

Some of the band's registers are held in placement regions, made after the scan swap, which replaces the flops that they hold.

.. list-table::
   :header-rows: 1

   * - region
     - extent
     - contents
   * - drop point of partition p
     - under partition p, the top 16 um of the band
     - that partition's key valid and control registers (``key_valid``, ``ctl_sweep_req``, ``ctl_sweep_rekey``, ``ctl_sweep_cache``, ``ctl_lock_en``)
   * - drop point of pair q
     - from 60 um west to 60 um east of the channel between partitions 2q and 2q + 1, the top 16 um of the band
     - the pair's ``key_index`` and ``key_data`` registers
   * - partition 0's store link
     - 60 um centred midway between partition 0's store pins and the write-combining buffer memory's west edge, below the drop points
     - the drop-point registers of partition 0's store link (``g_link_drop[0].store_*``)
   * - march test engine
     - 80 um at the die's centre, below the drop points
     - the registers of the top's March test engine, which serves both buffer memories
   * - memory input selects
     - 38 um beside each buffer memory's pin edge, over the memory's height
     - the cells that drive the memory's inputs, which select between its own logic and the March test engine

The selects beside each memory let the engine reach it over a few wide nets rather than over a wire for each of its 256 data bits. The regions only guide placement, and the last stage drops them, because a drop point and a select region or a pair's region overlap and sign-off's placement check would count a member of one lying in the other as misplaced. The store intakes' queues are left to the placer: held under their partitions they crowded the band there and made timing worse, although placed freely a queue can stand far from its partition. The registers of the store links and miss channels (``g_link_drop``) are left to the placer too. Held under their partitions, they drew the west intake queue out over 640 um (run T19); held midway between a partition's pins and the write-combining buffer's memory, they disturbed the band's placement (runs T22, T23 and T26). Left free, partition 0's store link registers stand beside its intake queue, and the wire from its pins is the longest path of the top (run T25).

Each core port pin of the top stands straight above the partition pin that it feeds, on the same layer, and each partition scan chain pin straight below its partition pin. Every core port has one BUFx2 straight below its pin, in five rows of placement sites between the partitions and the north edge. The fabric, message link, error, test, clock and reset pins are on the south edge within the 200 um span at the die's centre, on M5. The band is placed at a density of 0.45 with a site of padding on each side of every cell, to keep global routing out of overflow under the three horizontal signal layers. The first global placement is timing-driven. The incremental one after scan stitching is not, because with timing weights it spread the band and left the placement about 670 ps worse on the RTL of release 1.5 (runs T53 and T54).

Signals are routed on M2 to M6 in the partitions and on M2 to M7 at the top, and M8 and M9 carry only power. The floorplan check in CI holds each placed level to its utilization, keep-outs, pin sides, macro orientation, way columns, channels, outline, routing layers, SLVT share and scan chains.

Clock distribution
------------------

The core ports' budgets count from the mean clock arrival at the registers of each level, so the top must clock its own registers, on average, as late as the partitions clock their core port registers.

Partition
~~~~~~~~~

The tree builder builds the partition's tree from ``clk_core`` with a skew target of 70 ps, on BUFx4f, BUFx8 and BUFx12f cells, with half-spacing rules, balanced for the wire values of M5. A target of 30 ps left the tree no tighter and cost a third more hold buffers. The 32 memories are taken off the clock before the tree is built, because the builder would give them a macro tree of their own, clocked well ahead of the registers. Each memory's clock pin then gets a buffer of its own, of the same cell as the nearest register leaf buffer and fed from that leaf's input, beside it. Only leaves reached from the port through buffers alone are taken, so that no memory stands behind a clock gate. A memory's clock pin loads 25 fF, and two of them on one leaf broke the slew limit.

The clock gates of the data cache's request queues, whose enables come straight from ``ls_req_valid``, are the super-low threshold flavour of the ICG cell. The tree reaches such a gate about 300 ps ahead of the mean, because the queue's registers have their own tree behind it, and with the regular flavour the gate's enable missed the 450 ps budget by about 2 ps (run N9). The super-low gate's enable setup is about 22 ps shorter at SS. An extra buffer ahead of the gate met the budget too (N6), but took its registers 56.7 ps after the mean of the port registers, past the port skew limit, and the super-low flavour on the instruction cache's gates as well took theirs 56 ps ahead of it (N20). The instruction cache's gates meet the budget in the regular flavour. The tree builder sets each request queue gate at a depth of its own, so after the tree a gate whose registers arrive more than 15 ps ahead of the mean of the core port registers gets up to three buffers in front of its clock pin (run N33).

Each partition view session writes the mean clock arrival at the core port registers for its corner (SS, TT and FF), from the partition's clock pin, with the number of registers counted. These are the registers that a core input reaches and those that drive a core output.

Top
~~~

The tree builder builds the band's tree from ``clk_core`` with the partitions taken off the clock, with a skew target of 25 ps on BUFx4f, BUFx6f and BUFx12f cells, balanced for the wire values of M5 and routed on M4 to M7. Clock routes down to M2 had let the skew grow from 25 to over 150 ps at global route.

The four partition clock pins hang from a balanced spine of their own, laid out by the tree script from the port. Its root is a BUFx12f midway between the clock pins of partitions 1 and 2, 6 um below the partitions. A run of repeaters to each side reaches a node midway between the pins of partitions 0 and 1, or 2 and 3, and from each node a run of repeaters reaches a tap under each of its two pins. Every stage is a BUFx12f that drives at most 45 um of wire, so the spine's delay is set by its cells, as the band's tree is, and scales with them from the slow to the fast corner: its arrival at a partition pin at FF is 0.56 of that at SS, against 0.54 for the band's registers (run T24). With a repeater every 133 um, the wire set the spine's delay and the ratio was 0.615 against the band's 0.548 (release run R1), which left the partitions late at FF and the core inputs short of hold there. The pins are evenly spaced, so the four paths are alike.

A chain of buffers at the root of the band's tree aligns the band with the partitions. The script adds one BUFx4f at a time between the clock port and the band's tree, and after each it estimates the mean clock arrival at the band's registers and at the partitions' core port registers, which is the arrival at a partition pin plus the mean from the partition's slow view. It stops once the partitions are at least 8 ps ahead of the band at the slow corner in this estimate. On extracted wires the band's tree comes out faster than estimated and the spine a little slower, which put the partitions' port registers 37 to 42 ps later against the band than the estimate (runs T18 and T20); the stopping point allows for half of that. In the delivered layout (T36) the difference is 80.5 ps, which leaves the partitions' core port registers 56.7 ps behind the band's mean at SS and 35.6 ps at FF on extracted wires (late arrivals). Three more stages (run T39) moved the setup misses from the core outputs to the core inputs without closing either. Aligned to the estimate, the core inputs missed hold at FF; aligned 40 ps further on, the core outputs took hold buffers and missed setup by 61 ps (run T24). Stopping one stage early instead (run T9) left the core inputs more hold to pad at the fast corner, and one then missed setup behind five hold buffers. A laid-out binary trunk along the band was tried first (run T1). It split at the die's centre, where most of the band's logic lies, so paths across the centre shared only the root, and the derates of about 650 ps of unshared clock path left the write-combining buffer's control 193 ps short.

Partition 0's store link registers (``g_link_drop[0].store_*``) take their clock through three more buffers on each of their leaf nets, about 70 ps at SS. Their inputs come over the longest wire of the top from partition 0's pins. Without the skew, and placed beside partition 0's intake queue near the east memory, their inputs missed setup by 61.7 ps with 186.7 ps to spare at their outputs (run T25). They are now held in a region midway between partition 0's store pins and the east memory. The skew stays.

The buffer memories' clock pins are taken off the tree and each gets a buffer of its own, of the same cell as the nearest register's leaf buffer and fed from its input, beside it. Hung on the leaf itself, a memory slowed that leaf's edges to 71 ps at the typical corner.

Power grid and bumps
--------------------

Each level has its own grid, and the figures as built are in "Power grid as built", which is generated from both final databases.

The partition's grid has M1 and M2 rails, M5 straps and M6 straps, with its supply pins on M6 for the top to land on. The memories draw most of the partition's current, so each macro has a grid of its own on M5, tied to M4 inside the macro and to the M6 straps above. The macro grids and their via stacks end at the macro outline, which keeps them off the channel tracks of the way buses. A tag macro draws about as much as a data macro under only one or two M6 pairs, so its drop lies in the V5 cuts. Its M5 straps are wider (0.216 um, four cuts at each crossing in place of two), and the middle pair is centred on the macro, where the static analysis feeds in the macro's current. The grid generator ties these straps to the macro's 96 nm M4 pins with two bars of V4 cut and M4 over the pin's full height, an even multiple of M4's minimum width, which the deck's rule M4.W.3 forbids where the macro's own pins are not drawn. The last layout stage therefore redraws each of these ties with one bar of cut and 72 nm of M4 inside the pin.

The top's grid has M1 and M2 rails, M5 and M6 straps as in the partition, one M6 pair along the port buffer rows north of the partitions, and M7, M8 and M9 straps over the whole die. The partitions join the M7 straps from their own M6 pins, and the buffer memories join M5 from their M4 pins. The V6 and V8 arrays have a wider cut pitch than the via rules give, which the DRC deck asks for. Each layer above M6 repeats at a pitch that divides the bump pitch, with VDD a quarter pitch from a bump column or row and VSS three quarters, so every bump pad covers straps of both nets.

The bumps are placed by the grid's bump script at 50 um pitch in a VDD and VSS checkerboard over the whole die, so each rail has one bump per 5,000 um2. They are not terminals of the database. Each bump feeds the grid where its pad covers a crossing of its own net's M8 and M9 straps, and the same points are written into the sign-off configuration as the top's power sources. The M7 to M9 straps were sized from a static IR run on the bare grid before placement, with the partitions and buffer memories at the peak powers below and the band's share spread over the taps of its rows.

Budgets
-------

Timing is closed at SS with 30 ps setup and 10 ps hold uncertainty and 5% OCV, 10% on the typical-only macros.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - core port input to register at the top
     - 0.542 ns
     - 0.952 - 0.380 - 0.030, counted from the mean clock arrival at the top's registers
   * - core port and scan port input and output delay at the partition
     - 0.450 ns
     - 0.380 + about 0.029 for the top's port buffer at SS + about 0.002 of wire + about 0.040 for the 5% derates of the clock paths that the two levels do not share, rounded to 0.450
   * - core port input to request register in the partition
     - 0.472 ns
     - 0.952 - 0.450 - 0.030
   * - response register to core port in the partition
     - 0.472 ns
     - as above
   * - partition links, other test ports and reset, both sides
     - 0.380 ns
     - the specification's default port delay, at both levels
   * - AXI and message link, in and out
     - 0.660 ns
     - 1.250 - 0.560 - 0.030
   * - reset pins to their synchronizers
     - 0.952 ns
     - one core period, without clock latency and with no hold check, since the pins are asynchronous
   * - request register through the index rounds to macro address
     - about 0.81 ns
     - 0.952 - 0.030, less clock-to-output and the macros' derated setup (estimate)
   * - macro read through compare and way select
     - about 0.66 ns
     - 0.952 - 0.030, less the macros' derated access of 0.24 ns and register setup (estimate)
   * - between ``clk_core`` and ``clk_fabric``
     - 0.952 ns
     - maximum delay of a crossing, no hold check
   * - any port in ``shift``
     - 6.97 ns
     - 10 - 3.0 - 0.030, with 3.0 ns of external delay
   * - band against the partitions' core port registers
     - the partitions at least 8 ps ahead in the tree step's estimate
     - half a stage of the alignment chain at SS, less 20 ps for the estimate's error against extracted wires

The partition's 450 ps stands in its own constraints only. The top holds its core ports to the specification's 380 ps and times each path from its port, through its port buffer and the partition's view, to the partition's register. The 70 ps are the part of that path that the partition's own run cannot see. The partition's ``scan_in`` and ``scan_out`` bits pass through the top to its own scan ports without a register, so they take the same 450 ps in the partition's functional constraints. The partition's views carry no drivers, because the top times the partition's pins behind its own cells. The setup slack of each level is read from the sign-off runs listed in the README.

Peak power is the sustained run, in which every core fetches and loads every cycle, every lookup reads all its ways, and the write-combining buffer drains at full rate. The power analysis takes the macro powers of this table, not those of the Liberty. The logic figures are the plan's estimates, and the power measured on the sustained run is given in the README.

.. list-table::
   :header-rows: 1

   * - item
     - power
     - derivation
   * - partition macros
     - 49.6 mW
     - 16 x 2.5 + 16 x 0.6
   * - all macros
     - 210 mW
     - 4 x 49.6 + 2 x 6
   * - logic
     - about 200 mW
     - estimate for 254,000 cells
   * - peak
     - about 410 mW
     - 210 + 200
   * - 1.25 x peak
     - about 513 mW
     - IR-drop load
   * - one partition at peak
     - about 94 mW
     - 49.6 + 200 x 56,000 / 254,000, or about 3.1 W/mm2 on 30,100 um2
   * - band at peak
     - about 24 mW and 12 mW
     - logic 200 x 30,000 / 254,000, and the two buffer memories
   * - one VDD bump over a partition
     - about 16 mW (22 mA at 0.7 V) at peak
     - 3.1 W/mm2 x 5,000 um2

The static IR drop limit of 3% at 1.25 times peak is divided between the levels, since their drops add. Drop scales with current, so the two shares at peak add up to 2.4%. They were first set at 1.8% for the top and 0.6% for the partition. After the first full pass the partition read 0.342% with its macros at Liberty power (S2), and the shares became the specification's limits below.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - limit at peak
     - at 1.25 x peak
   * - ``l1c_top``
     - bumps to partition pins, and the top's own cells
     - 1.9%
     - 2.375%
   * - ``l1c_part``
     - partition pins to its cells and macros
     - 0.5%
     - 0.625%

The sign-off command counts the memories at their Liberty power, which is about twice the specification's, and can only add to it. Its drop figure at either level is therefore an overstatement, and is named in the README with that note. The top's M8 and M9 carry power only and can be widened, which is why the bare-grid IR run sizes them before placement.

Protocol models
---------------

The memory-side ordering and the data cache pipeline are model-checked in Murphi before their RTL, with the two models in ``model/``. ``make model`` runs them outside CI with Rumur (Debian package ``rumur``, version 2025.02.02 here) on at most 2 threads, and compiles the verifiers with ``-O2 -mcx16``. The memory-side run needs about 1.1 GB. Idle fields are left undefined so that they do not multiply the states. Each model has a switch for every rule it tests, and ``make model`` also runs each model with one switch off at a time and requires the check named under Results to fail.

Memory side
~~~~~~~~~~~

``model/memory_side.m`` holds the store links with credits, two line registers per partition, the write-combining entries, miss and uncacheable read requests, refills, uncacheable order, the AXI channels with responses in any order, a core reset or a fabric reset, and a sweep with a miss in flight. Partition 0 makes two cacheable stores, one miss, one uncacheable store and one uncacheable load, and partition 1 one store, over 2 lines, 2 credits, 2 entries, 3 transactions on AXI and 4 IDs. A run has up to two core resets or one fabric reset, never both. Byte p of a line is written only by partition p, with that partition's store count as data. A line register may close at any time in place of the 256-cycle timer. The slave lands writes and answers any channel in any order. A message that its receiver does not expect stops the run. The model has no clock, so a state in which no rule can fire, other than the idle state with every budget spent, is a deadlock.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - data
     - a refill returns a byte older than the requester's own earlier store, or than another partition's store that had reached the top when the miss was accepted
   * - order
     - a line write lands over a newer store of its partition, or an uncacheable access leaves while a store of its partition is not acknowledged
   * - ownership
     - two transactions in flight share an ID, a response finds no transaction or another one, a refill reaches a partition that is not waiting for that line, or a credit returns with all credits home
   * - device
     - an uncacheable store reaches the device twice
   * - deadlock
     - a state other than the idle one has no rule left to fire

Data cache pipeline
~~~~~~~~~~~~~~~~~~~

``model/dc_pipeline.m`` clocks the data cache cycle by cycle through the stages above, with the tags (valid, lock, line), the ages, the data words, the store buffer, the replay queue and the miss, lock-write and move states. It has 2 ways of 2 sets, 3 lines (lines 0 and 1 meet in way 0, lines 1 and 2 in way 1), one 2-byte word per line and a 2-entry buffer. The port's ready is computed within the cycle, as the count B - D + S below the buffer size, where B is the number of entries, D is 1 when the oldest is written in that cycle and S is the number of stores in the stages. A run starts from any legal cache contents, with a possible lock in way 0, and issues 3 requests from loads, whole and partial stores, locks and unlocks, with refill data arriving after any delay. Each response is checked in order against a reference memory. The other checks are that no locked line becomes a victim, no line lies in two ways, the last way is never locked, a granted lock keeps its line, a refused lock finds every allowed slot locked by another line, the buffer never overflows, an entry is written only into a slot that holds its line, and from every state the run can still accept and answer all its requests.

Decisions
~~~~~~~~~

Writing the models forced the following choices, which the sections above state as rules.

.. list-table::
   :header-rows: 1

   * - decision
     - reason
     - section
   * - The miss request waits for an empty store buffer as well as for the credits.
     - The refill bus has no ready, so no refill word may meet a buffered word.
     - Misses and replay
   * - The oldest buffer entry is held while a store in the pipeline merges into it.
     - Otherwise the merge is lost (pipeline model finding).
     - Store buffer
   * - Ready counts store credits as well as buffer entries.
     - A store in select must always find a credit, since the stages never stall. The pipeline model leaves the credits out.
     - Store buffer
   * - The victim is picked after the ages are incremented, and store misses do not age.
     - Only allocating misses replace, and the rule matches the victim logic.
     - Replacement
   * - A lock that misses fills with the lock bit set, and a lock-bit write takes the cycle freed by the squash.
     - No second squash is needed, and the tag port is free in that cycle.
     - Locks
   * - A miss waits only for the entries of its line that exist when it is accepted.
     - Later stores of other cores would otherwise starve it.
     - Write-combining buffer
   * - A line has one write in flight, and its entries are written in order.
     - Writes with different IDs may complete in either order.
     - Write-combining buffer
   * - Uncacheable stores close their partition's line registers and wait in one holding register per partition.
     - A doorbell must not wait up to 256 cycles, nor pass the stores before it.
     - Write-combining buffer
   * - Responses are dropped while transactions from before a core reset are in flight, whatever their ID.
     - A one-bit epoch repeats after two resets (memory-side model finding).
     - AXI master
   * - Stores made before a core reset carry no promise.
     - A fabric reset after the core reset can still lose them.
     - Clocks and resets
   * - Across cores, a refill must hold only the stores that had reached the top when the miss was accepted.
     - A store still on another core's store link is not ordered with the miss.
     - Write-combining buffer

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (2 threads)
     - result
   * - ``memory_side``
     - 14,448,900
     - 62,660,884
     - 130 s
     - no error
   * - ``dc_pipeline``
     - 671,037
     - 1,323,227
     - 17 s
     - no error

With four requests the pipeline model explored 6.3 million states in 75 s without a safety error, but its liveness proof did not finish within five minutes, so ``make model`` runs three.

.. list-table::
   :header-rows: 1

   * - rule switched off
     - failing check
     - counterexample
   * - miss request only with every credit home
     - refill older than a store
     - store to X, then a miss on X that overtakes it on the store link
   * - miss closes line registers holding its line
     - refill older than a store
     - a store to X waits in a line register, and a miss on X reads memory before it
   * - miss waits for the entries of its line
     - refill older than a store
     - a store to X closed into an entry, then a miss on X read before the entry is written
   * - one write per line in flight
     - line write over a newer store
     - two entries of X written together, and the older lands last
   * - uncacheable access waits for earlier stores
     - uncacheable write overtakes a store
     - cacheable store, then an uncacheable store issued before the line write
   * - no new transaction until the old ones answer
     - two transactions with one ID
     - line read in flight, core reset, a new transaction issued with the same ID
   * - old responses dropped without the epoch bit
     - response with no transaction
     - line read in flight, two core resets, its response taken as current
   * - no reissue of uncacheable stores
     - device write repeated
     - uncacheable store lands, fabric reset, store issued again
   * - sweep waits for the miss in flight
     - refill installed after the sweep
     - miss on X, sweep request, sweep, refill of X
   * - squash on a miss
     - response out of order
     - load miss on X, then in the next cycle a request answered at hit latency
   * - squash on a lock-bit change
     - locked line chosen as victim
     - lock X (way 0), lock Y in the next cycle with X its only lockable candidate
   * - drain before a move
     - entry written into another line's slot
     - store to X in way 7, lock X, load X
   * - drain before a refill
     - entry written into another line's slot
     - store to X, lock Y that evicts X, refill
   * - forwarding from the buffer
     - stale load data
     - store to X, load X in the next cycle
   * - ready counts stores in flight
     - buffer overflow
     - back-to-back store hits to different words
   * - hold the oldest entry while a store merges into it
     - partial store lost its old word
     - whole-word store to X, one idle cycle, partial store to X

The last row is a finding of the pipeline model. A partial store to a buffered word frees the data slot, and the oldest entry could then be written and removed in the same cycle, leaving the store with neither the buffered nor the macro's old word. The hold rule under Store buffer closes it. The memory-side model found that a one-bit epoch fails after two core resets (AXI master). The first version of that model also showed that stores made before a core reset can still be lost by a following fabric reset. Such stores carry no promise after a core reset, and the data check excludes them.

The memory side leaves out the instruction cache's miss channel, the crossing FIFOs and their reset behaviour, write bursts beat by beat, AXI error responses, the key link and the message-link packets, and more than one uncacheable access of each kind per run. The pipeline model leaves out the instruction cache, lock enables and uncacheable addresses, errored refills, the store link credits, sweeps, multi-word lines (a refill or move is one cycle), and runs of more than three requests. The testbench is to cover these.

Known risks
-----------

.. list-table::
   :header-rows: 1

   * - risk
     - plan
   * - Straps over the macro arrays take tracks from the way buses.
     - The pin-facing channels carry the buses, and via stacks keep a fixed pitch clear of their tracks.
   * - The way buses must meet at compare and way select within the hit latency.
     - Select has its own cycle, and one spare cycle remains.
   * - The index path fans out from each core port to eight ways in one cycle.
     - Request registers are copied per column pair, and index logic sits beside each way.
   * - The refill bus, the key link and the sweep controls run the length of the strip.
     - Each is registered at each partition's drop point with equal latency.
   * - Partial store hits to different words run at one per two cycles.
     - The rate is stated and measured, and stays listed against the requirement.
   * - Timing and power of the macros rest on typical-only models.
     - Figures that depend on them are estimates with a 10% derate.

RTL freeze
----------

The RTL is frozen at commit 8b44c81. The first full pass (both levels routed to GDS and run through the sign-off command, recorded in ``runs/``) called for three RTL changes, all made before the freeze: the drop-point registers on the key link and the sweep controls (a setup miss of 44 ps on the key words to partition 3), one bank of key-word registers for each pair of partitions (1,588 router violations over a buffer memory with a bank for each partition), and a constant select for each seed word of the message link (four bench runs failed on the mutation check's reading of the RTL). The top's setup misses on its core ports in S3 came from its clock tree and the partition's input paths, not from logic depth. Any later RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/`` with that reason. The refill channel addresses were numbered from 0 for the top's rtl check (commit 765346c, proved equal to the frozen RTL). A second change followed on the 6:1 outline: the buffer macros' march-test select registers (commit a38de51, see Scan and BIST), for the top's worst setup path in T14 (``signoff_closure.rst``). A third followed after the release run R1: the register stage on each partition's store link and miss channels at its drop point, which the plan had placed there and the RTL had left out, for the top's setup misses in R1, where 1,093 of the 1,242 failing endpoints lay behind a partition's ``st_valid`` and the worst (-135.2 ps) behind a miss channel (finding L5 of the design review; the runs record *Closing the sign-off misses of S4 and S5*, section *Drop-point registers on the links*).
