====
Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5%
derates, with ideal clocks up to r08 and propagated clocks from r09 on; hold from r10
on is at FF. The SRAM macros have a
typical view only, so every slack here is an estimate. Overflow is the global-route
overflow at placement. Area is standard-cell area, taps included.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 17aa26d
     - lane / denoiser / chest
     - synthesis
     - +87.0 / +71.2 / +226.6
     - 0
     - +3.8 / +4.8 / +4.8
     - \-
     - \-
     - 4,871 / 4,347 / \-
     - r01_synthesis.rst
   * - r02
     - working tree before d5dd1c0
     - lane
     - global placement
     - -405.6
     - -53,281
     - +18.1
     - several
     - \-
     - 5,281
     - r02_first_placement.rst
   * - r02
     - working tree before d5dd1c0
     - denoiser
     - global placement
     - -755.0
     - -189,066
     - +23.7
     - \-
     - \-
     - 4,733
     - r02_first_placement.rst
   * - r03
     - 2920b3d
     - chest (bench)
     - RTL simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r03_settings_overlap.rst
   * - r04
     - 1a0cde3
     - lane
     - global placement
     - -10.2
     - -88.8
     - +18.6
     - 0
     - \-
     - 5,331
     - r04_placement_repair.rst
   * - r04
     - 1a0cde3
     - denoiser
     - global placement
     - -6.0
     - -22.1
     - +23.7
     - 0
     - \-
     - 4,735
     - r04_placement_repair.rst
   * - r05
     - 67d4fea
     - denoiser
     - global placement
     - -2.0
     - -2.0
     - +16.7
     - 0
     - \-
     - 4,693
     - r05_denoiser_threshold.rst
   * - r06
     - eaa1752
     - lane
     - global placement
     - +4.9
     - 0
     - \-
     - 0
     - \-
     - \-
     - r06_lane_retiming.rst
   * - r07
     - 6a7221e
     - chest
     - placement of the top's own logic
     - +5.9
     - 0
     - -557.8 (ideal clocks)
     - 0
     - \-
     - 1,366
     - r07_top_floorplan.rst
   * - r08
     - 96b4e72
     - lane (make ci, clean checkout)
     - global placement
     - +23.7
     - 0
     - +18.2
     - 0
     - \-
     - 5,919
     - r06_lane_retiming.rst
   * - r09
     - 5ab7f43
     - lane / denoiser
     - clock tree with repair
     - -0.0 / +0.1
     - 0 / 0
     - +11.3 / +7.4
     - 0 / 12 (placement)
     - \-
     - 6,170 / 4,953 (placement)
     - r09_scan_and_clock_tree.rst
   * - r10
     - 7524f1b
     - lane
     - routed, GDS, full ``signoff``
     - -6.5 (SS)
     - -13.5
     - -3.5 (FF)
     - 0
     - 0 router, 0 deck
     - 6,683
     - r10_first_routed_lane.rst
   * - r11
     - c55edc7, 049f7b4
     - lane / denoiser
     - lane routed, GDS, full ``signoff``; denoiser global route
     - -301.3 (SS) / +14.4 (global route)
     - -12,377 / 0
     - -66.0 (FF) / +11.2
     - 0 / 0
     - 0 router, LVS pass / \-
     - 6,200 / 4,980 (placement)
     - r11_pins_bands_repair.rst
   * - r12
     - c206758
     - lane / denoiser
     - routed, GDS, full ``signoff`` on both
     - +4.6 / +19.8 (SS)
     - 0 / 0
     - -60.8 / +1.3 (FF)
     - 0 / 0
     - 1 / 6 router, DRC and LVS pass
     - 6,720 / 5,138 (``signoff``)
     - r12_partition_trees.rst
   * - r13
     - 909842e
     - lane / denoiser / chest
     - denoiser closure, GDS, full ``signoff``; lane closure stopped (DRT-1231); chest global route, detailed route stopped
     - lane +6.7 (routed) / +26.9 / -113.1 (global route)
     - 0 / 0 / -4,962
     - lane -44.5 (routed) / +8.9 (FF) / -93.4 (global route)
     - 0 / 0 / 0
     - \- / 6 router, DRC and LVS pass / \-
     - \- / 5,140 (``signoff``) / \-
     - r13_closure_and_top.rst
   * - r14
     - f193d7b, 806a5b6
     - lane / denoiser / chest
     - closure with full reroute, GDS, full ``signoff`` on all three (denoiser from its own folder)
     - +0.1 / +19.2 / -44.6 (SS)
     - 0 / 0 / -772.9
     - +9.3 / +4.9 / -57.5 (FF)
     - 0 / 0 / 0
     - 0 / 0 / 0 router, DRC and LVS pass
     - 6,712 / \- / \-
     - r14_closure_reroute.rst
   * - r15
     - 32c4f58 to 7429665
     - lane / denoiser / chest
     - lane and denoiser routed, closed, full ``signoff``; chest trial on early views to detailed route, chest global route on the r15 views
     - +4.7 / +18.8 / -96.3 (global route)
     - 0 / 0 / -1,570.7
     - -0.5 / +7.6 / -121.1 (FF; chest at global route)
     - 0 / 0 / 0
     - lane 12 shorts at the east edge; denoiser router, DRC and LVS pass
     - 6,568 / 5,138 / \-
     - r15_strip_at_six.rst
   * - r15b
     - 54499bc
     - denoiser
     - closure again with slew and load margins, full ``signoff`` (OPEN, 27 passed)
     - +23.2
     - 0
     - +6.3 (FF)
     - 0
     - router, DRC and LVS pass
     - 5,140
     - r15_strip_at_six.rst
   * - r16
     - a768a67 to c4639de
     - lane / denoiser / chest
     - lane from floorplan, denoiser from closure, incremental closure and two-round ECO, full ``signoff`` (lane FAIL on clocks, denoiser PASS); chest routed and closed, no ECO or ``signoff``
     - +7.6 / +23.3 / -257.3 (chest after closure)
     - 0 / 0 / -82,110.7
     - +3.6 / +4.8 / -194.4 (FF)
     - 0 / 0 / 0
     - lane and denoiser router, DRC and LVS pass
     - 6,625 / 5,140 / \-
     - r16_incremental_closure.rst
   * - r17
     - 6964fae to 295d461
     - lane / denoiser / chest (trial)
     - lane and denoiser from closure, full ``signoff`` (both PASS); chest trials from the r16 placement to the ECO stage, not a record
     - +5.0 / +23.3 / +22.8 (chest trial after closure)
     - 0 / 0 / 0
     - +3.4 / +5.0 / -47.2 (FF)
     - 0 / 0 / 0
     - lane and denoiser router, DRC and LVS pass
     - 6,632 / 5,139 / \-
     - r17_port_register_groups.rst
   * - r18
     - 9e75ff7 to 7e4a9d7
     - chest
     - top from placement to GDS at 12 threads, full ``signoff`` (FAIL on rtl and record; open slack, clocks, electrical)
     - -65.6 (chest)
     - -3,031
     - +3.6 (FF)
     - 0
     - top router, DRC and LVS pass
     - 2,382 (top's own cells)
     - r18_top_record_build.rst
   * - r19
     - 8bdfb68 to cfd9b08
     - chest (lane, denoiser, lane_rounding and lane_flag signed off)
     - top from floorplan to GDS at 8 threads, third ECO round by hand after ODB-0359, full ``signoff`` (OPEN on rtl, slack, clocks, electrical); partitions and the rounded lane signed off again on r17 databases (PASS); flag ECO routed and signed off (PASS)
     - -68.3 (chest)
     - -2,716
     - -20.3 (FF)
     - 0
     - top router, DRC and LVS pass; flag ECO 0
     - 2,059 (top's own cells)
     - r19_top_fixes_on_the_old_tree.rst
   * - r20
     - 6ca6f6b to c525b74
     - chest (lane and denoiser ECO stages run again, identical databases)
     - top with the rebuilt register tree, from synthesis to GDS at 4 threads, full ``signoff`` (slack, clocks and electrical pass); tops with the rounded and the flagged lane assembled
     - +10.9 (chest)
     - 0
     - +6.4 (FF)
     - 0
     - top router, DRC and LVS pass
     - 1,927 (top's own cells)
     - r20_top_register_tree.rst
   * - r21
     - 2ad3e34, c18be09
     - chest (partitions' views, and every level and revision signed off again)
     - trials of the views without the driving cell and of the top's ``scan_en`` bound and pin, to global route at 4 threads; top rebuilt at 8 threads to GDS with a new fix stage, full ``signoff`` (only ``rtl`` open), flat timing met; lane, denoiser and both revisions ``SIGNOFF PASS`` from 244740c
     - +4.1 (chest)
     - 0
     - +3.0 (FF)
     - 0
     - top router, DRC and LVS pass
     - 1,806 (top's own cells)
     - r21_views_and_scan_enable.rst
   * - r22
     - 7c2d993, 5f9d89f
     - lane (rebuilt from repeatable synthesis)
     - clean clone to views at 6 threads; ``signoff`` with the release bars fails on slack, clocks (port skew at TT) and record; a trial ECO clock split (ce3c558) reverted
     - -5.2 (``signoff``), +3.9 (own)
     - -11.1 (``signoff``)
     - +1.4 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 6,816
     - r22_reproducible_build.rst
   * - r22
     - 7c2d993, 5f9d89f
     - denoiser (rebuilt, outer strips closed)
     - first build -155.4 ps after its closure with the strips open; trial and rebuild at 6 threads with the strips closed, to views
     - +16.8 (routed, own)
     - 0
     - +7.3 (routed)
     - 0
     - \-
     - \-
     - r22_reproducible_build.rst
   * - r22
     - b291c9a
     - lane (rebuilt from its closure)
     - parasitics read before the constraints, tap counting its wire; ``signoff`` with the release bars passes (29) after a ``--record`` run
     - +1.4 (``signoff``)
     - 0
     - +3.1 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 6,834
     - r22_reproducible_build.rst
   * - r22
     - b291c9a
     - denoiser (closure, ECO and views again)
     - same final database as the first rebuild; ``signoff`` with the release bars passes (29)
     - +16.7 (``signoff``)
     - 0
     - +8.1 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 5,235
     - r22_reproducible_build.rst
   * - r22
     - cd8af78
     - lane_rounding (ECO rebuilt on the r22 lane)
     - rounding ECO with hold buffers from ``zr`` and a generated [frozen] list, at 3 threads; ``signoff`` record run passes (29), then with the release bars (30)
     - +1.4 (``signoff``)
     - 0
     - +2.8 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 6,860
     - r22_reproducible_build.rst
   * - r22
     - 37d0fd8
     - lane_flag (ECO on the rebuilt rounded lane)
     - flag ECO at 2 threads, correction rebuilt from the CORDIC flops; ``signoff`` record run fails on slack, clocks, equiv, rtl and gatesim (polarity of the sign fixed in 87a6641, not built)
     - -13.8 (``signoff``)
     - -102.4
     - +2.9 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 6,895
     - r22_reproducible_build.rst
   * - r22
     - 870c7fd, 6911693
     - chest (rebuilt from its closure)
     - new nets estimated from placement in the closure, ECO and fix stages, at 8 threads; ``signoff`` record run ``SIGNOFF OPEN`` on ``rtl`` alone (28 passed), release run fails on it alone (29 passed); flat timing met
     - +5.5 (``signoff``)
     - 0
     - +5.2 (FF)
     - 0
     - ``signoff`` drc, routing and LVS pass
     - 1,907 (top's own cells)
     - r22_reproducible_build.rst
   * - r23
     - 2798bfd
     - denoiser (mended RTL)
     - clean clone to views at 6 threads; ``signoff`` record run ``SIGNOFF PASS`` (28 passed), then with the release bars (29 passed)
     - +14.2 (``signoff``)
     - 0
     - +6.2 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 5,184
     - r23_mended_rtl.rst
   * - r23
     - 2798bfd, b0b33fd
     - lane (mended RTL)
     - clean clone to views at 6 threads; two ECO rounds left -0.2 ps of setup and -1.1 ps of hold, so the lane takes the top's fix stage (adbd520, b0b33fd); ``signoff`` record run ``SIGNOFF PASS`` (28 passed), then with the release bars (29 passed)
     - +7.0 (``signoff``)
     - 0
     - +3.0 (FF)
     - 0
     - ``signoff`` drc and routing pass (3 router violations after the detailed route, 0 after the closure)
     - 6,778
     - r23_mended_rtl.rst
   * - r23
     - 2798bfd, b2775e2
     - lane_rounding (ECO on the r23 lane)
     - rounding ECO at 3 threads, 211 of 250 cells; frozen list written again (574e8b5); ``signoff`` record run ``SIGNOFF PASS`` (29 passed), then with the release bars (30 passed); routed utilization 46.63%, over the 46.5% allowed
     - +6.7 (``signoff``)
     - 0
     - +2.6 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 6,802
     - r23_mended_rtl.rst
   * - r23
     - 2798bfd, 5678079
     - lane_flag (ECO on the r23 rounded lane)
     - flag ECO at 4 threads with base nets held in its repair (b2775e2, fe83c5d), 272 nets routed, then five SLVT swaps on the routed change (ce18ae4, 5678079), 183 of 250 cells; ``signoff`` record run ``SIGNOFF PASS`` (29 passed), then with the release bars (30 passed); routed utilization 46.8%, over the 46.5% allowed
     - +5.0 (``signoff``)
     - 0
     - +3.0 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 6,824
     - r23_mended_rtl.rst
   * - r23
     - 2798bfd, 5678079
     - chest (mended RTL)
     - clean clone to views at 8 threads (closure, three ECO rounds, fix stage); ``signoff`` record run ``SIGNOFF FAIL`` on goals alone (die area 137,200.9 um2, at most 137,000), 28 passed, ``rtl`` among them; flat timing met in both modes
     - +3.0 (``signoff``)
     - 0
     - +7.1 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 1,909
     - r23_mended_rtl.rst
   * - r23
     - 2798bfd, 5678079
     - chest_rounding, chest_flag (copies of the r23 top with the revised lanes)
     - 0 of 100 cells each; ``signoff`` record runs ``SIGNOFF FAIL``: the rounded top on goals alone (29 passed, ``rtl`` and ``levels`` among them), the flagged top on goals and levels in its first run (``levels`` read the flagged lane's report folder while that lane's release run had emptied it) and on goals alone in its second (29 passed)
     - +3.0 (``signoff``)
     - 0
     - +7.1 (FF)
     - 0
     - ``signoff`` drc and routing pass
     - 1,909
     - r23_mended_rtl.rst
   * - r24
     - 387d17e, 7ccbaef, d167b24
     - chest (two rows of die margin on the long edges, 905.796 x 150.390 um) and the tops of both revisions
     - clean clone at 12 threads; first trial stopped at the closure (scan enable to lane 0 -74.6 ps routed on M2/M3), second stopped in its ECO stage (RSZ-0074), third with a scan enable spine to the partitions through three ECO rounds, the fix stage and threshold-voltage swaps to GDS; ``signoff`` release runs of the three tops
     - -53.8 routed, -9.3 after the fix stage, +2.9 signed off
     - -342.8 routed, 0 signed off
     - +3.6 signed off (FF)
     - 0
     - 0 router violations in every route; ``signoff`` drc and routing pass
     - \-
     - r24_top_outline.rst
