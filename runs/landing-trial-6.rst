landing-trial-6
===============

Every step of ``make ci`` at commit 933198c in a fresh clone, run as CI runs it (``.ci/run``
with an empty ``HOME``), after the equivalence steps shared their checker run. All eleven steps
passed in 30 minutes, with the same final DEFs and top GDS as landing-trial-5 (slice DEF
``7afa7564...``, top DEF ``d2d4a70b...``, top GDS ``e9a22dac...``), those that top-signoff-2,
slice-signoff-5 and flat-timing-2 read.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Slice: lock, design, bench, mutants
     - 138
   * - Top: lock, design, bench, mutants
     - 349
   * - Slice flow through routed repair, GDS and views
     - 114
   * - Slice early sign-off
     - 131
   * - Top flow through routed repair and GDS
     - 458
   * - Top early sign-off
     - 508
   * - Equivalence of both levels, with the bad routed top
     - 56
   * - Netlist simulations of the routed netlists
     - 24
   * - Layout checks of both placed levels, and the bad layout case
     - 4
