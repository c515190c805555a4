Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Runs 1 to 9, S1 and F1 were made on revisions from before this repository's history began, so the short hashes they name are not in it; C1 and later runs name commits of this history. Slack is in ps, setup at the slow corner and hold at the fast one, from the flow's own report on extracted wires unless the row says sign-off. Overflow counts global-route edges over their tracks after repair. Runs marked scratch were made in a work folder on the scripts of the time, and the others in ``build/`` from the commit named.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - source
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - router DRC
     - area
   * - 1
     - part
     - partition RTL 195bbf9, scripts from before this history
     - placement
     - +56.4
     - 0
     - not timed
     - not routed
     - not routed
     - 30,827 um2 core, 59.2%
   * - 1
     - top
     - first top RTL, scripts from before this history
     - placement
     - +35.2
     - 0
     - not timed
     - not routed
     - not routed
     - 963.8 x 189.3 um die
   * - 2
     - part
     - scratch, 231.12 um wide
     - detailed route
     - +24.3
     - 0
     - +11.5
     - 0
     - 0
     - 60.4%
   * - 3
     - top
     - scratch, routed-partition views, 60 um band
     - detailed route
     - -256.6
     - -7,040
     - +8.7
     - 0
     - 0
     - 970.3 x 199.8 um die
   * - 4
     - part
     - 2a32677 at 224.1 um
     - global route (stopped)
     - not reached
     - not reached
     - not reached
     - 5 edges
     - not reached
     - 63.7% at global route
   * - 5
     - part
     - 2a32677 at 226.8 um
     - detailed route
     - +17.8
     - 0
     - +11.3
     - 0
     - 0
     - 63.0%
   * - 6
     - part
     - 4b8cee7 (reset ports bounded) at 226.8 um
     - global route (stopped)
     - not reached
     - not reached
     - not reached
     - 1 edge
     - not reached
     - not reached
   * - 7
     - part
     - 8bd0dc2 at 227.9 um
     - GDS and views
     - see sign-off
     - see sign-off
     - see sign-off
     - 0
     - 0
     - 62.2%
   * - 7
     - top
     - 8bd0dc2
     - global route (stopped)
     - -143 after the tree
     - not reached
     - not reached
     - 43 edges short, 142% at the west buffer macro
     - not reached
     - not reached

   * - 8
     - part
     - 22ea440, 6.21 um row gap, scan trees of 12 loads
     - GDS and views
     - +11.2
     - 0
     - +10.6
     - 0
     - 0
     - 61.5%
   * - 9
     - part
     - scratch, run 8 with M5 straps every 2.7 um
     - GDS and views
     - +19.7
     - 0
     - +9.5
     - 0
     - 0
     - 61.8%; IR 0.83% and 0.86% by sign-off's power and ir checks
   * - S1
     - part
     - sign-off of run 8
     - full sign-off
     - +32.9 (SS, func)
     - 0 in func
     - -7.6 (SS)
     - 0
     - 0
     - 61.5%, 103.8 mW, IR 0.83% and 0.87%
   * - F1
     - part
     - 023d31a, clean build
     - GDS and views
     - +19.7
     - 0
     - +9.5
     - 0
     - 0
     - 227.9 x 133.38 um, 61.8%
   * - F1
     - top
     - 023d31a, clean build
     - GDS
     - -70.3
     - -9,510
     - -7.0
     - 0
     - 0
     - 957.7 x 205.7 um die
   * - C1
     - part
     - 8f21df3, clean clone as CI runs it
     - GDS and views
     - +34.5 at sign-off
     - 0
     - -5.7 at sign-off
     - 0
     - 0
     - 61.8%; scan-enable slew 0.47 ns, clock slew 91 ps at TT
   * - C1
     - top
     - 8f21df3, clean clone as CI runs it
     - GDS
     - -115.4 at global route
     - -15,688 at global route
     - +2.4 at global route
     - 0
     - 0
     - 957.7 x 205.7 um die
   * - A1
     - top
     - scratch, partition clock pins aligned at the slow corner
     - detailed route
     - -55.0 at global route
     - -5,314 at global route
     - -12.4 at global route
     - 0
     - 173
     - not kept (``top_partition_clock_alignment.rst``)
   * - F2
     - top
     - 85992c0
     - GDS
     - -75.8
     - -20,596
     - +5.5
     - 0
     - 0
     - 
   * - F3
     - top
     - a486d3a, drop-point registers on the key link
     - GDS
     - -66.4
     - -6,841
     - -6.4
     - 0
     - 0
     - 78,441 cells at synthesis
   * - V1
     - part
     - scratch, wider tag straps, placement density 0.60
     - GDS and views
     - +26.8
     - 0
     - +10.5
     - 0
     - 0
     - 62.4%; kept as 25afbe1
   * - F5
     - part
     - 25afbe1 and 533b28b
     - GDS and views
     - +26.8
     - 0
     - +10.5
     - 0
     - 0
     - 62.4%
   * - S2
     - part
     - sign-off of F5's partition
     - full sign-off
     - +3.3
     - 0
     - +8.3
     - 0
     - 0
     - IR 0.342%, 104.1 mW; mutants open (``partition_closure.rst``)
   * - F5
     - top
     - 533b28b
     - detailed route
     - -114.0
     - -22,826
     - +6.3
     - 1 edge over after 21 extra passes
     - 1,588 at the east buffer macro's pin edge
     - not signed off
   * - E1, E2
     - top
     - scratch, cells kept back 6 um (E1) or to 40% over 10 um (E2) in front of the buffer memories' pin edges
     - global route
     - -172.2, -164.6
     - 
     - +9.4, +12.3
     - tightest gcell 145%, 144%
     - not routed
     - not kept: the tightest gcells lie on the pin edge itself, inside the halo
   * - F8
     - top
     - 8b44c81 and 4e39752, key words registered per pair of partitions
     - GDS
     - -124.5
     - -28,412
     - +3.1
     - 0
     - 0
     - 78,546 cells at synthesis; no hold repair needed after routing
   * - F9
     - top
     - 99bbf0f, chains kept off synchronizer first stages
     - GDS
     - -111.6
     - -20,105
     - +6.3
     - 0
     - 0
     - the layout of S3; floorplan and scan check passes
   * - S3
     - top
     - sign-off of F9, both modes
     - full sign-off
     - -119.9
     - -22,160
     - met
     - 0
     - 0
     - see ``signoff_l1c_top.rst``
   * - S3B, S3C
     - top
     - the crossings, structure and electrical checks on scratch builds of 16cdb20's scripts
     - checks named
     - 
     - 
     - 
     - 
     - 
     - crossings 6 of 6 and structure 7 of 7 passed (S3B); electrical 13 of 13 passed (S3C)
   * - F10
     - top
     - df52db2, clean build
     - GDS
     - -127.4
     - -28,253
     - +8.9
     - 0
     - 0
     - CI's clean build of 6de3da7 gave the same figures
   * - F11
     - top
     - 808a314, buffer memories on clock buffers of their own
     - GDS
     - -116.1
     - -23,111
     - +10.6
     - 0
     - 0
     - CI's clean build of 808a314 gave the same figures; its clocks check S3D had not finished
   * - F12
     - top
     - the refill channel addresses numbered from 0, at four threads
     - GDS
     - -111.3
     - -19,726
     - +9.3
     - 0
     - 0
     - 78,546 cells at synthesis, as before the change; see ``top_rtl_channel_addr.rst``
   * - S3E
     - top
     - the rtl check alone on F12, and the design and bench checks on its RTL
     - checks named
     - 
     - 
     - 
     - 
     - 
     - rtl 7 of 7 passed, 13 registers on random runs; design 14 of 14 and bench 16 of 16 passed
   * - D0
     - top
     - sign-off's drc check alone on F11's GDS, scratch copy
     - drc deck
     - 
     - 
     - 
     - 
     - 110 markers
     - M4.W.3 (M4 vertical width an even multiple of its minimum) at three places over tag memories inside partitions 1 and 3; 404 of 2,016 windows
   * - N1
     - part
     - 26aed23's outline alone (254.5 x 118.26 um), core ports at 380 ps, scratch
     - GDS
     - +20.9
     - 0
     - +10.3
     - 0
     - 0
     - 63.1%; see ``partition_outline.rst``
   * - N2 to N4
     - part
     - core ports at 450 ps, south pins clear of 42 um, row gap and density changes, scratch
     - global route
     - 
     - 
     - 
     - 1 to 2 edges over by one track
     - not routed
     - see ``partition_outline.rst``
   * - N5
     - part
     - south pins clear of 36 um and two tracks apart, scratch
     - GDS
     - -1.2
     - -1
     - +12.6
     - 0
     - 0
     - one request-queue gate enable
   * - N6
     - part
     - 26aed23
     - GDS
     - +25.0
     - 0
     - +10.1
     - 0
     - 0
     - 253.368 x 118.8 um, 63.1%; drc alone on two other draws of windows passed (seeds 1 and 2, 126 of 312 windows)
   * - T1
     - top
     - binary trunk with band taps, scratch on the scripts of 26aed23
     - GDS
     - -193.2
     - -60,761
     - +1.4
     - 0
     - 0
     - 1,059.264 x 179.28 um, 54 um band; see ``top_outline_clock.rst``
   * - T2
     - top
     - scratch, band tree from the tree builder, partition spine and drop regions as later committed in 97d4993 and 0af79b9, old grid
     - GDS
     - -166.4
     - -49,012
     - +0.6
     - 0
     - 0
     - core inputs -3.1, outputs +29.2
   * - T3 to T7
     - top
     - intake and refill registers held in regions, scratch
     - placement to global route
     - -130.5 to -2,480.8
     - 
     - 
     - up to 157% gcells
     - not routed
     - stopped; see ``top_outline_clock.rst``
   * - T9
     - top
     - bb9c2f5 with the new grid, band one stage ahead
     - GDS
     - -207.6
     - -60,666
     - +2.6
     - 0
     - 0
     - a core input -58.4 behind five hold buffers
   * - T10
     - top
     - scratch, bb9c2f5 with the memory input selects beside their memories and the band aligned
     - GDS
     - -115.4
     - -14,385
     - -0.04
     - 0
     - 0
     - hold missed by a hair at FF
   * - T11
     - top
     - 4ce1ce5
     - GDS
     - -119.8
     - -9,238
     - +5.2
     - 0
     - 0
     - core inputs -8.0, outputs -50.5; 1,059.264 x 179.28 um (5.91:1, 189,904 um2)
   * - T12, T13
     - top
     - scratch, regions made not to overlap (pair regions lower, select regions shorter), then the band or the spine delayed, whichever was early
     - GDS (T13)
     - -292.0 (T13)
     - -229,541
     - +5.0
     - 0
     - 0
     - every group of paths worse than T11; not kept, see ``top_outline_clock.rst``
   * - T14
     - top
     - 0091370, T11 with its placement regions dropped in the last stage
     - GDS
     - -119.8
     - -9,238
     - +5.2
     - 0
     - 0
     - same layout as T11; the layout of S4, S4P and S4D and of the pictures
   * - S5
     - part
     - whole sign-off of N6 (commit 0091370), with --record
     - full sign-off
     - +29.3
     - 0
     - +0.6
     - 0
     - 0
     - 27 checks pass; clocks fails on port skew, 56.7 ps against 47.6 at SS on twelve request-queue registers; IR 0.418%, 104.6 mW, mutants 27 of 30 and 17 of 20, coverage 98.9% and 97.9%, DRC on its sample and LVS pass
   * - N7, N8
     - part
     - scratch, the request-queue gates behind a smaller buffer (BUFx2 SL, then R)
     - GDS (N8)
     - +31.8 (N8)
     - 0
     - +11.1 (N8)
     - 6 edges over (N7), 0 (N8)
     - 0 (N8)
     - N8's port skew still 56.1 ps at SS (23 registers over, clocks check alone); not kept
   * - S4
     - top
     - sign-off of T14 (commit 0091370), the layout, logic and timing checks
     - checks named
     - -172.4
     - -20,830
     - -20.8 (FF)
     - 0
     - 
     - placement, equiv, rtl, structure, crossings, grid, macros, routing, lvs, corners and parasitics pass; slack, electrical and clocks fail (see ``signoff/pending``)
   * - C2
     - both
     - CI from a clean clone of 2c86fef with an empty HOME
     - CI
     - 
     - 
     - 
     - 
     - 
     - passed in 1,242 s (20.7 min) while two sign-off runs shared the machine
   * - S4P
     - top
     - sign-off of T14, power and drop
     - checks named
     - 
     - 
     - 
     - 
     - 
     - 464.5 mW at TT; drop 1.152% on VDD and 1.223% on VSS against 1.9%
   * - S4D
     - top
     - sign-off of T14, DRC
     - drc deck
     - 
     - 
     - 
     - 
     - 324 markers
     - M4.W.3 over the partitions' tag memories, in 382 of 1,908 windows; no other rule beyond a stock block's
   * - D2
     - both
     - the own drop run at the specification's power on N6 and T14, with the instance tables of S5 and S4P
     - make signoff-drop
     - 
     - 
     - 
     - 
     - 
     - partition 0.358% and 0.303% (59.5 mW), top 0.691% and 0.713% (290.1 mW); refuses a tenth of the partition's limit
   * - FL1
     - both
     - flat timing of N6 and T14 on the parasitics of S4 and S5
     - make signoff-flat
     - -172.5
     - -21,136
     - +2.5
     - 
     - 
     - 727 setup endpoints at SS; shift met; scan shift, four-state reset, March test and targets pass on the same netlists
   * - H1
     - both
     - make handoff on N6 and T14
     - views
     - 
     - 
     - 
     - 
     - 
     - every view written; the top was built with the partition's final views; the check refuses a changed fast view
   * - C3
     - both
     - CI from a clean clone of 576484e with an empty HOME
     - CI
     - -119.8
     - -9,238
     - +5.2
     - 0
     - 0
     - passed in 971 s (16.2 min); the flow's figures equal T14's
   * - C4
     - both
     - CI from a clean clone of b093c5b with an empty HOME
     - CI
     - -119.8
     - -9,238
     - +5.2
     - 0
     - 0
     - passed in 970 s; the floorplan procedure and the targets' grid input changed, the layouts did not
   * - N9
     - part
     - scratch, N6 without the request-queue gates' extra buffer
     - GDS
     - -2.3
     - -2
     - +12.4
     - 0
     - 0
     - a data cache gate's enable misses; ``signoff_closure.rst`` has N10 to N25
   * - N20
     - part
     - scratch, every request-queue gate super-low, delay cells for hold, port buffers held
     - GDS
     - +25.3
     - 0
     - +12.3
     - 0
     - 0
     - 62.7%; sign-off's clocks check found the instruction cache's queue registers 56.3 ps early
   * - N26
     - part
     - c5fc108 (comments aside), the data cache's gates super-low, M3 reserve 15%
     - GDS
     - +27.0
     - 0
     - +10.0
     - 0
     - 0
     - 62.8%; the layout of S6 and S6P, and of the release run
   * - T16
     - top
     - scratch, March test select registers, on N19's views
     - GDS
     - -70.2
     - -10,160
     - +8.2
     - 0
     - 0
     - no March test path among the misses
   * - T18
     - top
     - 3b0a835 (the port buffer restoration added as T18b), on N26's views
     - GDS
     - -93.9
     - -24,733
     - +4.2
     - 0
     - 0
     - the layout of S7; the release run rebuilds it
   * - S6
     - part
     - sign-off of N26, slack, clocks, electrical and routing
     - timing
     - +6.8
     - 0
     - +6.6
     - 
     - 
     - port skew within its limit; every item passes
   * - S6P
     - part
     - sign-off of N26, power and drop
     - drop
     - 
     - 
     - 
     - 
     - 
     - 104.5 mW; 0.484% on VDD and VSS against 0.5%, at a tag memory
   * - S7
     - top
     - sign-off of T18, slack, electrical and clocks
     - timing
     - -135.2
     - -70,420
     - -27.6
     - 
     - 
     - test-enable slew fixed; bist_run had lost its port buffer (restored in T18b)
   * - M6
     - top
     - the sign-off command's lock, design, bench, coverage and mutants checks on a38de51
     - function
     - 
     - 
     - 
     - 
     - 
     - bench 16 of 16, coverage passes, mutants 25 of 30 and 16 of 20, the same survivors as M2
   * - C5
     - both
     - CI from a clean clone of 4231917 with an empty HOME
     - CI
     - -93.9
     - -24,733
     - +4.2
     - 0
     - 0
     - passed in 18.1 min; the flow's layouts equal R1's (same DEF of both levels). An earlier run of the same commit with the whole environment cleared, not only HOME, stopped at the partition's synthesis, because FLOW_HOME was unset; .ci/run now sets it (c2e26a8)
   * - C6
     - both
     - CI from a clean clone of c2e26a8, with only PATH and an empty HOME in the environment
     - CI
     - -93.9
     - -24,733
     - +4.2
     - 0
     - 0
     - passed in 16.8 min; the top's DEF equals R1's
   * - M7
     - top
     - the sign-off command's mutants check on f2057cb (link registers)
     - function
     - 
     - 
     - 
     - 
     - 
     - 25 of 30 caught, 1 proved equivalent; the same five survivors as M6
   * - MC1
     - both
     - make model on f2057cb
     - model check
     - 
     - 
     - 
     - 
     - 
     - memory side 14,448,900 states and data cache pipeline 671,037 states, no error; each of the 16 switched-off rules fails with its expected message
   * - T19
     - top
     - f2057cb, link registers held under the partitions
     - global route (stopped)
     - -341.5 at global route
     - not reached
     - not reached
     - not reached
     - not reached
     - the west intake queue drawn out over 640 um
   * - T20
     - top
     - scratch, link registers to the placer, spine with a repeater every 45 um
     - GDS
     - -69.4
     - -2,008
     - -12.6
     - 0
     - 0
     - partition 0's store link registers 590 um from its pins
   * - T21
     - top
     - scratch, link registers locked midway for the second placement, band aligned 40 ps on
     - GDS
     - -166.6
     - -21,523
     - +5.6
     - 0
     - 0
     - the placer moved the locked registers all the same
   * - T22
     - top
     - scratch, store link regions midway for partitions 0 to 3, band aligned 40 ps on
     - GDS
     - -182.0
     - -6,616
     - -18.1
     - 0
     - 0
     - other paths of the band lengthened
   * - T23
     - top
     - scratch, store link regions midway for partitions 0 to 2
     - GDS
     - -171.2
     - -23,548
     - -22.9
     - 0
     - 0
     - AXI master paths from axi_awready
   * - T24
     - top
     - scratch, T20's placement, band aligned 40 ps on
     - GDS
     - -61.4
     - -8,341
     - -7.8
     - 0
     - 0
     - core outputs behind up to six hold buffers each
   * - T25
     - top
     - a863c65, band aligned 20 ps on
     - GDS
     - -61.7
     - -700
     - -16.8
     - 0
     - 0
     - the layout of S8
   * - S8
     - top
     - sign-off of T25, slack, electrical and clocks (clocks stopped unfinished, superseded by S9)
     - timing
     - -82.6
     - -950
     - -30.6
     - 
     - 
     - 21 pins over the slew limit
   * - T26
     - top
     - scratch, store link region for partition 0 alone
     - repair after routing (stopped)
     - 
     - 
     - 
     - 0
     - 13
     - router violations in the repair after routing
   * - T27
     - top
     - scratch, T25 with useful skew on partition 0's store link registers
     - GDS
     - -28.7
     - -162
     - -5.0
     - 0
     - 0
     - 
   * - T28
     - top
     - scratch, T27 with the slew repair after routing
     - GDS
     - -158.8
     - -547
     - -4.4
     - 0
     - 0
     - the slew repair's buffers on the March test data to the west memory
   * - T29
     - top
     - scratch, T28 with a slew repair of the whole top at global route
     - detailed route (stopped)
     - 
     - 
     - 
     - 
     - 38,934 at iteration 3
     - 40,663 cells resized at global route
   * - T30
     - top
     - 80b3a71, setup repaired on the slew repair's nets
     - GDS
     - -46.5
     - -202
     - -4.3
     - 0
     - 0
     - the layout of S9; the release run rebuilds it
   * - S9
     - top
     - sign-off of T30, slack, electrical and clocks (clocks stopped unfinished, since the release run judges it)
     - timing
     - -46.0
     - -271
     - -11.7
     - 
     - 
     - electrical passes; setup on 37 endpoints, hold on 9 at FF
   * - R0
     - both
     - make signoff from a clean clone of 6b2060a, stopped during the partition's sign-off
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - from an empty build, make signoff had made only the GDS of both levels, without the partition's typical view and the top's bump feed points that the top's run reads; fixed in 4231917, which builds the whole flow first. A CI run of 6b2060a started beside it was stopped too
   * - R1
     - both
     - release 1.0: make signoff (SIGNOFF_FLAGS=--record) from a clean clone of 4231917 with an empty build
     - sign-off
     - -135.2
     - -70,420
     - -27.6
     - 0
     - 0
     - partition SIGNOFF PASS (setup +6.8, hold +6.6, drop 0.484%, DRC on 63 of 312 windows); top SIGNOFF OPEN on slack and mutants, every other check passes (DRC on 382 of 1,908 windows, drop 1.151% and 1.221%, 463.1 mW); own scripts pass but flat timing (setup -129.7, hold -13.3). The first pass stopped in the top's bench and drop checks when the disk filled, and make signoff ran again on the same build; scan shift, the four-state reset, the March test and the targets ran in the first pass and were up to date in the second
   * - R2
     - both
     - release 1.1: make signoff (SIGNOFF_FLAGS=--record) from a clean clone of 48caa14 with an empty build
     - sign-off
     - -46.0
     - -271
     - -11.7
     - 0
     - 0
     - partition SIGNOFF PASS (setup +6.8, hold +6.6, drop 0.484%, DRC on 63 of 312 windows); top SIGNOFF OPEN on slack and mutants, every other check passes (DRC on 382 of 1,908 windows, drop 1.151% and 1.221%, 465.2 mW, mutants 25 of 30 and 17 of 20); own scripts pass but flat timing (setup -46.3, hold -6.0); rebuilt T30 to the same DEF; 109 min
   * - H2
     - both
     - make handoff on R1's build (commit 4231917)
     - views
     - 
     - 
     - 
     - 
     - 
     - every view written; the top was built with the partition's final views; the refusal of a changed view was seen in H1 and not run again
   * - C7
     - both
     - CI from a clean clone of 48caa14, with only PATH and an empty HOME in the environment
     - CI
     - -46.5
     - -202
     - -4.3
     - 0
     - 0
     - passed in 16.4 min; the DEF files of both levels equal R2's
   * - H3
     - both
     - make handoff on R2's build (commit 48caa14)
     - views
     - 
     - 
     - 
     - 
     - 
     - every view written; the top was built with the partition's final views
   * - P2
     - part
     - probe of the partition's input pins on N26, rebuilt from 34c2700 (same DEF as R2), and the top's repair log
     - probe
     - 
     - 
     - 
     - 
     - 
     - 46 of the partition's data inputs lost their port buffer to the setup repair at placement; if_req_addr[20] and [27] present 21.7 and 21.1 fF at the pin, against about 1 fF for a buffered pin; the top's hold repair after routing stops on those pins' slew. No run with the fix (see signoff_closure.rst, "Partition input pins"); N28 showed the cause to be the timing-driven placement's own buffers on those pin nets, which the port buffering skips, not the setup repair
   * - T31
     - top
     - a second set of the March test engine's macro pin registers beside the west buffer memory, on the scripts of 34c2700 (not kept)
     - flow
     - -171.7
     - -95,091
     - 
     - 
     - 
     - the flow's own timing on extracted wires at SS, against -46.5 ps for T30; the worst paths moved to partition 3's miss link and its drop registers (-116 to -126 ps), so the band's placement moved with the change; the March test passed on the RTL (2,568 cycles)
   * - N27
     - part
     - every input's port buffer and pin net held from the port buffering at placement on, on the scripts of 67d1409 (not kept)
     - GDS
     - -32.3
     - -79
     - +12.0
     - 0
     - 
     - the data cache's request-queue gate enables from ls_req_valid missed by up to 32 ps behind their held BUFx2; if_req_addr[20] still 20.6 fF at the pin
   * - T32
     - top
     - on N27's views (not kept)
     - flow
     - -107.2
     - -2,794
     - +4.2
     - 
     - 
     - hold repaired on every core input; setup on the core inputs behind the partition's slower pins and on the band
   * - N28
     - part
     - as N27 with the inputs to clock-gate enables (if_req_valid, ls_req_valid) left free (not kept)
     - GDS
     - +48.8
     - 0
     - +12.4
     - 0
     - 
     - still only 260 of the inputs buffered; the 46 others carried buffers of the timing-driven placement on the pin net, which the port buffering skips, so P2's cause was wrong
   * - T33
     - top
     - on N28's views (not kept)
     - flow
     - -85.6
     - -10,128
     - +5.0
     - 
     - 
     - hold repaired on every core input; the band's placement moved, worst on the write-combining buffer's intake and the AXI write data
   * - N29
     - part
     - 7d7c746 (reverted in 07b4408): as N28, with the input pin nets also held through global placement and freed for the port buffering; the output port buffering was left out by an editing slip
     - GDS
     - +35.7
     - 0
     - +11.6
     - 0
     - 0
     - 305 inputs buffered (was 260); the largest input pin is if_req_addr[24] at 5.8 fF in the fast view, against 21.7 fF for if_req_addr[20] in N26
   * - T34
     - top
     - 7d7c746, on N29's views
     - GDS
     - -38.8
     - -1,311
     - +4.6
     - 0
     - 0
     - from the flow's final report (setup -46.5 ps and hold -4.3 ps in T30); the worst endpoints are the partitions' scan outputs (-38.8 ps) and fetch response outputs (-29.7 ps)
   * - N30
     - part
     - N29 with the output port buffering restored (not kept)
     - global route
     - 
     - 
     - 
     - 1
     - not routed
     - one horizontal edge under the load/store port (x 140 um, y 114 um) at 16 wires for 15 tracks in the first global route, among the rows that the 45 further input buffers and the 328 output buffers fill
   * - N31
     - part
     - N30 with the logic spread again by an incremental global placement around the port buffers, held in place (not kept)
     - global route
     - 
     - 
     - 
     - 1
     - not routed
     - the first global route was clean, and after repair one horizontal edge at the row gap's channel mouth (x 173 um, y 55 um) ended at 17 wires for 16 tracks

   * - R3
     - both
     - make signoff (SIGNOFF_FLAGS=--record) from a clean clone of 7d7c746 with an empty build
     - sign-off
     - -40.7
     - -206
     - -1.9
     - 0
     - 0
     - rebuilt N29 and T34 to the same DEF files; partition SIGNOFF FAIL on port skew alone (48.5 ps against 47.6 on two request-queue registers; setup +39.4, hold +6.2, drop 0.484%, 104.4 mW, mutants 27 of 30 and 17 of 20); top slack open (setup on 15 band endpoints, hold on 19 core inputs at FF), and the 20 other top checks that had ended passed; clocks, DRC, constraints, exceptions and mutants had not ended when the run was stopped; own scripts: scan shift, four-state reset and March test pass, flat timing fails (setup -67.6, hold +3.6), targets fail on the partition's utilization (62.5% against 63%); not kept (07b4408)
   * - M8
     - top
     - the sign-off command's design, bench and mutants checks on ec10c4f (the read-order rounds of miss_order)
     - function
     - 
     - 
     - 
     - 
     - 
     - mutants pass: 26 of 30 and 17 of 20; the round-robin pointer mutant is caught by miss_order; the four other survivors are those of M7; bench 16 of 16
   * - M9
     - part
     - the same three checks on ec10c4f
     - function
     - 
     - 
     - 
     - 
     - 
     - 27 of 30 and 17 of 20, the survivors of R2; bench 15 of 15
   * - C8
     - both
     - CI from a clean clone of af9d99f, with only PATH and an empty HOME in the environment
     - CI
     - -38.8
     - -1,311
     - +4.6
     - 0
     - 0
     - passed in 33.9 min beside R3's sign-off; the DEF files of both levels equal R3's
   * - C9
     - both
     - CI from a clean clone of 07b4408 (release 1.1's layout, the read-order rounds), with only PATH and an empty HOME in the environment
     - CI
     - -46.5
     - -202
     - -4.3
     - 0
     - 0
     - passed in 29.5 min; the DEF files of both levels equal R2's
   * - N32
     - part
     - N31's placement, then a whole global route after the repair at global route (scratch, on 00d41b6's partition scripts without the queue gates and scan budgets)
     - sign-off slack, electrical, clocks
     - +29.1
     - 0
     - +12.0
     - 0
     - 0
     - no congestion marker after either route; 63.1% at placement; sign-off setup +31.1, hold +10.1, clocks FAIL on port skew (63.4 ps, queue 3's registers of the data cache, 77 of 1,833 over)
   * - T35
     - top
     - the top flow of e16330e on N32's views (scratch)
     - route
     - -38.8
     - -1,311
     - -1.3
     - 0
     - 0
     - before the ECO: setup -40.3, hold -1.3
   * - E1
     - top
     - rounds of repair on extracted wires, 3 rounds, on the routed top of release 1.1 (T30, rebuilt from e16330e; scratch)
     - ECO
     - -22.4
     - -0.40 ns
     - +2.4
     - 0
     - 0
     - from -46.5, hold from -9.6 (slow) and -4.3 (fast); remaining: scan_out[9], March test compare, the write-combining buffer and core ports
   * - E2
     - top
     - E1 with up to 10 rounds (scratch)
     - ECO
     - -22.4
     - -76
     - +2.5
     - 0
     - 0
     - 6 rounds kept, the 7th changed nothing; remaining: scan_out[9] -22.4, u_bist.mismatch[1] -6.5, core1_if_rsp_data[37] -0.6
   * - E3
     - top
     - the rounds on T35 (scratch)
     - ECO
     - -29.2
     - -1,663
     - +10.5
     - 0
     - 0
     - 3 rounds
   * - E4
     - top
     - E3 with rounds for any gain (scratch)
     - ECO
     - -27.9
     - -1,585
     - +10.5
     - 0
     - 0
     - 5 rounds kept, the 6th undone for too little gain
   * - N33
     - part
     - N32 with the request-queue gates leveled after the tree and the scan ports at 450 ps (00d41b6, b271ce4)
     - sign-off slack, clocks
     - +33.3
     - 0
     - +12.2
     - 0
     - 0
     - queue 3's gate took one buffer; sign-off setup +17.4, hold +10.5, port skew 36.6 ps (clocks PASS)
   * - T36
     - top
     - the top flow of d6d629f on N33's views
     - sign-off slack
     - -22.4
     - -1.01 ns
     - +5.1
     - 0
     - 0
     - before the ECO -52.0 and hold -35.2; sign-off slack check: setup -33.5 on 40 endpoints (-0.23 ns), hold -1.2 on 2 (core3_if_req_addr[8])
   * - T37
     - top
     - T36 with rounds for any gain (scratch)
     - ECO
     - -22.4
     - -0.80 ns
     - +5.1
     - 0
     - 0
     - 4 rounds kept; not kept
   * - C10
     - both
     - CI from a clean clone of fec57db, with only PATH and an empty HOME in the environment
     - CI
     - -22.8
     - -1,040
     - +5.3
     - 0
     - 0
     - passed in 34.3 min beside R4's sign-off; the DEF files of both levels equal R4's, N33's and T36's
   * - R5
     - both
     - release 1.2: make signoff (SIGNOFF_FLAGS=--record) from a clean clone of dcdaed4 with an empty build, then make handoff
     - sign-off
     - -33.5
     - -230
     - -1.2
     - 0
     - 0
     - rebuilt N33 and T36 to the same DEF files as R4, with the same figures; partition SIGNOFF PASS (27 checks); top SIGNOFF OPEN with 28 checks passed and slack alone open; own scripts: scan shift, four-state reset and March test pass and refuse their bad inputs, targets pass (62.6%, SLVT 7.0% and 11.1%), own drop passes (0.411% and 0.271%, 0.693% and 0.710%), flat timing fails (func setup -45.5 on 518, shift setup -26.4 on 2, hold +7.0); make handoff wrote every view and the same-views check passed; 3 h 30 min in all
   * - C11
     - both
     - CI from a clean clone of dcdaed4, with only PATH and an empty HOME in the environment, beside R5
     - CI
     - -22.8
     - -1.04 ns
     - +5.3
     - 0
     - 0
     - passed in 29.8 min; the DEF files of both levels equal R5's
   * - R4T
     - both
     - the refusal runs of the targets script (make signoff-targets-refuses) and of the grid report (make grid-doc-refuses) on a copy of R4's build
     - sign-off scripts
     - 
     - 
     - 
     - 
     - 
     - both refused their bad input: the targets script failed the partition at 61.9% and its grid report with 0 strap groups (targets: FAIL (2)), and the grid report stopped on a VDD feed point moved 2.5 um off its M9 strap
   * - T38
     - top
     - dcdaed4 with the partition views' reset check disabled and the top's share of the reset bound ending at the partition pins at 832 ps (scratch)
     - ECO
     - -57.2
     - -4.14 ns
     - +6.9
     - 0
     - 0
     - the reset nets met their bound, but the timing-driven placement moved the whole top: routed -31.0 ps and -6.46 ns against T36's -22.7 and -0.87, with the March test data to the refill memory (-57.2 ps) and the message receiver's inputs (-41.8 ps) worst after the rounds; not kept
   * - T39
     - top
     - 91a966e with three more stages in the band's alignment chain, 12 in all (scratch)
     - ECO
     - -18.0
     - -0.88 ns
     - +5.3
     - 0
     - 0
     - the core inputs lost their hold buffers at the top and became the worst paths (-18.2 ps, 18 of 31 failing endpoints), the core outputs took more hold buffers (170 to 230 ps) and missed by up to 6.7 ps; the round kept left 3,739 pins at or over a limit, so sign-off's electrical check would not pass; not kept
   * - N34
     - part
     - the partition flow of c5309c1, the RTL after the reset repairs (scratch)
     - sign-off
     - +56.2
     - 0
     - +12.1
     - 0
     - 0
     - sign-off on the same build: 28 checks passed, setup +44.3, hold +8.8; its record check failed, since the figures were not recorded
   * - T40
     - top
     - the top flow of c5309c1 on N34's views (scratch)
     - sign-off slack
     - -45.9
     - -9.73 ns
     - +4.5
     - 0
     - 0
     - before the ECO -86.8 and hold -26.4; worst inside partition 0's store intake (popped to queue_count, 866 um of wire between registers 108 um apart); sign-off slack check: setup -73.3 on 574 endpoints (-10.07 ns), hold -2.8 on 15 (core3_ls_req_addr[23])
   * - R6
     - both
     - release 1.3: make signoff (SIGNOFF_FLAGS=--record) from a clean clone of c714fbd with an empty build, then make handoff
     - sign-off
     - -73.3
     - -10,070
     - -2.8
     - 0
     - 0
     - rebuilt N34 and T40 to the same DEF files; partition SIGNOFF PASS (27 checks; setup +44.3, hold +8.8, port skew 44.3 ps, drop 0.484%, 104.5 mW); top SIGNOFF OPEN with 28 checks passed and slack alone open (setup on 574 endpoints, hold on 15 at FF; drop 1.221%, 465.4 mW, port skew 15.7 ps, DRC on 382 of 1,908 windows); own scripts: scan shift, four-state reset, March test, own drop (0.262% and 0.329%, 0.693% and 0.711%) and grid report pass and refuse their bad inputs, targets fail on the partition's utilization (62.4%, SLVT 7.8% and 13.3% pass), flat timing fails (func setup -74.7 on 1,681, shift setup +43.1, hold -19.5 on bist_fail and bist_done); make handoff wrote every view and the same-views check passed; 2 h 7 min in all
   * - C12
     - both
     - CI from a clean clone of c714fbd, with only PATH and an empty HOME in the environment, beside R6
     - CI
     - -45.9
     - -9.73 ns
     - +4.5
     - 0
     - 0
     - passed in 20.4 min; the DEF files of both levels equal N34's and T40's; mutants 27 of 30 and 17 of 20 at both levels
   * - C13
     - both
     - CI from a clean clone of ed35b50, with only PATH and an empty HOME in the environment
     - CI
     - -45.9
     - -9.73 ns
     - +4.5
     - 0
     - 0
     - passed in 19.5 min; the DEF files of both levels equal R6's
   * - N35
     - part
     - scratch: the RTL of 03ab2ee, the partition 250.992 um wide (width cut 0.94% for utilization)
     - GDS
     - +28.6
     - 0
     - +12.0
     - 0
     - 0
     - utilization 63.1%; became the base of T41 to T43 and T46, and was set aside because the die it gives is 1,049.76 um wide
   * - T41
     - top
     - scratch: 03ab2ee on N35's views, die 1,049.76 x 179.28 um
     - GDS
     - -279.9
     - -10.39 ns
     - +4.1
     - 0
     - 0
     - global route -28.1 (-1.19 ns in all), routed -60.0; the rounds' slew repair strung partition 0's store link, whose drop-point registers stood 575 um from the partition's pins, with buffers until it missed by 279.9 ps; the intake and write request paths are gone from the misses
   * - T42
     - top
     - scratch: T41 with partition 0's store link registers held midway to the east memory
     - GDS
     - -26.7
     - -0.78 ns
     - +4.7
     - 0
     - 0
     - 3,130 pins still at or over a limit after the rounds; the bare grid dropped 1.93% on VSS at the die's south-west corner, over its 1.9%, since 21 bump columns on the narrower die leave the outer ones 24.9 um in
   * - T43
     - top
     - scratch: T42 with 9.65 um ends, die 1,059.264 um
     - global route
     - 
     - 
     - 
     - 2,606
     - 
     - stopped: the north rows over partitions 1 and 2 ended 3 tracks over at global route
   * - N36
     - part
     - scratch: the partition 253.368 x 117.72 um, south row 6.75 um
     - GDS
     - +48.2
     - 0
     - +12.1
     - 0
     - 0
     - utilization 63.3%
   * - T44
     - top
     - scratch: the top on N36, die 1,059.264 x 178.2 um
     - GDS
     - -205.2
     - -7.22 ns
     - +5.1
     - 0
     - 0
     - global route -246.5; refill bus data and a scan output across the band; not kept
   * - N37
     - part
     - scratch: the partition 252.288 um wide
     - GDS
     - +41.7
     - 0
     - +12.1
     - 0
     - 0
     - 
   * - T45
     - top
     - scratch: the top on N37, die 1,054.944 um
     - global route
     - 
     - 
     - 
     - yes
     - 
     - clock tree -511.2 on axi_awready into the AXI master; stopped at global route with congestion
   * - T46
     - top
     - scratch: T42 with 1.5 um M8 straps (bare grid 1.89%)
     - repair after routing (stopped)
     - 
     - 
     - 
     - 0
     - 6,663
     - global route -1,152.3 on one AO32x1 in the refill request select; the wider M8 changed the placement
   * - N38
     - part
     - the RTL of 03ab2ee on the 253.368 x 118.8 um outline of R6
     - GDS
     - +52.2
     - 0
     - +12.1
     - 0
     - 0
     - utilization 62.6% (32,887 cells at synthesis, against 32,768 in R6); the partition of release 1.4
   * - T47
     - top
     - scratch: 03ab2ee on N38's views, R6's die, with partition 0's store link region
     - repair after routing (stopped)
     - -175.7
     - -4.77 ns
     - +5.5
     - 0
     - 0
     - global route -195.9 on the March test compare (expected to mismatch) and the refill request select
   * - T48
     - top
     - 71f536f and the region of 7c311ee on N38's views
     - GDS
     - +0.4
     - 0
     - +5.0
     - 0
     - 0
     - global route -78.7 (-0.42 ns in all), routed -3.6; 1,195 pins at or over a limit after the rounds; the bare grid drops 1.86% and 1.76%, as in R6; the top of release 1.4
   * - FLR
     - both
     - the flat timing script of 3a33c93 on R6's netlists, parasitics and effective constraints, in the working build
     - own script
     - -74.7
     - -10.28 ns
     - -13.4
     - 
     - 
     - functional setup on 607 endpoints (1,681 with the old reference), hold at FF on core inputs into the partitions' store queues in place of -19.5 on bist_fail and bist_done; the refusal run with 100 ps more hold uncertainty failed at -110.8
   * - IR3
     - top
     - scratch: the bare grid of T42's floorplan with the outer bumps within 20 um of every edge (22 columns)
     - bare grid
     - 
     - 
     - 
     - 
     - 
     - VDD 2.61% and VSS 1.81%, worse than the 1.73% and 1.93% of 21 columns, since the outer pads then feed few straps inside the die; not kept. With 1.5 um M8 straps and 21 columns: 1.72% and 1.89%, taken into T46
   * - T49
     - top
     - scratch: T46 (N35, 1.5 um M8) with the March test compare of 71f536f, beside T48
     - global route
     - 
     - 
     - 
     - 1,050
     - 
     - clock tree -589.5 on the refill channel state into check_line; global routing ended with congestion; the narrower partition was then set aside
   * - S10P
     - part
     - the partition sign-off of N38 in the working build
     - sign-off
     - +20.6
     - 0
     - +10.1
     - 0
     - 0
     - 28 checks passed; the record check failed, since the figures were not recorded
   * - S10
     - top
     - sign-off --only slack, electrical and clocks on T48 in the working build, with the pending rows of 7c311ee
     - sign-off slack
     - -7.8
     - -88
     - +5.6
     - 0
     - 0
     - setup misses on 26 endpoints (25 core inputs, axi_arready), no hold miss, one slew pin at 353.7 ps against 320 ps, clocks pass; its slack check failed on the stale hold row, which was dropped and the slew pin listed (d4ecebd); a first start of R7 from 7c311ee was stopped in its partition sign-off for this
   * - R7
     - both
     - release 1.4: make signoff (SIGNOFF_FLAGS=--record) from a clean clone of d4ecebd with an empty build, then make handoff
     - sign-off
     - -7.8
     - -88
     - +5.6
     - 0
     - 0
     - rebuilt N38 and T48 to the same DEF files; partition SIGNOFF PASS (27 checks; setup +20.6, hold +10.1, port skew 29.2 ps, drop 0.484%, 104.3 mW, utilization 62.6%); top SIGNOFF OPEN with 27 checks passed, slack and electrical open (setup on 26 endpoints, one slew pin at 353.7 ps; hold met, drop 1.219%, 464.3 mW, port skew 17.0 ps, DRC on 382 of 1,908 windows, mutants 27 of 30 and 17 of 20); own scripts: scan shift, four-state reset, March test (2,566 and 2,568 cycles), targets (62.6%, SLVT 8.7% and 12.2%), grid report and own drop (0.294% and 0.300%, 0.746% and 0.846%) pass and refuse their bad inputs; flat timing fails (setup -125.9 on the reset into partition 3, 7 endpoints; hold -0.2 on 2) and refuses its bad input; make handoff wrote every view and the same-views check passed; 2 h 21 min in all
   * - C14
     - both
     - CI from a clean clone of d4ecebd, with only PATH and an empty HOME in the environment, beside R7
     - CI
     - +0.4
     - 0
     - +5.0
     - 0
     - 0
     - passed in 26.7 min; the DEF files of both levels equal N38's and T48's; mutants 27 of 30 and 17 of 20 at both levels
   * - C15
     - both
     - CI from a clean clone of 3d4e538, with only PATH and an empty HOME in the environment
     - CI
     - +0.4
     - 0
     - +5.0
     - 0
     - 0
     - passed in 24.1 min; the DEF files of both levels equal R7's
   * - R4
     - both
     - make signoff (SIGNOFF_FLAGS=--record) from a clean clone of fec57db with an empty build
     - sign-off
     - -33.5
     - -230
     - -1.2
     - 0
     - 0
     - rebuilt N33 and T36 to the same DEF files; partition SIGNOFF PASS (27 checks; setup +17.4, hold +10.5, port skew 36.6 ps, drop 0.484%, 104.4 mW, utilization 62.6%, mutants 27 of 30 and 17 of 20); top slack open (setup on 40 endpoints, hold on 2 at FF), top SIGNOFF OPEN with 28 checks passed and slack alone open (DRC on 382 of 1,908 windows, drop 1.220%, 464.6 mW, port skew 15.5 ps, mutants 26 of 30 and 17 of 20); the top's run of the command took 136 min, and the run was stopped in the own scripts' flat timing, which R4S ran in full on a copy of its build
   * - R4S
     - both
     - the project's own sign-off scripts (make signoff-scripts) on a copy of R4's build, with R4's sign-off netlists, parasitics and power
     - sign-off scripts
     - -45.5
     - -5,616
     - +7.0
     - 
     - 
     - flat timing, functional mode: setup -45.5 on 518 endpoints, worst inside a partition; shift mode: -26.4 on 2 (rst_core_n into reset synchronizers); hold +7.0 in both; scan shift, four-state reset, March test (with its stuck-bit refusals), targets (utilization 62.6%, SLVT 7.0% and 11.1%), grid report pass, and the own drop run passes in the partition (0.411% and 0.271%) and at the top (0.693% and 0.710%)

``signoff.csv`` is written by the sign-off command's ``--record`` option, not by hand. It holds the figures of both levels from the release run R7.

Records:

.. list-table::
   :header-rows: 1

   * - record
     - decided
   * - ``first_synthesis.rst``
     - cell counts and the ways setting
   * - ``ir_bare_grid.rst``
     - the top's M7 to M9 straps and the bump feed model
   * - ``top_band_congestion.rst``
     - the top's 60 um band
   * - ``partition_route.rst``
     - the partition's outline for 63% after routing
   * - ``top_west_buffer_cut.rst``
     - the top's 66 um band, open strip and clock layers
   * - ``bench_first_runs.rst``
     - the store credits, the fetch-miss store rule and the miss hold on later writes
   * - ``signoff_l1c_part.rst``
     - the partition's first whole sign-off run and what it left open
   * - ``top_partition_clock_alignment.rst``
     - the top's tree left as balanced by the builder; the core-port misses and their cause
   * - ``signoff_l1c_top.rst``
     - the top's first whole sign-off run and what it left open
   * - ``bench_mutants.rst``
     - the bench's own key set per run, the invalidate before a first seed, a lost device store on every core and more victim-age patterns; the mutants figures of both levels
   * - ``partition_closure.rst``
     - the partition's scan-enable and SRAM clock buffering, the repair after routing, the tag straps, and its second whole sign-off
   * - ``bist.rst``
     - the March test on both final netlists and its refusal of a stuck bit
   * - ``top_rtl_channel_addr.rst``
     - the refill channel addresses numbered from 0, for the top's rtl check
   * - ``top_ir_grid.rst``
     - the cause of the top's drop in S3, the top's M7 to M9 straps over the partitions, the bump counts and the own drop run
   * - ``ir_peak_power.rst``
     - the drop maps, worst nodes, paths and bump currents of both levels at sign-off's and the specification's power (IRP, IR2, D1)
   * - ``partition_outline.rst``
     - the partition's 253.4 x 118.8 um outline at 63%, its 450 ps core-port budget and the request-queue gates
   * - ``top_outline_clock.rst``
     - the 6:1 die, the memories at the band's ends, the top's clock distribution and the band placement
   * - ``signoff_6to1.rst``
     - the sign-off runs S4, S4P, S4D and S5 on the 6:1 outline, and what they left open
   * - ``signoff_closure.rst``
     - the partition's port skew, hold pads, port buffers and tag memory cuts, the top's March test select, test-enable slew and port buffers, the core-input hold that stays open, every partition port buffered, the request-queue gates leveled and the top's rounds of repair on extracted wires
   * - ``reset_repairs.rst``
     - the crossing FIFOs' reset order, invalidates across a fabric reset, ready at reset entry and the line-register bound, with the bench before and after and the layouts N34 and T40
   * - ``store_streams_relayout.rst``
     - the free-register rule for one-line store streams, the RTL changes that shortened the top's worst paths, the outlines tried for the partition's utilization, flat timing's port reference, and release run R7
