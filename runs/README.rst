Runs
====

Every run below was made with 8 threads and seed 1 for placement and routing, so a run repeats exactly.
Slack is at the slow corner unless noted, area is the standard-cell area without fill, and utilisation
counts cells and macros over the core. Figures marked "flow" come from the layout flow's own nominal
extraction; the others are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilisation
   * - 01_first_pass, 1,950 x 1,300 um
     - 651daae
     - GDS
     - +1.029 (flow)
     - 0
     - +0.060 (flow)
     - 0
     - 0 (router)
     - 550,290
     - 50.7%
   * - 01_first_pass, 1,950 x 1,265 um study
     - scratch
     - routed
     - +0.999 (flow)
     - 0
     - +0.060 (flow)
     - 0
     - 0 (router)
     - about 550,000
     - 52.1%
   * - 02_outline_signoff
     - f64aec1
     - sign-off, FAIL
     - +1.054
     - 0
     - +0.037
     - 0
     - 0
     - 550,369
     - 52.02%
   * - 02_outline_signoff, macro ties
     - c42523a
     - routed, partial sign-off
     - +0.987 (flow)
     - 0
     - +0.060 (flow)
     - 0
     - 0 (router)
     - 552,249
     - 52.10%
   * - 03_signoff, ssw_engine
     - 828de0c
     - sign-off, PASS
     - +0.943
     - 0
     - +0.050
     - 0
     - 0
     - 553,312
     - 52.14%
   * - 03_signoff, ssw_engine_eco
     - 828de0c
     - sign-off, PASS
     - +0.943
     - 0
     - +0.051
     - 0
     - 0
     - 554,606
     - 52.20%
   * - 03_signoff repeat, both revisions
     - c9fca1f
     - sign-off, PASS
     - +0.943
     - 0
     - +0.050
     - 0
     - 0
     - 553,312
     - 52.14%
   * - 04_release, record run, both revisions
     - 3ce989c
     - sign-off, PASS
     - +0.722 (eco +0.721)
     - 0
     - +0.034
     - 0
     - 0
     - 551,102 (eco 552,320)
     - 52.05% (eco 52.10%)
   * - 04_release, first release run (--release), superseded: head-skew revision built three times
     - 24bee20
     - sign-off, PASS
     - +0.722 (eco +0.721)
     - 0
     - +0.034
     - 0
     - 0
     - 551,102 (eco 552,320)
     - 52.05% (eco 52.10%)
   * - 04_release, record run, head-skew revision with repeatable cones
     - af225a2
     - sign-off, PASS
     - eco +0.721
     - 0
     - +0.034
     - 0
     - 0
     - eco 552,320
     - eco 52.10%
   * - 04_release, release run (--release), both revisions
     - 5fb5dbd
     - sign-off, PASS
     - +0.722 (eco +0.721)
     - 0
     - +0.034
     - 0
     - 0
     - 551,102 (eco 552,320)
     - 52.05% (eco 52.10%)
   * - 05_compact A, ssw_engine_compact, placer's FIFOs
     - 9a056e7
     - sign-off, all but record
     - +0.964
     - 0
     - +0.032
     - 0 (877 tracks over the adjusted capacity, all free)
     - 0
     - 553,537
     - 67.90%
   * - 05_compact B, FIFOs held at the state channel's east end
     - scratch
     - global route, stopped
     - +0.269 (flow, after the tree)
     - 0
     - +0.012 (flow, after the tree)
     - 1,563 nets for 420 tracks
     - not routed
     - about 554,000 (flow, after the tree)
     - 67.9% (flow, after the tree)
   * - 05_compact C, die 1,577.28 x 1,126.44 um
     - scratch
     - routed
     - +1.071 (flow)
     - 0
     - +0.056 (flow)
     - 0 (789 tracks over the adjusted capacity, all free)
     - 0 (router)
     - about 554,000
     - 72.7% (flow)
   * - 06_release_1_1, record run, ssw_engine_compact and its head-skew revision
     - ee03a43
     - sign-off, PASS
     - +0.964 (eco +0.964)
     - 0
     - +0.032 (eco +0.032)
     - 0 (877 tracks over the adjusted capacity, all free)
     - 0
     - 553,537 (eco 554,756)
     - 67.90% (eco 67.97%)
   * - 06_release_1_1, release run (--release), all four levels
     - 232693c
     - sign-off, PASS
     - +0.722 (1.0), +0.964 (compact)
     - 0
     - +0.034 (1.0), +0.032 (compact)
     - 0
     - 0
     - 551,102 (1.0), 553,537 (compact)
     - 52.05% (1.0), 67.90% (compact)
   * - 07_spare B, spare base, groups of two rows
     - this record's commit
     - GDS
     - +1.020 (flow)
     - 0
     - +0.052 (flow)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - 07_spare D, spare base, groups of four rows
     - this record's commit
     - GDS, sign-off: routing fails (2 Metal2 spacing)
     - +1.151 (flow)
     - 0
     - +0.052 (flow)
     - 0
     - 0 (router), 2 (sign-off)
     - 571,001 placed, spares included
     - 52.88%
   * - 07_spare, metal-only revision on D
     - this record's commit
     - held-wiring route, 9 router violations left, 2 after routing the
       neighbouring nets again
     - not timed
     - not timed
     - not timed
     - 0
     - 2 (router)
     - unchanged (no cell added)
     - 52.88%
   * - 07_spare E, room sets beside the pins
     - 41278b9
     - GDS, sign-off: all but record pass
     - +0.953
     - 0
     - +0.032
     - 0
     - 0
     - not recorded
     - not recorded
   * - 07_spare, metal-only revision on E
     - c326d36
     - held-wiring route clean after 3 rounds
     - -7.111 (flow)
     - not recorded
     - not recorded
     - 0
     - 0 (router)
     - unchanged (no cell added)
     - as E
   * - 07_spare F, one room set at the change's registers
     - 9046670
     - GDS, sign-off: all but record pass; spare report fails reach (151.3 um)
     - +0.984 (flow)
     - 0
     - +0.063 (flow)
     - 0
     - 0 (router)
     - 570,681 placed, spares included
     - not recorded
   * - 07_spare, metal-only revision on F
     - 7c0ecc8
     - GDS, sign-off: electrical fails (a new signal with fanout 11)
     - +0.977
     - 0
     - +0.052
     - 0
     - 0
     - unchanged (no cell added)
     - as F
   * - 07_spare G, groups placed beside the rooms
     - a3cfc28
     - GDS; spare report passes
     - +0.880 (flow)
     - 0
     - +0.056 (flow)
     - 0
     - 0 (router)
     - 571,590 placed, spares included
     - not recorded
   * - 07_spare, metal-only revision on G, median mapper
     - 4b6d989
     - GDS, not signed off; +1.893 through the new logic with the median
       mapper (flow)
     - +0.161 (flow, mean mapper); median mapper not recorded
     - 0
     - not recorded
     - 0
     - 0 (router)
     - unchanged (no cell added)
     - as G
   * - 07_spare trials of the grid's reach (global route only)
     - 7c0ecc8, 27face3, bd3d236
     - global route
     - -4.994, -2.191, -5.785 (flow)
     - not recorded
     - +0.096, +0.098, -0.047 (flow)
     - not recorded
     - not routed
     - unchanged (no cell added)
     - as the base
   * - 08_release_1_2, ssw_engine_spare (record run)
     - 4420f54, a4c9633
     - GDS, SIGNOFF PASS with the kit's extra DRC rules
     - +0.897
     - 0
     - +0.026
     - 0
     - 0
     - 570,714 (33,393 placed cells, 1,646 spares)
     - 52.87%
   * - 08_release_1_2, ssw_engine_spare_eco (record run)
     - a4c9633
     - GDS, SIGNOFF PASS with the kit's extra DRC rules
     - +0.897
     - 0
     - +0.026
     - 0
     - 0
     - 570,714 (no cell added)
     - 52.87%
   * - 09_fast census of release 1.0's layout at 7.5 ns
     - 47ec12d
     - timing only
     - -0.291 (flow)
     - 20 endpoints
     - +0.050 (flow)
     - 0
     - 0
     - 551,102 (release 1.0)
     - 52.05%
   * - 09_fast build A, release 1.0's phase accumulator (scratch)
     - d82591a
     - GDS
     - +0.400 (flow)
     - 0
     - +0.063 (flow)
     - 0
     - 0 (router)
     - not recorded
     - 52%
   * - 09_fast build B, pins by the pin placer
     - d82591a, ebd0088
     - GDS, SIGNOFF PASS (floorplan check failed on pin places)
     - +0.251
     - 0
     - +0.044
     - 0
     - 0
     - 550,817
     - 52.04%
   * - 09_fast build C, ssw_engine_fast (record run)
     - 231b207
     - GDS, SIGNOFF PASS with the kit's extra DRC rules
     - +0.311
     - 0
     - +0.059
     - 0
     - 0
     - 551,754
     - 52.08%
   * - 09_fast build C, ssw_engine_fast_eco (record run)
     - 231b207
     - GDS, SIGNOFF PASS with the kit's extra DRC rules
     - +0.311
     - 0
     - +0.059
     - 0
     - 0
     - 552,971
     - 52.13%
   * - 10_release_1_3, ssw_engine_fast (release run)
     - e9c446c
     - GDS, SIGNOFF PASS with the release bars
     - +0.311
     - 0
     - +0.059
     - 0
     - 0
     - 551,754
     - 52.08%
   * - 10_release_1_3, ssw_engine_fast_eco (release run)
     - e9c446c
     - GDS, SIGNOFF PASS with the release bars
     - +0.311
     - 0
     - +0.059
     - 0
     - 0
     - 552,971
     - 52.13%
   * - 11_hc build A, ssw_engine_hc on the first outline, 2,174.88 x 1,459.08 um
     - d032835
     - routed
     - +0.631 (flow)
     - 0
     - +0.053 (flow)
     - 0
     - 0 (router)
     - 552,122
     - 51.57%
   * - 11_hc build B, ssw_engine_hc on the outline set at RTL freeze, 2,174.88 x 1,447.74 um
     - d4b6c72
     - GDS, SIGNOFF FAIL on the record check alone (no row recorded yet)
     - +0.825
     - 0
     - +0.061
     - 4 gcell edges, 1 track each, on free tracks
     - 0
     - 549,750
     - 51.91%
   * - 11_hc trial C, build B with the pattern row at x = 420 um
     - scratch
     - routed
     - +0.842 (flow)
     - 0
     - +0.071 (flow)
     - 1 gcell edge, 1 track, on free tracks
     - 0 (router)
     - 549,415
     - 51.90%
   * - 11_hc build D, ssw_engine_hc with the pattern row at x = 420 um
     - 5035529
     - GDS, SIGNOFF FAIL on the record check alone (no row recorded yet)
     - +0.859
     - 0
     - +0.062
     - 1 gcell edge, 1 track
     - 0
     - 549,415
     - 51.90%
   * - 11_hc build D, ssw_engine_hc_eco (150 cells added, 55 removed, 0 moved)
     - b5d18cb
     - GDS, SIGNOFF FAIL on the record check alone (no row recorded yet)
     - +0.859
     - 0
     - +0.062
     - no new global route
     - 0
     - 550,716
     - 51.94%
   * - 11_hc record, ssw_engine_hc (build D, sign-off with --record and the kit's extra DRC rules)
     - 2605c73
     - GDS, SIGNOFF PASS
     - +0.859
     - 0
     - +0.062
     - 1 gcell edge, 1 track
     - 0
     - 549,415
     - 51.90%
   * - 11_hc record, ssw_engine_hc_eco (build D, sign-off with --record and the kit's extra DRC rules)
     - 2605c73
     - GDS, SIGNOFF PASS
     - +0.859
     - 0
     - +0.062
     - no new global route
     - 0
     - 550,716
     - 51.94%
   * - 11_hc rebuild of the eight released levels in a clean clone, empty build folder
     - 9390ff1
     - GDS; all eight final DEFs byte for byte as released; sign-off not run
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
   * - 12_release_1_4, the eight levels of releases 1.0 to 1.3 (release run)
     - 77d3cf6
     - GDS, SIGNOFF PASS with the release bars; all eight final DEFs byte for byte as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
   * - 12_release_1_4, ssw_engine_hc (release run)
     - 77d3cf6
     - GDS, SIGNOFF PASS with the release bars
     - +0.859
     - 0
     - +0.062
     - 1 gcell edge, 1 track
     - 0
     - 549,415
     - 51.90%
   * - 12_release_1_4, ssw_engine_hc_eco (release run)
     - 77d3cf6
     - GDS, SIGNOFF PASS with the release bars
     - +0.859
     - 0
     - +0.062
     - no new global route
     - 0
     - 550,716
     - 51.94%
   * - 13_restart, ssw_engine_b (record run)
     - 095726b
     - GDS, SIGNOFF PASS (record, with the kit's extra DRC rules)
     - +0.725
     - 0
     - +0.034
     - no new global route
     - 0
     - 551,117
     - 52.05%
   * - 13_restart, ssw_engine_eco_b (record run)
     - 095726b
     - GDS, SIGNOFF PASS (record, with the kit's extra DRC rules)
     - +0.723
     - 0
     - +0.034
     - no new global route
     - 0
     - 552,334
     - 52.10%
   * - 13_restart, ssw_engine_spare_eco_b (record run)
     - c1d4554
     - GDS, SIGNOFF PASS (record, with the kit's extra DRC rules)
     - +0.897
     - 0
     - +0.026
     - no new global route
     - 0
     - 570,714
     - 52.87%
   * - 13_restart rebuild of the ten released levels and the three new ones in a clean clone
     - 095726b, c1d4554
     - GDS; all ten released final DEFs byte for byte as released, the three new ones as recorded; sign-off not run
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
   * - 14_release_1_5, the ten levels of releases 1.0 to 1.4 (release run)
     - e6e1e3c
     - GDS, SIGNOFF PASS with the release bars; all ten final DEFs byte for byte as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
     - as released
   * - 14_release_1_5, ssw_engine_b (release run)
     - e6e1e3c
     - GDS, SIGNOFF PASS with the release bars; final DEF as recorded
     - +0.725
     - 0
     - +0.034
     - no new global route
     - 0
     - 551,117
     - 52.05%
   * - 14_release_1_5, ssw_engine_eco_b (release run)
     - e6e1e3c
     - GDS, SIGNOFF PASS with the release bars; final DEF as recorded
     - +0.723
     - 0
     - +0.034
     - no new global route
     - 0
     - 552,334
     - 52.10%
   * - 14_release_1_5, ssw_engine_spare_eco_b (release run)
     - e6e1e3c
     - GDS, SIGNOFF PASS with the release bars; final DEF as recorded
     - +0.897
     - 0
     - +0.026
     - no new global route
     - 0
     - 570,714
     - 52.87%
   * - 14_release_1_5, ssw_engine_spare_eco_b, fix on the head-skew room (trial after global route, corrected script)
     - 56cc8fe
     - global route, not signed off
     - +0.866 (flow; pair_valid +5.787)
     - 0
     - +0.030 (flow; pair_valid +0.545)
     - not read
     - not routed
     - 570,714
     - 52.87%
   * - 14_release_1_5, ssw_engine_spare_eco_b_room, the same mapping routed (trial level)
     - 56cc8fe
     - routed and extracted, not signed off
     - pair_valid +5.430 (flow)
     - not read
     - pair_valid +0.692 (flow)
     - no new global route
     - 0 (router)
     - 570,714
     - 52.87%
   * - 14_release_1_5, release 1.2's trials again with the corrected script: room mapping, room barred, base without room set
     - 56cc8fe
     - global route, not signed off
     - +0.872, -3.234, -7.184 (flow)
     - not read
     - +0.029, +0.024, -0.020 (flow)
     - not read
     - not routed
     - as the spare levels
     - as the spare levels
   * - 15_faults, ssw_engine (record run)
     - b6fd2fc
     - GDS, SIGNOFF PASS
     - +1.088
     - 0
     - +0.026
     - not read
     - 0
     - 552,256
     - 52.10%
   * - 15_faults, ssw_engine_eco (record run)
     - b6fd2fc
     - GDS, SIGNOFF PASS
     - +1.088
     - 0
     - +0.026
     - not read
     - 0
     - 553,528
     - 52.15%
   * - 15_faults, ssw_engine_compact (record run)
     - cf90058
     - GDS, SIGNOFF PASS
     - +0.684
     - 0
     - +0.032
     - not read
     - 0
     - 555,137
     - 67.99%
   * - 15_faults, ssw_engine_compact_eco (record run)
     - cf90058
     - GDS, SIGNOFF PASS
     - +0.689
     - 0
     - +0.032
     - not read
     - 0
     - 556,442
     - 68.06%
   * - 15_faults, ssw_engine_spare (record run)
     - 2fdef0e
     - GDS, SIGNOFF PASS
     - +0.991
     - 0
     - +0.033
     - not read
     - 0
     - 569,030
     - 52.80%
   * - 15_faults, ssw_engine_spare_eco (record run)
     - 2fdef0e
     - GDS, SIGNOFF PASS
     - +0.988
     - 0
     - +0.033
     - not read
     - 0
     - 569,030
     - 52.80%
   * - 15_faults, ssw_engine_fast (record run)
     - 6c63f46
     - GDS, SIGNOFF PASS
     - +0.313
     - 0
     - +0.048
     - not read
     - 0
     - 549,351
     - 51.98%
   * - 15_faults, ssw_engine_fast_eco (record run)
     - 6c63f46
     - GDS, SIGNOFF PASS
     - +0.313
     - 0
     - +0.049
     - not read
     - 0
     - 550,616
     - 52.03%
   * - 15_faults, ssw_engine_hc (record run)
     - 6c63f46
     - GDS, SIGNOFF PASS
     - +0.710
     - 0
     - +0.049
     - not read
     - 0
     - 550,072
     - 51.92%
   * - 15_faults, ssw_engine_hc_eco (record run)
     - 6c63f46
     - GDS, SIGNOFF PASS
     - +0.710
     - 0
     - +0.049
     - not read
     - 0
     - 551,351
     - 51.96%
   * - 15_faults, ssw_engine_b (record run)
     - cf90058
     - GDS, SIGNOFF PASS
     - +1.088
     - 0
     - +0.026
     - not read
     - 0
     - 552,256
     - 52.10%
   * - 15_faults, ssw_engine_eco_b (record run)
     - cf90058
     - GDS, SIGNOFF PASS
     - +1.088
     - 0
     - +0.026
     - not read
     - 0
     - 553,528
     - 52.15%
   * - 15_faults, ssw_engine_spare_eco_b (record run)
     - 2fdef0e
     - GDS, SIGNOFF PASS
     - +0.988
     - 0
     - +0.033
     - not read
     - 0
     - 569,030
     - 52.80%
   * - 15_faults, first record runs of ssw_engine_hc and ssw_engine_compact
     - b6fd2fc
     - GDS, SIGNOFF FAIL (routing on the derivative; electrical on the compact base)
     - as their later runs
     - 0
     - as their later runs
     - not read
     - hc: 1 (sign-off's tiled route check)
     - not read
     - not read
   * - 15_faults, first spare base routing (two rounds of route clearing)
     - ae7ad5c
     - routed stage stopped with 1 short
     - not read
     - not read
     - not read
     - not read
     - 1 (router)
     - not read
     - not read
