Interface and behaviour
=======================

Tetrahedrite-L1C serves four RV32 cores. Each core has a fetch port and a load/store port on its own partition, which holds that core's instruction cache and write-through data cache. The top joins the four partitions to one AXI4 master and to the message link of the security manager. This document gives what is seen at the ports of both levels, cycle by cycle where it matters, and the outcome wherever requests can meet on one address or resource. The package ``l1c_pkg`` holds every constant named here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - description
   * - ``clk_core``
     - both
     - core clock, 1.05 GHz; every core, partition and link port is sampled on its rising edge
   * - ``clk_fabric``
     - top
     - fabric clock, 800 MHz, asynchronous to ``clk_core``; the AXI and message link ports are sampled on its rising edge
   * - ``rst_core_n``
     - both
     - core-domain reset, active low, asynchronous at the pin and synchronized inside in two stages
   * - ``rst_fabric_n``
     - top
     - fabric-domain reset, active low, asynchronous at the pin and synchronized inside in two stages

A reset must be held low for at least four cycles of each clock, with both clocks running. Each reset pin is synchronized in two stages, and all logic behind the synchronizer resets synchronously. The synchronized reset is asserted at the second rising edge after the pin falls, so registers are cleared at the third, and it is released at the second rising edge after the pin rises, so the third edge is the first with the logic running. No port of the domain takes a transfer at any rising edge from the third after the pin falls to the second after it rises (every ``ready`` output of that domain is low, and ``msg_ready`` is low while either domain is in reset and falls by the fourth rising edge of ``clk_fabric`` after ``rst_core_n`` falls).

Either reset may be applied alone, at any time. The partition has the core reset only.

.. list-table::
   :header-rows: 1

   * - reset alone
     - level
     - effect
   * - ``rst_core_n``
     - partition
     - Requests in flight get no response. The partition clears every tag macro by itself, returns to twelve store credits and no miss in flight, clears ``bist_done`` and ``bist_fail``, and keeps both core ports closed until its first rekey has completed. Its lock enables are clear until the top sends them again.
   * - ``rst_core_n``
     - top
     - As above in every partition. Line registers, entries, the key generator, the rekey schedule, the lock enables in force and ``err_flags`` are cleared, and stores not yet written on AXI are lost. ``msg_seed_req`` rises and stays high until all four partitions have keys from a seed received after the reset. ``msg_ready`` is low until the reset has ended and the kept interval and lock enables have been sent to the core domain again. The fabric side starts no new AXI transaction until every transaction issued before the reset has had its response, and drops those responses.
   * - ``rst_fabric_n``
     - top
     - The AXI outputs go idle with ``axi_rready`` and ``axi_bready`` low, and the transactions in flight are lost. Once the reset ends, the core side issues the cacheable reads and line writes that were in flight again. An uncacheable load in flight is answered with status 1, and an uncacheable store in flight sets bit 4 + c of ``err_flags``, because a device access must not be repeated. ``msg_ready`` is low and ``msg_seed_req`` high while the reset lasts, a packet partly received is lost while one taken whole still takes effect, and the message link's kept values return to their reset values (section Message link). The caches go on serving hits.

Core ports
----------

Core ``c`` (0 to 3) is served by partition ``c``. The partition's names begin with ``if_`` and ``ls_``, and the top adds the prefix ``coreC_`` to the same names (``core2_ls_req_wstrb``).

