Static drop at peak power
=========================

A partition's cells are fed from the top's bumps at 50 um pitch, through the top's straps on M9, M8
and M7, onto the partition's 25 VDD and 25 VSS pins on M6, and from there down the partition's own
grid to the M1 rails. The specification's limit on the static drop is 0.5% of the 0.7 V supply in
a partition (3.5 mV) and 1.9% at the top (13.3 mV). Every figure below is an estimate, because the
memories' Liberty and power figures are typical only.

Release 1.4
-----------

In the release run R7 (commit d4ecebd, layouts N38 and T48), sign-off's ``ir`` check passes at both levels: 0.484% (3.39 mV) in the partition at 104.3 mW and 1.219% (8.53 mV) at the top at 464.3 mW, with the memories at Liberty power. The own drop run at the specification's power passes in the partition (59.2 mW, 0.294% on VDD at ``FILLER_209_3923``, 0.300% on VSS at ``clkbuf_leaf_11_clk_core``) and at the top (290.1 mW, 0.746% on VDD at ``clock_band_delay_2`` (528.4, 38.6), 0.846% on VSS at ``clkbuf_leaf_136_clk_core`` (529.0, 38.3)). The top's worst nodes moved from the write-combining buffer's memory and partition 3 to the band's centre, where the March test engine and the chain of delay buffers at the root of the band's clock tree stand. The maps in ``runs/images/`` are now drawn from R7, and R7's drop report was not copied here.

Release 1.3
-----------

