landing-trial-7
===============

Every step of ``make ci`` at commit 32cc9c2 in a fresh clone, run as CI runs it (``.ci/run``
with an empty ``HOME``), but with the sign-off command's cores at 4 (``CI_CORES=4``, CI's
default is 12) and at a lower priority, because the top's whole sign-off run top-signoff-3
shared the machine. All thirteen steps passed in 2,605 s (43 minutes). The final DEFs and the
top's GDS are byte for byte those that top-signoff-3 reads (slice DEF ``7afa7564...``, the
slice's unchanged since landing-trial-5; top DEF ``9b9d6229...``, top GDS ``4b5bd3bb...``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Slice: lock, design, bench, mutants
     - 208
   * - Top: lock, design, bench, mutants
     - 567
   * - Slice flow through routed repair, GDS and views
     - 131
   * - Slice early sign-off
     - 248
   * - Layout check of the placed slice
     - 1
   * - Top flow through routed repair and GDS
     - 468
   * - Top early sign-off
     - 863
   * - Layout check of the placed top
     - 3
   * - Equivalence of both levels, with the bad routed top
     - 72
   * - Netlist simulations of the routed netlists, with their bad cases
     - 40
   * - The layout check on the bad layout case
     - 0
   * - Bump feed points against the grid, and on the bad grid (new)
     - 4
   * - Abstract pin joining on the bad abstract (new)
     - 0
