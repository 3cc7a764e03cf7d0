landing-trial-4
===============

Every step of ``make ci`` at commit daff619 in a fresh clone, after the layout scripts shared their
clock-buffer insertion and their count of router violations. All eleven steps passed in 37 minutes, the layout checks and the bad layout case included, with the same slack as landing-trial-3 at every stage. The final DEFs of both
levels are byte for byte those of the working build that top-signoff-first and slice-signoff-3
read (slice ``179ac641...``, the hash in the slice's passing report; top ``c791eb7e...``), so the
sharing changed no layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Slice: lock, design, bench, mutants
     - 157
   * - Top: lock, design, bench, mutants
     - 422
   * - Slice flow through routing, GDS and views
     - 157
   * - Slice early sign-off
     - 163
   * - Top flow through routed repair and GDS
     - 559
   * - Top early sign-off
     - 723
   * - Equivalence of both routed netlists
     - 28
   * - Netlist simulations of the routed netlists
     - 31
