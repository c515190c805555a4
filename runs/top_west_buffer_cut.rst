Global route of the top: the cut at the west buffer memory
==========================================================

With the routed partition (227.9 x 133.38 um) and the second top RTL (55,908 cells at synthesis),
global routing of ``l1c_top`` stopped with congestion in the 60 um band. The runs below took the
top's netlist from floorplan to the final report on eight threads, each in a scratch build with
the partition's routed views.

Cause
-----

The west buffer memory stands from x = 405.6 to 438.9 um, under the east end of partition 1. The
365 south pins of partition 1 lie mostly between 345 and 425 um, just west of the memory, so its
links and all of those of partition 0 pass the memory on their way to the logic at the band's
centre. Only M6 crosses the memory, and the strip above it (y = 51 to 60 um) also held band cells
that used its M2 and M4. In the router's report of the stopped run, 3% of the die asks for more
than detailed routing can fill, up to 142% near (434.3, 51.3) um, and 1,445 nets must cross the edge
of the area from (0.0, 0.0) to (437.8, 199.8) um, where the router counts 1,742 tracks. The report's
lines are in ``tools/README.rst``, section Log excerpts.

All 43 gcell edges that stayed over their tracks are horizontal. Thirty lie in the strip above the
memory (x = 427.5 and 438.3 um) and the rest on M6 along the memory's pin edge.

Fixes
-----

The band is 66 um tall, which adds about 300 horizontal tracks across the cut, and the die grows
from 957.7 x 199.8 um to 957.7 x 205.7 um. A soft placement blockage keeps cells out of the strip
above each memory, so that the strip is left to the wires that cross it. The taps of its rows
stay, which a hard blockage refuses at the placement check.

The first routed run (A) showed a second problem. With clock routes allowed down to M2, the skew
between the top's registers grew from the 25 ps of the tree to 145 ps after routing. Its worst
path (``u_wcb.g_intake[3].u_intake.head_stay[5]`` to ``u_wcb.alloc_empty``) launched at 809.8 ps
and captured at 664.7 ps. The clock is now routed on M4 to M7, and the tree is built with the
wire values of M5 (run B).

The key renewal unit is placed under partitions 0 and 1 (x = 170 to 300 um in these runs), 570
to 700 um from the key and control pins of partition 3, which explains the -143 ps of
``ctl_sweep_req[3]`` at the tree.
Run C held the unit to the logic gap between the memories with a placement region. Its key bus
then ran some 400 um to partition 0 as well, and its wires crossed both memories. The tree stage
kept the worst slack (-113.4 ps on ``key_data[19]`` into partition 0) and TNS went from -5.3 ns
to -40.5 ns. Global routing did not converge (about 30,000 tracks over after 40 rounds), so the
region was dropped. The key and control links need their registers at the drop points.

Results
-------

Setup slacks are at the slow corner and hold slacks at the fast corner, in ps. Overflow counts
tracks over gcell edges.

======= ====== ====== ============== ============ ========== ========== ==========
run     band   strip  clock layers   first        last       setup at   setup at
                                     overflow     overflow   the tree   global
                                                                        route
======= ====== ====== ============== ============ ========== ========== ==========
before  60 um  cells  M2 to M7       40,114       43         -143.4     stopped
A       66 um  open   M2 to M7       23,260       0          -113.4     -174.2
B       66 um  open   M4 to M7       36,564       0          -69.5      -108.5
C       66 um  open   M4 to M7       68,664       ~30,000    -113.4     stopped
D       66 um  open   M4 to M7       29,445       0          -80.5      -135.8
======= ====== ====== ============== ============ ========== ========== ==========

Run C had the key renewal region and was stopped during global routing. Run B's floorplan also
named a region for the unit, which the placer ignored because the region had no group. Run D
repeats B with the committed scripts, which leave that region out, so the two differ by the
placer's path through an otherwise equal design.

==================== ================== ================== ==================
routed, extracted    A                  B                  D
==================== ================== ================== ==================
setup slow (TNS)     -74.5 (-7.27 ns)   -61.6 (-11.47 ns)  -83.4 (-9.00 ns)
setup fast           220.9              220.1              212.7
hold slow            25.5               31.3               21.5
hold fast            9.0                10.3               3.8
router violations    0                  0                  0
detailed route       122 s              378 s              257 s
==================== ================== ================== ==================

Remaining paths
---------------

In runs B and D every failing path is a core port. The outputs of partition 3
(``core3_if_rsp_data[*]``, -61.6 ps in B and -83.4 ps in D) each carry nine to twelve hold buffers
(270 ps and more) that repair put in for the ``-min 0`` output delay, because the mean-arrival
reference register is clocked at 701 ps and the partition's pin at 396 ps. The core inputs miss
for the same clock offset (``core3_ls_req_op[1]`` at -108.5 ps after global route in B,
``core0_ls_req_op[1]`` at -77.1 ps after routing in D). Both depend on where the tree sets the
partitions' pins against the top's registers, not on the floorplan.

Not checked
-----------

No GDS was streamed and no IR, DRC deck or sign-off run was made on these layouts, and the ECO
stage was not run. Run A used the constraints in which the reset ports had no input delay, and
runs B, C and D those in which they have one again.
