Testbench
=========

The testbench ``l1c_tb`` drives ``l1c_top`` at its ports alone, from the port-level specification "Interface and behaviour". The same bench judges the partition, whose instance ``g_part[0].u_part`` the sign-off command takes as the design under test. The bench is written from the specification, and it never looks inside the design.

Structure
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/l1c_tb.sv``
     - clocks and resets, eight core ports with request queues, the message link, the checks on every response and output, and the runs
   * - ``tb/l1c_tb_axi_memory.sv``
     - the AXI slave: memory written when the write response is sent, random delays, reordering across IDs, held transfers, error responses, and the protocol checks
   * - ``tb/l1c_tb_pkg.sv``
     - AXI and scan port widths and store credits, bench memory, expected line reads and uncacheable transfers, the store log for uncacheable order
   * - ``model/l1c_ref_pkg.sv``
     - the reference model: keyed index, LFSR key generator, tags, locks, ages and victim choice of every cache, and the memory as the cores see it

The model and the bench import nothing from the design's package ``l1c_pkg``. Every fact they need is typed in from "Interface and behaviour". The request opcodes, response status codes and message packet types stand in ``l1c_ref_pkg`` under the names ``REQUEST_``, ``RESPONSE_`` and ``PACKET_``, together with the number of partitions, the cache geometry and the rounds, state width and key width of the keyed index. The AXI ID and data widths, the scan chain counts and the twelve store credits stand in ``l1c_tb_pkg``. A bench file that uses a bare name of the design's package (``OP_LOCK``) therefore does not compile.

Every accepted request is given its expected data, status and latency by the model when it is accepted. Responses are checked in request order, and a hit that no older request of its port delays must be answered in exactly 4 cycles. A line read on AXI must be one the model predicts, and a predicted miss must be read. Each run ends by draining the write-combining buffer and comparing memory with the model.

Every ready output of a domain must be low at each rising edge of its clock from the third after its reset pin falls to the second after the pin rises. For ``rst_core_n`` these are the core ports' ``req_ready``, and for ``rst_fabric_n`` they are ``axi_rready``, ``axi_bready`` and ``msg_ready``. The first reset of a run that breaks this is reported in full, and the others are counted in one error at the end of the run. The AXI slave counts every transfer accepted while ``rst_core_n`` is low as issued before that core reset. A run stops at 20 errors, or at the number given with ``+error_limit=N``.

Runs
----

A run is chosen with ``+test=NAME`` and ``+seed=N`` (1 unless given). The first seed packet of each run has a hash of the run's name mixed in, so each run loads its own keys and most key bits are seen at both values over the runs. Which bits are is a matter of chance, not a check.

.. list-table::
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - all eight ports busy on hits, one store in four; the hit and write-beat rates
   * - ``store_rates``
     - sequential, partial and merging store-hit rates, a full store buffer, uncacheable loads behind buffered stores, more uncacheable stores than credits
   * - ``miss_order``
     - hits behind misses on every port, eight victim-age patterns in every cache, and the order of reads held at the AXI port
   * - ``store_stream``
     - store-hit streams with loads, two interleaved store-miss streams and their intake rate, one-word and two-line streams across the 256-cycle line-register bound, and short runs that end at a flush grant
   * - ``memory_order``
     - store then load, fetch miss after a store, misses behind a busy buffer and another core's line register, the 256-cycle line-register timeout, uncacheable order, a line register that takes a store every 100 cycles
   * - ``locks``
     - lock and unlock outcomes, refused locks, the move out of way 7, locks in the instruction cache, an invalidate that clears locks
   * - ``core_reset``
     - two core resets in traffic with packets sent during them, an invalidate before the first seed with requests waiting at every port, accesses and evictions under the new keys, four-cycle resets with misses and stores in flight, a reset with hits on every port
   * - ``fabric_reset``
     - transfers held across fabric resets, the lost-store flag of every core, a reset in mixed traffic, a reset with hits running, four-cycle resets after lock-enable packets, answered line writes, a load miss and uncacheable stores
   * - ``bus_errors``
     - errored refills and uncacheable reads, write errors and their ``err_flags`` bits
   * - ``message_link``
     - late and short seeds, a periodic rekey in traffic, unknown and malformed packets, lock enables by bit, an invalidate with a refill in flight, invalidates followed by fabric resets
   * - ``uncached``
     - the March test and its reset, every uncacheable read size, uncacheable stores and loads
   * - ``random``
     - random requests of every kind on every port, random AXI delays, ready and reordering, an invalidate