In the release run R6 (commit c714fbd, layouts N34 and T40), sign-off's ``ir`` check passes at both levels: 0.484% (3.39 mV) in the partition at 104.5 mW and 1.221% (8.55 mV) at the top at 465.4 mW, with the memories at Liberty power. The own drop run at the specification's power passes in the partition (59.4 mW, 0.262% on VDD at ``clkbuf_leaf_20_clk_core``, 0.329% on VSS at ``clkbuf_leaf_84_clk_core``) and at the top (291.1 mW, 0.693% on VDD at the write-combining buffer's memory (1037.4, 25.6), 0.711% on VSS at partition 3 (998.7, 117.2)). R6's maps have since been replaced by R7's. R6's drop report gives, at the top:

::

    l1c_top VDD worst 1.151% 8.05 mV at g_part[1].u_part x 468.660 y 117.278 layer M1, a pin of g_part[1].u_part
    l1c_top VDD sources: 44 bumps, 336 feed points, 664.8 mA in all (465.4 mW at 0.7 V); highest 56.17 mA at the bump near (405.1, 115.2), 8 feeds
    l1c_top VSS worst 1.221% 8.55 mV at g_part[3].u_part x 998.683 y 117.224 layer M1, a pin of g_part[3].u_part
    l1c_top VSS sources: 44 bumps, 344 feed points, 664.8 mA in all (465.4 mW at 0.7 V); highest 62.89 mA at the bump near (400.1, 162.7), 8 feeds

Release 1.2
-----------

In the release run R5 (commit dcdaed4, layouts N33 and T36), sign-off's ``ir`` check passes at both levels: 0.484% (3.39 mV) in the partition at 104.4 mW and 1.220% (8.54 mV) at the top at 464.6 mW, with the memories at Liberty power. The own drop run at the specification's power passes in the partition (59.3 mW, 0.411% on VDD at ``clkbuf_leaf_35_clk_core``, 0.271% on VSS) and at the top (290.4 mW, 0.693% on VDD at the write-combining buffer's memory (1037.4, 25.6), 0.710% on VSS at partition 3 (998.7, 117.2)). R5's maps were drawn with ``make drop-pictures`` and have since been replaced by R6's. The per-layer tables below are release 1.1's and were not written again. R5's drop report (``make drop-report``) gives, at the top on VDD:

::

    l1c_top VDD worst 1.151% 8.05 mV at g_part[1].u_part x 468.660 y 117.278 layer M1, a pin of g_part[1].u_part
    l1c_top VDD sources: 44 bumps, 336 feed points, 663.7 mA in all (464.6 mW at 0.7 V); highest 56.19 mA at the bump near (405.1, 115.2), 8 feeds
    l1c_part VDD worst 0.484% 3.39 mV at u_dcache.g_pair[2].u_pair/g_way[0].u_way.u_tag.u_ram x 144.205 y 52.992 layer M1, in u_dcache.g_pair[2].u_pair/g_way[0].u_way.u_tag.u_ram

Release 1.1
-----------

In the release run R2 (layouts N26 and T30), sign-off's ``ir`` check passes at both levels, and so does the own drop run at the specification's power. In release 1.1 the maps were drawn from R2 by ``make drop-pictures``. The partition's layout is that of R1, and its figures are unchanged. At the top, sign-off's drop is within 0.01 mV of R1's. The own run's worst node moved to a clock leaf buffer at the band's centre (533.5, 38.1), where the alignment chain and the leaves of the band's tree now stand, and its drop rose from 0.691% and 0.711% to 0.711% and 0.799%.

.. list-table::
   :header-rows: 1

   * - level and net
     - run, power
     - worst drop
     - worst node
     - highest source current
   * - part VDD
     - R2, 104.5 mW, memories at Liberty power
     - 0.484%, 3.39 mV
     - a tag memory's pins in data-cache pair 2 (144.2, 53.0)
     - 34.93 mA on one M6 pin strap
   * - part VSS
     - R2
     - 0.484%, 3.39 mV
     - the same tag memory (144.2, 52.6)
     - 
   * - top VDD
     - R2, 465.2 mW, memories at Liberty power
     - 1.151%, 8.06 mV
     - a pin of ``g_part[1]`` (468.7, 117.3)
     - 56.22 mA at the bump near (405.1, 115.2)
   * - top VSS
     - R2
     - 1.221%, 8.55 mV
     - a pin of ``g_part[3]`` (998.7, 117.2)
     - 62.86 mA at the bump near (400.1, 162.7)
   * - part VDD, VSS
     - R2, own run, 59.4 mW, memories at the specification's power
     - 0.362%, 0.299%
     - a clock leaf buffer (120.5, 7.0), a clock buffer (117.8, 51.6)
     - 
   * - top VDD, VSS
     - R2, own run, 290.9 mW
     - 0.711%, 0.799%
     - a clock leaf buffer at the band's centre (533.5, 38.1), on both nets
     - 

::

    l1c_top VDD sources: 44 bumps, 336 feed points, 664.6 mA in all (465.2 mW at 0.7 V); highest 56.22 mA at the bump near (405.1, 115.2), 8 feeds
    DROP l1c_top VDD PASS 0.711% (at most 1.90), 4.98 mV at clkbuf_leaf_336_clk_core at 533.4660 38.0700
    DROP l1c_top VSS PASS 0.799% (at most 1.90), 5.59 mV at clkbuf_leaf_336_clk_core at 533.4660 38.3400

Release 1.0
-----------

In the release run R1 (layouts N26 and T18), sign-off's ``ir`` check passes at both levels, and so does the own drop run at the specification's power. The partition's drop rose from 0.418% (S5) to 0.484%, because its tag memories' ties to their M5 straps now have one bar of V4 cut in place of two (``signoff_closure.rst``), and the worst node is still at a tag memory.

.. list-table::
   :header-rows: 1

   * - level and net
     - run, power
     - worst drop
     - worst node
     - highest source current
   * - part VDD
     - R1, 104.5 mW, memories at Liberty power
     - 0.484%, 3.39 mV
     - a tag memory's pins in data-cache pair 2 (144.2, 53.0)
     - 34.93 mA on one M6 pin strap
   * - part VSS
     - R1
     - 0.484%, 3.39 mV
     - the same tag memory (144.2, 52.6)
     - 34.90 mA
   * - top VDD
     - R1, 463.1 mW, memories at Liberty power
     - 1.151%, 8.05 mV
     - a pin of ``g_part[1]`` (468.7, 117.3)
     - 56.18 mA at the bump near (405.1, 115.2)
   * - top VSS
     - R1
     - 1.221%, 8.55 mV
     - a pin of ``g_part[3]`` (998.7, 117.2)
     - 62.87 mA at the bump near (400.1, 162.7)
   * - part VDD, VSS
     - R1, own run, 59.4 mW, memories at the specification's power
     - 0.362%, 0.299%
     - a clock leaf buffer (120.5, 7.0), a clock buffer (117.8, 51.6)
     - 
   * - top VDD, VSS
     - R1, own run, 288.7 mW
     - 0.691%, 0.711%
     - the east buffer memory (1037.4, 25.6), a pin of ``g_part[3]`` (998.7, 117.2)
     - 

::

    l1c_part VDD path from M4 (144.205, 52.608) to M6 (141.660, 55.167), 7 resistors, at a source
    l1c_part VDD path by layer: M4 1 x 2.5 um peak 0.074 mA, V4 1 x 0.0 um peak 0.074 mA, M5 4 x 2.6 um peak 0.647 mA, V5 1 x 0.0 um peak 0.846 mA
    DROP l1c_part VDD PASS 0.362% (at most 0.50), 2.53 mV at clkbuf_leaf_89_clk_core at 120.4740 7.0200
    DROP l1c_top VSS PASS 0.711% (at most 1.90), 4.97 mV at g_part\[3\].u_part at 998.6830 117.2240

Layouts of S4 and S5
--------------------

On the final layouts of the 6:1 outline before the release (partition N6, top T14), sign-off's ``ir`` check ran in the partition's whole run S5 and in the top's run S4P, and the own drop run at the specification's power in D2 (``make signoff-drop`` on the instance tables of S5 and S4P).

.. list-table::
   :header-rows: 1

   * - level and net
     - run, power
     - worst drop
     - worst node
     - highest source current
   * - part VDD
     - S5, 104.6 mW, memories at Liberty power
     - 0.418%, 2.92 mV
     - a tag memory's pins in data-cache pair 2 (144.2, 53.0)
     - 34.94 mA on one M6 pin strap
   * - part VSS
     - S5
     - 0.418%, 2.92 mV
     - the same tag memory (144.2, 52.6)
     - 34.90 mA
   * - top VDD
     - S4P, 464.5 mW, memories at Liberty power
     - 1.152%, 8.06 mV
     - a pin of ``g_part[1]`` (468.7, 117.3)
     - 56.24 mA at the bump near (405.1, 115.2)
   * - top VSS
     - S4P
     - 1.223%, 8.56 mV
     - a pin of ``g_part[3]`` (998.7, 117.2)
     - 62.94 mA at the bump near (400.1, 162.7)
   * - part VDD, VSS
     - D2, 59.5 mW, memories at the specification's power
     - 0.358%, 0.303%
     - a clock leaf buffer (120.5, 7.0), a memory clock buffer (230.7, 57.0)
     - 
   * - top VDD, VSS
     - D2, 290.1 mW
     - 0.691%, 0.713%
     - the east buffer memory (1037.4, 25.6), a pin of ``g_part[3]`` (998.7, 117.2)
     - 

::

    l1c_top VSS worst 1.223% 8.56 mV at g_part[3].u_part x 998.683 y 117.224 layer M1, a pin of g_part[3].u_part
    l1c_top VSS path by layer: M6 16 x 32.0 um peak 0.646 mA, V6 5 x 0.0 um peak 2.337 mA, M7 61 x 64.4 um peak 1.967 mA,
        V7 7 x 1.7 um peak 0.430 mA, M8 42 x 32.7 um peak 0.812 mA, V8 3 x 0.4 um peak 0.258 mA, M9 17 x 15.1 um peak 0.275 mA
    DROP l1c_top VDD PASS 0.691% (at most 1.90), 4.84 mV at u_wcb.u_ram.u_ram at 1037.4410 25.6320
    DROP l1c_part VDD PASS 0.358% (at most 0.50), 2.50 mV at clkbuf_leaf_89_clk_core at 120.4740 7.0200

Both levels pass their limits in sign-off and in the own run, and the sum of the two levels' worst drops is 1.64% at sign-off's power and 1.07% at the specification's. The runs below are those that decided the grid, on the old outline.

Runs
----

The layouts are those of ``top_ir_grid.rst``: the partition of F5 and the top rebuilt with the new
grid on the outline of S3. S3 itself is given for comparison with the old grid.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - analysis
     - power
     - memories at
   * - IRP
     - part
     - sign-off's ``ir`` check alone, on a copy of F5
     - 104.1 mW, sign-off's sustained workload
     - the kit's Liberty power
   * - IR2
     - top
     - sign-off's ``ir`` check alone, on the rebuilt top
     - 460.2 mW, sign-off's sustained workload
     - the kit's Liberty power
   * - D1
     - part, top
     - the own drop run of commit 97ce929 (``signoff/scripts/ir_drop.tcl``) on the same two layouts
     - 59.1 mW a partition, 286.1 mW at the top
     - the specification's peak power (2.5, 0.6 and 6.0 mW a memory)
   * - S3
     - top
     - sign-off of F9, with the old grid and 38 bumps a net
     - 460.6 mW, sign-off's sustained workload
     - the kit's Liberty power

In D1 every other cell takes its power from the instance tables of IRP and IR2, and each partition
at the top the sum of its logic and its memories (59.1 mW, of which 49.6 mW are memories). D1 repeats
the own runs of ``top_ir_grid.rst`` with the resistor currents now written beside the voltages, and
gives the same drops to the last digit.

Results
-------

The worst drop, its place and the highest source current of each net, all estimates. A source is
a bump at the top and an M6 pin strap in a partition.

.. list-table::
   :header-rows: 1

   * - level and net
     - run
     - worst drop
     - worst node
     - highest source current
   * - part VDD
     - IRP
     - 0.342%, 2.39 mV
     - tag memory ``u_icache.g_pair[0].u_pair/g_way[0].u_way.u_tag.u_ram`` (11.58, 112.66)
     - 35.01 mA, pin at y = 114.567
   * - part VSS
     - IRP
     - 0.342%, 2.40 mV
     - the same memory (11.58, 112.27)
     - 34.93 mA, pin at y = 114.183
   * - part VDD
     - D1
     - 0.318%, 2.22 mV
     - ``clkbuf_leaf_1_clk_core`` (34.34, 61.02)
     - 8.09 mA, pin at y = 114.567
   * - part VSS
     - D1
     - 0.340%, 2.38 mV
     - ``clkbuf_4_4_0_clk_core`` (108.86, 11.61)
     - 8.01 mA, pin at y = 114.183
   * - top VDD
     - IR2
     - 1.348%, 9.44 mV
     - pin of ``g_part[3].u_part`` (738.72, 145.14)
     - 71.54 mA, bump near (354.4, 153.4)
   * - top VSS
     - IR2
     - 1.360%, 9.52 mV
     - pin of ``g_part[0].u_part`` (19.16, 144.74)
     - 63.28 mA, bump near (599.4, 150.9)
   * - top VDD
     - D1
     - 0.781%, 5.47 mV
     - pin of ``g_part[3].u_part`` (738.72, 145.14)
     - 40.59 mA, bump near (354.4, 153.4)
   * - top VSS
     - D1
     - 0.792%, 5.54 mV
     - pin of ``g_part[0].u_part`` (19.16, 144.74)
     - 35.88 mA, bump near (599.4, 150.9)
   * - top VDD
     - S3
     - 2.927%, 20.49 mV
     - pin of ``g_part[0].u_part`` (19.44, 145.14)
     - 44.28 mA, bump near (129.5, 128.5)
   * - top VSS
     - S3
     - 3.335%, 23.35 mV
     - pin of ``g_part[2].u_part`` (498.68, 144.74)
     - 48.74 mA, bump near (127.0, 176.0)

Every level passes its limit in IRP, IR2 and D1. The source currents of each run add up to its power
at 0.7 V (148.7 mA in IRP, 657.4 mA in IR2, 84.4 and 408.8 mA in D1). The top's table holds a single
terminal for each partition, at one of its pins. The top's worst node is such a terminal, so its
drop lies in M6 to M9 and the bump feeds. A cell in a partition sees that drop and the partition's own. The sum of
the worst of both is 11.83 mV (1.69%) on VDD and 11.92 mV (1.70%) on VSS at sign-off's power (IR2
and IRP), and 7.69 mV (1.10%) and 7.92 mV (1.13%) at the specification's (D1). No check judges that
sum, since the specification sets its limits per level.

The highest bump currents come from the solver, which ties each partition pin's load to the pin's
centre. A partition's current therefore enters at the middle of its M6 pins (x = 358.9 um in
``g_part[1]``, 598.7 um in ``g_part[2]``), and the bump straight above that middle takes about half
of it: 71.5 of the 148.7 mA of ``g_part[1]`` in IR2. Against S3 the new grid has 50 bumps a net
instead of 38 and half as many feeds each. This bump carries more than any bump of S3 (48.74 mA),
although the worst drop has fallen from 3.34% to 1.36%.

