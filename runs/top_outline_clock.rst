Top outline, band and clock distribution
========================================

The partition of N6 (253.4 x 118.8 um) gives a die of 1,059.3 x 179.3 um (5.91:1, 189,904 um2) with 11.9 um channels, a 54 um band and the same port rows as before. The band had been 66 um, because with both buffer memories standing at its centre every east-west wire of the band crossed one of them on M6 or squeezed through the strip above it, and 52 and 60 um overflowed at global route there.

Band
----

Both buffer memories now stand at the ends of the band, under the outer corners of the end partitions, with their pin edges facing inward. The partitions keep their south pins clear of the outer 36 um of their south edge (``partition_outline.rst``), so nothing that the band carries to a partition passes over a memory. With this the 54 um band routed at the first attempt in every run below, with no global-route edge over its tracks and no router violation.

Clock distribution
------------------

The core ports missed by up to 120 ps in S3, because the top's registers were clocked at a mean of about 810 ps at SS, the partitions' pins were tapped early by the partition's largest insertion delay from its view rather than by the mean arrival at its port registers, and the two clock paths shared only the root (``top_partition_clock_alignment.rst``). The partition now writes the mean arrival at its core port registers with each view (397.5 ps at SS for N6), and the top's tree script aligns the band to it.

T1, a laid-out trunk. A binary trunk along the band's centre line from a root beside the port: two nodes at the quarter points over a repeater each, four at the eighth points, and eight band taps at the sixteenth points, under which the tree builder built only the leaf trees. Each partition tap hung from the eighth-point node nearest its pin, and every band tap got a chain of buffers until the band's mean met the partitions' at SS (six stages). The clock gates' registers, whose trees the builder does not balance when it is given the nets, were moved up the chain of their tap. The core ports then met timing, but the trunk split at the die's centre, where most of the band's logic lies, so a path across the centre shared only the root, and the derates of about 650 ps of unshared clock path on each side, with the hold buffers they brought, left the write-combining buffer's control at -193 ps:

::

    Startpoint: u_wcb.grant_source[1]$_DFFE_PP_   Endpoint: u_wcb.entry_sent[32]$_DFFE_PP_   -193.2 (VIOLATED)
    Startpoint: u_bist.state[1]$_DFFE_PP_         Endpoint: u_wcb.u_ram.u_ram                -173.2 (VIOLATED)

T2, a band tree from the builder and a spine for the partitions. The tree builder builds the band's whole tree from the clock port, with the partitions taken off the clock, so the band's registers and its clock gates are balanced as before. The four partition pins hang from a balanced spine of their own, laid out from the port: a root midway between the two middle partition pins, a node midway between each pair of pins over a repeater, and a tap under each pin. A chain of buffers at the root of the band's tree delays the band until its mean meets the partitions' at SS (eight stages of about 24 ps). The drop-point registers now stand under their partitions in regions of their own, which are made after the scan swap (in T1 they were not, and the placer had left them up to 700 um from their partitions).

.. list-table::
   :header-rows: 1

   * - run
     - worst setup
     - TNS
     - worst hold
     - core inputs
     - core outputs
     - router violations
   * - F11 (old outline)
     - -116.1 ps
     - -23.1 ns
     - +10.6 ps
     - -116.1 ps
     - met
     - 0
   * - T1
     - -193.2 ps
     - -60.8 ns
     - +1.4 ps
     - met
     - met
     - 0
   * - T2
     - -166.4 ps
     - -49.0 ns
     - +0.6 ps
     - -3.1 ps
     - +29.2 ps
     - 0

In T2 the core ports are within 3 ps, and hold on them is met at +0.6 ps. What missed was the store link of each partition into its intake queue in the write-combining buffer: the placer had put partition 3's intake at x = 234 um, about 600 um from the partition, and the path crossed eleven buffers:

::

    683.6 1044.5 v g_part[3].u_part/st_data[17] (l1c_part)
    ...  (eleven buffers)
     51.2 1691.4 v u_wcb.g_intake[3].u_intake.queue[5][26]$_DFFE_PP_/D
                  -166.4   slack (VIOLATED)

