Two-line store streams, the ready outputs' reset and the layout of release 1.5
==============================================================================

Release 1.4 left three faults. A line register at its 256-cycle bound held up stores to its line when the other register held another line. The ready outputs of the fabric side took their reset from a copy of the fabric synchronizer that sampled ``rst_fabric_n`` apart from the synchronizer that clears the logic behind them. And the top's constraints bounded ``rst_core_n`` by one period to each partition pin, so flat timing found the reset 125.9 ps short into partition 3 (R7). This record gives the mends, the layouts tried for them and release run R8.

Two-line store streams
----------------------

Cause. A register that had requested its flush took no store until its grant (``blocked = flush_request``). Release 1.4 let such a store open the other register when that one was free. With both registers in use, the store waited for the grant and the intake's head lost a cycle each time a register met its bound, which the intake queue could absorb only until the store link's credits ran out.

Fix (564a8e5). The register takes stores to its line until its grant cycle, in which it can still be reopened for the same or a new line. The macro write in the grant cycle comes straight from the register's flops, and a store placed in the cycle before lands in the register only at the end of the grant cycle. The intake flags that case (``flush_late``), and the write-combining buffer writes the same register into the same entry again in the next cycle, in which it decides no grant and issues no write. A first version forwarded the late store's bytes into the macro write instead, 256 multiplexers in each intake. Its layout T50 came out at -320.5 ps, and the placement trials below showed the placement, not those cells, as the cause, but the smaller mend was kept.

.. list-table::
   :header-rows: 1

   * - bench, ``store_stream``, seed 1
     - release 1.4 RTL (d4ecebd)
     - 564a8e5
   * - two cached lines, 2,200 whole-word stores
     - 993 per 1,000 cycles, ready low at stream cycles 525, 540, 783, 798 and on
     - 1,000
   * - two lines never loaded
     - 993
     - 1,000
   * - last store before the flush grant, 25 runs
     - not run
     - pass; with the second write removed, the runs of 258 to 260 stores lose store 257

The twelve bench runs pass on 564a8e5 and on every later commit.

The ready outputs' reset
------------------------

Cause. ``u_fabric_reset_ready`` sampled the pin in its own first stage, beside the ports, and ``keep`` held it apart from ``u_fabric_reset``. The two first stages can take one fall at different edges, and ``axi_rready``, ``axi_bready`` and ``msg_ready`` could then be high in the cycle whose edge clears the AXI master and the message parser.

Fix (5924220). The copy is gone and the three outputs are gated by ``fabric_rst_n`` again, as in release 1.3. The suggested alternative, a copy's second stage fed from the first stage of ``u_fabric_reset``, breaks the sign-off command's crossing rule that a synchronizer stage feeds only the next one. The write request FIFO's copy samples ``core_rst_n``, a register of its domain, and stays. Each partition keeps its own synchronizer on ``rst_core_n``, which gates its core ports and clears all of its logic. The top's core-domain logic behind a partition's store link and miss channels is cleared by ``u_core_reset``, which may take the same fall an edge apart. A store taken in that edge is lost, which the specification allows, since stores made before a core reset carry no promise. This was reasoned and not simulated.

``make check-resets`` lists the registers that sample each reset pin in each level's synthesized netlist, by clock domain:

.. code-block:: text

   RESET rst_fabric_n clk_fabric 2 first stages {u_fabric_reset.reset_stage1$_DFF_P_} {u_fabric_reset_ready.reset_stage1$_DFF_P_}
   RESET FAIL                                        (netlist of d4ecebd)
   RESET rst_fabric_n clk_fabric 1 first stage {u_fabric_reset.reset_stage1$_DFF_P_}
   RESET PASS                                        (netlist of 5924220)

Its refusal run gives the fabric reset's first stage a twin in the top netlist and must fail, which it does.

The reset bound at the partition pins
-------------------------------------

The partition view's setup check on ``rst_core_n`` subtracts the partition's clock latency less its own path, about 265 ps at SS, so a bound without clock latency at the top granted the reset that much more than it has. The top's constraints now bound the reset at each partition pin by 567 ps, the period less the partition's own 120 ps and less that credit (42342de, in the functional and shift modes). Flat timing of layout T54 reads the reset into every partition met, the worst at +165 ps into partition 3, against -125.9 ps in R7. The flat run ignores the bound at the partition pins, which are hierarchical there, and keeps the one-period bound at the synchronizer itself.

Layouts
-------

