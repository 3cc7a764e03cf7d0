landing-trial-5
===============

Every step of ``make ci`` at commit bcfd4a9 in a fresh clone, run as CI runs it (``.ci/run``
with an empty ``HOME``). All eleven steps passed in 30 minutes. The final DEFs and the top's GDS
are byte for byte those of the working build that top-signoff-2, slice-signoff-5 and
flat-timing-2 read (slice DEF ``7afa7564...``, top DEF ``d2d4a70b...``, top GDS ``e9a22dac...``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Slice: lock, design, bench, mutants
     - 129
   * - Top: lock, design, bench, mutants
     - 352
   * - Slice flow through routed repair, GDS and views
     - 111
   * - Slice early sign-off
     - 122
   * - Top flow through routed repair and GDS
     - 455
   * - Top early sign-off
     - 525
   * - Equivalence: routed slice against the RTL (8 s), placed top against the RTL (11 s),
       routed top against the placed top (3 s), and the bad routed top found different (37 s)
     - 62
   * - Netlist simulations of the routed netlists
     - 25
   * - Layout checks of both placed levels, and the bad layout case
     - 3