.. list-table::
   :header-rows: 1

   * - partition
     - top
     - direction
     - width
     - description
   * - ``if_req_valid``, ``if_req_ready``
     - ``coreC_if_req_valid``, ``coreC_if_req_ready``
     - in, out
     - 1, 1
     - a fetch request is accepted in a cycle where both are high
   * - ``if_req_op``
     - ``coreC_if_req_op``
     - in
     - 2
     - 0 fetch, 2 lock, 3 unlock; 1 is read as a fetch
   * - ``if_req_addr``
     - ``coreC_if_req_addr``
     - in
     - 32
     - byte address; bits 2:0 are ignored
   * - ``if_rsp_valid``
     - ``coreC_if_rsp_valid``
     - out
     - 1
     - one cycle for each accepted request, in request order
   * - ``if_rsp_data``
     - ``coreC_if_rsp_data``
     - out
     - 64
     - the aligned 64-bit word at ``addr[31:3]``; zero for lock and unlock, and on error
   * - ``if_rsp_status``
     - ``coreC_if_rsp_status``
     - out
     - 2
     - 0 OK, 1 bus error, 2 lock refused, 3 lock ignored
   * - ``ls_req_valid``, ``ls_req_ready``
     - ``coreC_ls_req_valid``, ``coreC_ls_req_ready``
     - in, out
     - 1, 1
     - as for fetch
   * - ``ls_req_op``
     - ``coreC_ls_req_op``
     - in
     - 2
     - 0 load, 1 store, 2 lock, 3 unlock
   * - ``ls_req_addr``
     - ``coreC_ls_req_addr``
     - in
     - 32
     - byte address; bits 2:0 are ignored
   * - ``ls_req_wdata``
     - ``coreC_ls_req_wdata``
     - in
     - 64
     - store data, aligned to the 64-bit word
   * - ``ls_req_wstrb``
     - ``coreC_ls_req_wstrb``
     - in
     - 8
     - byte enables of a store, and the bytes wanted by a load (used for uncacheable loads only)
   * - ``ls_rsp_valid``, ``ls_rsp_data``, ``ls_rsp_status``
     - ``coreC_ls_rsp_valid``, ``coreC_ls_rsp_data``, ``coreC_ls_rsp_status``
     - out
     - 1, 64, 2
     - as for fetch; a store's response carries zero data

``req_ready`` does not depend on ``req_valid`` in the same cycle. A core must hold a request stable while ``req_valid`` is high and ``req_ready`` is low. Responses have no ready; the core takes every response.

Address map
~~~~~~~~~~~

Bit 31 clear is cacheable. Bit 31 set is uncacheable: the access goes to the AXI port as a single transfer and never allocates. A line is 32 bytes, and its line address is ``addr[30:5]``.

Hit latency
~~~~~~~~~~~

A request accepted at the rising edge that ends cycle 0 is answered with ``rsp_valid`` high in cycle 4 (the response register is loaded at the edge that ends cycle 3), when it hits and every older request of the same port is answered by cycle 3 without squashing it (a miss, an uncacheable access or a lock change squashes the younger requests and replays them). Lock and unlock that hit take the same four cycles whether the line is locked or not, unless they change a lock bit (see below). Every response leaves its port in request order.

Throughput
~~~~~~~~~~

On hits each port accepts one request a cycle. Loads, fetches, and locks and unlocks that do not change a lock bit run at one a cycle with ``req_ready`` held high. Store hits run at one a cycle when they write all eight bytes of a word or merge into a word already in the store buffer. A stream of partial store hits to different words runs at one every two cycles, because the data macro has no byte mask and one port.

Store misses run at one a cycle too. Every store, hit or miss, goes to the write-combining buffer, whose lines leave through the AXI port at most 16 bytes a fabric cycle (12.8 GB/s). One core's whole-word stores to successive words at one a cycle are 8.4 GB/s, and four cores' 33.6 GB/s. Such a stream, hit or miss, therefore runs at one a cycle for one core at a time. Streams from several cores at once are held back (``req_ready`` low) once the write-combining buffer is full.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - request
     - outcome
   * - fetch or load, hit
     - data from the cache, or from the store buffer where it holds a newer copy of the word
   * - fetch or load, cacheable miss
     - the port stalls (``req_ready`` low), the line is read over AXI and written into the victim way, and the request is answered; a bus error answers with status 1 and writes nothing
   * - fetch or load, uncacheable
     - the port stalls until every earlier store of this core has been acknowledged on AXI, then one AXI read of the bytes that ``ls_req_wstrb`` selects (a fetch reads all eight); no allocation; response bytes outside the strobes are undefined
   * - store, cacheable hit
     - the word is merged into the cache, and the store is sent to the write-combining buffer; answered at hit latency
   * - store, cacheable miss
     - no allocation; the store is sent to the write-combining buffer; answered at hit latency
   * - store, uncacheable
     - sent to the top, which issues it as one AXI write after every earlier store of this core has been acknowledged; answered at hit latency, and a later AXI error sets ``err_flags``
   * - lock, lock enable set, cacheable
     - loads the line like a load if it misses and sets its lock bit; a line in way 7 is moved into ways 0 to 6; status 2 when every candidate slot in ways 0 to 6 holds another locked line
   * - unlock, lock enable set, cacheable
     - clears the line's lock bit if it is present; a miss is not filled and is answered OK at hit latency
   * - lock or unlock, lock enable clear or uncacheable address
     - no effect, status 3, at hit latency