The partition is unchanged and keeps layout N38. The top was laid out again. With the flow of T48, the mended RTL placed at about -1,060 ps, against -129.8 ps for T48, and the trials below were judged at placement, where the runs part.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and constraints
     - placement
     - placement WNS
     - later stages
   * - T48
     - release 1.4
     - both passes timing-driven
     - -129.8 (-3.2 ns)
     - global route -78.7, flow +0.4, sign-off -7.8
   * - T50
     - forwarding mend, reset mend, pin bound
     - as T48
     - -1,064.1 (-53.8 ns)
     - global route -293.1 after 18 rounds on overflow, routed -320.5
   * - T51
     - forwarding mend, release 1.4 constraints
     - as T48
     - -1,192.5 (-792.0 ns)
     - stopped
   * - T52
     - release 1.4 intake, reset mend, pin bound
     - as T48
     - -228.8 (-56.1 ns)
     - stopped, scratch
   * - T53
     - 564a8e5, 5924220, pin bound
     - as T48
     - -1,063.8 (-255.2 ns)
     - stopped
   * - T54
     - as T53
     - the pass after scan stitching without timing weights
     - -390.8 (-61.4 ns)
     - clock tree -271.5, global route -131.7, flow -72.2 (-16.8 ns)
   * - T55
     - as T53
     - registers seeded at T48's places, both passes timing-driven
     - -389.6 (-46.8 ns)
     - clock tree -413.3, global route -272.2, stopped
   * - T56
     - as T53
     - registers seeded and locked through global placement
     - the placer stopped with an internal error
     -
   * - T57
     - as T53
     - registers seeded, legalization without global placement
     - -1,896.9
     - stopped
   * - T58
     - as T53
     - neither pass timing-driven
     - -1,275.5 (-238.8 ns)
     - stopped
   * - T59
     - as T53
     - registers seeded, neither pass timing-driven
     - -1,055.4 (-111.0 ns)
     - stopped

In T53 the placer's worst slack rose from -0.6 to -3.2 ns during the timing-driven pass after scan stitching, while in T48 it stayed near -0.5 to -1.7 ns. Without timing weights in that pass (T54, commit 96e801f) the placement was the best of the mended RTL. T54 was taken through sign-off, since no other trial came near it and the release had to start. Seeding the registers at T48's places did not bring T48 back: the first global pass moved them as far as a fresh placement does.

T54 is worse than T48 at the top. Its global routing overflowed on two to four edges for fifteen rounds and detoured nets round them, up to 13 times their span (``u_wcb.barrier`` to ``u_wcb.check_hazard``, 1,020 um of wire for 79 um), and the band's east half holds dense clusters that T48 does not. The rounds of repair on extracted wires took it from -618.8 ps routed to -72.2 ps, and sign-off run S11 (slack, electrical and clocks in its build) read:

.. code-block:: text

   FAIL  slack        32 of 36 items passed
         fail output_setup/func/SS: -0.015191 ns, u_refill.bus_data[42]$_DFF_P_/QN to scan_out[32]
         fail hold/func/FF: -0.001563 ns, g_link_drop[0].store_data[31]$_DFF_P_/QN to g_link_drop[0].store_data[38]$_DFF_P_/SI; 4 of 44854 endpoints miss
         fail setup/func/SS: -0.12945 ns, u_refill.bus_data[23]$_DFF_P_/QN to u_refill.rf_data[151]$_DFFE_PP_/D; 352 of 44902 endpoints miss, by 16.58 ns in all
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 27 pins over; worst load_slew31228/A 0.8723 ns (at most 0.32)

The slew pins are inputs of repair buffers on nets that the rounds routed again after the ECO stage's own slew check, so the flow reads them within the limit on its working parasitics. No ECO on sign-off's parasitics was made.

Release run R8
--------------

R8 ran ``make signoff`` and ``make handoff`` in a clone whose build held the stages of T54 and N38, copied from the working build, so that the flow's stages were found up to date. It started from c6eeec2 and was brought to 4c101c0 before its top run, a change of the reset check's libraries alone. CI run C16 on 96e801f stopped on the reset check of the partition, which read the partition's timing view before the flow had written it, and CI run C17 on 4c101c0, from a clean clone with an empty build, rebuilt both layouts beside R8 to the same DEF files, and passed in 32.0 minutes.

R8's partition run ends in SIGNOFF PASS with the figures of R7 (N38 is unchanged). Its top run ends in SIGNOFF OPEN with 27 checks passed and slack and electrical open, with the figures of S11: setup -129.5 ps on 352 endpoints, hold -1.6 ps on 4, ``scan_out[32]`` -15.2 ps and 27 slew pins. Drop is 1.219%, power 463.9 mW, port skew 20.3 ps and clock slew 47.2 ps. The own scripts pass scan shift, the four-state reset run, the March test, targets (62.6%, SLVT 8.7% and 11.3%) and the grid report. Flat timing fails:

.. code-block:: text

   FLAT func slow setup wns_ns -0.1295 tns_ns -26.1676 failing 591 partition_wns_ns -0.0435
   FLAT func fast hold wns_ns -0.0044 tns_ns -0.1205 failing 68 partition_wns_ns -0.0044
   FLAT shift slow setup wns_ns 0.1485 tns_ns 0.0000 failing 0 partition_wns_ns 0.1652

The own drop run at the specification's power passes at the top with 0.964% on VDD and 1.077% on VSS (R7: 0.746% and 0.846%), the reset check passes and refuses its twin, and ``make handoff`` wrote every view and passed its same-views check. R8 took 2 h 18 min.

What failed or went unchecked: the drop maps and tables of ``runs/ir_peak_power.rst`` were not made again on R8. The top misses setup, hold and the slew limit by more than in R7, flat hold by more than in R7 (-4.4 ps on 68 endpoints against -0.2 ps on 2), and T54 is the only layout of the mended RTL taken past global routing apart from T50. The placement's sensitivity to small netlist changes was not traced to a cause in the placer.
