The rtl check on the refill channel addresses
=============================================

The refill unit keeps the line address of each of its eight miss channels in ``channel_addr``, an unpacked array of one word per channel that held address bits 31 to 3. The check request, the read request to the fabric and the word select of the refill bus are read from it. The array is now declared ``[28:0]``, so that each element is numbered from 0 as the sign-off command's rtl check reads it. F12 is the build of this change at four threads, in which the top was synthesized and laid out again and the partition's stages were unchanged. S3E is the rtl check alone on F12, with the design and bench checks on the same RTL in a second call.

Cause
-----

In the whole run S3, on F9, the rtl check failed one of its six items:

::

    FAIL  rtl          5 of 6 items passed, 3390 s
    fail registers: 259 of 20860 registers' next states differ from the RTL: u_refill.channel_addr[0][10], u_refill.channel_addr[0][11], ...

Its list of open points held 254 registers that differ (208 bits of ``channel_addr`` and those of ``check_line`` and ``request`` that they feed), 5 registers of ``check_line`` and ``request`` with no partner, 424 undecided registers, most of them in the AXI master, and 24 netlist bits with no partner in the RTL (``channel_addr[c][29]`` to ``[31]`` of each channel).

The array is written in the channel loop with a constant index, and synthesis names the bits of such an element by the declared bounds, so the netlist held ``channel_addr[c][3]`` to ``[31]``. The check numbers each element of an unpacked array from 0, so netlist bit k, which holds address bit k, was paired with the RTL's bit k, which holds address bit k + 3, and netlist bits 29 to 31 had no partner. Address bits of the write-combining buffer (``entry_addr``, also ``[31:3]`` in an unpacked array) passed, because that array is written with a variable index and synthesis numbers its bits from 0.

Change
------

Only ``rtl/top/l1c_refill.sv`` changed. Every index into the array and into its per-request copy ``addr`` was moved down by 3:

.. list-table::
   :header-rows: 1

   * - use
     - before
     - after
   * - ``channel_addr``, ``addr`` declared
     - ``[31:3]``
     - ``[28:0]``
   * - line address to the hazard check
     - ``[30:5]``
     - ``[27:2]``
   * - line address of a cached read request
     - ``addr[31:5]``
     - ``addr[28:2]``
   * - upper half of the beat for an uncached read
     - ``[3]``
     - ``[0]``
   * - word on the refill bus for an uncached read
     - ``[4:3]``
     - ``[1:0]``

Proof
-----

The top's RTL after the change was proved equal to the top synthesized from the frozen RTL (commit 8b44c81) by the equivalence checker, with the partitions and buffer memories compared at their pins and both clocks named (``make equiv-frozen-top``, in 2 minutes at three threads). The synthesized and routed tops of F12 were each proved equal to the new RTL (``make equiv-synth-top`` and ``make equiv-top``). The targets and their limits are described in ``tools/README.rst``. Synthesis gave 78,546 cells and 20,802 registers both before and after the change.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (S3 on F9)
     - after (S3E on F12)
   * - rtl check
     - fail, 5 of 6 items
     - PASS, 7 of 7 items, 510 s
   * - registers proved
     - 259 of 20,860 differ or have no partner
     - 20,789 of 20,802, the other 13 on 64 random runs of 20,000 cycles with no difference
   * - undecided registers
     - 424
     - 13 (``u_axi_master.axi_wvalid``, ``second_data``, ``slot_busy[1]``, ``slot_entry[1][0]``)
   * - netlist bits with no partner
     - 24
     - 0

The first rtl check on F12 passed every item of its own and failed only because its pending row then had nothing under it. The row was removed from ``signoff/pending``, and S3E is the run made after that. F12 took 6.2 minutes from synthesis through the flow's gate, which passed with setup at -111.3 ps (-19.7 ns in all) on the listed core-port paths, hold at +9.3 ps at the fast corner and no router violation.

Other arrays and vectors with a low bound other than 0 remain at both levels, and the rtl check flags none of them: at the top ``entry_addr``, ``flush_addr`` and ``alloc_addr`` of the write-combining buffer, the store intake's ``st_addr`` and ``flush_addr``, the partition request addresses in ``l1c_top``, and ``count_carry [3:1]`` of the key renewal unit. In the partition, whose own rtl check passed in S2, they are the request, miss and store addresses of ``l1c_cache``, ``l1c_part`` and ``l1c_way_pair``, and the store buffer's ``entry_addr [30:3]`` array with its ports. They were left as they are.

Not checked
-----------

The design and bench checks of S3E passed 14 of 14 and 16 of 16 items on the new RTL, with the bench's figures as before (8,000 accesses per 1,000 cycles on the core ports, a hit latency of 4 cycles). No whole sign-off run, GDS stream or gate-level simulation was made on F12. The check still rests 13 registers of the AXI master on random runs.