Band placement after T2
-----------------------

The remaining misses of T2 were paths into and out of the write-combining buffer and from the march test engine, which serves both buffer memories. With the memories at the band's ends, these paths run up to half the die's length in one cycle, because the RTL registers neither the store link at a partition's drop point nor the memories' inputs next to them. The runs after T2 tried to place that logic:

.. list-table::
   :header-rows: 1

   * - run
     - change from the run before
     - result
   * - T3
     - whole store intakes and the refill channels' registers held under their partitions
     - -540.6 ps after the tree: the intakes' lines then ran the whole band to the east memory; stopped
   * - T4
     - only the intakes' queues under their partitions (16 um deep)
     - -130.5 ps at placement, -415.9 ps at global route with gcells at up to 157% under the partitions; stopped
   * - T5
     - also the intakes' line registers beside the east memory
     - repair buffers went to the port rows north of the partitions, -2,480.8 ps at placement; stopped
   * - T7
     - queues under their partitions 36 um deep, the new grid of ``top_ir_grid.rst``
     - -298.8 ps at placement; stopped
   * - T9
     - no queue regions, the new grid, the band one stage ahead of the partitions
     - -207.6 ps, -60.7 ns, hold +2.6 ps, 0 router violations; a core input missed by 58.4 ps behind five hold buffers
   * - T10
     - each memory's input selects held beside its pin edge, band aligned again
     - -115.4 ps, -14.4 ns, hold -0.04 ps, 0 router violations
   * - T11
     - the march test engine's registers held at the band's middle, hold repaired with a 5 ps margin
     - -119.8 ps, -9.2 ns, hold +5.2 ps, 0 router violations

The select regions of T10 took the march test engine's paths to the east memory from -207.6 to -115.4 ps, since the engine then reaches each memory over a few wide nets instead of a wire for every data bit. T11 is the top as it stands. Its misses, by start and end (the tally of every failing endpoint at SS):

::

    39  -119.8  u_bist -> u_wcb           march test engine to the east memory's inputs
    15   -96.1  u_wcb -> u_wcb
    12   -93.6  g_part -> u_refill         miss links into the refill channels
    10   -68.8  u_bist -> u_refill
    29   -50.5  g_part -> core3_if_rsp_data
   225   -32.5  g_part -> u_wcb            store links into the intake queues

On the core ports T11 has -8.0 ps on the inputs and -50.5 ps on partition 3's outputs at SS, and +5.2 and +65.8 ps of hold at FF. Partition 3 hangs from the east end of the spine, and its responses leave about 40 ps later than the other partitions'.

After T11
---------

A first sign-off run on T11 failed its placement check on 243 cells: where a partition's drop region meets a memory's select region or a pair's key region, the regions overlap, and a member of one lying in another counts as misplaced. T12 and T13 made the regions disjoint (the pair regions below the partitions', the select regions no taller than the band below the drop points) and let the spine wait when the band came out late. The band's tree came out 47 ps later than in T11, and every group of paths got worse:

::

    T13  -292.0 ps, -229.5 ns:  u_wcb -> u_wcb  615 endpoints -292.0
                                g_part -> u_wcb 1942 endpoints -288.8
                                u_bist -> u_wcb  204 endpoints -248.5

T14 went back to T11's floorplan and tree and drops the regions in the last stage, once placement is final. Its layout and figures equal T11's (-119.8 ps, -9.2 ns, hold +5.2 ps), and its placement check passes (S4).

What remains
------------

The core-port misses of S3 (-120 ps over 448 endpoints) are down to -8 ps on inputs and -51 ps on one partition's outputs. The rest of the miss lies on paths that cross the band in one cycle. They could close by a register stage at each partition's drop point for the store and miss links (the plan's "register stage at each partition's drop point", which the RTL has only for the key and control links) and by registering each memory's inputs beside it. Both are RTL changes after the freeze, and would take the design review that an architecture change needs, so they were not made. The miss stands in ``signoff/pending``.

Not checked
-----------

Sign-off's checks on T14 are in ``signoff_6to1.rst`` (S4, S4P, S4D). The alignment at the fast corner was read from the flow only.
