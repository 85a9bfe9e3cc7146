Runs
====

Each run that decided something has a record beside this table. Figures are
at the slow corner for setup and at both corners for hold, in ps. Figures
before the clock tree use ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - WNS
     - TNS
     - hold (slow / fast)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R1
     - d536cc2
     - 10, 12, 14
     - synthesis
     - -54.5, -21.5, -79.0
     - 
     - 
     - 
     - 
     - 5,194, 6,034, 6,944
     - r01_lane_counts
   * - R2
     - before e66325d
     - 12
     - placement
     - +49.2
     - 0
     - +15.8 / +2.7
     - 3 edges (estimate)
     - not run
     - 
     - r02_place_lanes12
   * - R3
     - 16b75fe
     - 14
     - GDS; sign-off timing, layout, logic and decks
     - +85.8
     - 0
     - +24.0 / +8.5
     - 2 edges after repair, 0 router violations
     - 188 (M6.W.2)
     - 8,411
     - r03_route_lanes14
   * - R4
     - 92a0f13
     - 14
     - whole sign-off, SIGNOFF PASS
     - +81.7
     - 0
     - +21.2 / +8.1
     - 0 router violations
     - 0
     - 8,431
     - r04_signoff_pass
   * - R5
     - 4a8bc95
     - 14
     - whole sign-off, SIGNOFF PASS; DRC on three more draws
     - +90.5
     - 0
     - +19.7 / +6.5
     - 0 router violations
     - 0
     - 8,367
     - r05_drc_windows
   * - R6
     - cba12ec, trial
     - 14
     - timing and layout sign-off groups
     - +79.7
     - 0
     - +6.9 at FF (sign-off)
     - 0 router violations
     - not run
     - 8,227
     - r06_scan_order
   * - R7
     - 292b31a
     - 14
     - GDS; sign-off timing and clock groups
     - +91.0
     - 0
     - +28.1 / +6.6 (sign-off)
     - 0 router violations
     - not run
     - 
     - r07_clock_tree
   * - R8
     - 45b39a1
     - 14
     - GDS; sign-off IR, DRC (three draws), timing and clock groups
     - +92.2
     - 0
     - +7.7 at FF (sign-off)
     - 0 router violations
     - 0
     - 
     - r08_power_grid
   * - R9
     - 3323afd
     - 14
     - GDS; sign-off timing, layout, logic and deck groups
     - +79.7
     - 0
     - +17.7 / +6.4 (sign-off)
     - 0 router violations
     - 0
     - 8,424
     - r09_spare_cells
   * - R10
     - 583ccdc
     - 14
     - whole sign-off from a clean clone, SIGNOFF PASS; further DRC draws
     - +65.1
     - 0
     - +18.0 / +5.8
     - 0 router violations
     - 0
     - 8,247
     - r10_signoff
   * - R11
     - 21413eb (release 1.0)
     - 14
     - release run from a clean clone, SIGNOFF PASS with the release bars
     - +65.1
     - 0
     - +18.0 / +5.8
     - 0 router violations
     - 0
     - 8,247
     - r11_release
   * - R12
     - 3a90ed7
     - 14
     - metal-only change of release 1.1 on the layout of R10, whole sign-off
       of its configuration, SIGNOFF PASS; 70 nets routed again, no cell added
       or moved
     - +65.1
     - 0
     - +17.9 / +5.7
     - 0 router violations
     - 0
     - 8,247
     - r12_metal_eco
   * - R13
     - 8d80308 (release 1.1)
     - 14
     - release run of both releases from a clean clone, SIGNOFF PASS for each
       with the release bars
     - +65.1
     - 0
     - +17.9 / +5.7
     - 0 router violations
     - 0
     - 8,247
     - r13_release
   * - R14
     - cf71ef2
     - 12
     - synthesis and outline of the derivative
     - -21.5
     - 
     - 
     - 
     - 
     - 6,033.6
     - r14_derivative_outline
   * - R15
     - 6f982ce
     - 12
     - placement of the derivative
     - +66.9
     - 0
     - +13.5 / +1.9
     - none outside the macros (estimate)
     - not run
     - 7,021.1
     - r15_derivative_placement
   * - R16
     - 503aa07 (layout of 6f982ce)
     - 12
     - whole sign-off of the derivative, SIGNOFF PASS
     - +58.2
     - 0
     - +22.5 / +5.1
     - 0 router violations
     - 0
     - 7,272.6
     - r16_derivative_signoff
   * - R17
     - b438af2 (release 1.2)
     - 14, 12
     - release run of all three releases from a clean clone, SIGNOFF PASS for
       each with the release bars
     - +65.1, +58.2
     - 0
     - +18.0 / +5.8, +22.5 / +5.1
     - 0 router violations
     - 0
     - 8,247, 7,272.6
     - r17_release
   * - R18
     - cf71ef2 and the layouts of R13 and R16
     - 14, 12
     - further DRC draws on the layouts of 1.1 and 1.2
     - 
     - 
     - 
     - 
     - 0
     - 
     - r18_drc_draws
   * - R19
     - edd74c5 (layout of 21413eb)
     - 14
     - power check alone on release 1.0, broken down by group, unit and memory
     - 
     - 
     - 
     - 
     - 
     - 8,247
     - r19_power_breakdown
   * - R20
     - a0bd433 to eec3018, with parts of the release 1.3 patch
     - 14
     - routed layouts of each power measure, power and timing groups
     - +27.0 to +123.7
     - 0
     - +5.4 to +8.9 (fast)
     - 0 router violations
     - not run
     - 7,919.7 to 8,321.6
     - r20_power_measures
   * - R21
     - a4d047c
     - 14
     - whole sign-off of the low-power layout, SIGNOFF PASS; own checks
       ``drop-in`` and ``scan-ends`` failed
     - +123.7
     - 0
     - +29.9 / +8.2
     - 0 router violations
     - 0
     - 7,919.7
     - r21_lowpower_first_signoff
   * - R22
     - d4aba0d
     - 14
     - whole sign-off of the low-power layout, SIGNOFF FAIL on the logic power
       goal (24.33 mW); own checks passed
     - +40.6
     - 0
     - +25.9 / +6.6
     - 0 router violations
     - 0
     - 8,126.0
     - r21_lowpower_first_signoff
   * - R23
     - eec3018, recorded at ca9dc92
     - 14
     - whole sign-off of the low-power layout, SIGNOFF PASS; every own check
       passed
     - +70.1
     - 0
     - +26.0 / +7.9
     - 0 router violations
     - 0
     - 7,980.5
     - r23_lowpower_signoff
   * - R24
     - ca9dc92 (release 1.3)
     - 14, 14, 12, 14
     - release run of all four releases from a clean clone, SIGNOFF PASS for
       each with the release bars
     - +65.1, +65.1, +58.2, +70.1
     - 0
     - +18.0 / +5.8, +17.9 / +5.7, +22.5 / +5.1, +26.0 / +7.9
     - 0 router violations
     - 0
     - 8,247, 8,247, 7,272.6, 7,980.5
     - r24_release
   * - R25
     - cf4f4a1, with the survey scripts uncommitted; the layout of ca9dc92
     - 14
     - release 1.3's routed layout and a fresh placement of its netlist, timed
       at 833 ps
     - -96.9 (routed), +16.6 (placed)
     - -5,442.6, 0
     - +26.0 / not timed (routed), +17.2 / not timed (placed)
     -
     -
     - 7,980.5 (routed)
     - r25_timing_survey
   * - R26
     - cf4f4a1 (C), cbd97cb (D)
     - 14
     - the speed grade's changes at placement and to GDS; C's whole sign-off
       failed on the spare cells and the missing record
     - +16.6, +16.0, +33.4 placed (A, B, D); +18.5, +20.9, +35.0 routed (B, C,
       D); +24.8 at C's sign-off
     - 0
     - +17.2 / +1.7, +17.1 / +2.5, +13.5 / +1.9 placed; +25.2 / +8.8, +24.6 /
       +8.2, +20.0 / +7.2 routed
     - 0 router violations
     - 0 (C)
     - 7,664.1, 7,901.3, 8,086.3 placed; 8,140.2, 8,196.6, 8,318.9 routed
     - r26_fast_changes
   * - R27
     - cbd97cb, recorded at aabd2af
     - 14
     - whole sign-off of the speed grade at 833 ps, SIGNOFF PASS; every own
       check passed
     - +40.4
     - 0
     - +19.6 / +7.3
     - 0 router violations
     - 0
     - 8,318.9
     - r27_fast_signoff
   * - R28
     - aabd2af (release 1.4)
     - 14, 14, 12, 14, 14
     - release run of all five releases from a clean clone, SIGNOFF PASS for
       each with the release bars
     - +65.1, +65.1, +58.2, +70.1, +40.4 (at 833 ps)
     - 0
     - +18.0 / +5.8, +17.9 / +5.7, +22.5 / +5.1, +26.0 / +7.9, +19.6 / +7.3
     - 0 router violations
     - 0
     - 8,246.8, 8,246.8, 7,272.6, 7,980.5, 8,318.9
     - r28_release
   * - R29
     - aabd2af (release 1.4)
     - 14
     - DRC draws on the speed grade's layout, seeds 2 to 6, each passed
     -
     -
     -
     -
     - 0 in judged rules; 159 of 247 windows reached
     -
     - r29_fast_drc_draws
   * - R30
     - 2a8acf4
     - 14
     - release 1.3's design at 70% starting utilization with release 1.3's
       flow settings, to global route
     - +23.8 placed, +19.7 at global route
     - 0
     - +27.7 / +10.1 at global route
     - 13 edges on M6, each with free tracks
     -
     - 8,036.0 at global route
     - r30_compact_measure
   * - R31
     - b30f1f8 (B and D); C from an uncommitted copy of the patch
     - 14
     - the outline's changes at global route and to GDS: B banks level with
       the first column, C without power trades, D slew repaired on the routed
       layout; B and C through slack, electrical, power, IR and clocks, both
       failing electrical
     - +28.8, +68.8 at global route (B, C); +38.1, +72.1 routed (B, C); +41.4,
       +77.8 at sign-off (B, C)
     - 0
     - +25.0 / +10.2, +28.0 / +10.1 at global route; +9.8, +7.4 at FF at
       sign-off (B, C)
     - 1 edge on M6 (B, C), with free tracks; 0 router violations
     -
     - 7,922.8, 8,043.7 routed (B, C)
     - r31_compact_changes
   * - R32
     - b30f1f8, recorded at a8a2b6c
     - 14
     - whole sign-off of the cost-reduced outline, SIGNOFF PASS; every own
       check passed
     - +41.4
     - 0
     - +25.3 / +9.8
     - 0 router violations
     - 0
     - 7,922.8
     - r32_compact_signoff
   * - R33
     - a8a2b6c (release 1.5)
     - 14, 14, 12, 14, 14, 14
     - release run of all six releases from a clean clone, SIGNOFF PASS for
       each with the release bars
     - +65.1, +65.1, +58.2, +70.1, +40.4 (at 833 ps), +41.4
     - 0
     - +18.0 / +5.8, +17.9 / +5.7, +22.5 / +5.1, +26.0 / +7.9, +19.6 / +7.3,
       +25.3 / +9.8
     - 0 router violations
     - 0
     - 8,246.8, 8,246.8, 7,272.6, 7,980.5, 8,318.9, 7,922.8
     - r33_release
   * - R34
     - b30f1f8 (the layout of R32)
     - 14
     - DRC draws on the cost-reduced outline's layout, seeds 2 to 4, each
       passed
     -
     -
     -
     -
     - 0 in judged rules; 107 of 204 windows reached
     -
     - r34_compact_drc_draws
   * - R35
     - 239872a
     - 14
     - synthesis of release 1.6 and its cones on release 1.5's routed
       netlist, before the layout is changed
     - -154.3 (synthesis estimate)
     -
     -
     -
     -
     -
     - r35_saturation_cones
   * - R36
     - d2cdbe1
     - 14
     - release 1.6 to GDS from release 1.5's routed database, whole sign-off:
       FAIL, slew 0.3 ps over at a scan enable pin of release 1.5
     - +41.5
     - 0
     - +25.3 / +9.8
     - 5 edges in the last incremental route, 0 after detailed routing
     - 0 in judged rules
     - 7,932.6
     - r36_saturation_first_signoff
   * - R37
     - da502fd
     - 14
     - release 1.6 to GDS with the slew step, whole sign-off: SIGNOFF PASS
     - +41.5
     - 0
     - +25.3 / +9.8
     - 3 edges in a whole global route of the final placement (1.5: 1), 0
       after detailed routing
     - 0 in judged rules
     - 7,932.6
     - r37_saturation_signoff
   * - R38
     - c005938
     - 14
     - release 1.6 rebuilt from a fresh tree, whole sign-off: SIGNOFF PASS,
       the routed DEF of R37; six more DRC draws on it, each passed
     - +41.5
     - 0
     - +25.3 / +9.8
     - as R37
     - 0 in judged rules; 148 of 204 windows reached
     - 7,932.6
     - r38_saturation_rebuild
   * - R39
     - 4f8896e (release 1.6)
     - 14, 14, 12, 14, 14, 14, 14
     - release run of all seven releases from a clean clone, SIGNOFF PASS for
       each with the release bars; every routed DEF as before
     - +65.1, +65.1, +58.2, +70.1, +40.4 (at 833 ps), +41.4, +41.5
     - 0
     - +18.0 / +5.8, +17.9 / +5.7, +22.5 / +5.1, +26.0 / +7.9, +19.6 / +7.3,
       +25.3 / +9.8, +25.3 / +9.8
     - 0 router violations
     - 0 in judged rules
     - 8,246.8, 8,246.8, 7,272.6, 7,980.5, 8,318.9, 7,922.8, 7,932.6
     - r39_release
   * - R40
     - da502fd (the layout of R37)
     - 14
     - DRC draws on release 1.6's new cells, seeds 8, 9 and 14, each passed
     -
     -
     -
     -
     - 0 in judged rules; 163 of 204 windows reached, 33 of the 33 with a
       new cell
     -
     - r40_saturation_drc_draws
   * - R41
     - 7ff9649 with the working files, then 34bc57c
     - 14
     - release 1.7 measured, five layouts to global route or further: the
       outline at 70.2%, four bank columns facing in pairs, a gate for each
       memory port, hold strips without the tied mask pins
     - +23.9 at global route (E)
     - 0
     - 
     - 25 edges at global route (E; A 300), 0 after detailed routing
     - 
     - 7,800.4 placed (E)
     - r41_regfile_floorplan
   * - R42
     - 34bc57c and the next commit
     - 14
     - release 1.7 to GDS, whole sign-off: SIGNOFF PASS
     - +40.1
     - 0
     - +17.0 / +6.8
     - 25 edges at global route, 0 after detailed routing
     - 0 in judged rules
     - 7,947.9
     - r42_regfile_signoff
   * - R43
     - 8eb108b (release 1.7)
     - 14, 14, 12, 14, 14, 14, 14, 14
     - release run of all eight releases from a clean clone, SIGNOFF PASS for
       each with the release bars; every routed DEF as before
     - +65.1, +65.1, +58.2, +70.1, +40.4 (at 833 ps), +41.4, +41.5, +40.1
     - 0
     - +18.0 / +5.8, +17.9 / +5.7, +22.5 / +5.1, +26.0 / +7.9, +19.6 / +7.3,
       +25.3 / +9.8, +25.3 / +9.8, +17.0 / +6.8
     - 0 router violations
     - 0 in judged rules
     - 8,246.8, 8,246.8, 7,272.6, 7,980.5, 8,318.9, 7,922.8, 7,932.6, 7,947.9
     - r43_release