From IR2 at the top::

    l1c_top VDD worst 1.348% 9.44 mV at g_part[3].u_part x 738.715 y 145.139 layer M1, a pin of g_part[3].u_part
    l1c_top VDD sources: 50 bumps, 304 feed points, 657.4 mA in all (460.2 mW at 0.7 V); highest 71.54 mA at the bump near (354.4, 153.4), 8 feeds
    l1c_top VSS worst 1.360% 9.52 mV at g_part[0].u_part x 19.155 y 144.736 layer M1, a pin of g_part[0].u_part
    l1c_top VSS sources: 50 bumps, 332 feed points, 657.4 mA in all (460.2 mW at 0.7 V); highest 63.28 mA at the bump near (599.4, 150.9), 8 feeds

From D1 at the top::

    l1c_top VDD worst 0.781% 5.47 mV at g_part[3].u_part x 738.715 y 145.139 layer M1, a pin of g_part[3].u_part
    l1c_top VDD sources: 50 bumps, 304 feed points, 408.8 mA in all (286.1 mW at 0.7 V); highest 40.59 mA at the bump near (354.4, 153.4), 8 feeds
    l1c_top VSS worst 0.792% 5.54 mV at g_part[0].u_part x 19.155 y 144.736 layer M1, a pin of g_part[0].u_part
    l1c_top VSS sources: 50 bumps, 332 feed points, 408.8 mA in all (286.1 mW at 0.7 V); highest 35.88 mA at the bump near (599.4, 150.9), 8 feeds

