Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the locked uncertainties, with ideal
clocks before the tree and from sign-off's own extraction once routed.
Area is the placed design's cell and macro area. Commits are those of the
RTL and flow that the run used. ``signoff.csv`` holds the figures of the
last ``make signoff`` (``signoff run --record``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk (ps)
     - TNS clk (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - 0274c85
     - synthesis, ``NUM_TAGS`` 32, 52, 64
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,082 (64)
   * - `r02 <r02_trial_placement.rst>`_
     - 0274c85
     - detailed placement
     - -0.5
     - -0.5
     - not run
     - not run
     - not run
     - 13,209
   * - `r03 <r03_clock_tree_trial.rst>`_
     - 0274c85
     - clock tree (failed its targets)
     - see record
     - see record
     - -37
     - not run
     - not run
     - see record
   * - `r04 <r04_wake_rules.rst>`_
     - e7f4986
     - bench, synthesis at ``NUM_TAGS`` 32, 36, 40, placement
     - -109.5
     - -15,584
     - not run
     - not run
     - not run
     - 14,112
   * - `r05 <r05_placement.rst>`_
     - b8b1abf
     - global placement with checks, detailed placement
     - -35.3
     - -2,962
     - not run
     - not run
     - not run
     - 13,693
   * - `r06 <r06_first_full_pass.rst>`_
     - b9f750b
     - clock tree, routing, GDS, ``make signoff``
     - +10.1 (routed)
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 14,692
   * - `r07 <r07_gate_split_and_stitch.rst>`_
     - 706c1a2
     - global route (r06's netlist)
     - -1.9 (global route)
     - -9.9
     - +10.1 (FF, global route)
     - 0
     - not run
     - 14,500
   * - `r08 <r08_picker_review_fixes.rst>`_
     - b39ef0c
     - bench at 32 and 64 tags, synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,813 (synthesis)
   * - `r09 <r09_num_tags_32_rebuild.rst>`_
     - 1808982
     - global route; detailed routing stopped with the session
     - +0.9 (global route)
     - 0
     - met (flow's view)
     - 0
     - not run
     - 11,997 (synthesis)
   * - `r10 <r10_balanced_chains.rst>`_
     - 7d1cad3
     - global route (r06's netlist)
     - -2.6 (global route)
     - -35.0
     - +11.6 (FF, global route)
     - 0
     - not run
     - 14,503
   * - `r11 <r11_eco_on_r06.rst>`_
     - e085918
     - ECO on r06's routed block, GDS, electrical and clocks
     - not run
     - not run
     - -1.2 before the ECO (flow's view)
     - n/a
     - 0 (ECO route)
     - 14,692 + 32 buffers
   * - `r12 <r12_closure_32_tags.rst>`_
     - ff5df6c
     - ``make signoff`` from an empty build folder, 32 tags
     - -9.1 (routed)
     - -16.8
     - +6.5 (FF)
     - 0
     - 0
     - 13,704
   * - `r13 <r13_setup_margin.rst>`_
     - 83b5334
     - ``make signoff`` from an empty build folder, setup margin 20 ps
     - -1.1 (routed)
     - -2.8
     - +2.6 (FF)
     - 0
     - 0
     - 13,704
   * - `r14 <r14_port_clock_balance.rst>`_
     - fb1b0ad
     - ``make signoff`` from an empty build folder, port clock balance, ECO setup swap
     - +16.0 (routed)
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 13,713
   * - `r16 <r16_review_fixes.rst>`_
     - 146abbe
     - ``make signoff`` from an empty build folder, picker review RTL
     - +15.4 (routed)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 13,716
   * - `r16b <r16b_eco_slew_split.rst>`_
     - f2f1f9e
     - ECO, views and sign-off again on r16's routed block
     - +8.0 (routed)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 13,716
   * - `r17 <r17_empty_folder_repeat.rst>`_
     - f2f1f9e
     - ``make signoff`` from an empty build folder, repeat of r16b
     - +8.0 (routed)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 13,716
   * - `r18 <r18_signoff_pass.rst>`_
     - b1aa340
     - ``make signoff`` from an empty build folder, SIGNOFF PASS
     - +8.0 (routed)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 13,716
   * - `r19 <r19_release_1.0.rst>`_
     - 765a71a
     - ``make signoff`` from an empty build folder, release 1.0, SIGNOFF PASS
     - +8.0 (routed)
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 13,716
   * - `r20 <r20_rate_change_placement.rst>`_
     - 6d4cbf2 to 1d8246e
     - placement, rate change, five trials (r20a to r20e)
     - -21.1 (r20e)
     - -21 (r20e)
     - n/a
     - n/a
     - n/a
     - 13,053 (r20e)
   * - `r21 <r21_rate_change_first_build.rst>`_
     - 2bad2dd
     - ``make signoff`` from an empty build folder, SIGNOFF FAIL (gatesim, rtl, structure, rebuilt, goals, faults)
     - +3.5 after the ECO (flow parasitics; -35.5 before it)
     - 0
     - met after the tree and at global routing
     - 0
     - 0
     - 14,406
   * - `r22 <r22_release_1.1_build.rst>`_
     - 6af72a5, sign-off at e774965
     - ``make signoff`` from an empty build folder (SIGNOFF FAIL on 1.0's views and two open faults), then at e774965 on its build: SIGNOFF PASS, release 1.1
     - +17.8 (routed, sign-off; -16.9 before the ECO)
     - 0
     - +4.6 (FF)
     - 0
     - 0
     - 14,030
   * - `r23 <r23_completion_fence_trial.rst>`_
     - 6af72a5 with a trial fence
     - placement, completion unit in the host fence
     - -49.3
     - -6,326
     - n/a
     - n/a
     - n/a
     - 13,307
   * - `r25 <r25_read_age_and_shift_timing.rst>`_
     - e7975a3, sign-off at 35c61ce
     - ``make signoff`` from an empty build folder (exact read age, framer drop, shift constraints), SIGNOFF FAIL on r22's views only, then at 35c61ce on its build: SIGNOFF PASS
     - +18.7 (routed, sign-off; -33.3 before the ECO)
     - 0
     - +0.76 (FF)
     - 0
     - 0
     - 14,028