The read order is checked in nine rounds at the end of ``miss_order``. The memory holds ``axi_arready`` low while a miss to a new line is sent on each of the eight miss channels, 100 cycles apart. The first six reads fill the places ahead of the port in the order sent, and the last two wait unpicked. Once ready rises, the read IDs must come in the order sent and then in the rotation of "Design specification", section AXI master, from the channel after the sixth, each with its channel's line address. The rounds leave the pointer at 4 to 7 with a waiting channel on each side of it, at 7 with both waiting channels below it, at 4 with both above it, and at 2 with one below it. Each of channels 0 to 5 waits in some round below the pointer and at most four below it, where a picker that loses bit 2 of the pointer in that channel's compare takes it for a channel above the pointer.

Channels wait unpicked only behind six queued reads, and the picks that queued them have moved the pointer. The pointer's value after a core reset is therefore not checked. Channel 6 never waits while the pointer is 7 either, because only a pick of channel 6 as the last of the six leaves the pointer there.

Reset and store-bound phases
----------------------------

A four-cycle reset holds its pin low over exactly four rising edges of its own clock and raises it before the fifth. The fall is placed at a set delay after an edge of either clock, and it is moved 80 ps later when it would land within 30 ps of a ``clk_fabric`` edge, so that the count of low edges is exact. The sweep of an invalidate is seen at the ports as both ports of its partition closed for at least 64 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - phase
     - passes when
   * - ``core_reset``, ``fabric_reset``
     - a six-cycle reset of the domain, falling between two edges while hits run on the core ports
     - every ready output of the domain is low from the third edge after the fall to the second after the rise
   * - ``fabric_reset``
     - lock-enable packets 0xFF and then 0x00, a four-cycle reset one or two fabric cycles after the last word
     - a lock in a data cache and in an instruction cache afterwards is ignored (status 3)
   * - ``fabric_reset``
     - one store of each core, its line write answered at least 40 cycles before a four-cycle reset
     - the line is not written again, and a load of it afterwards returns the stored data
   * - ``fabric_reset``
     - a lone line write of core c (0 to 3) answered c fabric edges before a four-cycle reset, and a load of the line sent with the reset
     - the load returns the stored data, and the line is not read while a write of it is in flight
   * - ``fabric_reset``
     - a load miss (first 0x40004808 on core 2) taken about two cycles before a four-cycle reset, after a miss of another line, in six rounds with the fall 0.15, 0.45, 0.8 or 1.1 ns after a ``clk_fabric`` edge or 0.2 or 0.65 ns after a ``clk_core`` edge
     - the load, and later hits of its line, return that line's data
   * - ``fabric_reset``
     - four cacheable stores and then an uncacheable store on every core, all answered, and a four-cycle reset of the idle block 50 cycles later, in three rounds and a fourth without the reset
     - ``err_flags`` stays 0, and every uncacheable store reaches AXI within 1,000 cycles, after the line writes of its core's earlier stores are answered
   * - ``core_reset``
     - twelve stores and a load and fetch miss on every core in flight at a four-cycle reset, in two rounds, and a third round on a block that has just gone idle
     - no AXI request is accepted from the second ``clk_fabric`` edge after the pin rises until the next seed, and no port responds to a request taken before the reset
   * - ``message_link``
     - an invalidate of one data cache holding four lines, and a six-cycle fabric reset 0, 3, 8, 20, 40 or 60 fabric cycles after the packet's last word
     - the partition sweeps, ``msg_ready`` rises at most 8 cycles before its ports open again, and the four lines miss afterwards
   * - ``memory_order``
     - core 0 stores one byte (``wstrb`` 0x04) to 0x16000008 every 100 cycles, 30 times, with nothing else running
     - each store's byte, or a later store's, is in memory within 400 cycles of its acceptance, which leaves room for the line register's 256 cycles and the path to AXI
   * - ``store_stream``
     - core 0 stores to one cached word (0x10000810) in every cycle, 1,100 times with random non-zero ``wstrb``, with nothing else running
     - ``ls_req_ready`` stays high, so all 1,100 stores are taken in consecutive cycles, and each store's word, or a later one, is in memory within 320 cycles of its acceptance
   * - ``store_stream``
     - all four cores store at once, each to one word of its own uncached line, 1,100 times with random non-zero ``wstrb``
     - the same for every core
   * - ``store_stream``
     - core 0 makes 2,200 whole-word stores at one a cycle, every sixteenth to 0x3A000808 and the rest to 0x3A000010, first with both lines cached and then on two lines never loaded (0x20004010 and 0x20004808)
     - ``ls_req_ready`` stays high, and each store's word, or a later store's to that word, is in memory within 320 cycles of its acceptance
   * - ``store_stream``
     - 25 runs of 248 to 272 whole-word stores at one a cycle, each to a fresh line of core 0 over words 0 to 2, so that the 256-cycle bound and not a full line closes the register
     - ``ls_req_ready`` stays high, and after each run the last store to each word is in memory