From IRP and then D1 in the partition::

    l1c_part VSS worst 0.342% 2.40 mV at u_icache.g_pair[0].u_pair/g_way[0].u_way.u_tag.u_ram x 11.581 y 112.272 layer M1, in u_icache.g_pair[0].u_pair/g_way[0].u_way.u_tag.u_ram
    l1c_part VSS sources: 25 M6 pins, 148.7 mA in all (104.1 mW at 0.7 V); highest 34.93 mA at the M6 pin at y = 114.183
    l1c_part VSS worst 0.340% 2.38 mV at clkbuf_4_4_0_clk_core x 108.864 y 11.610 layer M1, standard cells
    l1c_part VSS sources: 25 M6 pins, 84.4 mA in all (59.1 mW at 0.7 V); highest 8.01 mA at the M6 pin at y = 114.183

At the kit's Liberty power the memories draw most of the partition's current, so the worst node is
a tag memory's pin and the strap above the memory row carries 35 mA. At the specification's power the
worst nodes are clock buffers, 0.5 um and 0.3 um from the nearest pin.

Along the worst path
--------------------

The voltage table holds instance terminals only, and the current table holds each resistor's
current but neither its resistance nor its nodes' voltages. The drop can therefore not be split by
layer from either table. What they do give is the current on each layer and via level, near the worst
node and along a walk from it that follows the largest current until it meets a source (V6 is the
via level from M6 to M7). From IR2 on VDD::

    l1c_top VDD nearest source to the worst node: the bump near (754.4, 153.4), 8 feeds, 8.7 um away, 21.17 mA
    l1c_top VDD within 5 um, peak current by layer: M6 0.276 mA (4), V6 0.176 mA (5), M7 0.138 mA (29), V7 0.161 mA (86), M8 1.443 mA (65), V8 0.323 mA (99), M9 1.224 mA (55)
    l1c_top VDD path from M6 (739.100, 144.735) to M9 (748.346, 145.293), 34 resistors, at a source
    l1c_top VDD path by layer: M6 4 x 8.0 um peak 0.235 mA, V6 1 x 0.0 um peak 0.122 mA, M7 1 x 0.5 um peak 0.109 mA, V7 1 x 0.2 um peak 0.052 mA, M8 26 x 19.1 um peak 1.662 mA, V8 1 x 0.1 um peak 0.081 mA

