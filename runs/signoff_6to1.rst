Sign-off on the 6:1 outline
===========================

The partition of N6 and the top of T14 (commit 0091370, the layout of T11 with its placement regions dropped at the end) went through the sign-off command: the partition in one whole run (S5, with ``--record``), the top in runs of groups of checks, because a whole top run takes over two hours here (S4 for layout, logic and timing, S4P for power and drop, S4D for DRC).

Partition (S5)
--------------

Twenty-seven checks pass, among them slack in both modes at every corner (setup +29.3 ps, hold +0.6 ps), electrical limits, power (104.6 mW), drop (0.418% against 0.5%), DRC on its sample of windows, LVS, equivalence, the rtl check, crossings, coverage (98.9% of lines, 97.9% of branches) and mutants (27 of 30, 17 of 20). One fails:

::

    FAIL  clocks       9 of 10 items passed
          fail port_skew/func/SS/clk_core: 0.056715 ns (at most 0.0476),
               u_dcache.g_queue[2].entry_request[102]$_DFF_P_/CLK at 0.4385, mean 0.3817; 12 of 1832 port registers over

The registers of the data cache's request queues sit behind a clock gate whose own tree is deep, and the gate is clocked one BUFx4f later than the tree builder placed it, so that its enable, which comes straight from ``ls_req_valid``, meets the 450 ps port budget (``partition_outline.rst``). Sign-off reads that enable at +60.5 ps, well above the flow's figure. A smaller delay cell was tried (N7 with BUFx2 SLVT, N8 with BUFx2 RVT): N7 left six gcell edges over at global route, and N8 routed but still had 23 registers over at SS (56.1 ps), so the skew comes from the queue's own tree rather than the delay cell, and neither was kept. The hold slack of +0.6 ps is also thin: sign-off reads it about 10 ps worse than the flow, whose margin is 10 ps.

Top (S4, S4P, S4D)
------------------

Placement, equivalence, the rtl check, structure, crossings, grid, macros, routing, LVS, corners, parasitics, power and the outline goal pass. The regions that guided placement overlapped, and a first run on T11 failed placement on 243 cells counted as outside their region; the last stage now drops the regions (T14 is otherwise the same layout). The misses:

::

    FAIL  slack
          fail setup/func/SS: -0.17239 ns, u_bist.state[1]$_DFFE_PP_/QN to u_wcb.u_ram.u_ram/wd_in[180]; 610 of 43364 endpoints miss, by 20.83 ns in all
          fail hold/func/FF: -0.020823 ns, core0_ls_req_addr[17] to g_part[0].u_part/ls_req_addr[17]; 289 of 43318 endpoints miss
          fail hold/func/TT: -0.009562 ns, core0_if_req_addr[13] to g_part[0].u_part/if_req_addr[13]; 26 of 43318 endpoints miss
          fail hold/func/SS: -0.003961 ns, core1_if_req_addr[27] to g_part[1].u_part/if_req_addr[27]; 4 of 43318 endpoints miss
    FAIL  electrical
          fail slew/func/SS: 9 pins over; worst u_wcb.g_intake[3].u_intake.g_line[1].u_gate.u_icg/SE 0.4459 ns (at most 0.32)

Setup reads 53 ps worse than the flow (-172.4 against -119.8 ps) on the same paths, those that cross the band in one cycle (``top_outline_clock.rst``). Hold on the core inputs reads 26 ps worse than the flow at FF: the flow repairs hold on its own extraction to a 5 ps margin, and at FF the partitions' port registers are clocked later against the band than at SS, where the alignment is made. The slew misses are on the test-mode enables of the write-combining buffer's eight line clock gates, whose tree was repaired at placement; the repair after routing leaves electrical repair out.

Power and drop (S4P) pass: 464.5 mW at TT on the sustained workload, each partition counted at the 104.6 mW of S5, and a static drop of 1.152% on VDD and 1.223% on VSS against 1.9%, worst at partition pins (``ir_peak_power.rst``). The own drop run at the specification's power (D2) reads 0.691% and 0.713% at the top and 0.358% and 0.303% in the partition.

DRC (S4D) fails on one rule that stock blocks do not break:

::

    FAIL  drc          3 of 4 items passed, 3368 s
          fail rule/M4.W.3: 324 of 'M4 vertical width may not be an even integer multiple of its minimum width'
               at (320.06, 109.82) in l1c_top, (320.28, 109.82) in l1c_top, (322.75, 109.82) in l1c_top and 321 more
          note: the deck ran on 382 of the die's 1908 windows

Every marker lies over a tag memory inside a partition. The probe D0 on the old layout found the same rule at the same kind of place, so it comes with the partition's routing at the tag memories' pins, not with the top. The partition's own draws of windows (S5, and seeds 1 and 2 on N6, 189 of its 312 windows in all) found no marker of this rule, so the partition's DRC pass rests on a sample that missed it. No fix was tried.

The project's flat timing of both netlists, on the parasitics of S4 and S5 (``make signoff-flat``):

::

    mode   corner check      wns_ns       tns_ns  failing partition_wns_ns partition_alone_ns
    func   slow  setup     -0.1725     -21.1358      727          -0.0217         0.029259
    func   fast  hold       0.0025       0.0000        0           0.0025         0.000552
    shift  slow  setup      0.0377       0.0000        0           0.0377         0.502625
    shift  fast  hold       0.0025       0.0000        0           0.0025         0.000552

Timed flat, hold is met at +2.5 ps, where the top's run on the partition's views read the core inputs 20.8 ps short at FF, so the views are the more pessimistic of the two here. Setup agrees with S4 on the band's paths.

The top's clocks check (S4) passes every item of its own: both trees built, clock slew at most 35.7 ps at TT (S3 read 70.7 ps at a buffer memory's leaf, mended since 808a314), and port skew at every corner within 10.5 to 20.8 ps for ``clk_core`` and 16.6 to 29.7 ps for ``clk_fabric``. It failed only on the pending row of S3's clock slew, under which nothing fails any more, and the row is removed. The goals check measured the die area (189,905 um2, at most 195,100) and found no bench figures, since the bench was not part of the run.

What was not run
----------------

No whole top run was made, so the top has no verdict of the command, and its bench, coverage, mutants and gate-level simulation were judged in the function runs of CI and of run M2 rather than with this layout. The partition's whole run S5 is its only run on this outline.