The 320-cycle limit of the one-word streams is the line register's 256 cycles and 64 for the intake queue, the entry, the crossing, the write beats and the memory's response. Over seeds 1 to 8 the longest time seen was 297 cycles.

A line write answered just before a fabric reset may be written again, because its response can be lost with the reset, so only writes answered at least 40 cycles before it are counted.

These phases have known gaps. The four-cycle core resets of ``core_reset`` also pass on RTL whose crossing FIFOs release out of order, because the AXI master's issue gate hides a stale word in that direction. The check that no answered line write is issued again, and the check that no line is read while a write of it is in flight, did not fire on such RTL either, which failed these phases through stale read data instead. ``msg_ready`` is required low during a core reset only from the sixth ``clk_fabric`` edge after the fall, not from the fourth that "Interface and behaviour" gives. At a fabric reset the model sets its lock enable and rekey interval to 0, where the values in force are kept, so a phase that took locks after a fabric reset under a nonzero enable would expect the wrong status. No phase does so today. The one-word streams count a store as written when its merged word, or a later one, is in memory, from its acceptance to the write response, so a line register that closed up to about 20 cycles past its 256 would still pass. They run at the rated clocks with the AXI slave's default delays and never fill the write-combining buffer, and ready is checked only in cycles with a store presented. The two-line streams count stores in the same way, so a store that a flush loses is caught only when no later store covers its bytes. The runs of 248 to 272 stores are there for that case. Exactly one run length places the last store in the cycle before the flush grant (258 today), and the window leaves about ten stores on either side of it, so a change of the grant's timing by more than that would pass unseen. Those runs cover only the register that opens first on core 0 with nothing else running, and not a full-line flush or a second write that meets another partition's grant.

Figures
-------

The bench prints these figures with ``FIGURE``. The throughput figures are taken in a window of the run named, after the caches are warm.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
   * - ``hit_latency_cycles``
     - every run
     - the longest latency of a response that must come at hit latency
   * - ``hit_accesses_per_kcycle``
     - ``workload``
     - requests accepted on the eight ports per 1,000 core cycles
   * - ``workload_write_beats_per_kcycle``
     - ``workload``
     - AXI write beats per 1,000 fabric cycles
   * - ``store_hits_sequential_per_kcycle``, ``store_hits_partial_per_kcycle``, ``store_hits_merging_per_kcycle``
     - ``store_rates``
     - store hits accepted per 1,000 cycles on one port
   * - ``wcb_store_intake_per_kcycle``
     - ``store_stream``
     - store misses accepted per 1,000 cycles on one port
   * - ``store_hits_one_word_per_kcycle``
     - ``store_stream``
     - store hits to one word accepted per 1,000 cycles on core 0, over 1,100 stores
   * - ``store_two_lines_hit_per_kcycle``, ``store_two_lines_miss_per_kcycle``
     - ``store_stream``
     - whole-word stores to two lines accepted per 1,000 cycles on core 0, over 2,200 stores
   * - ``store_before_grant_runs``
     - ``store_stream``
     - the number of short runs that end at the flush grant

Encoding faults
---------------

Each change below, to a port code or to a size of the keyed index, was made alone to ``l1c_pkg`` in a copy of the RTL, which was built and put through all twelve runs with ``+seed=1``. The code changes were run on the bench that still took its sizes from ``l1c_pkg``, and the two size changes on the bench that imports nothing from it. The ``STATUS_LOCK_REFUSED`` change was run again on that bench, with the same failing run and first error. The runs not named passed. The first error is that of the first run named.

