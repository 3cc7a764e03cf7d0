Runs
====

One row for each run that decided something. Slack is at the slow corner with 5% derates and
the specification's uncertainty, with ideal clocks before the clock tree. Overflow is the global
router's count of overflowed tracks after placement. Records of the runs follow the table.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 12 8 10 8 12

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - first-placement
     - slice
     - placement
     - +26.3
     - 0
     - not run
     - 56 edges
     - not run
     - 240.84 x 98.01 um
   * - first-placement
     - top
     - placement
     - -1003.3
     - -639,372
     - not run
     - 3,636 edges
     - not run
     - 272.86 x 894.24 um
   * - top-structure
     - top
     - placement
     - +46.5
     - 0
     - not run
     - not read
     - not run
     - 249.64 x 980.64 um
   * - outline-and-repair
     - slice
     - placement
     - +45.5
     - 0
     - not run
     - 97
     - not run
     - 217.62 x 108.81 um, 64.2%
   * - outline-and-repair
     - top
     - placement
     - +46.5
     - 0
     - not run
     - 0
     - not run
     - 249.64 x 980.64 um

   * - landing-trial
     - slice
     - placement
     - +45.5
     - 0
     - not run
     - 97
     - not run
     - 217.62 x 108.81 um, 64.2%
   * - landing-trial
     - top
     - placement
     - +42.4
     - 0
     - not run
     - 0
     - not run
     - 249.64 x 980.64 um

   * - slice-route
     - slice
     - detailed route
     - +16.3
     - 0
     - +10.4 (fast)
     - 0
     - 0
     - 217.62 x 108.81 um
   * - slice-signoff-first
     - slice
     - sign-off
     - +21.8
     - 0
     - +9.7 (fast)
     - 0
     - 0
     - 66.0%
   * - slice-signoff-2
     - slice
     - sign-off (OPEN)
     - +30.0
     - 0
     - +9.8 (fast)
     - 0
     - 0
     - 66.1%
   * - landing-trial-2
     - top
     - placement
     - +49.4
     - 0
     - not run
     - 0
     - not run
     - 249.64 x 980.64 um

   * - top-route
     - top
     - detailed route and routed repair
     - -164.7
     - -21,570
     - +10.4 (fast)
     - 0
     - 0
     - 249.64 x 980.64 um
   * - slice-signoff-3
     - slice
     - sign-off (PASS)
     - +5.7
     - 0
     - +11.0 (fast)
     - 1 track left to the router
     - 0
     - 65.8%
   * - flat-timing-first
     - both, flat
     - flat timing, earlier top layout
     - -209.1
     - -12,015
     - -23.1 (fast)
     - 0
     - not run
     - 249.64 x 980.64 um
   * - top-signoff-first
     - top
     - sign-off (FAIL)
     - -183.1
     - -21,390 (867 ends)
     - -23.0 (shift, fast)
     - 0
     - V4 spacing, 10 markers in a fifth of the die
     - 85.3% (35.0% outside the slices)
   * - top-repair-study
     - top
     - routed trial builds
     - -104.0 (flow)
     - -4,939 (flow)
     - +10.3 (fast, flow)
     - 0
     - not run
     - 84.5% (31.4% outside the slices)
   * - slice-signoff-5
     - slice
     - sign-off (PASS)
     - +41.8
     - 0
     - +9.8 (fast)
     - 0
     - 0
     - 65.3%
   * - flat-timing-2
     - both, flat
     - flat timing, routed
     - -132.6
     - -42,239 (3,094 ends)
     - +10.0 (fast)
     - 0
     - not run
     - 84.5% (31.4% outside the slices)
   * - landing-trial-6
     - both
     - ``make ci`` at 933198c (pass, 11 of 11)
     - -104.0 (top, flow)
     - -4,939 (top, flow)
     - +10.3 (top, fast, flow)
     - 0
     - not run
     - same DEFs as top-signoff-2
   * - top-signoff-2
     - top
     - grouped sign-off runs (open)
     - -121.7
     - -7,111 (313 ends)
     - met in every mode
     - 0
     - 0 beyond a stock block's classes (495 of 2,475 windows)
     - 84.5% (31.4% outside the slices)
   * - top-trunk-study
     - top
     - routed trial builds
     - -95.5 (flow)
     - -5,478 (flow)
     - +9.4 (fast, flow)
     - 0
     - not run
     - see the record
   * - landing-trial-7
     - both
     - ``make ci`` at 32cc9c2 (pass, 13 of 13)
     - -95.5 (top, flow)
     - -5,478 (top, flow)
     - +9.4 (top, fast, flow)
     - 0
     - not run
     - same DEFs as top-signoff-3
   * - flat-timing-3
     - both, flat
     - flat timing, routed
     - -122.1
     - -31,602 (2,141 ends)
     - +9.4 (fast)
     - 0
     - not run
     - 84.6% (31.8% outside the slices)
   * - top-signoff-3
     - top
     - whole sign-off run (FAIL: slack open, routing on a stale pending row)
     - -104.7
     - -6,408 (329 ends)
     - met in every mode
     - 0
     - 0 beyond a stock block's classes (495 of 2,475 windows)
     - 84.6% (31.8% outside the slices)
   * - flat-timing-4
     - both, flat
     - flat timing, routed, every register clock pin timed
     - -122.1
     - -31,602 (2,141 ends)
     - +9.4 (fast)
     - 0
     - not run
     - 84.6% (31.8% outside the slices)
   * - clock-entry-study
     - top
     - routed builds, clock at the middle of the west edge (24,558 hold cells, 34,481 before)
     - -116.8 (flow)
     - -5,128 (flow, 216 ends)
     - +7.7 (fast, flow)
     - 0
     - not run
     - 249.64 x 980.64 um
   * - slice-budgets-1
     - top, at the slice pins
     - slice port budgets, routed (FAIL)
     - -281.4 against the budget (views), -276.2 flat
     - not read
     - -74.0 against the budget (views), -78.3 flat
     - not run
     - not run
     - same DEFs as top-signoff-3

   * - top-restage-study
     - top
     - routed builds of the restaged RTL, clock at the west middle, spare delay cells off (rclk-3)
     - +5.9 (flow)
     - 0
     - +9.9 (fast, flow)
     - 0
     - 0
     - 249.64 x 980.64 um

   * - slice-budgets-2
     - top
     - slice port budgets on the routed top (rclk-3), views
     - -154.8 (budget)
     - 42 of 112 lines miss
     - -75.8 (budget)
     - 0
     - not run
     - 249.64 x 980.64 um

   * - slice-signoff-6
     - slice
     - whole sign-off run, SIGNOFF PASS (28 checks)
     - +41.8
     - 0
     - +9.8 (fast)
     - 0
     - 0
     - 217.62 x 108.81 um

   * - flat-timing-5
     - both, flat
     - flat timing of the final layouts (commit fbd343f), every register clock pin timed
     - -14.9
     - -2,544 (454 ends)
     - +9.9 (fast)
     - 0
     - not run
     - 86.0% (38.0% outside the slices)

   * - top-signoff-4
     - top
     - grouped sign-off runs of the final layout (fbd343f), stopped before their end
     - +5.9
     - 0
     - +9.3 (fast)
     - 0
     - no verdict
     - 249.64 x 980.64 um
   * - landing-trial-8
     - both
     - make ci at a908f21, 14 of 16 steps, two mended after
     - +5.9
     - 0
     - +9.9 (fast)
     - 0
     - 0
     - 249.64 x 980.64 um

   * - landing-trial-9
     - both
     - make ci at 419c62a, 16 of 16 steps in 43 minutes
     - +5.9
     - 0
     - +9.9 (fast)
     - 0
     - 0
     - 249.64 x 980.64 um

   * - slice-budgets-3
     - top
     - slice port budgets on the routed top (rclk-3), views, every pin timed in shift
     - -154.8 (budget)
     - 58 of 112 lines miss
     - -75.8 (budget)
     - 0
     - not run
     - 249.64 x 980.64 um

   * - flat-timing-6
     - both, flat
     - flat timing of the final layouts, budgets from the top's own reference register, every mode clean
     - +6.1
     - 0
     - +9.9 (fast)
     - 0
     - not run
     - 86.0% (38.0% outside the slices)

   * - handoff-2
     - both
     - make handoff on the final layouts, 16 of 16 checks
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 249.64 x 980.64 um

   * - slice-signoff-7
     - slice
     - whole sign-off run at fe5b0d4, SIGNOFF PASS (28 checks)
     - +41.8
     - 0
     - +9.8 (fast)
     - 0
     - 0
     - 217.62 x 108.81 um

   * - top-signoff-5
     - top
     - whole sign-off run at fe5b0d4, stopped before its end: 25 checks passed, none failed, no verdict
     - +5.9
     - 0
     - +9.3 (fast)
     - 0
     - 0 (DRC pass)
     - 249.64 x 980.64 um

   * - top-budget-views-study
     - top
     - global route after repair, on budgeted slice views (attempt 1 of 3 for the slice budgets)
     - -234.8
     - -62,000
     - -86.4
     - not read
     - not run
     - 249.64 x 980.64 um

   * - top-deep-hang-study
     - top
     - routed, deeper slice clock hang (attempt 2 of 3 for the slice budgets): 56 of 112 budget lines miss
     - +9.4
     - 0
     - +9.3 (fast)
     - not read
     - 0
     - 249.64 x 980.64 um

   * - top-queue-heads-study
     - top
     - routed, queue heads from registered selects and the deeper hang (attempt 3 of 3 for the slice budgets): 66 of 112 budget lines miss
     - +9.8
     - 0
     - +7.3 (fast)
     - 9 tracks
     - 0
     - 249.64 x 980.64 um

   * - fresh-clone-1 (slice-signoff-8)
     - slice
     - whole sign-off run in make signoff from a fresh clone at 8446601: SIGNOFF PASS, 28 checks
     - +41.8
     - 0
     - +9.8 (fast)
     - 0
     - 0 (DRC pass)
     - 217.62 x 108.81 um
   * - fresh-clone-1 (top-signoff-6)
     - top
     - whole sign-off run in make signoff from a fresh clone at 8446601: SIGNOFF PASS, 29 checks
     - +5.9
     - 0
     - +9.3 (fast)
     - 0
     - 0 (DRC pass)
     - 249.64 x 980.64 um

   * - top-place-density-study
     - top
     - global route after repair at placement density 0.60, repaired RTL: overflow stops the flow
     - -110.1
     - -885.5
     - -30.6
     - 18 tracks
     - not run
     - 249.64 x 980.64 um
   * - top-place-density-study
     - top
     - global route after repair at density 0.63
     - -100.4
     - -7,370.8
     - +19.6
     - 168 tracks
     - not run
     - 249.64 x 980.64 um
   * - top-place-density-study
     - top
     - routed at density 0.58, then the routed ECO that takes off and shrinks spare delay cells
     - +5.9
     - 0
     - +5.3 (fast)
     - 5 tracks
     - 0
     - 249.64 x 980.64 um
   * - slice-signoff-9
     - slice
     - whole sign-off run of the repaired slice at 87b5042: SIGNOFF PASS, 28 checks
     - +33.3
     - 0
     - +9.5 (fast)
     - not read
     - 0 (DRC pass)
     - 217.62 x 108.81 um

   * - signoff-scripts-1
     - both
     - flat timing of the final layouts, every mode, with the project's other steps
     - +5.6
     - 0
     - +5.3 (fast)
     - 5 tracks
     - 0
     - 249.64 x 980.64 um
   * - top-signoff-7
     - top
     - whole sign-off run of the final top at b7373b5: not ended; clocks fails (port register skew 51.2 ps against 37.0 ps), 25 checks passed
     - +1.9
     - 0
     - +0.6 (fast, shift)
     - 5 tracks
     - 0 (DRC pass)
     - 249.64 x 980.64 um

   * - handoff-3
     - both
     - hand-off views of the final layouts: 14 of 16 checks, the slice's slow and typical views 2.3 to 3.1 ps past the 2 ps tolerance
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 249.64 x 980.64 um

   * - top-clock-taps-study
     - top
     - taps stage on the routed top: two leaf buffers moved, sign-off's port registers at most +32.4 ps from the mean in the flow's extraction (+48.9 before)
     - +5.9
     - 0
     - +5.3 (fast)
     - 5 tracks
     - 0
     - 249.64 x 980.64 um

   * - signoff-scripts-2
     - both
     - flat timing of the final layouts with the taps stage, every mode, with the project's other steps
     - +5.7
     - 0
     - +5.2 (fast)
     - 5 tracks
     - 0
     - 249.64 x 980.64 um

   * - handoff-4
     - both
     - hand-off views of the final layouts with the taps stage: 14 of 16 checks, the top's views pass, the slice's slow and typical views as in handoff-3
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 249.64 x 980.64 um

   * - landing-trial-10
     - both
     - make ci at c687511, 16 of 16 steps in 29 minutes, layouts byte for byte those of the main build
     - +5.9
     - 0
     - +5.3 (fast)
     - 5 tracks
     - 0
     - 249.64 x 980.64 um

   * - top-signoff-8
     - top
     - whole sign-off run of the final top at 08a8abd: not ended at landing; 26 checks passed, clocks among them; router's, level and goal checks not ended
     - +5.4
     - 0
     - +1.2 (fast, shift)
     - 5 tracks
     - 0 (DRC pass)
     - 249.64 x 980.64 um

   * - slice-signoff-10
     - slice
     - whole sign-off run of the slice with the per-tile slot count at 485b0ba: SIGNOFF PASS, 28 checks
     - +43.5
     - 0
     - +10.3 (fast)
     - not read
     - 0 (DRC pass)
     - 217.62 x 108.81 um

   * - top-gate-taps-study
     - top
     - taps stage on the top of the new slice: late clock gates on a BUFx4f two tree levels up, then the routed repair
     - +9.2
     - 0
     - +5.1 (fast)
     - 4 tracks
     - 0
     - 249.64 x 980.64 um

   * - top-signoff-9
     - top
     - whole sign-off run of the top at 548df1d: electrical fails (226 ps edge at ten gate clock pins), stopped after 20 checks passed
     - +1.5
     - 0
     - +4.1 (fast)
     - 4 tracks
     - 0 (DRC pass)
     - 249.64 x 980.64 um

   * - top-taps-trial
     - top
     - final top (e658d43): sign-off's electrical and slack checks pass; clocks not ended
     - +3.2
     - 0
     - +1.6 (fast)
     - 4 tracks
     - 0
     - 249.64 x 980.64 um

   * - signoff-scripts-3
     - both
     - flat timing of the final layouts, every mode, with the netlist simulations, port skew and hold cell count
     - +8.7
     - 0
     - +5.1 (fast)
     - 4 tracks
     - 0
     - 249.64 x 980.64 um

   * - landing-trial-11
     - both
     - make ci at e658d43, 16 of 16 steps in 48 minutes, layouts byte for byte the final ones
     - +8.7
     - 0
     - +5.1 (fast)
     - 4 tracks
     - 0
     - 249.64 x 980.64 um

   * - handoff-5
     - both
     - hand-off views of the final layouts: 14 of 16 checks, the slice's slow and typical views 2.3 to 2.9 ps past the 2 ps tolerance
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 249.64 x 980.64 um

   * - slice-budgets-4
     - top
     - slice port budgets on the final layouts, views
     - -365.7 (budget, scan in shift); -150.6 outside scan
     - 57 of 112 lines miss
     - -94.7 (budget)
     - not read
     - not run
     - 249.64 x 980.64 um

   * - flow-rewrite-1
     - both
     - rewritten layout scripts rebuilt from placement twice: every report line and the DEFs, GDS and views the same
     - not timed (same layouts)
     - not timed
     - not timed
     - not read
     - 0 (router)
     - 249.64 x 980.64 um

   * - landing-trial-12
     - both
     - make ci at 71e1c9b (rewritten layout scripts), 16 of 16 steps in 42 minutes, layouts byte for byte the final ones
     - not timed (same layouts)
     - not timed
     - not timed
     - not read
     - 0 (router)
     - 249.64 x 980.64 um

   * - top-signoff-10
     - top
     - whole sign-off run of the final top: the 22 checks that ended passed, stopped after 4 h 53 min with the mbist audit, routing, level and goal checks not ended
     - +3.2
     - 0
     - +1.6 (fast)
     - 4 tracks
     - 0 (DRC pass)
     - 249.64 x 980.64 um

   * - top-fill-study
     - top
     - filler count and database size: decap-first fill takes the top from 1,136,973 components to 338,991 and its database from 535.6 to 349.8 MB (not routed)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 249.64 x 980.64 um

   * - top-decap-fill-1
     - top
     - finish stage with decap-first fill and the router over the whole top: 338,991 components (was 1,136,973), flow database 349.8 MB (was 535.6), 0 router violations; slice byte for byte
     - +8.6
     - 0
     - +5.0 (fast)
     - 4 tracks
     - 0 (router)
     - 249.64 x 980.64 um

   * - flat-timing-7
     - both
     - flat timing of the decap-filled top on the final slice, func, mbist and shift at SS and FF, 142,081 of 142,081 clock pins timed
     - +8.64
     - 0
     - +5.02 (fast)
     - not read
     - not run
     - 249.64 x 980.64 um

   * - handoff-6
     - both
     - make handoff on the decap-filled top and the final slice: 14 of 16 checks pass, the slice's slow and typical views 2.86 and 2.31 ps past the 2 ps tolerance on two arcs each, as in handoff-5
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 249.64 x 980.64 um

   * - landing-trial-13
     - both
     - make ci at 29f33b7 (decap-first fill of the top) on a replaced machine, 16 of 16 steps in 24 minutes, layouts byte for byte those of top-decap-fill-1 and the final slice
     - not timed (same layouts)
     - not timed
     - not timed
     - not read
     - 0 (router)
     - 249.64 x 980.64 um

   * - top-port-skew-1
     - top
     - port register skew of the decap-filled top, the project's own check: every interface within 30 ps of its mean at SS and FF, at most 22.0 ps (el_out, FF)
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 249.64 x 980.64 um

   * - slice-signoff-11
     - slice
     - whole sign-off run of the final slice again on a replaced machine: SIGNOFF PASS, 28 checks, figures those of slice-signoff-10 to the last digit
     - +43.5
     - 0
     - +10.3 (fast)
     - not read
     - 0 (DRC pass)
     - 217.62 x 108.81 um

   * - top-signoff-11
     - top
     - whole sign-off run of the decap-filled top: SIGNOFF PASS, 29 checks, in 3 h 18 min, the three timing audits side by side
     - +3.2
     - 0
     - +1.6 (fast)
     - 4 tracks
     - 0 (DRC pass)
     - 249.64 x 980.64 um

   * - slice-budgets-5
     - top
     - slice port budgets on the decap-filled top, views: fails as before the fill, the same 57 of 112 lines miss
     - -365.6 (budget, scan in shift); -151.2 outside scan
     - 57 of 112 lines miss
     - -94.7 (budget)
     - not read
     - not run
     - 249.64 x 980.64 um

   * - landing-trial-14
     - both
     - make ci at 5e8b3bd (records of top-signoff-11), 16 of 16 steps in 26 minutes, layouts byte for byte those of landing-trial-13
     - not timed (same layouts)
     - not timed
     - not timed
     - not read
     - 0 (router)
     - 249.64 x 980.64 um