The current from ``g_part[3]``'s pin rises through one V6 and V7 stack within a micron, and then runs
19 um along M8 to the feed under the bump at x = 754 um. On VSS the worst node of ``g_part[0]`` lies
13 um from a bump at the west edge whose pad overhangs the die, so it has 4 feeds instead of 8. The
walk follows the largest current east instead, 60 um along M8 to the bump near x = 94 um. In the
partition (IRP) the current of the tag memory climbs from its M4 pins through V4 and V5 (2.93 mA in
one V5 stack) to the pin 1.9 um away. At the specification's power (D1) the clock buffers' current
runs along the M1 or M2 rail and up a single stack of V1 to V5 to the pin above, 0.06 to 0.08 mA in
the V5 cut.

Pictures
--------

The maps in ``runs/images/`` are drawn by ``flow/drop_picture.py`` (``make drop-pictures``) from the
voltage tables of S4P for the top and S5 for the partition, one for each level and net. Each node is
coloured by its drop below the nominal of its net. The scale ends at the level's limit, a node over it
is red, the legend marks the maximum, and rings mark the worst node. Macro outlines come from the final
DEF. At the top the partitions are blank apart from their single terminal, and the buffer memories
likewise.

.. image:: images/l1c_top_VSS_drop.png
   :width: 100%

