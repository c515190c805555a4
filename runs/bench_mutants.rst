Mutants at both levels
======================

Run M1 was the first finished mutation check at the top, with the sign-off command's bench and mutants checks (``--only bench,mutants``, three cores) on the bench of commit dd1b481. It caught 22 of 30 mutants drawn over all modules and 15 of 20 in control logic, against bars of 26 and 14::

    FAIL  mutants      1 of 2 items passed, 1577 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Cause and fix
-------------

Every run sent the same first seed, because the bench seeds its random numbers with ``+seed`` alone, so all twelve runs loaded one key set. A round-0 key bit of one way stuck at 1 changed nothing in any run where that bit was already 1. Each run now mixes a hash of its name into its first seed, and ``miss_order`` then finds the wrong set index of partition 3's data-cache way 2.

Two mutants acted only on a sweep that comes before a partition's first rekey: a closed partition that ignores a sweep request, and a rekey flag stuck at 1 on one partition's drop register. ``core_reset`` now sends an invalidate of every cache before the seed of its second reset, with a fetch and a load waiting at every port for 200 cycles. The first mutant then never finishes the rekey, and the second opens its ports before any key is loaded.

A partition that does not flag a device store lost in a fabric reset survived, because only core 1 had a device store in flight at the reset. ``fabric_reset`` now holds a device store of every core across a second fabric reset and requires bits 4 to 7 of ``err_flags``. The mutant also repeated the device write, which the bench reports as well.

Run M2 repeated the top's bench, coverage and mutants checks on commit 45bf8d6, and run M3 the partition's, both on three cores. The figures of every ``FIGURE`` line were unchanged, among them hit latency 4 and 8,000 accesses per 1,000 cycles.

M3 caught 26 of 30 at the partition, one fewer than S2F. An age bit of way 2 dropped from the oldest group of the victim choice had been caught in S2F only by chance, under the keys all runs then shared. Of the five age patterns of ``miss_order``, only one made a way older than 1 before the miss. Commit a44fa99 adds three patterns that make way 2, 4 or 6 the oldest candidate ahead of a lower way at age 1, and run M4 repeated the partition's checks, gate-level simulation included, on that commit.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, S2F
     - partition, M3
     - partition, M4
     - top, M1
     - top, M2
   * - mutants, all (bar 26 of 30)
     - 27 of 30
     - 26 of 30
     - 27 of 30
     - 22 of 30
     - 25 of 30
   * - mutants, control (bar 14 of 20)
     - 17 of 20
     - 17 of 20
     - 17 of 20
     - 15 of 20
     - 16 of 20
   * - lines and branches covered
     - 98.9% and 97.5%
     - 98.9% and 97.9%
     - 98.9% and 97.9%
     - not run
     - 99.3% and 99.0%
   * - check time on three cores (bench, coverage, mutants, whole run)
     - (four cores) 623 s, 634 s, 1,003 s
     - 392 s, 395 s, 584 s, 9.8 min
     - 422 s, 433 s, 787 s, 13.2 min with gate-level simulation (637 s)
     - 358 s, not run, 1,577 s, 26.3 min
     - 359 s, 497 s, 1,500 s, 25.0 min

What stays open
---------------

In M4 the gate-level simulation passed all 24 items, every run on the partition's synthesized and final netlists of the current build, from three random starts and from all ones. The top's gate-level simulation was not run, for lack of time: it repeats the twelve runs on both netlists of the whole top from four starts.

Run M5 repeated the top's checks on commit a44fa99. Its bench and coverage checks passed (285 s and 397 s, 99.3% of lines and 99.0% of branches as in M2), but the command ended after 15 minutes, 38 mutant runs into its mutants check, with no verdict and no report, and the cause was not found. The top's figures therefore stand as M2's, on the bench before the three added victim patterns.

Run M6 repeated the top's checks on commit a38de51, which gives each buffer memory a registered copy of the March test select, on the bench with the added victim patterns. Every bench run passed, coverage was 99.3% of lines and 99.0% of branches, and the mutants check caught 25 of 30 and 16 of 20, with the same survivors as M2.

In M6 the top's mutants check failed at 25 of 30. Of the five survivors four are equivalent at the top's ports, and one changed only which of several waiting miss channels is read first on AXI, an order the specification then left free. The partition's three survivors are equivalent through the top. The reasons are given for each in the testbench page (``doc/testbench.rst``). The read-order survivor is caught by the read-order rounds below (M8).

Read order at the AXI port
--------------------------

The survivor in the refill buffer's read-request picker holds bit 2 of the rotating pointer at 0 in the compare of one channel. Once the specification stated the rotating order of reads on AXI ("Design specification", section AXI master), ``miss_order`` gained nine rounds that hold the read address channel and compare the order of the reads with that rotation, as the testbench page describes with the cases the rounds cannot reach. The check was seen to fail on copies of the RTL with the stuck bit in every picker, in the read-request picker alone, and in the compare of each of channels 0 to 5 alone. These bench runs on copies of the RTL have no row in the runs table. A first version with seven rounds missed the sign-off command's mutant, whose compare lay on a channel that those rounds never left waiting below the pointer, and two rounds were added for channels 0 and 5.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - bench
     - mutants
   * - M7 (before)
     - f2057cb
     - top
     - passed
     - 25 of 30 and 17 of 20, fail; the picker mutant survives
   * - M8
     - ec10c4f
     - top
     - 16 of 16 items
     - 26 of 30 and 17 of 20, pass; the picker mutant caught by ``miss_order``
   * - M9
     - ec10c4f
     - partition
     - 15 of 15 items
     - 27 of 30 and 17 of 20, pass, the survivors as before

M8's report reads::

    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 302 s
    PASS  mutants      2 of 2 items passed, 1240 s

The twelve bench runs kept their figures, and ``miss_order`` takes 3.8 s instead of 2.3 s and ends at about 31,500 of its 40,000-cycle limit.
