Runs
====

Each run that decided something has a record in this folder. The table gives
the stage that the run reached and its main figures. Setup figures are at the
slow corner (SS, 5% derates, 30 ps uncertainty) and hold at the fast corner.
Before the clock tree, clocks are ideal, so hold is not yet meaningful.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - synthesis, 16 lanes
     - +5 (synthesis estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 7,164 (46,016 cells)
   * - `r02 <r02_first_placement.rst>`_
     - detailed placement
     - +29.9
     - 0
     - -7.4 (ideal clocks)
     - 2,524 at placement
     - not routed
     - 8,650 (52.58% of the core)
   * - `r03 <r03_stream_reset.rst>`_
     - detailed placement
     - +0.2
     - 0
     - -9.7 (ideal clocks)
     - 2,764 at placement
     - not routed
     - 8,304
   * - `r05 <r05_first_route.rst>`_
     - GDS (routed and filled)
     - +56.8 (sign-off +69.5)
     - 0
     - +8.2 (sign-off +7.4)
     - 0 after repair
     - 0 router violations (deck not run)
     - 8,852 (54,893 cells)
   * - `r06 <r06_first_signoff.rst>`_
     - whole sign-off run (SIGNOFF PASS)
     - +111.2 (sign-off)
     - 0
     - +8.2 (sign-off)
     - 0
     - 0
     - 8,946 (53,779 cells)
   * - `r07 <r07_signoff_pass.rst>`_
     - whole sign-off run (SIGNOFF PASS), own checks pass
     - +77.7 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 8,957 (53,897 cells)
   * - `r08 <r08_merge_and_resets.rst>`_
     - whole sign-off run (SIGNOFF PASS), own checks pass
     - +72.9 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 9,218 (55,913 cells)
   * - `r09 <r09_hold_and_outline.rst>`_
     - whole sign-off run from a clean checkout (SIGNOFF PASS), own checks pass after a fix to the reset check's file list
     - +90.8 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 9,082 (54,282 cells)
   * - `r10 <r10_release_1_0.rst>`_
     - release 1.0: whole sign-off run with the release bars from a clean checkout (SIGNOFF PASS), own checks and views
     - +90.8 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 9,082 (54,282 cells)
   * - `r11 <r11_signoff_at_v1_0.rst>`_
     - make signoff at v1.0 from a clean checkout (SIGNOFF PASS), every own check passes
     - +90.8 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 9,082 (54,282 cells)
   * - `r12 <r12_release_1_1_eco.rst>`_
     - release 1.1 as an ECO on the routed r10 database: whole sign-off run of the ECO configuration (SIGNOFF PASS), own checks pass
     - +78.1 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 9,156 (54,819 cells)
   * - `r13 <r13_release_1_1.rst>`_
     - release 1.1: whole sign-off run of the ECO configuration with the release bars from a clean checkout (SIGNOFF PASS), own checks and views
     - +78.1 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 9,156 (54,819 cells)
   * - `r14 <r14_signoff_both_releases.rst>`_
     - make signoff of both releases from a clean checkout (SIGNOFF PASS twice), every own check passes
     - +90.8 and +78.1 (sign-off)
     - 0
     - +3.0 and +3.0 (sign-off)
     - 0
     - 0
     - 9,082 and 9,156
   * - `r15 <r15_grade_budgets.rst>`_
     - release 1.0's routed database timed at the 1,200 MHz grade's 833 ps, paths split into cell and wire delay
     - -96.6 (router's timer, flow extraction)
     - not summed
     - +10.9 at SS (FF not timed)
     - as in r10
     - as in r10
     - 9,082 (54,282 cells)
   * - `r16 <r16_synchronizer_mtbf.rst>`_
     - circuit simulation of the synchronizer flops at SS, MTBF at 1,000 and 833 ps
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - `r17 <r17_grade_layout.rst>`_
     - 1,200 MHz grade: five layout trials to GDS and two whole sign-off runs of lastovo_1200 (SIGNOFF OPEN: three runs of the locked bench can't run at 833 ps)
     - +44.9 (sign-off, at 833 ps)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 9,239 (56,276 cells)
   * - `r18 <r18_release_1_2.rst>`_
     - release 1.2: make release of the 1,200 MHz grade from a clean checkout, sign-off run with the release bars (SIGNOFF FAIL: the pending bench runs count), own checks and views pass
     - +44.9 (sign-off, at 833 ps)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0
     - 9,239 (56,276 cells)
   * - `r19 <r19_signoff_three_releases.rst>`_
     - make signoff of releases 1.0, 1.1 and 1.2 side by side from a clean checkout (SIGNOFF PASS, PASS, OPEN); release 1.0's scan and reset checks stopped on a path fault, fixed in 8336c04 and passed on the same build
     - +90.8, +78.1 and +44.9 (sign-off)
     - 0
     - +3.0, +3.0 and +3.7 (sign-off)
     - 0
     - 0
     - 9,082, 9,156 and 9,239
   * - `r20 <r20_signoff_three_releases.rst>`_
     - make signoff of releases 1.0, 1.1 and 1.2 side by side from a clean checkout at 2f56e86 (SIGNOFF PASS, PASS, OPEN), every own check passes
     - +90.8, +78.1 and +44.9 (sign-off)
     - 0
     - +3.0, +3.0 and +3.7 (sign-off)
     - 0
     - 0
     - 9,082, 9,156 and 9,239
   * - `r21 <r21_bench_any_period.rst>`_
     - testbench at any clk period with reg_clk's phase walking: all twelve runs of release 1.0 at 1.0 and 0.833 ns and of release 1.1 at 1.0, 0.9, 0.833 and 0.75 ns pass (make bench-periods); coverage and mutants at 1.0 ns unchanged
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
     - not a layout run
   * - `r22 <r22_register_port_region.rst>`_
     - 1,200 MHz grade: register-port placement region trials, the 20 um region adopted; whole sign-off run with the new bench (every design item passes, four checks fail only on stale pending rows)
     - +39.1 (sign-off, at 833 ps)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 9,245 (56,500 cells)
   * - `r23 <r23_release_1_2.rst>`_
     - release 1.2: make release of the 1,200 MHz grade from a clean checkout of e285682, sign-off run with the release bars (SIGNOFF PASS, 31 checks), own checks and views pass
     - +39.1 (sign-off, at 833 ps)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 9,245 (56,500 cells)
   * - `r24 <r24_signoff_three_releases.rst>`_
     - make signoff of releases 1.0, 1.1 and 1.2 side by side with the new bench, after r23 in the same clean checkout of e285682 (SIGNOFF PASS, PASS, PASS), every own check passes, final DEFs of 1.0 and 1.1 equal run r20's
     - +90.8, +78.1 and +39.1 (sign-off)
     - 0
     - +3.0, +3.0 and +4.0 (sign-off)
     - 0
     - 0
     - 9,082, 9,156 and 9,245
   * - `r25 <r25_seed_three.rst>`_
     - the grade at placement seeds 1, 2 and 3 with the kit's and with marked SRAM views; the seed-3 miss came from an SRAM clock pin chosen as the port reference
     - +32.8 at seed 3 with marked views (router, final), +13.5 without
     - 0
     - +5.4 at seed 3 with marked views, -1.2 without
     - 0
     - not run
     - 9,245 at seed 1 (56,500 cells)
   * - `r26 <r26_release_1_3_layout.rst>`_
     - release 1.3, 32 spare clusters after global placement, the tap buffers sized up, seeds 1, 2 and 3
     - +21.6, +34.5 and +3.8 (router, final); +24.1 (sign-off, seed 1)
     - 0
     - +5.3, +2.3 and +5.3 (router, final); +3.98 (sign-off, seed 1)
     - 0
     - 0 (sign-off routing check)
     - 9,468 at seed 1 (57,123 cells, 576 spare)
   * - `r27 <r27_release_1_4_eco.rst>`_
     - release 1.4, the counter clear wired by hand with 15 spare cells on release 1.3's layout, 46 nets routed on M2 to M5 and spliced
     - +21.6 (router, final), as release 1.3
     - 0
     - +5.3 (router, final), as release 1.3
     - 0
     - 9 open wire ends of kept branches (router's checker); sign-off routing passes
     - as release 1.3
   * - `r28 <r28_release_1_3.rst>`_
     - release 1.3: make release from clean checkouts of 443b6c6 and 3273bce (only ``record`` failed) and f776a5b (SIGNOFF PASS, 31 checks, release bars), own checks and views pass
     - +24.1 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 9,353 (57,123 cells)
   * - `r29 <r29_release_1_4.rst>`_
     - release 1.4: make release from clean checkouts of 3a11113 and 5092ccb; ``record`` failed at both, and three more checks at the first for want of the resynthesized netlist
     - +24.1 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 9,353 (57,123 cells)
   * - `r30 <r30_signoff_five_releases.rst>`_
     - make signoff of the five releases with the release bars from a clean checkout of 247e63d: SIGNOFF PASS for 1.0, 1.2 and 1.3; 1.1 lost its routing check to the out-of-memory killer and its repeat and 1.4's run ended with the session
     - +90.8, +39.1 and +24.1 (sign-off, 1.0, 1.2, 1.3)
     - 0
     - +3.0, +4.0 and +4.0 (sign-off)
     - 0
     - 0
     - 9,082, 9,245 and 9,353
   * - `r31 <r31_release_1_4.rst>`_
     - release 1.4: make release from a clean checkout of af0bfa3 (SIGNOFF PASS, 31 checks, release bars), own checks and views pass
     - +24.1 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0
     - 0
     - 9,353 (57,123 cells)
   * - `r32 <r32_exception_ends_and_models.rst>`_
     - release 1.4's excepted endpoints counted by line (the clear's 128 counter flops), the cause of its models' shift (the database read back from DEF), and the line mutants judged by every clear run
     - not timed
     - not timed
     - not timed
     - not routed again
     - not routed again
     - as release 1.3
   * - `r33 <r33_signoff_five_releases.rst>`_
     - make signoff of the five releases with the release bars from a clean checkout of 34f14a3: SIGNOFF PASS for 1.0, 1.1, 1.2, 1.3 and 1.4, every own check passes, final DEFs equal the earlier runs'
     - +90.8, +78.1, +39.1, +24.1 and +24.1 (sign-off)
     - 0
     - +3.0, +3.0, +4.0, +4.0 and +4.0 (sign-off)
     - 0
     - 0
     - 9,082, 9,156, 9,245, 9,353 and 9,353
   * - `r34 <r34_tree_step_hook.rst>`_
     - release 1.3's tree step as a hook on the grade's: tree databases byte-equal to the copy's at seeds 1 and 3, final DEFs of 1.0, 1.2 and 1.3 unchanged
     - as before
     - 0
     - as before
     - not routed again
     - not routed again
     - as before
   * - `r35 <r35_release_2_0_layout.rst>`_
     - release 2.0 in the compact outline: three trials on one floorplan, the spare count from its own netlist and the tree's setup repair without cell moves; seeds 1, 2 and 3 meet setup and hold
     - +112.2, +98.3 and +103.3 (router)
     - 0
     - +5.3, +5.1 and +5.2 (router)
     - 1 at global route, 0 after
     - 0
     - 9,258 (57,351 cells)
   * - `r36 <r36_release_2_0_signoff.rst>`_
     - release 2.0's first whole sign-off run in the working tree: every check passes but record, which then got its row
     - +112.3 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 9,258 (57,351 cells)
   * - `r37 <r37_release_2_0.rst>`_
     - make release of release 2.0 from a clean checkout of cf54b28: SIGNOFF PASS with the release bars, every own check passes
     - +112.3 (sign-off)
     - 0
     - +3.8 (sign-off)
     - 0
     - 0
     - 9,258 (57,351 cells)
   * - `r38 <r38_signoff_six_releases.rst>`_
     - make signoff of the six releases with the release bars from a clean checkout of cf54b28: SIGNOFF PASS for 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0, every own check passes, final DEFs of 1.0 to 1.4 equal run r33's
     - +90.8, +78.1, +39.1, +24.1, +24.1 and +112.3 (sign-off)
     - 0
     - +3.0, +3.0, +4.0, +4.0, +4.0 and +3.8 (sign-off)
     - 0
     - 0
     - 9,082, 9,156, 9,245, 9,353, 9,353 and 9,258
   * - `r39 <r39_release_2_0_corrected_count.rst>`_
     - release 2.0 with the corrected-bit count mended: synthesis, proof and layout at seeds 1, 2 and 3, router's final report
     - +95.8, +97.4 and +61.5
     - 0
     - +4.6, +5.2 and +5.1
     - 1, 6 and 2
     - 0
     - 9,279 (57,083 cells, seed 1, sign-off)
   * - `r40 <r40_release_2_0_record.rst>`_
     - release 2.0's whole run stopped on a thirteenth bench run, then the figures recorded by a partial run in the working tree
     - +106.9 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 9,279 (57,083 cells)
   * - `r41 <r41_release_2_0.rst>`_
     - make release of release 2.0 from a clean checkout of a716903: SIGNOFF PASS with the release bars, every own check passes
     - +106.9 (sign-off)
     - 0
     - +2.8 (sign-off)
     - 0
     - 0
     - 9,279 (57,083 cells)
   * - `r42 <r42_signoff_six_releases_2.rst>`_
     - make signoff of the six releases with the release bars from a clean checkout of 8d5a780: SIGNOFF PASS for 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0, every own check passes, final DEFs equal runs r33 and r39
     - +90.8, +78.1, +39.1, +24.1, +24.1 and +106.9 (sign-off)
     - 0
     - +3.0, +3.0, +4.0, +4.0, +4.0 and +2.8 (sign-off)
     - 0
     - 0
     - 9,082, 9,156, 9,245, 9,353, 9,353 and 9,279
