Runs
====

Each row is a run of the layout flow that decided something. Setup is the worst slack at ss in mode func, hold
the worst slack at ff over every mode, area the cell area without taps and fill. Placement rows are timed with
ideal clocks, later rows with the tree. The record named in the last column gives the cause and what followed.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - placed cells
     - area (um2)
     - record
   * - 8 candidates
     - detailed placement
     - +0.662
     - 0
     - -0.024
     -
     -
     - 21,677
     - 244,364
     - candidates.rst
   * - 16 candidates
     - detailed placement
     - +0.666
     - 0
     - -0.060
     -
     -
     - 25,062
     - 277,386
     - candidates.rst
   * - 32 candidates
     - detailed placement
     - +0.964
     - 0
     - +0.041
     -
     -
     - 32,604
     - 353,110
     - candidates.rst
   * - first global route
     - global route
     - +0.671
     - 0
     - +0.153
     - 9 edges, then 0
     -
     - 34,627
     - 369,752
     - global_route.rst
   * - first route to GDS
     - GDS, sign-off without function checks
     - +0.936
     - 0
     - +0.152
     - 0
     - 0
     - 34,677
     - 369,901
     - first_route.rst
   * - tree built for both modes
     - GDS, sign-off layout, timing and decks
     - +0.850
     - 0
     - +0.123
     - 0
     - 0
     - 34,083
     - 371,863
     - clock_tree.rst
   * - delay lines of two stages
     - clock tree
     - +0.910
     - 0
     - +0.150
     -
     -
     - 33,688
     - 367,843
     - delay_line_trim.rst
   * - inverters in the tree
     - clock tree
     - +0.980
     - 0
     - +0.150
     -
     -
     - 33,546
     - 366,146
     - inverter_tree.rst
   * - inverters, chains ending on a reset
     - GDS, sign-off timing
     - +0.962
     - 0
     - +0.143
     - 0
     - 0
     - 34,322
     - 369,459
     - inverter_tree.rst, chain_ends.rst
   * - hclk port buffer at the pin
     - global route
     - +0.908
     - 0
     - +0.150
     - 1 edge
     -
     -
     -
     - inverter_tree.rst
   * - hclk port buffer midway
     - GDS, sign-off layout, logic, timing and decks
     - +0.961
     - 0
     - +0.144
     - 0
     - 0
     - 34,337
     - 369,531
     - inverter_tree.rst, chain_ends.rst
   * - make signoff from a clean checkout (commit 9c00ae2)
     - GDS, whole sign-off, SIGNOFF PASS
     - +1.012
     - 0
     - +0.133
     - 0
     - 0
     - 34,337
     - 369,531
     - signoff_first.rst
   * - outline 2,442.6 x 1,822.4 um
     - global route
     -
     -
     -
     - 7 edges, then 1
     -
     -
     -
     - fixed_outline.rst
   * - outline 2,470.2 x 1,803.36 um, chains ending on a reset
     - GDS, own checks (four-state check fails)
     - +0.639
     - 0
     - +0.125
     - 0
     - 0
     - 33,653
     - 368,929
     - fixed_outline.rst
   * - scan outputs gated by test_mode
     - GDS, own checks
     - +1.224
     - 0
     - +0.132
     - 0
     - 0
     - 34,029
     - 371,057
     - fixed_outline.rst
   * - make signoff from a clean checkout (commit fd29545), release
     - GDS, whole sign-off with the density deck, SIGNOFF PASS, hand-off and release runs
     - +1.287
     - 0
     - +0.114
     - 0
     - 0
     - 34,131
     - 371,755
     - fixed_outline.rst, signoff_release.rst
   * - release 1.1, gates next to their registers (three gates)
     - clock tree, clk_core 3.368 to 3.516 ns at ss
     - +1.170
     - 0
     - +0.139
     -
     -
     - 34,241
     - 378,289
     - clock_gates.rst
   * - release 1.1, gates at the root (three gates)
     - GDS, clk_core 2.905 to 3.229 ns routed
     - +0.958
     - 0
     - +0.061
     - 0
     - 0
     - 34,578
     - 372,930
     - clock_gates.rst
   * - four gates, full sign-off (first run)
     - GDS, whole sign-off, electrical fails at scan_out[3] (no port buffer)
     - +1.033
     - 0
     - +0.119
     - 0
     - 0
     - 34,028
     - 372,899
     - signoff_release_1_1.rst
   * - output port buffers
     - GDS, whole sign-off, electrical fails on slew at scan_out[6]
     - +0.918
     - 0
     - +0.130
     - 0
     - 0
     - 34,487
     - 375,220
     - signoff_release_1_1.rst
   * - port buffers at the pins, test-control buffers of drive 4
     - GDS, whole sign-off, SIGNOFF PASS at 75.011 mW
     - +1.229
     - 0
     - +0.125
     - 0
     - 0
     - 34,166
     - 373,633
     - signoff_release_1_1.rst
   * - make signoff from a clean checkout (commit 0b28758), release 1.1
     - GDS, whole sign-off, SIGNOFF PASS, hand-off and release runs
     - +1.229
     - 0
     - +0.125
     - 0
     - 0
     - 34,166
     - 373,633
     - clock_gates.rst, signoff_release_1_1.rst
   * - release 1.1 layout timed with mode capture added (trial)
     - sign-off timing checks only, capture passes with scan_en free and with it held
     - +1.229
     - 0
     - +0.125
     - 0
     - 0
     - 34,166
     - 373,633
     - capture_mode.rst
   * - capture in the flow, first full sign-off
     - GDS, whole sign-off, only the record check fails (release 1.1 figures)
     - +1.041
     - 0
     - +0.116
     - 0
     - 0
     - 34,129
     - 372,795
     - capture_mode.rst
   * - make signoff from a clean checkout with the locked limits (commit 30ae74d), release 1.2
     - GDS, whole sign-off in func, shift and capture, SIGNOFF PASS, hand-off and release runs
     - +1.041
     - 0
     - +0.116
     - 0
     - 0
     - 34,129
     - 372,795
     - capture_mode.rst, signoff_release_1_2.rst
   * - idle-threshold change on the release 1.2 database, trial 1
     - change stage to GDS, sign-off layout and timing checks: grid, parasitics, electrical, power, ir, lvs and equiv fail; DRC counts the broken GDS
     - +1.040
     - 0
     - +0.116
     - 0
     - 23,708
     - 34,354
     - 374,604
     - eco_idle_threshold.rst
   * - idle-threshold change, trial 2
     - change stage to GDS, sign-off checks: grid, electrical and equiv fail
     - +1.041
     - 0
     - +0.116
     - 0
     - not run
     - 34,373
     - 374,628
     - eco_idle_threshold.rst
   * - idle-threshold change, trial 3
     - change stage to GDS, every sign-off check run passes; the abstract comparison fails on four us_class pins
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 34,387
     - 374,936
     - eco_idle_threshold.rst
   * - idle-threshold change, first full sign-off run (antennas repaired on the routed wires)
     - change stage to GDS, whole sign-off of the change, SIGNOFF PASS, figures recorded
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 34,387
     - 374,936
     - eco_idle_threshold.rst
   * - make signoff from a clean checkout with the locked files (commit 36eff12), release 1.3
     - release 1.2 layout and the change to GDS, whole sign-off of both, SIGNOFF PASS twice, hand-off and release runs
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 34,387
     - 374,936
     - signoff_release_1_3.rst
   * - finishing stage, trial 4 (first complete stage)
     - finishing stage to GDS; layout, logic and routing checks pass; density short in 414 windows
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 35,143
     - 380,375
     - finish_stage.rst
   * - finishing stage, trial 10 (clock keep-out, first full sign-off run)
     - finishing stage to GDS, whole sign-off: LVS finds the wells beside ef decaps untied
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 35,143
     - 380,375
     - finish_stage.rst
   * - make signoff from a clean checkout with the locked files (commit fd00c4c), then the finishing stage at
       5372642 in the same checkout, release 1.4
     - releases 1.2 and 1.3 to GDS with SIGNOFF PASS; the finishing stage to GDS, its sign-off without drc and
       record (goals failed on nets_rerouted), own checks, hand-off and chip-level runs
     - +1.040
     - 0
     - +0.116
     - 0
     - 0 (LVS, router); drc by the kit's decks
     - 35,143
     - 380,375
     - signoff_release_1_4.rst
   * - finishing stage, trials 14 to 16 (routing with every other net held)
     - stopped in the scratch routing (no access to 128 spare pins), in the spares' placement (a fence short of
       sites), and on 22 leaf nets over the antenna rule
     -
     -
     -
     -
     -
     -
     -
     - finish_stage.rst
   * - finishing stage, trial 18 (spares off the start's met1, 110 nets routed, the kit's class of the ef decap)
     - finishing stage to GDS, whole sign-off (scratch build): every check passed but record, which had no rows
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 35,131
     - 380,288
     - finish_stage.rst
   * - make signoff from a clean checkout with the locked files (commit f78cab0)
     - releases 1.2, 1.3 and 1.4 to GDS with SIGNOFF PASS; the clock measurement of the finished layout failed
       clk_core skew (a spare flop on the net of two clock gates), and the run was stopped in the fill-timing step
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 35,131
     - 380,288
     - signoff_release_1_4.rst
   * - make signoff from a clean checkout with the locked files (commit 658bb8f), release 1.4
     - releases 1.2, 1.3 and 1.4 to GDS with SIGNOFF PASS on all three and on the finished layout's release
       run; every own check passed but the density measurement (listed); hand-off and chip-level runs passed
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 35,131
     - 380,288
     - signoff_release_1_4.rst
   * - finishing stage, trial 20 (met1 and met2 fill clipped to the minimum spacing)
     - finishing stage to GDS on the release build of 658bb8f; own checks pass but FOM density; every met1 and
       met2 window in range
     - +0.731
     - 0
     - +0.140
     - 0
     - 0
     - 35,131
     - 380,288
     - finish_stage.rst
   * - make signoff from a clean checkout with the locked files (commit 84f3163), release 1.4
     - releases 1.2, 1.3 and 1.4 to GDS with SIGNOFF PASS on all three and on the finished layout's release
       run; every own check passed but the density measurement (FOM alone, listed); hand-off and chip-level
       runs passed
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 35,131
     - 380,288
     - signoff_release_1_4.rst
   * - metal-only change, trial 1 (first plan, changed nets routed at a top layer of met3)
     - the stage's scratch route; stopped by its wiring comparison, since two nets with met4 were routed anew
     - +0.829 (on a copy past the failure)
     - 0
     - +0.149
     - 0
     - 0
     - 35,131
     - 380,288
     - metal_change.rst
   * - metal-only change, trial 2 (second plan, stubs trimmed, via3 and met4 held)
     - the stage to GDS, reproducible (final DEF d1f8146a93fc); own checks pass but FOM density; masks differ on
       mcon to met3 only
     - +0.954
     - 0
     - +0.149
     - 0
     - 0
     - 35,131
     - 380,288
     - metal_change.rst
   * - sign-off of trial 2's layout (``signoff run signoff/dba_metal.toml``)
     - SIGNOFF FAIL: 29 checks passed; goals failed on cells_removed (the 65,747 ef decaps, listed as a fault of
       the command) and record had no row of the configuration yet
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 35,131
     - 380,288
     - metal_change.rst
   * - make signoff from a clean checkout with the locked files (commit 6ed29a9), release 1.5
     - releases 1.2, 1.3 and 1.4 equal to their releases with SIGNOFF PASS, the metal-only stage to GDS with
       SIGNOFF OPEN (the frozen check's count of the unchanged ef decaps, a fault of the command); every own check
       passed but the density measurements (FOM alone, listed); hand-off and chip-level runs passed
     - +1.040
     - 0
     - +0.116
     - 0
     - 0
     - 35,131
     - 380,288
     - signoff_release_1_5.rst
   * - SRAM clock gates: 16 gates in the root fence, branches built to each macro pin, late pins trimmed (release
       1.6 RTL, final DEF 7061b9777865)
     - detailed route; macro pins 2.807 to 3.071 ns at ss, partial sign-off (slack, electrical, clocks) passed
     - +0.980
     - 0
     - +0.136
     - 0
     - 0
     - 34,771
     - 379,261
     - sram_clock_tree.rst
   * - release 1.6, first release run (commit 85fb5b4), stopped
     - routed layout; SIGNOFF FAIL on a netlist with a cell and a net of one name, partial parasitics on the SRAM
       branch nets; then 145 pins off release 1.2's
     - +0.980
     - 0
     - +0.136
     - 0
     - 0
     - 34,771
     - 379,261
     - layout_release_1_6.rst
   * - release 1.6 pins, names, PLACE_DENSITY 0.62, slew margin on the global routes (commit 570c99e)
     - detailed route and finishing stage; electrical, slack and frozen checks passed; 48.12% routed, 48.24%
       finished
     - +0.664
     - 0
     - +0.119
     - 0
     - 0
     - 33,941
     - 375,292
     - layout_release_1_6.rst
   * - make signoff from a clean checkout with the locked files (commit 9dde134), release 1.6
     - routed and finished layouts with SIGNOFF PASS, signoff --release passing on both; own checks of
       the routed layout passed; density (FOM) and one spare cluster's place failed on the finished one;
       hand-off passed, four-copy timing missed map_data hold by 0.018 ns at ff in shift and capture
     - +0.733
     - 0
     - +0.112
     - 0
     - 0
     - 34,673
     - 380,559
     - signoff_release_1_6.rst
   * - make signoff from a clean checkout with the locked files (commit 62de076), release 1.6
     - routed and finished layouts with SIGNOFF PASS, signoff --release passing on both; every own check passed
       but the FOM density of the finished layout (listed); hand-off and four-copy timing passed
     - +0.733
     - 0
     - +0.112
     - 0
     - 0
     - 34,697
     - 380,731
     - signoff_release_1_6.rst