.. list-table::
   :header-rows: 1

   * - change in ``l1c_pkg``
     - runs that fail
     - first error
   * - ``STATUS_LOCK_REFUSED`` 2 to 3
     - ``locks``
     - ``port 1 op 2 addr 43252880 accepted at 12031: expected 0000000000000000/2 (mask ffffffffffffffff), seen 0000000000000000/3``
   * - ``STATUS_BUS_ERROR`` 1 to 2
     - ``fabric_reset``, ``bus_errors``
     - ``port 1 op 0 addr 80000028 accepted at 748: expected 0000000000000000/1 (mask ffffffffffffffff), seen 0000000000000000/2``
   * - ``STATUS_LOCK_IGNORED`` 3 to 2
     - ``locks``, ``fabric_reset``, ``message_link``, ``uncached``
     - ``port 5 op 2 addr 10200000 accepted at 748: expected 0000000000000000/3 (mask ffffffffffffffff), seen 0000000000000000/2``
   * - ``OP_LOCK`` 2 to 3 and ``OP_UNLOCK`` 3 to 2
     - ``miss_order``, ``locks``, ``bus_errors``, ``random``
     - ``port 3 op 0 addr 47de1820: hit answered after 22 cycles, not 4``
   * - ``OP_READ`` 0 to 1 and ``OP_STORE`` 1 to 0
     - all twelve
     - ``port 1 op 0 addr 10000000 accepted at 450: expected 4eed000011234567/0 (mask ffffffffffffffff), seen 0000000000000000/0``
   * - ``MSG_SEED`` 0x01 to 0x07
     - all twelve
     - ``msg_seed_req still high after the seed``
   * - ``MSG_INTERVAL`` 0x02 to 0x06
     - ``message_link``
     - ``1 predicted misses were never read on AXI (they hit)``
   * - ``MSG_LOCK_ENABLE`` 0x03 to 0x04
     - ``miss_order``, ``locks``, ``bus_errors``, ``message_link``, ``random``
     - ``port 3 op 3 addr 47de1820 accepted at 15573: expected 0000000000000000/0 (mask ffffffffffffffff), seen 0000000000000000/3``
   * - ``MSG_INVALIDATE`` 0x04 to 0x06
     - ``locks``, ``core_reset``, ``message_link``, ``random``
     - ``msg_ready high in the cycle after an invalidate packet``
   * - ``MSG_CLEAR_ERRORS`` 0x05 to 0x06
     - ``fabric_reset``, ``bus_errors``
     - ``err_flags 00100000 not cleared by the clear packet 00100000``
   * - ``ROUNDS`` 3 to 2
     - ``miss_order``, ``locks``, ``message_link``, ``random``
     - ``62 predicted misses were never read on AXI (they hit)``
   * - ``STATE_BITS`` 28 to 32
     - ``miss_order``, ``locks``, ``message_link``, ``random``
     - ``62 predicted misses were never read on AXI (they hit)``

A refused lock is reached only in ``locks``, which fills a candidate set on purpose, and ``random`` passed with the wrong refused code. A wrong interval code is seen only in ``message_link``, through partition 0's keys after its periodic rekey, where a predicted miss hits. A wrong keyed index shows only where lines compete for the candidate slots of a set, and the other eight runs passed with both size changes. The two changes gave the same logs in ``miss_order``, ``locks`` and ``message_link``. The reset X-check still takes the seed packet's type and its sizes from ``l1c_pkg``. It drives that code and compares no output with it, and it was not run on these faults. A reference that names the package (``l1c_pkg::OP_LOCK``) still compiles in the bench without an import, because ``l1c_pkg`` is compiled first for the RTL, and no check looks for one. A port width changed in ``l1c_pkg`` (``AXI_ID_BITS`` 6 to 5) elaborated with the bench without a message, because the bench is compiled with lint warnings off, and that change was not run. Packets of unused types are sent only with lengths that a known type would also ignore, and every fault was run with one seed.

Mutants that no test kills
--------------------------

The sign-off command's mutation check leaves some mutants alive. Those below were read against the RTL, and either no input sequence at the top tells them apart from the design, or what they change is left free by the specification. Each is named by the file, line and change that the check reports. On the RTL with the store link and miss channel registers (run M7) the top's sample left the same five survivors, and none of its mutants fell in those registers. The read-order rounds of ``miss_order`` have since killed the refill request picker's mutant, which stays in the table with the run that kills it.

