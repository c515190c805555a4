Reset repairs and the line-register bound
=========================================

Simulation at the top's ports, with both clocks at their rated periods (952 ps and 1,250 ps), found four faults in the RTL of release 1.2. Each input was legal by "Interface and behaviour". The RTL was mended at commit 51451bf, the testbench gained a phase for each fault, and both levels were laid out again (N34 and T40) and signed off in release run R6.

Faults and changes
------------------

A fabric reset held for the minimum four cycles replayed stale words from every fabric-to-core FIFO. The core half of each crossing FIFO left the reset two core edges after the pin rose, while the fabric half cleared its write pointer only at the fifth fabric edge after the pin fell. The write pointer's synchronizer still showed the old pointer when the core half's read pointer was cleared, so old read data, write responses and commands were read as new. Each half now leaves a reset of the other domain only after that domain's own FIFO half has been released and the release has crossed, through a level synchronizer of each domain's FIFO hold. The core side's "fabric running" and the fabric side's "core running" are the same ordered signals, so neither side pushes into a half that is still held.

An invalidate taken just before a fabric reset was lost, or its completion was signalled before its sweep. The fabric reset cleared the command FIFO and the receiver's wait for the sweep. The command FIFO is now cleared by a core reset alone, and the wait is kept through a fabric reset.

Every ready output was a register that the synchronous reset clears at the third edge after the pin falls, so it was still high in the cycle that ends at that edge. ``coreN_if_req_ready``, ``coreN_ls_req_ready``, ``axi_rready``, ``axi_bready`` and ``msg_ready`` are now the registered ready gated with the synchronized reset.

A line register restarted its 256-cycle count with every store merged into it, so a store stream to one line delayed the line's write without limit. The count now runs from the store that opened the register.

Bench
-----

The new phases are listed in the testbench's description, section Reset and store-bound phases. The twelve runs were built on the RTL before and after the change, with the same bench (simulator, seed 1):

.. list-table::
   :header-rows: 1

   * - run
     - RTL of release 1.2
     - mended RTL
   * - ``fabric_reset``
     - fails: ready high at the third edge, locks in force after the 0x00 packet, the miss of 0x40004808 answered with the data of 0x40004000 in five of six phases, uncacheable stores never issued after the reset
     - passes
   * - ``message_link``
     - fails: ready high at the third edge, partition 0 never swept for an invalidate with a fabric reset at once, the swept lines still hit, ``msg_ready`` up before the sweep ended at offsets 3 to 40
     - passes
   * - ``core_reset``, ``uncached``
     - fail: every core port ready at the third edge after ``rst_core_n`` fell
     - pass
   * - ``memory_order``
     - fails: the line of 30 stores, one every 100 cycles, first written 3,249 cycles after its first store
     - passes, the first write issued 277 cycles after the first store
   * - the other seven runs
     - pass
     - pass

Layout
------

The partition and the top were laid out again from synthesis on the mended RTL, with no change to constraints or scripts. N34 and T40 were built at commit c5309c1 in a work folder. The flow's figures are its own report on extracted wires. The partition's sign-off figures come from a whole run of the sign-off command on that build, and the top's from its slack check alone.

.. list-table::
   :header-rows: 1

   * - figure
     - N33 and T36 (release 1.2)
     - N34 and T40
   * - partition setup and hold, flow
     - +33.3 and +12.2 ps
     - +56.2 and +12.1 ps
   * - partition setup and hold, sign-off
     - +17.4 and +10.5 ps
     - +44.3 and +8.8 ps
   * - top setup before the ECO stage, flow
     - -52.0 ps
     - -86.8 ps
   * - top setup and hold after the ECO stage, flow
     - -22.4 ps (-1.01 ns) and +5.1 ps
     - -45.9 ps (-9.73 ns) and +4.5 ps
   * - top setup and hold, sign-off
     - -33.5 ps on 40 endpoints and -1.2 ps on 2
     - -73.3 ps on 574 endpoints and -2.8 ps on 15

The top's worst path in T40 runs inside partition 0's store intake of the write-combining buffer, from its pop flag to its queue count, through 16 gates and 15 buffers over 866 um of wire between registers 108 um apart. The placement spread the intake's logic further than in T36, and the rounds of repair on extracted wires stopped at -45.9 ps. The RTL change adds no logic to that path. The top's setup stays open and was not worked on here.

Release run R6
--------------

R6 (commit c714fbd) rebuilt N34 and T40 from a clean clone to the same DEF files and ran the sign-off command at both levels and the project's own scripts. The partition ends in SIGNOFF PASS. The top ends in SIGNOFF OPEN with the slack check alone open:

::

    SIGNOFF PASS l1c_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.073332 ns (at least 0), u_wcb.g_intake[0].u_intake.popped$_DFF_P_/QN to u_wcb.g_intake[0].u_intake.queue_count[3]$_DFF_P_/D; 574 of 44774 endpoints miss, by 10.07 ns in all
    fail hold/func/FF: -0.002766 ns (at least 0), core3_ls_req_addr[23] to g_part[3].u_part/ls_req_addr[23]; 15 of 44726 endpoints miss, by 0.01393 ns in all
    SIGNOFF OPEN l1c_top (not signed off): 28 passed; open: slack; not applicable: lock, frozen, antenna, faults, record

Two of the project's own scripts fail. The targets script reads the partition's utilization after routing as 62.4%, outside its 62.5 to 63.5%, because the partition synthesized to 32,768 cells in place of 32,902 on the same outline. Flat timing fails in both modes:

::

    func   slow  setup     -0.0747     -36.1270     1681          -0.0690         0.044303
    func   fast  hold      -0.0195      -0.0340        2           0.0088         0.008842
    shift  slow  setup      0.0431       0.0000        0           0.0431         0.500122
    shift  fast  hold      -0.0195      -0.0340        2           0.0088         0.008842

The shift mode's reset miss of release 1.2 (-26.4 ps on ``rst_core_n``) is gone, and the flat hold misses are on ``bist_fail`` and ``bist_done``, measured against a partition register clocked 471 ps late as the port reference. Among the flat setup misses are ``axi_rready`` and ``axi_bready`` at -3.8 ps, whose paths now start at the fabric domain's reset synchronizer. Because the real utilization already fails, the targets script's refusal run in R6 shows only its grid item refusing the bad input.
