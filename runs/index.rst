.. ---------------------------------------------------------------------------
.. index.rst    Run table of barbel_rfc
.. ---------------------------------------------------------------------------

Runs of barbel_rfc
==================

Every run that decided something is listed below, with its record. Setup
figures are ``clk_core`` at the slow corner (1.08 V, 125 C) with 5% OCV and
260 ps of uncertainty, hold figures at the fast corner. Before the clock tree
clocks are ideal. Area is the standard-cell area without the SRAMs, after
synthesis or at the stage reached (the SRAMs add 1,430,642 um2), and
utilization counts cells and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 001
     - 685c5dd
     - synthesis
     - +1.07 (estimate)
     - 0
     -
     -
     -
     - 522,753
     - 001_first_synthesis.rst
   * - 002
     - 685c5dd
     - placement
     - +0.368, then +0.600
     - 0
     - -0.24
     -
     -
     - about 668,000 (57.9%)
     - 002_first_placement.rst
   * - 003
     - eb2f279
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - 003_random_start.rst
   * - 004
     - ec6579c
     - mutants
     -
     -
     -
     -
     -
     -
     - 004_mutants.rst
   * - 005
     - 217bd59
     - placement (CI)
     - +0.419
     - 0
     - -0.248
     -
     -
     - 667,579 (57.9%)
     - 005_ci_placement.rst
   * - 006
     - 9c8b0d0
     - filled GDS
     - +1.402 (routed), +1.475 (sign-off)
     - 0
     - +0.007 (routed), +0.028 (sign-off)
     - 0 on real tracks
     - 0 (router)
     - 690,381 (59%)
     - 006_clock_tree_to_gds.rst
   * - 007
     - 070c004
     - density check
     - +1.40
     - 0
     -
     - 0 on real tracks
     - 0 (router)
     -
     - 007_metal2_window.rst
   * - 008
     - 070c004
     - whole sign-off
     - +1.475
     - 0
     - +0.028
     -
     - 15 markers on fill (DRC deck)
     - 690,381 (58.5%)
     - 008_full_signoff.rst
   * - 009
     - 070c004
     - power and drop
     -
     -
     -
     -
     -
     -
     - 009_peak_power.rst
   * - 010
     - b99251e
     - routed and filled (scratch builds)
     - +1.409
     - 0
     - +0.067
     - 0 on real tracks
     - 0 (router); density and filler rules pass
     - 686,202 (58%)
     - 010_closure_flow.rst
   * - 011
     - 547fb29
     - hand-off views and read-back
     -
     -
     - +0.041 (views' SPEF)
     -
     -
     -
     - 011_views.rst
   * - 012
     - 547fb29
     - whole sign-off, clean checkout (SIGNOFF PASS)
     - +1.498
     - 0
     - +0.056
     - 0 on real tracks
     - 0 (DRC deck)
     - 686,202 (58.4%)
     - 012_signoff.rst
   * - 013
     - 08bdfdd
     - release run, clean checkout (SIGNOFF PASS with ``--release``)
     - +1.498
     - 0
     - +0.056
     - 0 on real tracks
     - 0 (DRC deck)
     - 686,202 (58.4%)
     - 013_release.rst
   * - 014
     - 468bf1b
     - ECO 1 on release 1.0, recording sign-off (SIGNOFF PASS barbel_rfc-eco1)
     - +1.460
     - 0
     - +0.056
     - 0 on real tracks
     - 0 (DRC deck)
     - 686,202 (58.4%)
     - 014_eco1.rst
   * - 015
     - 78e0249
     - first release run of 1.1, clean checkout (both SIGNOFF PASS, ECO's own checks split by quoting)
     - +1.460
     - 0
     - +0.056
     - 0 on real tracks
     - 0 (DRC deck)
     - 686,202 (58.4%)
     - 015_release_1_1_first.rst
   * - 016
     - 35d09f0
     - release run of 1.1, clean checkout (SIGNOFF PASS with ``--release`` for 1.0 and 1.1)
     - +1.460
     - 0
     - +0.056
     - 0 on real tracks
     - 0 (DRC deck)
     - 686,202 (58.4%)
     - 016_release_1_1.rst
   * - 017
     - f38b88e
     - derivative synthesis, 64% outline 2,235 x 1,490 um routed
     - +1.488
     - 0
     - +0.095
     - 0 on real tracks, tightest 112%
     - 0 (router)
     - 695,073 (67.1%)
     - 017_compact_first.rst
   * - 018
     - f38b88e
     - compact outline 2,185 x 1,457 um routed, taken for 2.0
     - +0.779
     - 0
     - +0.064
     - 0 on real tracks, tightest 131%
     - 0 (router)
     - 701,389 (70.3%)
     - 018_compact_outline.rst
   * - 019
     - 8b01568
     - capture strips at the channel mouths, global route failed
     - +0.297 (placed)
     - 0
     -
     - failed, tightest 170%
     -
     -
     - 019_capture_strips.rst
   * - 020
     - 8c9b851
     - release 2.0, recording sign-off (SIGNOFF PASS barbel_rfc-compact)
     - +0.313
     - 0
     - +0.064
     - 0 on real tracks
     - 0 (DRC deck)
     - 701,478 (70.3%)
     - 020_compact_signoff.rst
   * - 021
     - 7913156
     - release run of 2.0, clean checkout (SIGNOFF PASS with ``--release`` for 1.0, 1.1 and 2.0)
     - +0.313
     - 0
     - +0.064
     - 0 on real tracks
     - 0 (DRC deck)
     - 701,478 (70.3%)
     - 021_release_2_0.rst
   * - 022
     - 7913156
     - release 2.0's routed layout timed at 7.50 ns on sign-off's parasitics
     - -0.887
     - not read (54 endpoints under +0.1)
     -
     -
     -
     - 701,478
     - 022_paths_at_7_50.rst
   * - 023
     - a079b78 (earlier settings)
     - grade, first routed layout; sign-off slack and electrical only
     - +0.240
     - 0
     - +0.087
     - 16,334 tracks over, all with free tracks
     - not run
     - not read
     - 023_grade_first.rst
   * - 024
     - a079b78 (variant ``fast_b``)
     - grade with long nets buffered at 500 um, routed (dropped)
     - +0.140 (flow, after ECO)
     - 0
     - not read
     - 17,469 tracks over, all with free tracks
     - not run
     - not read
     - 024_grade_long_nets.rst
   * - 025
     - a079b78
     - grade, routed; sign-off slack, electrical and clocks only
     - +0.149
     - 0
     - +0.092
     - 17,145 tracks over, all with free tracks
     - not run
     - not read
     - 025_grade_taken.rst
   * - 026
     - ee6ab23
     - grade, recording sign-off run (SIGNOFF FAIL, crossings)
     - +0.284
     - 0
     - +0.082
     - 13,404 tracks over, all with free tracks
     - 0 (DRC deck)
     - 697,776 (70%)
     - 026_grade_lead.rst
   * - 027
     - 6782f04
     - grade with the stitch fix, recording sign-off run (SIGNOFF PASS, stopped in its own checks)
     - +0.162
     - 0
     - +0.049
     - 18,326 tracks over, all with free tracks
     - 0 (DRC deck)
     - 715,249 (71%)
     - 027_grade_chain_end.rst
   * - 028
     - 1e3c385
     - grade with the branch's stage search, recording sign-off run (SIGNOFF PASS, every own check passing)
     - +0.607
     - 0
     - +0.080
     - 16,899 tracks over, all with free tracks
     - 0 (DRC deck)
     - 696,679 (70.2%)
     - 028_grade_signoff.rst
   * - 029
     - dc13b91
     - release run of 3.0, clean checkout (SIGNOFF PASS with ``--release`` for 1.0, 1.1, 2.0 and 3.0)
     - +0.607 (3.0)
     - 0
     - +0.080 (3.0)
     - 16,899 tracks over, all with free tracks (3.0)
     - 0 (DRC deck)
     - 696,679 (70.2%, 3.0)
     - 029_release_3_0.rst
   * - 030
     - 29786f8
     - windowed peak power of releases 1.0 to 3.0, re-recorded sign-off (SIGNOFF PASS on all four)
     - +0.607 (3.0)
     - 0
     - +0.080 (3.0)
     - 16,899 tracks over (3.0)
     - 0 (DRC deck)
     - 696,679 (3.0)
     - 030_power_windows.rst
   * - 031
     - 8b85c78
     - release 3.1, RTL levers on the grade's flow, sign-off without a record row (29 passed, record failed)
     - +0.572
     - 0
     - +0.051
     - 15,008 tracks over, all with free tracks
     - 0 (DRC deck)
     - 703,699 (70.4%)
     - 031_lowpower_rtl.rst
   * - 032
     - 1cfdd26
     - flow levers tried on release 3.0's netlist (trial variants fast_lp*), routed and slack checked
     - +0.196 to +0.617
     - 0
     - +0.055 to +0.091
     - 7,399 to 16,421 tracks over by seed
     - 0 (router)
     - 689,374 to 707,966
     - 032_flow_levers.rst
   * - 033
     - 1cfdd26
     - release 3.1, every lever, recording sign-off run (SIGNOFF PASS)
     - +0.152
     - 0
     - +0.085
     - 15,418 tracks over, all with free tracks
     - 0 (DRC deck)
     - 703,256 (70.4%)
     - 033_lowpower_signoff.rst
   * - 034
     - 7687c09
     - release run of 3.1, clean checkout (SIGNOFF PASS with ``--release`` for 1.0, 1.1, 2.0, 3.0 and 3.1)
     - +0.152 (3.1)
     - 0
     - +0.085 (3.1)
     - 15,418 tracks over, all with free tracks (3.1)
     - 0 (DRC deck)
     - 703,256 (70.4%, 3.1)
     - 034_release_3_1.rst
   * - 035
     - 6c524a9 (scripts of this record)
     - timing of the release databases of 1.0, 2.0 and 3.0 from run 034, one corner a session (nothing built)
     - +0.313 (2.0 address path, 8.70 ns)
     -
     -
     -
     -
     -
     - 035_grade_figures.rst
   * - 036
     - 85d83df to 6182916
     - global routing of release 4.0's outline and placement trials (``deep_t0`` to ``deep_t12``)
     - +0.98 to +1.20 (global route)
     - 0
     -
     - 360 tracks (0.45 density) to 1 track (routability aim 0.7); 795 on the smaller outline
     -
     - 536,448 after synthesis (57.5% placed)
     - 036_deep_outline.rst
   * - 037
     - 815d842 (layout), 98b06aa (record)
     - recording sign-off run of release 4.0 (SIGNOFF PASS barbel_rfc-deep, 29 passed)
     - +0.937
     - 0
     - +0.066
     - 1 track over, with free tracks
     - 0 (DRC deck)
     - 725,112 (58.0%)
     - 037_deep_signoff.rst
   * - 038
     - 98b06aa
     - release run of 4.0, clean checkout (SIGNOFF PASS with ``--release`` for 1.0, 1.1, 2.0, 3.0, 3.1 and 4.0)
     - +0.937 (4.0)
     - 0
     - +0.066 (4.0)
     - 1 track over, with free tracks (4.0)
     - 0 (DRC deck)
     - 725,112 (58.0%, 4.0)
     - 038_release_4_0.rst
   * - 039
     - 4ed3ecf (RTL and layout), e1161ce and c8250cd (testbench)
     - release 4.0 with the register handshake after a core reset mended, laid out afresh (SIGNOFF PASS barbel_rfc-deep, 29 passed; the deep-leads selftest failed on its fixed 1.60 ns and was mended)
     - +0.983
     - 0
     - +0.043
     - 1 track over, with free tracks
     - 0 (DRC deck)
     - 715,750 (57.8%)
     - 039_deep_handshake.rst
   * - 040
     - bbe1627, 4.0's sign-off again at c44c81e
     - release run of 4.0 mended, clean checkout (SIGNOFF PASS with ``--release`` for 1.0, 1.1, 2.0, 3.0 and 3.1; 4.0 failed ``record`` on figures of its first layout, then SIGNOFF PASS at c44c81e)
     - +0.983 (4.0)
     - 0
     - +0.043 (4.0)
     - 1 track over, with free tracks (4.0)
     - 0 (DRC deck)
     - 715,750 (57.8%, 4.0)
     - 040_release_4_0_mended.rst
   * - 041
     - fc2611b (ECO script), b93ac53 (patches)
     - ECO 2 on releases 1.0 to 3.1, metal only, recording sign-off of each (SIGNOFF PASS barbel_rfc-eco2, -eco1-eco2, -compact-eco2, -fast-eco2 and -lowpower-eco2, 30 passed each)
     - +0.152 to +1.497 (3.1 to 1.0)
     - 0
     - +0.056 to +0.085
     - not read (29 to 34 nets routed again incrementally, 0 router violations)
     - 0 (DRC deck)
     - unchanged, 0 cells added or moved
     - 041_eco2.rst
