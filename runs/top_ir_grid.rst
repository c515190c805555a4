Static drop of the top: grid, bumps and the own drop run
========================================================

The top's grid feeds four partitions from bumps at 50 um pitch through straps on M7, M8 and M9.
Each partition's supply pins are 25 VDD and 25 VSS straps on M6, 0.288 um wide and 227.9 um long,
at 5.4 um pitch. Sign-off (run S3, die 957.7 x 205.7 um) failed the drop on both nets::

    fail drop/VDD: 2.9267 % (at most 1.8), 20.5 mV at g_part[0].u_part (19.435, 145.139)
    fail drop/VSS: 3.3351 % (at most 1.8), 23.3 mV at g_part[2].u_part (498.675, 144.736)

The bare-grid run had predicted 1.26% and 0.86% at 410 mW for the same straps. The
specification's limits are now 1.9% at the top and 0.5% in a partition.

Cause
-----

The grid that was analysed is the grid that was built. The grid stage, the routed database and
sign-off's own database of S3 hold the same supply shapes and vias, among them 2,300 V6 arrays of
28 cuts on each net onto the partitions' pins. The difference lies in the solvers. The layout
tool's solver takes a block's current at the nearest metal of its pins. The solver that sign-off
runs ties each pin shape of a block to the block's load at the shape's centre only, which for a
partition is the middle of each M6 pin and the small pin pieces at its west end. The partition's
whole current therefore runs along its 0.288 um M6 pins (1.3 ohm/um) from the V6 stacks, which
stood only where the 10 um M7 pitch crossed a pin. The same database, loads and feed points read:

========================================================== ========= =========
analysis of S3's routed top                                VDD (%)   VSS (%)
========================================================== ========= =========
sign-off (S3), 461 mW                                      2.93      3.34
sign-off's solver, bare-grid loads of 410 mW               2.64      3.00
the layout tool's solver, sign-off's loads and feeds       1.38
sign-off's solver, 410 mW, M6 at 0.0001 ohm/sq             0.44
sign-off's solver, 410 mW, M7 at 0.0001 ohm/sq             1.59
sign-off's solver, 410 mW, M8 and M9 at 0.0001 ohm/sq      1.10
========================================================== ========= =========

The drop thus lies mainly in M6, in the partitions' pins between the V6 stacks and the middle of
each pin. Its current map shows it on the VDD pin at y = 193.3 um of ``g_part[0]``, whose V6 stacks
stand at x = 6.1, 16.1 and on every 10 um. At the pin's middle (x = 119.1 um) 1.66 mA arrives from
the west and 0.86 mA from the east, and 1.25 mA flows into its west end at x = 5.2 um. The last
3 um of M6 before the middle alone drop 6.6 mV. The rest is spread in M8 and M9, which must carry
half of each partition's current to a single column at its middle. The worst node of S3 on VDD is
that of ``g_part[0]``, whose west pin ends lie 23.6 um west of the first bump column.

Fix
---

``flow/top/grid.tcl`` keeps the top's M7 straps of 0.544 um at 10 um pitch for each net over the whole
die, and a second pdngen pass adds M7 straps over every partition at 2 um pitch for each net, on the
pattern of the top's straps, with V6 arrays of 28 cuts onto every pin at each crossing. The routed
top has no signal wire on M7 over a partition (none of its 18,463 M7 segments in S3), so these
straps take no routing. A first version put the dense straps into the partitions' own macro grid,
which took the top's M7 straps off the partitions. The VDD strap along the port rows north of the
partitions then kept 4 V6 stacks instead of 97, and sign-off read 4.79% on VDD at the port buffers
(run S4A below). M8 straps are now 1.4 um wide and M9 straps 4.0 um, at 5 and 10 um pitch for each
net, which keeps the 1 um spacing of wide metal and M8's 2 um width limit. V6 keeps its 0.078 um
cut pitch and V8 its 0.114 um.

``flow/top/bumps.tcl`` rounds the bump counts up, so the outer bumps lie within 25 um of every
edge: 20 columns by 5 rows on the current die, 50 bumps for each net against 38, with the first at
(3.85, 2.85) um. All sizes come from the die and the partitions in the database, and on the coming
outline of about 1,066 x 182 um the rule gives 22 by 4 bumps.

``flow/top/ir_bare_grid.tcl`` now runs in OpenROAD on the grid stage's DEF, with sign-off's layer
resistances and the crossings of M8 and M9 under each pad as pins on M9. Its default load is the
specification's peak power: 59.1 mW a partition (the memories at 2.5 and 0.6 mW and 9.5 mW of logic
as measured in S2), 6 mW a buffer memory and 38.4 mW of band logic as measured in S3. With
``PART_MW=104.1 BUFFER_MW=3.0`` it takes sign-off's loads.

The own drop run (``signoff/scripts/ir_drop.tcl``, ``make signoff-drop``) reads each level's final
DEF in OpenROAD. The memories take the specification's power, every other cell its power in
sign-off's instance table of the sustained workload, and each partition at the top the sum of both
for the partition. The top is fed from its bumps as above, a partition from its M6 pins. It fails
over each level's limit, read from its limits file, and when an instance of the layout is missing
from the table.

