top-signoff-4
=============

Grouped sign-off runs (``--only``) of the routed top built by the flow of commit fbd343f (build
rclk-3 of top-restage-study: top DEF ``d0d363c2...``, slice DEF ``7afa7564...``), started side by
side at 20:05 in four groups with 5, 4, 3 and 3 cores, while flat timing and a CI trial shared
the machine. It is not a whole run and writes no record. The pending list was empty: the slack
row was taken off before the runs, on the sign-off timer's +5.4 ps for the layout of 1b9008c.

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - D
     - lock, design, rtl, bench, coverage, crossings, mutants, levels, goals
     - all pass except goals, 4 of 5 items: die_area_um2 is measured by the size check, which ran
       in group B (and passed there); frozen, rebuilt and faults have nothing to judge
   * - C
     - equiv, gatesim, power, ir
     - all pass: gatesim 24 of 24, IR drop 1.62% on 895 mW (limit 2%)
   * - A
     - slack, electrical, corners, parasitics, clocks, sdc, constrained, exceptions
     - slack 54 of 54 (setup +5.9 ps at SS, hold +9.3 ps at FF, in every mode), electrical,
       corners and parasitics pass; clocks, sdc, constrained and exceptions have no verdict: their
       audit sessions at SS (func and mbist) had run 75 minutes without ending when the run was
       stopped to leave the machine to the landing's CI trial
   * - B
     - size, structure, placement, grid, macros, lvs, routing, drc, antenna
     - size, structure, placement, grid, macros and lvs pass; routing ERROR, 5 of 6 items: the
       router's check of tile 17 was killed by the machine's memory (exit -9) while flat timing
       ran beside it, so the router's check has no result on this layout; drc was stopped at 165 of its 495
       windows to leave the machine to the landing's CI trial, so it has no verdict, and antenna
       was not reached

The project's own checks on the same layouts: ``make netlist-sim`` passes (all 532 chains shift
with their lengths, the longest top chain 284 flops; no control output unknown after reset; the
MBIST march takes 2,764 cycles on the netlists, all 96 results as expected, and a planted fault
is found at slice 3, macro 5, address 37), ``make check-layout`` passes (14 checks at the top,
116 chains on 116 scan ports), ``make slice-budgets`` fails (slice-budgets-2) and ``make
flat-timing`` fails on setup (flat-timing-5).

Lines of the four runs are in ``signoff/reports/opstage.txt``.
