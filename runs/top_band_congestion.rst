Global route of the top: band height
====================================

The first global routes of ``l1c_top`` overflowed at the east buffer memory, and the band along the
south edge was made 8 um taller. The runs below took the top's placed netlist through clock tree
and global route on four threads, with the abstract of the partition's first placement.

Cause
-----

The partitions block M1 to M6 and M7 runs vertically, so every east-west wire of the top runs in
the band. Each buffer memory blocks M1 to M4 over 46.8 um of the 52 um band, which leaves M6 over
the memory and three layers in the 5 um above it. All the links of partitions 2 and 3 cross the
east memory on their way to the logic at the band's centre, and those of partitions 0 and 1 cross
the west one. In the router's report of the first run, 1,263 nets must cross the edge of the area
from (0.0, 0.0) to (525.5, 191.7) um, where the router counts 1,293 tracks at these settings, and 4%
of the die asks for more than detailed routing can fill, up to 196% near (525.5, 37.6) um. The
report's lines are in ``tools/README.rst``, section Log excerpts.

Spreading the band's cells (placement density 0.45 in place of 0.6, one site of padding each
side) halved the first overflow but left the same cut full.

Fix
---

The band is 60 um tall (``band`` in ``flow/top/floorplan.tcl``), so an 8 um strip of M2, M4 and
M6 passes above both memories. Each micron of band adds about 50 horizontal tracks across the
cut. The die grows from 970.3 x 191.7 um to 970.3 x 199.8 um. The spread placement was kept.

======= ============ ===================== ============================ =====================
band    density      first overflow        last overflow                result
======= ============ ===================== ============================ =====================
52 um   0.6          130,250 tracks        7,962 tracks                 GRT-0116, stopped
52 um   0.45, pad 1  70,209 tracks         7,229 tracks                 GRT-0116, stopped
60 um   0.45, pad 1  45,455 tracks         0                            routed
======= ============ ===================== ============================ =====================

Corrections met on the way
--------------------------

The memories' M4 pins lie 0.012 um above a multiple of 0.048 um, and a memory placed on the row
grid had every pin between tracks (DRT-0073 on 1,037 pins). The memories' origin is now on
2.16 um, a common multiple of the M4 pitch and the row height.

The abstract of the partition's placement carries M1 to M6 obstructions that reach 0.023 um past
its outline, and every top wire to a partition pin was a short (2,608 of them on M3). The
abstract of the routed partition ends its obstructions at the outline and routed clean.

Result on the routed partition
------------------------------

With the views of a routed partition (clock pin 5.6 fF, insertion delay 300 to 430 ps) the top
went from its netlist to the gate in under 8 minutes on four threads. The tree reaches the
partitions' pins at 329 ps and the top's registers at about 765 ps, to match the partitions'
own insertion delay.

================= =========== =========== =========== =========== ========== ===========
stage             setup slow  TNS slow    setup fast  hold slow   hold fast  router DRC
================= =========== =========== =========== =========== ========== ===========
clock tree        -309.5 ps   -6.75 ns    60.6 ps     30.0 ps     2.7 ps
global route      -402.7 ps   -22.04 ns   19.8 ps     37.1 ps     5.8 ps     (overflow 0)
routed, extracted -256.6 ps   -7.04 ns    125.1 ps    29.4 ps     8.7 ps     0
after ECO         -258.2 ps   -1.14 ns    122.8 ps    40.2 ps     10.7 ps    0
================= =========== =========== =========== =========== ========== ===========

The worst paths after routing are the reset input ``rst_core_n`` (-256.6 ps, up to -180.6 ps
into the partitions), which counts the reference register's clock latency into its input delay
but not into its bound, then the key and control links to partition 3 (about -78 ps) and a
core response output (-60 ps). The first ECO also ran repair_design, which buffered 155 long
wires and took TNS to -34.5 ns, so the ECO now repairs timing alone.

Not checked
-----------

The partition views came from a routed partition of the same RTL, made in a scratch build, and
the memory models are typical-only, so the timing above is an estimate. No DRC deck, IR run on
the routed top or sign-off run was made.
