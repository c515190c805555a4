March test on the final netlists
================================

The March C- engines of both levels were run on the netlists written from the final routed databases, by ``make signoff-bist signoff-bist-refuses`` (part of ``make signoff``) at commit dd1b481 with two simulator threads. The databases were copies of the main build's ``l1c_part/6_final.odb`` (sha256 96c436d5fa66ab9a) and ``l1c_top/6_final.odb`` (sha256 7122a4e434a65b4d). The netlists written from them have sha256 5a82e474f9bd7f98 (partition) and 9edcd1a07ff4bed9 (top). The four simulations, with both netlists written, took 16 s. The logs are in ``build/verif-scripts/bist``.

The same targets ran again on the final layouts of the 6:1 outline (partition N6, database sha256 b832b270fb3304bd, and top T14, 4eafed3dc6c2d1a1, commit 0091370) with four simulator threads, and gave the same figures: 2,566 and 2,568 cycles with no failure, and a failure at both levels with the stuck bit. They ran a third time in the release run R1 (commit 4231917, layouts N26 and T18), where the top's buffer memories take the engine's select through registers of their own, with the same figures again. They ran a fourth time in the release run R2 (commit 48caa14, layouts N26 and T30), with the store link and miss channel registers in the top, and gave the same figures. They ran a fifth time in the release run R5 of release 1.2 (commit dcdaed4, layouts N33 and T36), again with 2,566 and 2,568 cycles and no failure, and a failure at both levels with the stuck bit. They ran a sixth time in the release run R6 of release 1.3 (commit c714fbd, layouts N34 and T40), after the reset repairs, with the same figures and the same failure with the stuck bit.

Every macro is tested over all its words and all its bits, with words of all zeros and all ones. Each engine drives all its macros at once and compares every read, and a level's ``bist_done`` rises when every engine, and at the top every partition, is done.

.. list-table::
   :header-rows: 1

   * - level
     - engine
     - macros
     - words by bits
     - operations
   * - ``l1c_part``
     - ``u_bist_data``
     - 16 ``fakeram_256x64`` (data, one a way in each cache)
     - 256 by 64
     - 2,560
   * - ``l1c_part``
     - ``u_bist_tag``
     - 16 ``fakeram7_64x28`` (tags, one a way in each cache)
     - 64 by 28
     - 640
   * - ``l1c_top``
     - ``u_bist``
     - 2 ``fakeram7_64x256`` (refill and write-combining buffers)
     - 64 by 256
     - 640
   * - ``l1c_top``
     - each partition's two engines
     - 4 times 32, as above
     - as above
     - 2,560

March C- makes ten operations on each word (w0, then r0 w1 and r1 w0 upward, r0 w1 and r1 w0 downward, and a last r0), one a cycle, so the data macros set the length. The partition takes six cycles more for the start synchronizer, the final flush and its output registers, and the top two more for its own registers on ``bist_run`` and ``bist_done``.

Results
-------

The stuck run uses the model ``tests/cases/fakeram_256x64_stuck.sv`` in place of the data macro's own, which holds read bit 17 at 1 in the instance named by ``+stuck_macro``. That is the way-0 data macro of pair 1 in the data cache, and at the top the same macro in partition 2.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - cycles to ``bist_done``
     - ``bist_fail``
     - result
   * - ``signoff-bist``
     - ``l1c_part``
     - 2,566
     - 0
     - pass
   * - ``signoff-bist``
     - ``l1c_top``
     - 2,568
     - 0
     - pass
   * - ``signoff-bist-refuses``, bit stuck at 1
     - ``l1c_part``
     - 2,566
     - 1
     - refused, as it must be
   * - ``signoff-bist-refuses``, bit stuck at 1
     - ``l1c_top``
     - 2,568
     - 1
     - refused, as it must be

Lines from the reports:

::

    6_final l1c_part BIST done=1 fail=0 cycles=2566
    6_final l1c_part BIST PASS
    6_final l1c_top BIST done=1 fail=0 cycles=2568
    6_final l1c_top BIST PASS
    stuck bit in l1c_part: STUCK bit 17 of bist_tb.dut.u_dcache.g_pair[1].u_pair/g_way[0].u_way.u_data.u_ram
    stuck bit in l1c_part: BIST done=1 fail=1 cycles=2566
    stuck bit in l1c_part: BIST FAIL
    stuck bit in l1c_top: STUCK bit 17 of bist_tb.dut.g_part[2].u_part.u_dcache.g_pair[1].u_pair/g_way[0].u_way.u_data.u_ram
    stuck bit in l1c_top: BIST done=1 fail=1 cycles=2568
    stuck bit in l1c_top: BIST FAIL

Not checked
-----------

The netlists run with zero delays and the memories as the project's behavioural models, so the runs show the engines' function and their wiring to every macro, not the test at speed. Only one fault was injected, a read bit stuck at 1 in one data macro, so the detection of faults in the tag and buffer macros, stuck-at-0 faults, address faults and coupling faults rests on the March C- sequence and was not seen here. The bench reads ``bist_done`` and ``bist_fail`` alone, so which macro failed is not reported.
