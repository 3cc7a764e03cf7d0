top-signoff-8
=============

The whole sign-off run of the routed top with 14 cores and ``--record``, started at 05:15 at commit
08a8abd on the final layouts (top DEF ``bb6b7e4d...``, GDS ``e109e4b7...``, slice DEF
``2ea907cd...``, GDS ``510db870...``), after slice-signoff-9, whose run its level check reads. The
layout is the one of top-signoff-7 with the taps stage of top-clock-taps-study and the routed
repair after it. The project's own steps (signoff-scripts-2), ``make handoff`` (handoff-4),
``make hold-cells`` and a fresh clone's ``make ci`` (landing-trial-10) ran beside it on other
pinned cores.

It had not ended when the work landed, after 5 hours 15 minutes, and has no verdict. Its 26 checks
that had ended all passed, the clock check among them. The timing audits held it longest: the func
and shift audits at SS ran from 06:19 to 08:18 and the mbist audit from 08:18 to 10:12, one
single-threaded session each, while the other cores stood idle. The router's check began at 10:12
(its first strip read 48 markers, which the check judges only at its end), and the level
and goal checks had not run.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 17866 s
   PASS  clocks       24 of 24 items passed, 17869 s
   PASS  constrained  26 of 26 items passed, 17900 s
           note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
   PASS  sdc          30 of 30 items passed, 17901 s

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, coverage, equiv, rtl, crossings, gatesim, mutants
     - Pass (bench 16 of 16 items, gatesim 24 of 24; mutants with one survivor, 90, the east ready
       of slice 7 that mutant-survivors explains)
   * - grid, lvs, macros, placement, drc, parasitics, electrical, corners, power
     - Pass (DRC in 495 of the deck's 2,475 windows)
   * - slack
     - Pass, 54 of 54 items: setup +5.4 ps at SS in func and mbist (``acc_in_data[257]`` into slice
       1's east pin register), +4,675.8 ps in shift; hold +1.9 ps at FF in func and mbist (the scan
       hop from ``acc_taken``, one of the registers that the taps stage clocks 57 ps earlier, into
       slice 3's element queue), +1.2 ps in shift at FF (``scan_in[158]`` into ``u_slice0``); worst
       of the reports in the run's timing folders
   * - ir
     - Pass: 1.63% on VDD and 1.36% on VSS against 2%
   * - clocks
     - Pass, 24 of 24 items (port register skew, which failed in top-signoff-7, among them)
   * - exceptions, constrained, sdc
     - Pass (3 of 3, 26 of 26, 30 of 30)
   * - routing
     - Not ended
   * - levels, goals
     - Not run
   * - frozen, rebuilt, antenna
     - Not applicable

The flow's own extraction read +5.9 ps of setup at SS and +5.3 ps of hold at FF on the same
layout; sign-off reads +5.4 ps and +1.9 ps. The clock check prints no skew figure when it passes;
the port registers' clock arrivals in the run's own timing reports put the latest,
``g_slice[0].u_east.u_element.out_data[155]``, 29.3 ps after the mean of 539.2 ps at SS (27.5 ps
at TT), where top-signoff-7 had ``acc_control[5]`` at 51.2 ps; ``acc_control[5]`` now stands at
530.0 ps.

Since the run did not end, it wrote no figures to ``runs/signoff.csv``.