.. list-table::
   :header-rows: 1

   * - mutant
     - level
     - reason
   * - ``l1c_sweep.sv:97``, ``state == RESET_CLEAR`` stuck at 0 in ``clear``: no tag clear after a core reset
     - partition
     - Equivalent at the top. The ports stay closed until a rekey sweep has ended, and the key renewal unit asks for every rekey sweep with both caches selected. That sweep writes every set of every tag macro and clears every age, and no request reads a tag before it.
   * - ``l1c_cache.sv:765`` and ``:766``, the data cache's store buffer allowed to drain in every miss state
     - both
     - Equivalent. A line refill and a move wait for an empty buffer before they start, and no store enters the buffer while a miss or move is open. An uncacheable load does not wait for the buffer, but ready admits a load only while at most three entries are held, its own index cycle drains one because it reads no data, and ``MISS_WAIT`` and ``MISS_REQUEST`` drain one each because the squash leaves the pipeline empty. A store that could hold the index-cycle drain back still owes a credit, which keeps ``MISS_WAIT`` open, and draining, until the credit returns several cycles later. The buffer is therefore empty whenever a refill or move drives the data macros.
   * - ``l1c_cache.sv:670``, the age of a moved line not cleared
     - partition
     - Equivalent. The moved line is written locked, and the victim choice never takes a locked slot. The lock bit clears only through an unlock that hits the line, whose hit sets the age to 0 in the select stage, or through a sweep, which clears the age as well.
   * - ``l1c_sweep.sv:81``, ``keyed`` updated in every cycle of ``DONE`` (control)
     - partition
     - Equivalent. ``keyed`` is read only when ``DONE`` is left, as ``keyed || rekey``, and ``rekey`` does not change while a sweep is open.
   * - ``l1c_cache.sv:762``, a store in the access stage left out of the hold on the oldest entry (control)
     - partition
     - Not equivalent in timing. The oldest entry can be written while a store to its word is in the access stage. That store has read the entry's word in the same cycle, so it merges the right bytes into a new entry. Data stay equal, and only the cycle of the drain and of ready can change.
   * - ``l1c_tag_ram.sv:22``, the March test's enable stuck at 1 for one tag macro (control)
     - partition
     - Equivalent. The extra enables fall in cycles where the March engine drives a read, or a write of the value the test writes to that address next. The test's result and the macro's contents after it are the same.
   * - ``l1c_store_intake.sv:272``, the age count of a line register not cleared by its flush
     - top
     - Equivalent. A flushed register is invalid, its count is read only while it is valid, and the write that makes it valid again clears the count.
   * - ``l1c_tag_ram.sv:23``, the March test's write enable stuck at 1 for one tag macro
     - top
     - Equivalent with the macro model, which reads before it writes. A read step of an element then also writes the value that the element's write step writes to the same address a cycle later, and the read still returns the old contents. A macro that returned the written data on a write cycle would show it.
   * - ``l1c_sync.sv:10``, the first stage of the message link's invalidate-done synchronizer inverted
     - top
     - Equivalent. The receiver only compares the synchronized toggle with its last copy, which it reloads while the core domain is down, when no packet can end. An inverted toggle changes on the same edges.
   * - ``l1c_round_robin.sv:16``, bit 2 of the refill request picker's pointer stuck at 0
     - top
     - Killed by ``miss_order``. When two miss channels wait, a different one is sent to AXI first, against the rotation that "Design specification", section AXI master, now requires. The mutant acts in the compare of one channel, and the read-order rounds reach that case for channels 0 to 5.
   * - ``l1c_cache.sv:811``, a pending store in the access stage left out of ``drain_free`` (control)
     - top
     - Not equivalent. Ready can rise a cycle early behind a store that merges into the oldest entry, and the next cycle's ready then falls. The bench does not model the store buffer's occupancy cycle by cycle, so the rule for ready in "Store buffer" is not checked directly.
   * - ``l1c_bist_march.sv:125`` and ``:97``, the March test's flush shortened (control)
     - top
     - With fault-free macros the last read of the test matches, so a test that skips that read or ends before its compare gives the same result. Only a faulty macro at the last address would show it, and the bench's macros are fault-free.
   * - ``l1c_top.sv``, the miss channel registers in ``g_link_drop``: ``held`` stuck at 0, or ready set from ``taken`` alone (not yet drawn by the check's sample)
     - top
     - Equivalent at the ports. A register holds a request only while its refill channel is busy, and no input sequence reaches that case: a channel is ready again two cycles after its last delivery, and the partition sends its next request on the channel at least seven cycles after that delivery. After a core reset the partition's ports stay closed until its first rekey. A bench run with the refill's ready held low every other cycle, in a copy of the RTL that was not kept, exercised the case on 3,314 cycles, and with ``held`` stuck at 0 every run failed. That run has no row in the runs table.
   * - ``l1c_refill.sv:508``, a partition's refill drop registers loaded in every cycle (control)
     - top
     - Equivalent. The partition reads those registers only in a cycle marked by ``rf_valid``, whose register keeps its own condition.