Results
-------

All figures are estimates, since the memories' Liberty and power figures are typical only. The new
grid was built on the outline of S3 in a scratch build, from floorplan to route on the current flow
scripts, with the partition of F5.

Runs IR1 and IR2 are sign-off's ir check alone on the rebuilt top (``signoff run signoff/l1c_top.toml
--only ir``), on the first and the final version of the fix. In IR1 the partitions drew no power,
because the scratch build held no sign-off report of the partition, so IR1 shows only the fault at
the port rows. IR2 took the partition's power from S2. IRP is the partition's ir check alone, on a
copy of F5.

============================= ============================= ============== ========= =========
run                           power                         grid           VDD (%)   VSS (%)
============================= ============================= ============== ========= =========
sign-off (S3)                 sign-off's, 461 mW            of S3          2.93      3.34
bare grid                     sign-off's, 461 mW            of S3          2.93      3.33
sign-off (IR1)                partitions left out, 44 mW    first version  4.79      0.47
bare grid                     sign-off's, 461 mW            first version  1.62      1.76
bare grid                     specification's, 286 mW       first version  0.92      1.00
sign-off (IR2)                sign-off's, 460 mW            final          1.35      1.36
bare grid                     sign-off's, 461 mW            final          1.37      1.39
bare grid                     specification's, 286 mW       final          0.82      0.85
own run                       specification's, 286.1 mW     final          0.781     0.792
sign-off, partition (IRP)     sign-off's, 104.1 mW          partition's    0.34      0.34
own run, partition            specification's, 59.1 mW      partition's    0.318     0.340
============================= ============================= ============== ========= =========

Sign-off and the bare grid agree within 0.03 points on both grids, at the same worst nodes. From
IR2 and the own run at the top::

    drop/VDD 9.44 mV at g_part[3].u_part (738.715, 145.139); drop/VSS 9.52 mV at g_part[0].u_part (19.155, 144.736)

    DROP l1c_top power 286.1 mW: 354780 logic cells, 2 memories, 4 partitions at 59.1 mW (49.6 mW of memories)
    DROP l1c_top VDD fed at 304 points under 50 bumps
    DROP l1c_top VSS fed at 332 points under 50 bumps
    DROP l1c_top VDD PASS 0.781% (at most 1.90), 5.47 mV at g_part\[3\].u_part at 738.7150 145.1390
    DROP l1c_top VSS PASS 0.792% (at most 1.90), 5.54 mV at g_part\[0\].u_part at 19.1550 144.7360
    DROP l1c_top PASS

IR2 itself ends in FAIL only because the pending row for the top's drop no longer covers a failure.

The bare-grid run on S3's grid at sign-off's loads read 20.51 mV at ``g_part[0]`` on VDD and
23.31 mV at ``g_part[2]`` on VSS, the nodes and values that S3 reports. IRP passed at 0.342% (2.40 mV,
on VSS) against 0.5%.

The own run reads the partition's layout of F5 with the memories at the specification's power and
the logic at its power in S2. It passes the partition's 0.5%::

    DROP l1c_part power 59.1 mW: 101353 logic cells, 32 memories, 0 partitions at 59.1 mW (49.6 mW of memories)
    DROP l1c_part VDD PASS 0.318% (at most 0.50), 2.22 mV at clkbuf_leaf_1_clk_core at 34.3440 61.0200
    DROP l1c_part VSS PASS 0.340% (at most 0.50), 2.38 mV at clkbuf_4_4_0_clk_core at 108.8640 11.6100

Against a tenth of that limit the same run fails both nets, as ``make signoff-drop-refuses``
requires.

Left unchecked
--------------

- The rebuilt top ended detailed routing with 157 violations (61 shorts, mostly on M6) around the
  west buffer memory, x = 406 to 432 um and y = 14 to 33 um. The supply shapes up to M7 in that
  window are those of S3's grid, with VDD and VSS swapped on M7, so the grid is not their evident
  cause, and they were not investigated. The routing check of sign-off was not run on this build.
- Only the ir check of sign-off ran on the rebuilt top, so IR2's power is that of the rebuilt
  netlist, but its timing and other checks are unknown.
- The layout tool's solver reads half of sign-off's drop on the same grid, so the bare-grid run
  and the own drop run use OpenROAD's, which agrees with sign-off.
- pdngen does not place the straps at the quarter-pitch offsets that ``bump_offset`` asks for (the
  VDD M9 straps lie 5.5 um right of a bump column, not 2.5 um). Every 20 um pad still covers straps
  of both nets.
- Outer pads overhang the die where the margin is under 10 um (3.85 um and 2.85 um here). Only
  the straps inside the die are fed, and the package's rules for such bumps were not checked.
- The wide M9 straps, the 1.4 um M8 straps and the denser V6 and V7 arrays have not been through
  the DRC deck. The second pdngen pass warns 92 times that it placed no V6 where a top M7 strap
  overlaps 6 nm of a partition pin's edge.
- The bumps' own resistance and the current density of the straps and vias were not checked.
- The new outline of about 1,066 x 182 um has not been built with this grid.