Every store, hit or miss, is sent to the top's write-combining buffer. A store's strobes select the bytes written; a store with no strobe set has no effect on memory and is still answered.

Keyed index and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each way ``w`` of each cache has its own 84-bit key ``k``. The set of line address ``a`` (26 bits) in that way is found in three rounds on a 28-bit state ``x``, which starts as ``{2'b00, a}``:

#. ``x = x ^ k[28r+27:28r]`` for round ``r`` (0, 1, 2),
#. each nibble of ``x`` is replaced through the S-box ``C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` (input 0 to F),
#. bit ``i`` of ``x`` moves to bit ``(11 * i) mod 28``.

The set index is ``x[5:0]`` after round 2. A line can therefore lie in eight candidate slots, one for each way. Those six bits come from nibbles 0 and 2 to 5 of the last S-box layer, so key bits 60 to 63 and 80 to 83 never change the index and are not stored.

Replacement age is two bits for each slot. A hit sets the age of its slot to 0. An allocating miss (store misses allocate nothing and leave the ages alone) increments, saturating at 3, the age of each of its eight candidate slots, and then picks the victim from the incremented ages as the first of: an invalid candidate, lowest way first; else the unlocked candidate of the highest age, lowest way on a tie. Way 7 never holds a locked line, so every miss finds a victim. A move out of way 7 ages the eight candidates as a miss does.

Locks
~~~~~

A lock that hits in ways 0 to 6 sets the lock bit. A lock that hits in way 7 moves the line into the victim of ways 0 to 6 (chosen as for a miss, over those seven candidates) and invalidates it in way 7; a lock that misses fills the line into ways 0 to 6 in the same way. When all seven candidates are valid and locked, the lock is refused with status 2 and the cache is unchanged. A refused lock reads nothing and changes no age, even when it hits in way 7, and is answered at hit latency. A lock or unlock that changes a lock bit, or moves a line out of way 7, is answered at hit latency and then stalls its port for at least one cycle, and every younger request of the port is replayed after it. A lock that misses and is not refused is answered after its refill, like a load miss.

Order and hazards
~~~~~~~~~~~~~~~~~

Requests of one port take effect in request order, and every response reflects all earlier requests of that port. A load after a store of the same port to the same word returns the stored bytes. Between the two ports of one core, and between cores, the order of requests is free. The caches are not coherent: the instruction cache does not see stores, and a data cache does not see other cores' stores, so a fetch or load of a line that another port changed returns the new data only after the line was invalidated or evicted in that cache. A cache never holds one line in two ways.

Memory-side ordering
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - load or fetch miss after a store of the same core to the same line
     - the refill waits until that store has been written on AXI and acknowledged, and returns the stored bytes
   * - load after a store of another core to the same line
     - returns the stored bytes only once that store has been acknowledged on AXI and the line is not held in the loading cache, because the caches are not coherent
   * - store left in an open line register
     - every line register is written to an entry at most 256 cycles after the store that opened it, whatever later stores to its line, so each store reaches AXI in bounded time
   * - uncacheable load or store after cacheable stores of the same core
     - issued on AXI only after all those stores have been acknowledged
   * - two stores of different cores to the same bytes
     - the order in which they reach memory is free
   * - write error response
     - sets the core's bit of ``err_flags``; the store was already answered

Partition links
---------------

These ports join a partition to the top. All are in the core domain.

.. list-table::
   :header-rows: 1

   * - signal
     - direction (partition)
     - width
     - description
   * - ``mr_ic_valid``, ``mr_ic_ready``, ``mr_dc_valid``, ``mr_dc_ready``
     - out, in
     - 1
     - one miss or uncacheable read request channel for each cache
   * - ``mr_ic_addr``, ``mr_dc_addr``
     - out
     - 29 (31:3)
     - word address; the line address for a miss, with bits 4:3 zero
   * - ``mr_ic_uncached``, ``mr_dc_uncached``
     - out
     - 1
     - a single uncacheable read
   * - ``mr_ic_strb``, ``mr_dc_strb``
     - out
     - 8
     - bytes wanted by an uncacheable read
   * - ``rf_valid``, ``rf_cache``, ``rf_word``, ``rf_last``, ``rf_error``, ``rf_data``
     - in
     - 1, 1, 2, 1, 1, 64
     - refill bus: one 64-bit word a cycle for cache ``rf_cache`` (0 instruction, 1 data); a line is four words in order 0 to 3, and an uncacheable read one word; ``rf_error`` is the same on every word of a reply
   * - ``st_valid``, ``st_addr``, ``st_data``, ``st_strb``, ``st_uncached``
     - out
     - 1, 29, 64, 8, 1
     - store link: one store a cycle while the partition holds a credit
   * - ``st_credit``
     - in
     - 1
     - returns one credit when the top has taken a store into a line register, or an uncacheable store into its holding register; the partition starts with twelve (``STORE_CREDITS``)
   * - ``key_valid``, ``key_index``, ``key_data``
     - in
     - 1, 4, 84
     - writes the key of way ``key_index[2:0]`` of the instruction cache (``key_index[3]`` clear) or data cache
   * - ``ctl_sweep_req``, ``ctl_sweep_rekey``, ``ctl_sweep_cache``
     - in
     - 1, 1, 2
     - requests a sweep of the caches in the mask (bit 0 instruction, bit 1 data), and with ``ctl_sweep_rekey`` a new set of keys
   * - ``ctl_sweep_done``
     - out
     - 1
     - high from the end of a sweep until ``ctl_sweep_req`` falls
   * - ``ctl_lock_en``
     - in
     - 2
     - lock enables of the two caches

A miss request of either cache is sent only when every store accepted on the load/store port before the missing request has left on the store link and every credit has returned, so the top has taken in every earlier store of the partition before it sees the miss. For a fetch miss that means no store is left in the data cache's pipeline or replay queue. There is at most one request in flight on each miss channel. While a fetch miss waits for the credits, the load/store port accepts no new request, so a stream of stores cannot hold the fetch back. Twelve credits cover the round trip through the drop-point registers, so stores run at one a cycle. 
Sweep handshake: the top raises ``ctl_sweep_req`` with ``ctl_sweep_rekey`` and ``ctl_sweep_cache`` stable. The partition stops accepting requests on both ports, finishes the requests in its pipeline and any miss in flight, waits for every store credit, clears valid and lock in every set of every tag macro of the selected caches (64 cycles), and raises ``ctl_sweep_done``. For a rekey the top then writes all 16 keys with ``key_valid`` and lowers ``ctl_sweep_req``; for an invalidate it lowers ``ctl_sweep_req`` at once. The partition lowers ``ctl_sweep_done`` the cycle after, and opens its ports again. ``key_valid`` is only legal while ``ctl_sweep_done`` is high with a rekey.

After a core reset the partition clears every tag macro by itself and keeps both ports closed until its first rekey has completed.

AXI4 master
-----------

The AXI port is in the fabric domain and carries 128-bit data. It has only the AXI4 signals below, every burst is INCR, and IDs are 6 bits.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``axi_awid``
     - out
     - 6
     - write ID; no two transactions in flight share an ID
   * - ``axi_awaddr``
     - out
     - 32
     - write address
   * - ``axi_awlen``
     - out
     - 8
     - beats less one, 0 or 1
   * - ``axi_awsize``
     - out
     - 3
     - 3 or 4
   * - ``axi_awburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - write address handshake
   * - ``axi_wdata``
     - out
     - 128
     - write data
   * - ``axi_wstrb``
     - out
     - 16
     - byte enables of the beat
   * - ``axi_wlast``
     - out
     - 1
     - last beat of the burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``axi_bid``
     - in
     - 6
     - ID of a write response
   * - ``axi_bresp``
     - in
     - 2
     - anything but OKAY (0) is an error
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - write response handshake; ``axi_bready`` is high outside a fabric reset
   * - ``axi_arid``
     - out
     - 6
     - read ID; no two transactions in flight share an ID
   * - ``axi_araddr``
     - out
     - 32
     - read address
   * - ``axi_arlen``
     - out
     - 8
     - beats less one, 0 or 1
   * - ``axi_arsize``
     - out
     - 3
     - 0 to 4
   * - ``axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - read address handshake
   * - ``axi_rid``
     - in
     - 6
     - ID of a read beat
   * - ``axi_rdata``
     - in
     - 128
     - read data
   * - ``axi_rresp``
     - in
     - 2
     - anything but OKAY (0) is an error
   * - ``axi_rlast``
     - in
     - 1
     - last beat of the burst
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - read data handshake; ``axi_rready`` is high outside a fabric reset

.. list-table::
   :header-rows: 1

   * - transaction
     - form
   * - line read (refill)
     - ``arlen`` 1, ``arsize`` 4, 32-byte aligned
   * - line write (write-combining entry)
     - ``awlen`` 1, ``awsize`` 4, 32-byte aligned, ``wstrb`` from the entry's byte mask; an entry with no byte set is not written
   * - uncacheable read
     - ``arlen`` 0; for strobes that cover a naturally aligned 1, 2, 4 or 8 bytes, ``araddr`` and ``arsize`` give exactly those bytes, else the 8-byte word is read
   * - uncacheable write
     - ``awlen`` 0, ``awsize`` 3, the 8-byte aligned address, ``wstrb`` from the store's strobes in the addressed half of the bus; a store with no strobe set is not written

A write burst starts only when both of its beats are ready in the fabric domain, so ``wvalid`` stays high from the first beat to the last. Read data is taken with ``rready`` high at all times; write responses with ``bready`` high at all times. Read and write responses may come in any order; the ID tells them apart. No two transactions in flight share an ID. Two line writes in flight never touch the same line, and each core has at most one uncacheable write in flight, so the order of one core's stores in memory never depends on the fabric. Uncacheable writes of different cores may be in flight together. Any response other than OKAY is an error.

After a core reset, the fabric side starts no new transaction until every transaction issued before that reset has had its response, and drops those responses.

Message link
------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``msg_valid``, ``msg_ready``
     - in, out
     - 1, 1
     - one 32-bit word is taken in a fabric cycle where both are high
   * - ``msg_data``
     - in
     - 32
     - packet words
   * - ``msg_seed_req``
     - out
     - 1
     - high from a core reset until the first set of keys expanded from a new seed is loaded in all four partitions
   * - ``err_flags``
     - out
     - 8
     - sticky, core domain: bit ``c`` is a write error of core ``c``; bit ``4 + c`` is an uncacheable store of core ``c`` lost in a fabric reset

A packet is a header word and ``header[7:0]`` payload words. ``header[31:24]`` is the type.

.. list-table::
   :header-rows: 1

   * - type
     - payload
     - action
   * - 0x01 seed
     - 4 words
     - XORs the 128-bit payload (word 0 in bits 31:0) into the key generator's state
   * - 0x02 interval
     - 1 word
     - rekey interval in core cycles; 0 stops periodic rekeys
   * - 0x03 lock enable
     - 1 word
     - bit ``2p`` enables locks in partition ``p``'s instruction cache, bit ``2p + 1`` in its data cache
   * - 0x04 invalidate
     - 1 word
     - sweeps the caches whose bits are set (same bit order); ``msg_ready`` stays low after the packet until every sweep is done
   * - 0x05 clear errors
     - 1 word
     - clears the bits of ``err_flags`` that are set in the payload

Bits 31:8 of the lock-enable, invalidate and clear-errors payloads are ignored. A packet of another type, or of a known type with another length, is taken in whole and has no effect, so the link never stalls on it. The link keeps the last interval and lock enables, and applies them again after a core reset. A fabric reset sets them to their reset values: interval 0 and every lock enable clear.

``msg_ready`` can also be low for up to 40 fabric cycles while earlier commands wait to cross into the core domain. Commands take effect in the order of their packets.

.. list-table::
   :header-rows: 1

   * - state
     - width
     - set by
     - core reset
     - fabric reset
   * - rekey interval in force
     - 32
     - interval packet
     - set again from the message link's kept copy
     - the message link's kept copy returns to 0
   * - lock enables in force (``ctl_lock_en``)
     - 8
     - lock enable packet
     - set again from the message link's kept copy
     - the message link's kept copy returns to 0
   * - key generator state
     - 128
     - seed packets and rekeys
     - zero
     - unchanged
   * - ``err_flags``
     - 8
     - write errors, uncacheable stores lost in a fabric reset, clear-errors packet
     - zero
     - bits 4 to 7 may be set

Key renewal
~~~~~~~~~~~

The key generator is a 128-bit Fibonacci LFSR ``s`` (taps 128, 126, 101 and 99). Each step outputs ``s[127]`` and shifts ``s`` left by one, with ``s[0]`` taking ``s[127] ^ s[125] ^ s[100] ^ s[98]``. A key is the next 84 output bits, the first in bit 83. A rekey of partition ``p`` loads its 16 keys in ``key_index`` order 0 to 15. The state is zero after a core reset, and a seed packet XORs into it. If the state is zero when a rekey starts, it is set to 1 first.

After a core reset, the first seed starts a rekey of partitions 0 to 3 in order. From then on, when the interval is not zero, one partition is rekeyed each time the interval has passed since the last rekey began, in the order 0, 1, 2, 3, 0 and so on. A rekey does not wait for a new seed.

Where commands and sweeps meet, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - invalidate of a partition that is being rekeyed or swept
     - the invalidate waits and sweeps its caches after the running sweep has ended
   * - invalidate pending for the partition whose rekey starts
     - the rekey's sweep, which clears both caches, also completes the invalidate
   * - periodic rekey due while its partition sweeps for an invalidate
     - the rekey starts when that sweep has ended, and the next interval counts from the rekey's start
   * - seed packet while keys are being written
     - the seed waits until all 16 keys of that rekey are written
   * - clear-errors packet in the cycle in which the same flag is set
     - the flag stays set
   * - lock enable changed while locks or unlocks are in flight
     - each lock or unlock uses the enable that the partition holds when the request reaches the select stage; a lock-enable packet is in force in the partitions at most 40 core cycles after its last word is taken
   * - lock enable cleared with lines locked
     - the lines stay locked, an unlock is ignored with status 3, and only a sweep or a new enable lets them go

Test ports
----------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shifts every chain
   * - ``test_mode``
     - in
     - 1
     - opens every clock gate; must be low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 in a partition, 36 at the top
     - chain ends; at the top bits ``8p`` to ``8p + 7`` belong to partition ``p`` and bits 32 to 35 to the top's own chains
   * - ``bist_run``
     - in
     - 1
     - a rising edge starts the March C- test of every macro; hold it high until ``bist_done``; raise it only while no request is presented or outstanding on any core port, and the ports close within 5 core cycles of its rising edge
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - the test has ended; a macro failed

``bist_done`` stays high until the next rising edge of ``bist_run`` or a core reset. Both core ports of every partition are closed while the test runs. The March test destroys the contents of every macro. Apply a core reset after it, before any request.