.. image:: images/l1c_part_VSS_drop.png
   :width: 60%

The VDD maps are ``images/l1c_top_VDD_drop.png`` and ``images/l1c_part_VDD_drop.png``.

Regenerating
------------

After sign-off's ``ir`` check at both levels, ``make drop-pictures`` redraws the four maps and
``make drop-report`` writes the lines above to ``build/drop-report/signoff/<level>_<net>.txt``.
After ``make signoff-drop``, ``make drop-report-own`` does the same for the own run in
``build/drop-report/own/``. Every line quoted here is a line of those files. Both scripts stop on a
missing or empty table, a wrong header or an unread line, and ``make drop-pictures-refuses`` requires
that of four bad voltage tables and a garbled current table.

For this record the ``ir`` folders of IR2 and IRP were linked into the build folder as
``build/signoff/l1c_top/ir`` and ``build/signoff/l1c_part/ir``, the layout variables pointed at the
rebuilt top (``DROP_TOP_DEF``, ``DROP_PART_DEF``, ``DROP_PART_LEF``), and D1 was written to the folder
given as ``DROP_DIR``. The S3 lines come from ``flow/drop_report.py`` run by hand on S3's tables with
the feed points of ``signoff/l1c_top.power.toml`` as of commit b775902.

Left unchecked
--------------

- The drop per layer is not known for the new grid. The split in ``top_ir_grid.rst`` came from
  reruns with one layer's resistance near zero, made on S3's grid only.
- The walk along the largest current is a heuristic. It need not end at the nearest source, as on
  VSS at the top.
- The bump currents depend on the solver's loading of a partition at its pins' centres. No bump's
  current was checked against a limit, and neither were the current densities of the straps and vias.
- D1's logic power is that of sign-off's sustained workload, not a peak. The specification's peak
  estimate of 410 mW in all was not used as a load. IR2, at 460.2 mW, lies above it.
- The layouts carry the open items of ``top_ir_grid.rst``, among them the 157 router violations of the
  rebuilt top.