Records
-------

.. toctree::

   first-synthesis
   first-placement
   top-structure
   outline-and-repair
   landing-trial
   mutant-survivors
   slice-route
   landing-trial-2
   slice-signoff-2
   top-route
   slice-signoff-3
   flat-timing-first
   top-signoff-first
   landing-trial-3
   landing-trial-4
   top-repair-study
   slice-signoff-5
   top-signoff-2
   flat-timing-2
   landing-trial-5
   landing-trial-6
   top-trunk-study
   landing-trial-7
   flat-timing-3
   top-signoff-3
   flat-timing-4
   clock-entry-study
   slice-budgets-1
   handoff-first
   top-restage-study
   slice-budgets-2
   slice-signoff-6
   flat-timing-5
   top-signoff-4
   landing-trial-8
   landing-trial-9
   slice-budgets-3
   flat-timing-6
   handoff-2
   slice-signoff-7
   top-signoff-5
   top-budget-views-study
   top-deep-hang-study
   top-queue-heads-study
   fresh-clone-1
   top-place-density-study
   slice-signoff-9
   signoff-scripts-1
   handoff-3
   top-signoff-7
   top-clock-taps-study
   signoff-scripts-2
   handoff-4
   landing-trial-10
   top-signoff-8
   slice-signoff-10
   top-gate-taps-study
   top-signoff-9
   top-taps-trial
   signoff-scripts-3
   landing-trial-11
   handoff-5
   slice-budgets-4
   flow-rewrite-1
   landing-trial-12
   top-signoff-10
   top-fill-study
   top-decap-fill-1
   flat-timing-7
   handoff-6
   landing-trial-13
   top-port-skew-1
   slice-signoff-11
   top-signoff-11
   slice-budgets-5
   landing-trial-14
