Runs
====

Setup figures are at the slow corner in ``func`` with ideal clocks, hold at
the fast corner before any hold repair (it waits for the clock tree). Area
is the standard-cell area without the 826,124 um2 of macros. From the clock
tree on, setup and hold are propagated. Overflow is the global router's total.
The placement trials of ``005_spine_routability.rst`` were routed globally
before the clock tree, with no timing read.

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
     - Cells, area (um2)
     - Record
   * - first placement
     - 6ebcbf5
     - detailed placement
     - -2.873
     - -1,590
     - -0.297
     - not run
     - not run
     - 55,480, 957,063
     - ``003_placement_timing.rst``
   * - bin processor timing work in progress
     - between 6ebcbf5 and 0182bf5, uncommitted
     - detailed placement
     - -0.123
     - -2.6
     - -0.297
     - not run
     - not run
     - not read
     - ``003_placement_timing.rst``
   * - engine queues
     - cf0d3c0
     - detailed placement
     - -0.464
     - -20.3
     - -0.297
     - not run
     - not run
     - 60,752, 1,029,148
     - ``003_placement_timing.rst``
   * - same, repair without buffering
     - cf0d3c0
     - detailed placement
     - -0.934
     - -38.7
     - -0.297
     - not run
     - not run
     - 60,333, 1,027,379
     - ``003_placement_timing.rst``
   * - carry-save butterflies
     - 92d3ad3
     - detailed placement
     - +0.051
     - 0
     - -0.297
     - not run
     - not run
     - 56,454, 965,691
     - ``003_placement_timing.rst``
   * - scan stitching, spares, detailed placement
     - 92d3ad3 (flow 107039a)
     - detailed placement
     - +0.040
     - 0
     - -0.299
     - not run
     - not run
     - 57,421, 976,688
     - ``004_back_end_first_pass.rst``
   * - clock tree, hold repair in every mode
     - 92d3ad3 (flow 107039a)
     - clock tree
     - +0.057
     - 0
     - +0.040
     - not run
     - not run
     - 61,665, 1,088,255
     - ``004_back_end_first_pass.rst``
   * - global route, adjustments 0.5/0.65/0.5/0.15/0.15
     - 92d3ad3 (flow 107039a)
     - global route, stopped in repair
     - not read
     - not read
     - not read
     - 5,732
     - not run
     - 61,665, 1,088,255
     - ``004_back_end_first_pass.rst``
   * - unit fences at global placement, two fences and free cells
     - 92d3ad3, units kept in synthesis
     - stopped at global placement (GPL-0305)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 44,380 synthesized
     - ``005_spine_routability.rst``
   * - unit fences covering every cell
     - 92d3ad3, units kept in synthesis
     - global route before the tree
     - not read
     - not read
     - not read
     - 34,447
     - not run
     - 44,380 synthesized
     - ``005_spine_routability.rst``
   * - spine corridors (soft blockages)
     - 92d3ad3
     - global route before the tree
     - not read
     - not read
     - not read
     - 8,830
     - not run
     - 43,260 synthesized
     - ``005_spine_routability.rst``
   * - layer adjustments 0.5/0.4/0.3/0.1/0.1
     - 92d3ad3
     - global route before the tree
     - not read
     - not read
     - not read
     - 3,845
     - not run
     - 43,260 synthesized
     - ``005_spine_routability.rst``
   * - pin registers at the SRAM pins, narrow north and south bands
     - 92d3ad3
     - global route before the tree
     - not read
     - not read
     - not read
     - 2,269
     - not run
     - 43,260 synthesized
     - ``005_spine_routability.rst``
   * - first full pass, clock tree
     - 99e96b8
     - clock tree, hold repair in every mode
     - +0.059
     - 0
     - +0.043
     - not run
     - not run
     - 61,247, 1,087,098
     - ``006_first_full_pass.rst``
   * - first full pass, global route without repair
     - 99e96b8
     - global route
     - -2.017
     - -250.0
     - -0.326
     - 331
     - not run
     - 61,247, 1,087,098
     - ``006_first_full_pass.rst``
   * - first full pass, global route with repair
     - acd61bb
     - global route
     - -0.267
     - -0.551
     - -0.179
     - 331 before repair
     - not run
     - 62,028, 1,100,176
     - ``006_first_full_pass.rst``
   * - first full pass, routed, sign-off
     - acd61bb
     - filled GDS, full sign-off (FAIL)
     - -5.466
     - not read
     - -0.723 (slow), -0.154 (fast)
     - -
     - 211 router, 237 DRC
     - 62,028, 1,100,176
     - ``006_first_full_pass.rst``
   * - second pass, detailed placement (fitted wire estimates, synthesis buffers removed)
     - f288d3d
     - detailed placement
     - -1.864
     - -33.3
     - -0.295
     - not run
     - not run
     - 58,821, 996,508
     - ``007_second_pass.rst``
   * - second pass, clock tree
     - f288d3d
     - clock tree, hold repair in every mode
     - -0.313 (func), -0.345 (mbist)
     - -1.31
     - +0.039
     - not run
     - not run
     - 63,406, 1,120,907
     - ``007_second_pass.rst``
   * - second pass, global route with repair
     - f288d3d
     - global route
     - -0.975
     - -60.8
     - -0.027
     - 413 before repair
     - not run
     - 66,650, 1,168,804
     - ``007_second_pass.rst``
   * - second pass variant, global route without setup repair
     - f288d3d, setup repair left to the ECO
     - global route
     - -2.017
     - -433.1
     - -0.026
     - 413 before repair
     - not run
     - 65,617, 1,156,945
     - ``007_second_pass.rst``
   * - second pass, routed, sign-off
     - 99e3aee
     - filled GDS, full sign-off (FAIL)
     - -0.664
     - -9.05
     - +0.008 (func, fast), -0.602 (shift, slow)
     - -
     - 612 router, 37 DRC
     - 66,650, 1,168,804
     - ``007_second_pass.rst``
   * - trial, electrical repair with a 600 um wire-length bound
     - between 95af863 and 8726e91, uncommitted
     - detailed placement (stopped)
     - -20.85 before timing repair
     - not read
     - not read
     - not run
     - not run
     - 6,438 buffers added, dropped
     - ``007_second_pass.rst``
   * - trial, Metal4 blocked over the macros
     - between 95af863 and d0db422, uncommitted
     - global route before repair (stopped)
     - -5.78
     - not read
     - not read
     - 1,267
     - not run
     - not read
     - ``007_second_pass.rst``
   * - trial, Metal4 region adjustment over the macros
     - between 95af863 and d0db422, uncommitted
     - global route before repair (stopped)
     - -5.82
     - not read
     - not read
     - 1,166 (Metal4 capacity broken)
     - not run
     - not read
     - ``007_second_pass.rst``
   * - second pass, ECO stage
     - f288d3d, then 99e3aee on a copy
     - ECO detailed route (failed, DRT-1010; then 950,621 violations, stopped)
     - -0.840 before, -0.253 after repair (extracted)
     - -16.4 before
     - +0.030 after repair
     - -
     - not run
     - 47 buffers, 4 hold buffers added
     - ``007_second_pass.rst``
   * - trial, second pass's tree database with band buffers
     - 3553745 with the net split of fe2d470, uncommitted
     - global route before repair
     - -2.67
     - -875.9
     - not read
     - 104 (413 without)
     - not run
     - 2,510 buffers added
     - ``008_third_pass.rst``
   * - third pass trial, band buffers, units free
     - between 3553745 and fe2d470, uncommitted
     - global route (stopped in repair)
     - -6.470 (detailed placement), -3.532 (tree)
     - -28.9 (tree)
     - +0.034 (tree)
     - 2,519
     - not run
     - 54,778 after detailed placement
     - ``008_third_pass.rst``
   * - third pass trial, units fenced, south band 60 um
     - between 3553745 and fe2d470, uncommitted
     - detailed route (stopped in its first iteration)
     - -1.614 (detailed placement), -2.637 (tree), -3.627 (global route)
     - -4.9 (tree), -121.5 (global route)
     - -0.007 (global route)
     - 1,377
     - 69,181 after the router's first iteration
     - 53,456 after detailed placement
     - ``008_third_pass.rst``
   * - third pass trial, south band 100 um, layer adjustments of the second pass
     - fe2d470 with Metal2 0.4 and Metal4 0.1
     - global route (stopped in repair)
     - -1.874 (tree)
     - -70.7 (tree)
     - +0.034 (tree)
     - 1,893
     - not run
     - not read
     - ``008_third_pass.rst``
   * - third pass
     - fe2d470
     - detailed route (stopped in its second iteration)
     - -2.072 (detailed placement), -1.874 (tree), -3.635 (global route)
     - -77.4, -70.7, -460.3
     - +0.034 (tree), +0.031 (global route)
     - 3
     - 87,541 after the router's first iteration
     - 53,441 after detailed placement, 58,737 at global route
     - ``008_third_pass.rst``
   * - third pass trial, inner 250 um of C1 and C2 free of fences
     - fe2d470 with that change, uncommitted
     - global route before repair
     - -2.808 (detailed placement), -2.077 (tree)
     - -252.2, -227.3
     - +0.033 (tree)
     - 10,112 (0.4 and 0.1), 4,189 (0.2 and 0)
     - not run
     - 733 nets split
     - ``008_third_pass.rst``
   * - third pass trial, aux arbiter fenced beside C1, no timing drive
     - fe2d470 with that change, uncommitted
     - global route before repair
     - -1.995 (detailed placement), -11.168 (tree)
     - -499.2, -214.3
     - +0.037 (tree)
     - 7,116 (0.4 and 0.1), 1,169 (0.2 and 0)
     - not run
     - 539 nets split
     - ``008_third_pass.rst``
   * - fourth pass trials, derating on the third pass's tree database
     - 742435a with the trial script, uncommitted
     - global route, no repair
     - -2.47 to -2.63
     - -377.8 to -437.8
     - not read
     - 17 (0.25, 0) to 1,893 (0.4, 0.1); 72 at (0.3, 0)
     - not run
     - 57,314
     - ``009_fourth_pass.rst``
   * - fourth pass, run a: two repair rounds, each with a new route
     - 742435a with that stage, uncommitted
     - detailed route probe (2 iterations)
     - -2.67 (round 1), -4.22 (round 2), -4.988 (after antennas)
     - -280.3, -383.7, -503.0
     - +0.004
     - 263
     - 83,568 and 45,474 after the router's first two iterations
     - 59,437 at global route
     - ``009_fourth_pass.rst``
   * - fourth pass, run d: one round, jumpers and diodes
     - 742435a with that stage, uncommitted
     - detailed route (stopped at the landing in its fourth iteration)
     - -2.67 (round), -3.583 (after antennas)
     - -280.3, -387.1
     - +0.033
     - 159
     - 77,460, 36,975, 34,631 after the router's first three iterations
     - 58,806 at global route
     - ``009_fourth_pass.rst``
   * - fourth pass, run e: one round, diodes and a new route (the flow)
     - 742435a with the committed stage in a one-round loop; 7830f1f gave the same figures
     - detailed route (stopped at the landing in its first iteration)
     - -2.67 (round), -2.909 (after antennas)
     - -280.3, -323.5
     - -0.106
     - 177
     - 41,055 at 80% of the router's first iteration
     - 58,987 at global route
     - ``009_fourth_pass.rst``
   * - fourth pass trial, no fence for channel B
     - 7830f1f with that region left out, uncommitted
     - global route before repair (stopped)
     - -2.070 (detailed placement), -1.606 (tree, mbist), -3.748 (global route)
     - -247.5, -92.5, -420.8
     - +0.050 (tree, mbist)
     - 4,336
     - not run
     - 53,420 after detailed placement
     - ``009_fourth_pass.rst``
   * - fourth pass, run e routed again as a baseline
     - 7830f1f (``detail_route.tcl`` unchanged since), 7 threads
     - detailed route (stopped in its second iteration)
     - -2.909 (global route)
     - -323.5
     - -0.106
     - 177
     - 72,759 after the router's first iteration
     - 58,987 at global route
     - ``010_fifth_pass.rst``
   * - fifth pass trial, spine fence reaching 250 um into the columns
     - 2966a17 with the trial fence, uncommitted
     - first global route (stopped)
     - -1.061 (tree)
     - -42.4 (tree)
     - +0.027 (tree)
     - 8,569
     - not run
     - 58,145 after the tree
     - ``010_fifth_pass.rst``
   * - fifth pass trial, spine fence reaching 100 um
     - the same with 100 um, uncommitted
     - first global route (stopped)
     - -0.711 (tree)
     - -4.8 (tree)
     - +0.032 (tree)
     - 2,872
     - not run
     - 57,897 after the tree
     - ``010_fifth_pass.rst``
   * - fifth pass
     - 2966a17 (placement and floorplan scripts as run differ in comments and a zero fence offset)
     - detailed route (stopped in its eleventh iteration)
     - -0.689 (tree), -1.467 (global route)
     - -16.7, -85.7
     - +0.040 (tree), -0.057 (global route)
     - 12 (7 at the first route)
     - 59,641 after the router's first iteration, 958 after its tenth
     - 52,776, 967,275 after detailed placement; 58,937, 1,105,195 at global route
     - ``010_fifth_pass.rst``
   * - fifth pass trial, subtractor differences on the prefix adder
     - 4c60bdd (reverted)
     - global route (stopped)
     - -0.398 (detailed placement), -1.824 (tree)
     - -6.4, -72.0
     - +0.039 (tree)
     - not read
     - not run
     - after the tree, not read
     - ``010_fifth_pass.rst``
   * - fifth pass, detailed route again on its global route
     - 2966a17 (database of the fifth pass copied), 11 threads
     - detailed route (stopped in its eleventh iteration)
     - -1.467 (global route)
     - -85.7
     - -0.057
     - 12
     - 59,641 after the first iteration, 958 after the tenth, each iteration as at 14 threads
     - 58,937 at global route
     - ``011_sixth_pass.rst``
   * - sixth pass
     - 86b5926
     - detailed route (stopped, see the record)
     - -0.253 (detailed placement), -0.209 (tree), -0.514 (global route)
     - -1.5, -4.0, -34.4
     - +0.029 (tree), +0.027 (global route)
     - 20 (1 at the first route)
     - 59,021 after the first iteration, 413 after the thirteenth
     - 53,123, 972,938 after detailed placement; 58,697, 1,101,232 at global route
     - ``011_sixth_pass.rst``
   * - sixth pass trial, weight banks' read registers free too
     - 86b5926 with the read registers left out of the pinning, uncommitted
     - global route
     - -0.646 (detailed placement), -0.430 (tree), -0.665 (global route)
     - -10.4, -2.8, -34.5
     - +0.036 (tree), +0.048 (global route)
     - 10
     - not run
     - not read
     - ``011_sixth_pass.rst``
   * - seventh pass trial, synthesis mapped for delay
     - 5863516 (the placement script as run lacks one blank line)
     - global route
     - -0.417 (detailed placement), +0.017 (tree), -0.273 (global route)
     - -2.9, 0.0, -1.7
     - +0.032 (tree), +0.028 (global route)
     - 19 (15 at the first route)
     - not run
     - 60,407, 1,002,650 after detailed placement; 65,691, 1,129,228 at global route
     - ``012_synthesis_mapping.rst``
   * - seventh pass trial, mapped for delay without ABC's buffers
     - the same with ``buffer`` left out of the ABC script, uncommitted
     - global route
     - -1.099 (detailed placement), -0.201 (tree), -0.994 (global route)
     - -14.3, -0.6, -7.3
     - +0.035 (tree), -0.015 (global route)
     - 81 (50 at the first route)
     - not run
     - 60,591, 1,005,929 after detailed placement; 66,239, 1,136,400 at global route
     - ``012_synthesis_mapping.rst``
   * - seventh pass, head's scripts
     - 7c339d1
     - global route
     - -0.514 (detailed placement), -0.062 (tree), -0.899 (global route)
     - -4.5, -0.1, -25.3
     - +0.036 (tree), -0.292 (global route)
     - 137 (28 at the first route)
     - not run
     - 60,576, 1,004,247 after detailed placement; 66,227, 1,136,890 at global route
     - ``012_synthesis_mapping.rst``
   * - seventh pass, head's scripts, detailed route
     - 7c339d1 to the global route, cbaa2d0 after it (11 threads)
     - detailed route (stopped, see the record)
     - -0.899 (global route)
     - -25.3
     - -0.292 (global route)
     - 137 (28 at the first route)
     - 62,686 after the first iteration, 7,601 after the fifth, 5,095 after the ninth, 4,475 after the tenth
     - 66,227, 1,136,890 at global route
     - ``013_head_detailed_route.rst``
   * - seventh pass trial, channel fences by side
     - 7c339d1 with C1 and C2 fenced by side, uncommitted
     - global route (first route)
     - -1.591 (detailed placement), -0.366 (tree)
     - -15.1, -2.3
     - +0.036 (tree)
     - 1,268 at the first route
     - not run
     - not read
     - ``013_head_detailed_route.rst``
   * - seventh pass trial, one engine fence
     - 7c339d1 with one fence over C1, the neck and C2, uncommitted
     - detailed placement
     - -10.081 (detailed placement)
     - -1,534
     - -0.297 (detailed placement)
     - not run
     - not run
     - not read
     - ``013_head_detailed_route.rst``
   * - seventh pass trial, second placement without fences
     - 7c339d1 with a second global placement from the fenced positions, uncommitted
     - global placement
     - -42.539 (global placement)
     - -38,400
     - -0.289 (global placement)
     - not run
     - not run
     - not read
     - ``013_head_detailed_route.rst``
   * - butterflies in the spine fence (``build_s9a``)
     - 21f0556 with both butterflies in the spine's fence, uncommitted
     - global placement
     - -40.719 (global placement)
     - -37,026
     - -0.289 (global placement)
     - not run
     - not run
     - 59,178, 955,349
     - ``014_band_crossings_and_regions.rst``
   * - band rule on the seventh pass's placement (``build_s9c``)
     - 556f155 from 7c339d1's placement
     - detailed routing, stopped in iteration 9
     - -0.387 (global route)
     - -7.0
     - +0.010 (global route)
     - 46 (34 at the first route)
     - 1,241 after iteration 8
     - 65,061, 1,117,875
     - ``014_band_crossings_and_regions.rst``
   * - regions that do not overlap (``build_s9b``)
     - 556f155 with a second global placement in nine regions, uncommitted
     - detailed routing, stopped in iteration 1
     - -0.928 (global route)
     - -14.0
     - +0.028 (global route)
     - 82 (97 at the first route)
     - 56,937 after iteration 0
     - 66,207, 1,135,595
     - ``014_band_crossings_and_regions.rst``
   * - narrow via stacks (``build_s9d``)
     - 2c4dd45
     - detailed routing, stopped in its first antenna round
     - -0.633 (global route)
     - -5.2
     - +0.011 (global route)
     - 0 (0 at the first route)
     - 0 after iteration 28, before the antenna rounds; 529 in the first antenna round when stopped
     - 64,769, 1,111,728
     - ``014_band_crossings_and_regions.rst``
   * - group buffers spread (``build_s9e``)
     - 2c4dd45 with the load group buffers spread, uncommitted
     - detailed routing, stopped after iteration 0
     - -0.124 (global route)
     - -0.70
     - +0.031 (global route)
     - 0 (0 at the first route)
     - 62,565 after iteration 0
     - 64,849, 1,112,456
     - ``014_band_crossings_and_regions.rst``
   * - ninth pass, antennas repaired on the final global routes (``build_s9f``)
     - 66c1cbc from the global route on, on 6cbe96c's clock tree
     - detailed routing to zero, antenna round started and stopped (50 nets over the ratio)
     - -0.633 (global route)
     - -5.2
     - +0.011 (global route)
     - 0 (0 at the first route)
     - 0 after iteration 28
     - 64,946, 1,112,692
     - ``015_antennas_before_routing.rst``
   * - keep-outs at the banks' pin corners (``build_s10c``)
     - 1cfe6da with keep-outs in the placement, uncommitted
     - detailed routing, stopped in iteration 1
     - -0.199 (global route)
     - -0.75
     - +0.028 (global route)
     - 0
     - 61,661 after iteration 0
     - 65,452, 1,122,693
     - ``015_antennas_before_routing.rst``
   * - ninth pass at sign-off, routed wires without antenna round or ECO (``build_s11b``)
     - 4427850 from the finishing stage on, on the ninth pass's routed wires
     - filled GDS, hand-off views and a full sign-off run
     - -0.754 (sign-off)
     - -5.82
     - +0.041 (sign-off, fast)
     - 0
     - 0 (sign-off, 862 rules and density)
     - 64,946, 1,112,692
     - ``016_ninth_pass_at_signoff.rst``
   * - keep-outs at the banks' pin corners, routed (``build_s11c``)
     - ``build_s10c``'s global route, routed with the scripts of 4427850
     - detailed routing to zero
     - -0.199 (global route)
     - -0.75
     - +0.028 (global route)
     - 0
     - 0 after iteration 12 (7,779 s)
     - 65,452, 1,122,693
     - ``016_ninth_pass_at_signoff.rst``
   * - ninth pass, antenna stage and ECO (``build_s11a``)
     - 4427850 for the antenna stage, the ECO script of 50f689f
     - antenna stage to zero; ECO ``func`` round's route stopped in iteration 13
     - -0.910 (extracted, before the ECO's repair)
     - -11.76
     - -0.019 (extracted, fast)
     - 0
     - 0 after the antenna stage (8,267 s); 121 after the ECO route's iteration 12
     - 64,999, 1,112,980 (after the antenna stage)
     - ``016_ninth_pass_at_signoff.rst``
   * - tenth pass (``build_s11e``)
     - 37c513b from synthesis, with 60641fc's antenna fix at the global route
     - detailed routing, stopped by the landing
     - -0.651 (global route)
     - -6.17
     - +0.023 (global route)
     - 0
     - 404 after iteration 10
     - 65,412, 1,119,189
     - ``016_ninth_pass_at_signoff.rst``
   * - layer adjustments 0.65 / 0.5 / 0.15 (``build_s12a``)
     - 1cf03ab, adjustments changed, from the tenth pass's clock tree
     - first global route, stopped
     - not read
     - not read
     - not read
     - 3,689
     - not run
     - 65,412 (tenth pass's tree)
     - ``017_router_time_and_torn_cells.rst``
   * - layer adjustments 0.5 / 0.5 / 0.0 / 0.15 (``build_s12b``)
     - 1cf03ab, adjustments changed, from the tenth pass's clock tree
     - first global route, stopped
     - not read
     - not read
     - not read
     - 385
     - not run
     - 65,412 (tenth pass's tree)
     - ``017_router_time_and_torn_cells.rst``
   * - partial blockages over the crossings (``build_s12p``)
     - 1cf03ab with blockages at 60%, from the tenth pass's grid
     - global placement failed (GPL-0301, then GPL-0305)
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - ``017_router_time_and_torn_cells.rst``
   * - Metal4 obstructions at the global route (``build_s12g`` first trial)
     - 1cf03ab with obstructions, from the tenth pass's clock tree
     - first global route, stopped
     - not read
     - not read
     - not read
     - 0 (resources and demand as the tenth pass's)
     - not run
     - 65,412 (tenth pass's tree)
     - ``017_router_time_and_torn_cells.rst``
   * - Metal4 obstructions in the ECO (``build_s12e``)
     - 1cf03ab with obstructions, from the ninth pass's antenna stage
     - ECO ``func`` round, stopped after the router's first iteration
     - -0.910 (extracted, before the repair)
     - -11.76
     - -0.019 (extracted, fast)
     - 0
     - 10,628 after iteration 0 (as without)
     - 64,999
     - ``017_router_time_and_torn_cells.rst``
   * - Metal2 wires (``build_s12g``)
     - 017ff1e's layers, from the tenth pass's clock tree
     - detailed routing, stopped after iteration 3
     - -0.655 (global route)
     - -9.54
     - +0.023 (global route)
     - 0
     - 38,265 / 20,171 / 19,067 / 5,548 after iterations 0 to 3
     - 65,404, 1,119,516
     - ``017_router_time_and_torn_cells.rst``
   * - eleventh pass (``build_s12m``)
     - 017ff1e from placement, on the tenth pass's grid database
     - detailed routing; antenna stage running
     - -0.272 (global route)
     - -1.20
     - +0.045 (global route)
     - 0
     - 0 after iteration 13 (36,895 after the first; 3,833 s at 8 threads); 64 antenna nets
     - 65,040, 1,116,208
     - ``017_router_time_and_torn_cells.rst``
   * - eleventh pass at sign-off (``build_s12w``)
     - 017ff1e to the route, 4753474 from the finishing stage
     - full sign-off run: SIGNOFF FAIL (clocks; parasitics, electrical and faults as the record says)
     - -0.106
     - -0.131
     - +0.035
     - 0
     - 0 router violations, DRC 0, LVS clean, 64 antenna nets
     - 65,040, 1,116,208
     - ``018_eleventh_pass_at_signoff.rst``
   * - eleventh pass after the ECO at sign-off (``build_s12M``)
     - 017ff1e to the route, the antenna stage of 017ff1e, the ECO of 7e90e01 and 9a0faa9, 9a0faa9 for the rest
     - full sign-off run: SIGNOFF FAIL (electrical; antenna and clocks only on their pending rows)
     - -3.049
     - -154.1
     - +0.057
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,338, 1,119,612
     - ``018_eleventh_pass_at_signoff.rst``
   * - eleventh pass, antenna stage and ECO (``build_s12m``)
     - 017ff1e for the antenna stage, the ECO scripts of 7e90e01 (``func``) and 9a0faa9 (``shift``, ``mbist``)
     - antenna stage to zero; ECO ``func``, ``shift`` and ``mbist`` rounds routed to zero; final antenna session to zero
     - -0.287 (extracted, before the ECO's repair); +0.021 after its sizing (estimate); -1.281 (extracted, before the ``mbist`` round)
     - -2.00
     - -0.009 (extracted, fast)
     - 0
     - 0 after the antenna stage and after the ``func`` and ``shift`` rounds
     - 65,040 (before the ECO)
     - ``018_eleventh_pass_at_signoff.rst``
   * - ECO ``func`` round trial, first draft of 6fa4761 (scratch build on the eleventh pass's post-antenna wires)
     - 017ff1e to the antenna stage, the ECO as first drafted (``repair_design`` kept)
     - stopped in ``repair_design`` (RSZ-3006, a net with a diode among its loads)
     - -0.033 (extracted, sign-off's cell views, before the round)
     - -0.047
     - +0.023 (extracted, fast)
     - 0
     - not reached
     - 65,127 (before the ECO, after the antenna stage)
     - ``019_eco_in_signoff_views.rst``
   * - ECO ``func`` round trials with the capacitance sizing, cells held by the gaps next to them (two trials, scratch builds)
     - 017ff1e to the antenna stage, 6fa4761 with the capacitance sizing, then with the next-size room rule
     - ``func`` round routed to zero; extracted and timed in sign-off's cell views
     - -0.0025 and -0.005 (extracted after the round; +0.025 on the round's estimates)
     - -0.003 and -0.005
     - +0.030 (extracted, fast)
     - 0
     - 0 router violations, no pin over a capacitance limit
     - 65,127
     - ``019_eco_in_signoff_views.rst``
   * - ECO ``func`` round trial with row neighbours free within 5 um (scratch build)
     - 017ff1e to the antenna stage, the rules of a8ca69c
     - ``func`` round routed to zero; extracted and timed in sign-off's cell views
     - +0.0275 (extracted after the round; +0.085 on the round's estimates)
     - 0
     - +0.030 (extracted, fast)
     - 0
     - 0 router violations, no pin over a capacitance limit, port skew 0.378 ns
     - 65,127
     - ``019_eco_in_signoff_views.rst``
   * - eleventh pass, ECO of 6fa4761 at sign-off (``build_s13``)
     - 017ff1e to the antenna stage, 6fa4761 from the ECO on
     - ``make signoff`` from the ECO's first extraction: SIGNOFF FAIL (2 pins over their capacitance limit; slack only on its old pending row)
     - +0.049
     - 0
     - +0.030
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,127, 1,116,698
     - ``019_eco_in_signoff_views.rst``
   * - eleventh pass, ECO of a8ca69c (``build_s13``)
     - 017ff1e to the antenna stage, a8ca69c from the ECO on
     - ``make handoff``; the sign-off run with ``--record`` stopped once its grid check failed (one cell put back in the wrong orientation)
     - +0.085 (the ``func`` round's estimate)
     - not read
     - +0.023 (extracted, fast, before the round)
     - 0
     - 0 router violations in every round
     - 65,127
     - ``019_eco_in_signoff_views.rst``
   * - eleventh pass, ECO of a9514ea at sign-off (``build_s13``)
     - 017ff1e to the antenna stage, a9514ea from the ECO on
     - ``make handoff`` and ``signoff run --record``: SIGNOFF PASS, own checks 7 of 7
     - +0.021
     - 0
     - +0.030
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,127, 1,116,694
     - ``019_eco_in_signoff_views.rst``
   * - release run (``build_s13``)
     - fad064d
     - ``signoff run --release``: SIGNOFF PASS, record within 2% on 16 figures
     - +0.021
     - 0
     - +0.030
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,127, 1,116,694
     - ``019_eco_in_signoff_views.rst``
   * - fill in timing (``build_s13``)
     - 5ec6c10
     - ``make fill-timing``: the signed-off database extracted with its fill as ground wires
     - +0.009
     - 0
     - +0.029
     - 0
     - not run (the release run's GDS)
     - 65,127, 1,116,694
     - ``020_fill_in_timing.rst``
   * - first clean-checkout run
     - de9b175
     - ``make signoff`` from a fresh clone: SIGNOFF PASS, 32 passed (lock and record among them), own checks pass
     - +0.021
     - 0
     - +0.030
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,127, 1,116,694
     - ``021_signoff_from_clean_checkout.rst``
   * - clean-checkout run
     - 8243958
     - ``make signoff`` from a fresh clone: SIGNOFF PASS, 32 passed (lock and record among them), own checks and the model arcs of both modes pass, fill timing measured
     - +0.021
     - 0
     - +0.030
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,127, 1,116,694
     - ``021_signoff_from_clean_checkout.rst``
   * - release run 1.1 (the clean-checkout run's build)
     - 8243958
     - ``signoff run --release``: SIGNOFF PASS, 32 passed, lock and record (16 of 16) among them
     - +0.021
     - 0
     - +0.030
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,127, 1,116,694
     - ``021_signoff_from_clean_checkout.rst``
   * - new-RTL run (MBIST entry and status crossing, L40 and L41)
     - 000b7d8
     - detailed routing (0 violations after 33 iterations), antenna stage (0 antenna nets), ECO ``func`` round stopped in its legalization (L42)
     - -0.439 (global route, after repair)
     - -3.30
     - +0.037
     - 0
     - 0 router violations; no sign-off
     - 65,165, 1,122,388 (global route)
     - ``022_mbist_entry_and_status.rst``
   * - ECO run (the new-RTL run's routed database)
     - f7c1fd3
     - ECO, fill, views, ``signoff run``: SIGNOFF FAIL, 31 passed, failed ``record`` (excepted endpoints 380 against 340); own checks 6 of 7 (spare cells 150.3 um against 150)
     - +0.012
     - 0
     - +0.029
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,280, 1,123,101
     - ``023_layout_of_the_mbist_entry_repair.rst``
   * - ECO run with the spare top-up (the new-RTL run's routed database)
     - 6c9a472
     - ECO, fill, views, ``signoff run``: SIGNOFF FAIL, failed ``electrical`` (one clock leaf with fanout 9 against 8), ``rebuilt`` (views not yet copied) and ``record``; spare cells 144.9 um
     - +0.013
     - 0
     - +0.029
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,326, 1,123,743
     - ``025_spare_reach_and_signoff_of_the_current_rtl.rst``
   * - ECO run (the new-RTL run's routed database)
     - 17f1fd0
     - ECO, fill, views, ``signoff run --record``: SIGNOFF PASS, 31 passed; own checks 7 of 7 (spare cells 144.9 um)
     - +0.015
     - 0
     - +0.029
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,326, 1,123,743
     - ``025_spare_reach_and_signoff_of_the_current_rtl.rst``
   * - clean-checkout run (944c7dd through detailed routing, 17f1fd0 after)
     - 944c7dd, 17f1fd0
     - ``make signoff``: SIGNOFF PASS, 32 passed, record 16 of 16; own checks 7 of 7; final DEF and views equal to the ECO run's
     - +0.015
     - 0
     - +0.029
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,326, 1,123,743
     - ``025_spare_reach_and_signoff_of_the_current_rtl.rst``
   * - release run 1.2 (the clean-checkout run's build)
     - 7d93b1d
     - ``signoff run --release``: SIGNOFF PASS, 32 passed, lock and record (16 of 16) among them
     - +0.015
     - 0
     - +0.029
     - 0
     - 0 router violations, DRC 0, LVS clean, 0 antenna nets
     - 65,326, 1,123,743
     - ``025_spare_reach_and_signoff_of_the_current_rtl.rst``
