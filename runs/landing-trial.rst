landing-trial
=============

Every step of ``make ci`` at commit 5330f32, run in a fresh clone with 6 to 8 cores for the
sign-off runs and 4 threads for the flow. All steps passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - Slice: design, bench, mutants
     - pass, 7 mutants survive (within the bars)
     - 228
   * - Top: design, bench, mutants
     - pass, 6 mutants survive (within the bars)
     - 762
   * - Slice flow to placement
     - WNS +45.5 ps, TNS 0, 52 chains of at most 255 flops
     - 33
   * - Slice early sign-off on the placed DEF
     - SIGNOFF PARTIAL, lock N/A in the clone, 4 passed
     - 289
   * - Top flow to placement
     - WNS +42.4 ps, TNS 0, 96 chains of at most 268 flops
     - 75
   * - Top early sign-off on the placed DEF
     - SIGNOFF PARTIAL, 4 passed
     - 832
   * - Equivalence, placed netlists against the RTL
     - slice equivalent in 9 s, top in 15 s
     - 25

An earlier pass of the same steps failed the top's early run on ``port_hold``: 364 scan inputs of
slices 1 to 7 were timed for setup with their hold cut in shift mode.

.. code-block:: text

   fail port_hold: 364 ports are timed against a clock for setup, with hold cut (give an
   asynchronous one a set_max_delay): scan_in[148], scan_in[149], scan_in[150] and 359 more

The slice's timing views had been written from its functional constraints, where ``scan_en`` is
held low and the scan inputs are bounded by a maximum delay with hold cut, so the views had no
hold arcs on the scan inputs and a setup arc from the maximum delay. The views are now written in
a view mode of the slice constraints that leaves ``scan_en`` free and times the scan ports like
data ports, and the top's early run passed. The top's slack moved from +46.5 to +42.4 ps with the
new views.

The lock check reads N/A in a clone that has no locked limits beside it. Hold, the clock trees and
routing were not part of this run.
