Runs
====

One row for each run that decided something, failed ones included. WNS
and TNS are at SS in the ``func`` mode, hold at FF, overflow is the global
router's, and area is the standard-cell area in um2. A dash means the run
did not reach that figure.

RTL freeze is declared at commit e5b7b20, the last change of ``rtl/``,
after the whole sign-off runs of run 08 asked for no RTL change. A later
change of ``rtl/`` needs a reason from a report, a review or a failing
test, and gets a row here. Release 1.6 changed ``rtl/`` at commits 094bc07
(the miss counting and counter clears of the metal and counter-clear
revisions), cfdf763 to d8851f2 and 2fafef2 (six repairs, each with a test
that failed before it, run 41). Release 1.7 changed it at commit eb8cf8c (two repairs of the
lane, with tests that failed before them, run 43). Release 1.8 changed it
at commit 7b6eb29 (the slot close that frees the weight banks of slots
that never reach the lane, with a test that failed before it, run 45).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - 7019645
     - all
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - lane 3,127; encoder 2,973; top 2,690
     - 01_first_synthesis
   * - 02
     - 929d302
     - dsr_lane
     - placement
     - +31.3
     - 0
     - -
     - 0
     - -
     - 3,127
     - 02_partition_placement
   * - 02
     - 929d302
     - dsr_encoder
     - placement
     - +12.6
     - 0
     - -
     - 0
     - -
     - 2,973
     - 02_partition_placement
   * - 03
     - 929d302
     - dsr_top
     - placement
     - -89.6
     - -1.063
     - -
     - 209
     - -
     - 2,690
     - 03_top_placement
   * - 04
     - 15ef81c
     - dsr_lane
     - sign-off
     - +16.5
     - 0
     - +9.2
     - 0
     - 0
     - 3,724
     - 04_dsr_lane_signoff
   * - 05
     - 15ef81c
     - dsr_encoder
     - sign-off
     - 0.0
     - 0
     - +11.1
     - 0
     - 0
     - 3,693
     - 05_dsr_encoder_signoff
   * - 06
     - 6139ca3
     - dsr_top
     - routing, sign-off slack
     - -345.8
     - -63.26
     - +9.1
     - 0
     - 0
     - 2,878
     - 06_dsr_top_routing
   * - 07
     - 5047bd5
     - dsr_top
     - routing from a clean floorplan, sign-off slack, flat timing
     - +73.9
     - 0
     - +3.7
     - 0
     - 0
     - 2,828
     - 07_top_clean_rebuild
   * - 08
     - 14ccc43
     - dsr_lane
     - whole sign-off
     - +16.5
     - 0
     - +9.2
     - 0
     - 0
     - 3,724
     - 08_whole_signoff
   * - 08
     - 14ccc43
     - dsr_encoder
     - whole sign-off, own bench
     - +3.9
     - 0
     - +11.1
     - 0
     - 0
     - 3,692
     - 08_whole_signoff
   * - 08
     - fe004af
     - dsr_top
     - whole sign-off
     - +73.9
     - 0
     - +3.7
     - 0
     - 0
     - 2,828
     - 08_whole_signoff
   * - 09
     - 3ccece1
     - dsr_encoder
     - routed, slack and electrical only
     - +26.3
     - 0
     - +11.1
     - 0
     - 0
     - 3,679
     - 09_margins_and_eco
   * - 09
     - 3ccece1
     - dsr_top
     - routed, slack and electrical only
     - +81.4
     - 0
     - +6.8
     - 0
     - 0
     - 2,946
     - 09_margins_and_eco
   * - 09
     - 3ccece1
     - dsr_top_eco
     - ECO trials, slack, electrical and frozen only
     - +58.7
     - 0
     - +6.9
     - 0
     - 0
     - 2,958
     - 09_margins_and_eco
   * - 10
     - 58b9b33
     - dsr_lane
     - whole sign-off, clean checkout
     - +15.5
     - 0
     - +10.6
     - 0
     - 0
     - 3,709
     - 10_clean_signoff
   * - 10
     - 58b9b33
     - dsr_encoder
     - whole sign-off, clean checkout
     - +26.3
     - 0
     - +11.1
     - 0
     - 0
     - 3,679
     - 10_clean_signoff
   * - 10
     - 58b9b33
     - dsr_top
     - whole sign-off, clean checkout
     - +81.4
     - 0
     - +6.8
     - 0
     - 0
     - 2,946
     - 10_clean_signoff
   * - 10
     - 58b9b33
     - dsr_top_eco
     - whole sign-off, clean checkout
     - +58.7
     - 0
     - +6.9
     - 0
     - 0
     - 2,958
     - 10_clean_signoff
   * - 11
     - 58b9b33
     - dsr_lane
     - release bars, on the layouts of run 10
     - +15.5
     - 0
     - +10.6
     - 0
     - 0
     - 3,709
     - 11_release
   * - 11
     - 58b9b33
     - dsr_encoder
     - release bars, on the layouts of run 10
     - +26.3
     - 0
     - +11.1
     - 0
     - 0
     - 3,679
     - 11_release
   * - 11
     - 58b9b33
     - dsr_top
     - release bars, on the layouts of run 10
     - +81.4
     - 0
     - +6.8
     - 0
     - 0
     - 2,946
     - 11_release
   * - 11
     - 58b9b33
     - dsr_top_eco
     - release bars, on the layouts of run 10
     - +58.7
     - 0
     - +6.9
     - 0
     - 0
     - 2,958
     - 11_release
   * - 12
     - 58b9b33
     - all
     - power and IR only, on the layouts of run 10
     - -
     - -
     - -
     - -
     - -
     - -
     - 12_power_restated
   * - 13
     - 9241275 and the change
     - dsr_top
     - routed, slack, electrical, routing, power and IR
     - +74.0
     - 0
     - +16.1
     - 0
     - 0
     - 3,009
     - 13_top_ir_grid
   * - 14
     - 58b9b33
     - all
     - repair classes on the layouts of run 10
     - -
     - -
     - -
     - -
     - -
     - -
     - 14_repair_classes
   * - 15
     - 9241275 and the changes
     - dsr_lane
     - routed, slack and electrical only
     - +14.5
     - 0
     - +5.0
     - 0
     - 0
     - -
     - 15_hold_at_cause
   * - 15
     - 9241275 and the changes
     - dsr_encoder
     - routed, slack and electrical only
     - +13.9
     - 0
     - +10.2
     - 0
     - 0
     - -
     - 15_hold_at_cause
   * - 16
     - 9241275 and the change
     - dsr_lane
     - routed, slack only
     - +14.6
     - 0
     - +11.4
     - 0
     - 0
     - -
     - 16_correlation
   * - 16
     - 9241275 and the change
     - dsr_encoder
     - routed, slack only
     - +28.8
     - 0
     - +10.6
     - 0
     - 0
     - -
     - 16_correlation
   * - 16
     - 9241275 and the change
     - dsr_top
     - routed, slack only
     - +84.9
     - 0
     - +10.9
     - 0
     - 0
     - -
     - 16_correlation
   * - 17
     - 9241275 and the changes
     - dsr_lane
     - routed, slack, electrical and power
     - +23.6
     - 0
     - +5.0
     - 0
     - 0
     - -
     - 17_setup_recovery
   * - 17
     - 9241275 and the changes
     - dsr_encoder
     - routed, slack, electrical and power
     - +19.7
     - 0
     - +11.0
     - 0
     - 0
     - -
     - 17_setup_recovery
   * - 17
     - 9241275 and the changes
     - dsr_top
     - routed, slack, electrical, clocks and power
     - +43.5
     - 0
     - +18.9
     - 0
     - 0
     - -
     - 17_setup_recovery
   * - 18
     - 6bd9d13
     - dsr_lane
     - whole sign-off from a clean clone, SIGNOFF PASS
     - +13.3
     - 0
     - +4.7
     - 0
     - 0
     - 3,579
     - 18_clean_signoff_1_1
   * - 18
     - 6bd9d13
     - dsr_encoder
     - whole sign-off from a clean clone, SIGNOFF PASS
     - +27.2
     - 0
     - +9.1
     - 0
     - 0
     - 3,426
     - 18_clean_signoff_1_1
   * - 18
     - 6bd9d13
     - dsr_top
     - whole sign-off from a clean clone, SIGNOFF PASS
     - +61.1
     - 0
     - +7.0
     - 0
     - 0
     - 2,769
     - 18_clean_signoff_1_1
   * - 18
     - 6bd9d13
     - dsr_top_eco
     - whole sign-off from a clean clone, SIGNOFF PASS
     - +60.8
     - 0
     - +6.8
     - 0
     - 0
     - 2,779
     - 18_clean_signoff_1_1
   * - 19
     - 6bd9d13
     - dsr_lane
     - release bars, on the layouts of run 18
     - +13.3
     - 0
     - +4.7
     - 0
     - 0
     - 3,579
     - 19_release_1_1
   * - 19
     - 6bd9d13
     - dsr_encoder
     - release bars, on the layouts of run 18
     - +27.2
     - 0
     - +9.1
     - 0
     - 0
     - 3,426
     - 19_release_1_1
   * - 19
     - 6bd9d13
     - dsr_top
     - release bars, on the layouts of run 18
     - +61.1
     - 0
     - +7.0
     - 0
     - 0
     - 2,769
     - 19_release_1_1
   * - 19
     - 6bd9d13
     - dsr_top_eco
     - release bars, on the layouts of run 18
     - +60.8
     - 0
     - +6.8
     - 0
     - 0
     - 2,779
     - 19_release_1_1
   * - 20
     - 55eb292
     - all levels, working build
     - layout with spares, whole sign-off but the record
     - lane +14.3
     - 0
     - lane +7.4, top +12.5
     - 0
     - 0
     - lane 3,622
     - 20_spare_cells
   * - 21
     - 509524e
     - dsr_top_metal, dsr_top_eco_metal, working build
     - metal change routed; whole sign-off passes all but electrical (slew) and record
     - +63.3 / +71.5
     - 0
     - +12.5 / +4.9
     - 0
     - 0
     - -
     - 21_metal_revisions
   * - 22
     - c281146
     - dsr_lane
     - clean make signoff, SIGNOFF PASS
     - +14.3
     - 0
     - +7.4
     - 0
     - 0
     - 3,622
     - 22_clean_signoff_1_2
   * - 22
     - c281146
     - dsr_encoder
     - clean make signoff, SIGNOFF PASS
     - +26.0
     - 0
     - +6.9
     - 0
     - 0
     - 3,538
     - 22_clean_signoff_1_2
   * - 22
     - c281146
     - dsr_top
     - clean make signoff, SIGNOFF PASS
     - +72.6
     - 0
     - +8.5
     - 0
     - 0
     - 2,892
     - 22_clean_signoff_1_2
   * - 22
     - c281146
     - dsr_top_eco
     - clean make signoff, SIGNOFF PASS
     - +36.0
     - 0
     - +4.7
     - 0
     - 0
     - 2,902
     - 22_clean_signoff_1_2
   * - 22
     - c281146
     - dsr_top_metal, dsr_top_eco_metal
     - metal reroute left router markers, no layout
     - -
     - -
     - -
     - -
     - -
     - -
     - 22_clean_signoff_1_2
   * - 23
     - c281146
     - dsr_lane
     - release bars on the layouts of run 22, SIGNOFF PASS
     - +14.3
     - 0
     - +7.4
     - 0
     - 0
     - 3,622
     - 23_release_1_2
   * - 23
     - c281146
     - dsr_encoder
     - release bars on the layouts of run 22, SIGNOFF PASS
     - +26.0
     - 0
     - +6.9
     - 0
     - 0
     - 3,538
     - 23_release_1_2
   * - 23
     - c281146
     - dsr_top
     - release bars on the layouts of run 22, SIGNOFF PASS
     - +72.6
     - 0
     - +8.5
     - 0
     - 0
     - 2,892
     - 23_release_1_2
   * - 23
     - c281146
     - dsr_top_eco
     - release bars on the layouts of run 22, SIGNOFF PASS
     - +36.0
     - 0
     - +4.7
     - 0
     - 0
     - 2,902
     - 23_release_1_2
   * - 24
     - b760c7e and the first part of 85e7778
     - dsr_top_metal, dsr_top_eco_metal
     - try 1: branch joins moved, old repeaters; routed clean on the second try, flow setup -1.7 ps, slew 401 ps
     - -1.7
     - -
     - -
     - 0
     - 0
     - -
     - 24_metal_chains
   * - 24
     - 85e7778
     - dsr_top_metal, dsr_top_eco_metal
     - try 2: chains of spares; routed clean, spare check failed on scan-only copies
     - +57.1
     - 0
     - +8.2
     - 0
     - 0
     - -
     - 24_metal_chains
   * - 24
     - ca5de08
     - dsr_top_metal
     - try 3: whole sign-off, all passed but the record
     - +72.6
     - 0
     - +8.1
     - 0
     - 0
     - 2,892
     - 24_metal_chains
   * - 24
     - ca5de08
     - dsr_top_eco_metal
     - try 3: whole sign-off, all passed but the record
     - +37.2
     - 0
     - +3.8
     - 0
     - 0
     - 2,902
     - 24_metal_chains
   * - 25
     - 2c028b8
     - dsr_lane
     - clean make signoff, SIGNOFF PASS
     - +14.3
     - 0
     - +7.4
     - 0
     - 0
     - 3,622
     - 25_clean_signoff_1_2
   * - 25
     - 2c028b8
     - dsr_encoder
     - clean make signoff, SIGNOFF PASS
     - +26.0
     - 0
     - +6.9
     - 0
     - 0
     - 3,538
     - 25_clean_signoff_1_2
   * - 25
     - 2c028b8
     - dsr_top
     - clean make signoff, SIGNOFF PASS
     - +72.6
     - 0
     - +8.5
     - 0
     - 0
     - 2,892
     - 25_clean_signoff_1_2
   * - 25
     - 2c028b8
     - dsr_top_eco
     - clean make signoff, SIGNOFF PASS
     - +36.0
     - 0
     - +4.7
     - 0
     - 0
     - 2,902
     - 25_clean_signoff_1_2
   * - 25
     - 2c028b8
     - dsr_top_metal
     - clean make signoff, SIGNOFF PASS
     - +72.6
     - 0
     - +8.1
     - 0
     - 0
     - 2,892
     - 25_clean_signoff_1_2
   * - 25
     - 2c028b8
     - dsr_top_eco_metal
     - clean make signoff, SIGNOFF PASS
     - +37.2
     - 0
     - +3.8
     - 0
     - 0
     - 2,902
     - 25_clean_signoff_1_2
   * - 26
     - 2c028b8
     - dsr_lane
     - release bars on the layouts of run 25, SIGNOFF PASS
     - +14.3
     - 0
     - +7.4
     - 0
     - 0
     - 3,622
     - 26_release_1_2
   * - 26
     - 2c028b8
     - dsr_encoder
     - release bars on the layouts of run 25, SIGNOFF PASS
     - +26.0
     - 0
     - +6.9
     - 0
     - 0
     - 3,538
     - 26_release_1_2
   * - 26
     - 2c028b8
     - dsr_top
     - release bars on the layouts of run 25, SIGNOFF PASS
     - +72.6
     - 0
     - +8.5
     - 0
     - 0
     - 2,892
     - 26_release_1_2
   * - 26
     - 2c028b8
     - dsr_top_eco
     - release bars on the layouts of run 25, SIGNOFF PASS
     - +36.0
     - 0
     - +4.7
     - 0
     - 0
     - 2,902
     - 26_release_1_2
   * - 26
     - 2c028b8
     - dsr_top_metal
     - release bars on the layouts of run 25, SIGNOFF PASS
     - +72.6
     - 0
     - +8.1
     - 0
     - 0
     - 2,892
     - 26_release_1_2
   * - 26
     - 2c028b8
     - dsr_top_eco_metal
     - release bars on the layouts of run 25, SIGNOFF PASS
     - +37.2
     - 0
     - +3.8
     - 0
     - 0
     - 2,902
     - 26_release_1_2
   * - 27
     - 77a1650
     - dsr_lane_1200 on run 25's lane
     - sign-off slack at 833 ps
     - -32.8
     - -3.87
     - +7.4
     - -
     - -
     - 3,622
     - 27_grade_gap
   * - 27
     - 77a1650
     - dsr_encoder_1200 on run 25's encoder
     - sign-off slack at 833 ps
     - -30.0
     - -8.89
     - +6.9
     - -
     - -
     - 3,538
     - 27_grade_gap
   * - 27
     - 77a1650
     - dsr_top_1200 on run 25's top
     - sign-off slack at 833 ps
     - +16.6 (min period -32.8)
     - 0
     - +8.5
     - -
     - -
     - 2,892
     - 27_grade_gap
   * - 27
     - 77a1650
     - dsr_top_eco_1200 on run 25's ECO
     - sign-off slack at 833 ps
     - +8.0 (min period -32.8)
     - 0
     - +4.7
     - -
     - -
     - 2,902
     - 27_grade_gap
   * - 28
     - 3a2515c
     - dsr_lane_1200
     - sign-off, all but the record passed; own floorplan check failed (scan_en net with 65 loads)
     - +9.9
     - 0
     - +5.4
     - 2
     - 0
     - 3,653
     - 28_grade_layouts
   * - 28
     - 3a2515c
     - dsr_encoder_1200
     - sign-off, all but the record passed
     - +9.1
     - 0
     - +4.4
     - 6
     - 0
     - 3,466
     - 28_grade_layouts
   * - 28
     - 3a2515c
     - dsr_top_1200
     - sign-off, port skew at FF 42.5 ps over 41.65 ps
     - +57.5
     - 0
     - +5.4
     - 2
     - 0
     - 2,923
     - 28_grade_layouts
   * - 28
     - 3a2515c
     - dsr_top_eco_1200
     - sign-off, port skew at FF 42.9 ps over 41.65 ps
     - +31.2
     - 0
     - +5.3
     - -
     - 0
     - 2,934
     - 28_grade_layouts
   * - 29
     - 8cbd6f7
     - dsr_lane, dsr_encoder, dsr_top, dsr_top_eco, metal revisions
     - clean make signoff, byte-identical to run 25, SIGNOFF PASS
     - as run 25
     - 0
     - as run 25
     - 0
     - 0
     - as run 25
     - 29_clean_signoff_1_3
   * - 29
     - 8cbd6f7
     - dsr_lane_1200
     - clean make signoff, SIGNOFF PASS
     - +12.9
     - 0
     - +7.7
     - 3
     - 0
     - 3,662
     - 29_clean_signoff_1_3
   * - 29
     - 8cbd6f7
     - dsr_encoder_1200
     - clean make signoff, SIGNOFF PASS
     - +9.1
     - 0
     - +4.4
     - 6
     - 0
     - 3,466
     - 29_clean_signoff_1_3
   * - 29
     - 8cbd6f7
     - dsr_top_1200
     - clean make signoff, SIGNOFF PASS
     - +71.6
     - 0
     - +6.3
     - 1
     - 0
     - 2,868
     - 29_clean_signoff_1_3
   * - 29
     - 8cbd6f7
     - dsr_top_eco_1200
     - clean make signoff, SIGNOFF PASS
     - +54.7
     - 0
     - +6.3
     - -
     - 0
     - 2,877
     - 29_clean_signoff_1_3
   * - 30
     - 8cbd6f7
     - dsr_lane, dsr_encoder, dsr_top, dsr_top_eco and the four levels of the grade
     - release bars on the layouts of run 29, SIGNOFF PASS on eight configurations; make handoff of six revisions
     - as run 29
     - 0
     - as run 29
     - -
     - 0
     - as run 29
     - 30_release_1_3
   * - 31
     - e83dd9c
     - dsr_top_1200
     - clock arrivals by level from run 29's flat skew runs; the grade's top built again from its placement nine times, flat skew only
     - as run 29
     - 0
     - as run 29
     - -
     - -
     - as run 29
     - 31_grade_skew
   * - 32
     - 6a5b9cf
     - dsr_top_metal_1200
     - metal change on the grade's base layers, clean on the second try; sign-off all checks but record (no row yet)
     - +53.7
     - 0
     - +6.2
     - -
     - 0
     - 2,868
     - 32_grade_metal
   * - 32
     - 6a5b9cf
     - dsr_top_eco_metal_1200
     - the same on the grade's ECO layout
     - +32.4
     - 0
     - +6.2
     - -
     - 0
     - 2,877
     - 32_grade_metal
   * - 33
     - 6a5b9cf
     - all twelve configurations
     - clean make signoff on the build of run 29, SIGNOFF PASS on twelve
     - as runs 29 and 32
     - 0
     - as runs 29 and 32
     - -
     - 0
     - as runs 29 and 32
     - 33_clean_signoff_1_4
   * - 34
     - 7dfea87
     - dsr_top_metal_1200, dsr_top_eco_metal_1200; hand-off of eight revisions
     - release bars SIGNOFF PASS on both; hand-off constraints within 0.01 ps of sign-off; model check 23 of 24 views and corners
     - as run 32
     - 0
     - as run 32
     - -
     - 0
     - as run 32
     - 34_release_1_4
   * - 35
     - 19c8232
     - all metal revisions
     - flat skew runs measured again; clock nets compared with the base revisions
     - -
     - -
     - -
     - -
     - -
     - -
     - 35_metal_skew
   * - 36
     - 9182394
     - dsr_top_clear, dsr_top_eco_clear
     - routed, repaired and filled; sign-off's layout and timing checks pass on both
     - +72.6; +33.8
     - 0
     - +8.1; +7.7
     - -
     - 0
     - 2,923; 2,935
     - 36_counter_clears
   * - 37
     - 8d56966
     - dsr_top_metal, dsr_top_eco_metal
     - release bars on the GDS of release 1.4: SIGNOFF PASS on both
     - +72.6; +37.2
     - 0
     - +8.1; +3.8
     - -
     - 0
     - 2,892; 2,902
     - 37_release_bars_metal
   * - 38
     - 725f29b
     - dsr_top_clear, dsr_top_eco_clear
     - whole sign-off with --record and own checks: every check passes
     - +72.6; +33.8
     - 0
     - +8.1; +7.7
     - -
     - 0
     - 2,923; 2,935
     - 38_clear_signoff
   * - 39
     - 389bd4a
     - dsr_top_clear, dsr_top_eco_clear
     - release bars, hand-off views of ten revisions with their checks, CI dry run
     - +72.6; +33.8
     - 0
     - +8.1; +7.7
     - -
     - 0
     - 2,923; 2,935
     - 39_release_1_5
   * - 40
     - 030830c
     - dsr_top
     - bench: four full-band carriers at rv 0 to 3, tbs_lbrm 638,984 and 950,984, four sender orders
     - -
     - -
     - -
     - -
     - -
     - -
     - 40_retransmission_load
   * - 41
     - 030830c
     - dsr_top
     - bench: six repair tests fail before the repairs and pass after, sign-off bench 12 of 12
     - -
     - -
     - -
     - -
     - -
     - -
     - 41_rtl_repairs
   * - 42
     - 929554b
     - all eight configurations
     - new layout from synthesis, whole sign-off with --record, own checks, hand-off views
     - lane +10.0, +13.0; encoder +26.0, +9.1; top +83.7, +94.9; ECO +39.1, +71.6
     - 0
     - lane +7.5, +2.9; encoder +6.9, +4.4; tops +6.5, +5.4
     - 0
     - 0
     - lane 3,625; encoder 3,538; top 2,943 (1.125 GHz)
     - 42_new_layout
   * - 43
     - e4e0b25
     - dsr_top
     - bench: three tests of two lane repairs fail before the repairs and pass after, nine repair tests, sign-off bench 16 of 16 items
     - -
     - -
     - -
     - -
     - -
     - -
     - 43_lane_repairs
   * - 44
     - 19d4f19
     - all eight configurations
     - new layout of the lane and both tops with the lane repairs, routed level balance and hold pads on the top, whole sign-off with --record, own checks, hand-off views
     - lane +22.1, +12.0; encoder +26.0, +9.1; top +26.9, +91.4; ECO +27.2, +61.3
     - 0
     - lane +6.6, +6.3; encoder +6.9, +4.4; tops +5.1, +4.9, +5.5, +5.4
     - 0
     - 0
     - lane 3,604; encoder 3,538; top 2,961 (1.125 GHz)
     - 44_new_layout
   * - 45
     - f3d31ba
     - dsr_lane, dsr_top
     - bench: given_up_slots fails before the slot close and passes after, bank_order on the new rule, close_contention and the slots after a given-up slot against 29 hand-drawn mutants (21 killed, 8 argued equivalent), ready_hold of the tready hold (longest 5 of 8 and 6 of 7 cycles), thirteen repair tests
     - -
     - -
     - -
     - -
     - -
     - -
     - 45_given_up_slots
   * - 46
     - 484d58b
     - all
     - new layout of the lane and both tops with the slot close, room for the level buffers at the partitions' clock pins, whole sign-off with --record, own checks, hand-off views
     - lane +11.3, +12.3; encoder +26.0, +9.1 (run 44); top +65.2, +52.2; ECO +22.1, +46.5
     - 0
     - lane +4.5, +6.5; encoder +6.9, +4.4; tops +10.8, +10.8, +8.6, +8.5
     - 0
     - 0
     - lane 3,622; encoder 3,538; top 2,922 (1.125 GHz)
     - 46_new_layout
