landing-trial-2
===============

Every step of ``make ci`` at commit 1d9a82a in a fresh clone, with the locked limits beside it, 12
cores for the sign-off runs and 8 threads for the flow. All eleven steps passed in 31 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - Slice: lock, design, bench, mutants
     - pass; 3 mutants survive
     - 171
   * - Top: lock, design, bench, mutants
     - pass; no survivor
     - 489
   * - Slice flow through routing, GDS and views
     - placed +47.2 ps; routed and extracted +16.3 ps setup, +28.0 ps hold at SS, +10.4 ps hold at
       FF; 0 violations
     - 163
   * - Slice early sign-off on the placed DEF
     - SIGNOFF PARTIAL, 5 passed
     - 154
   * - Top flow to placement on the routed slice's views
     - +49.4 ps, TNS 0, 0 overflow, SLVT 2.7% of 68,976 cells
     - 41
   * - Top early sign-off on the placed DEF
     - SIGNOFF PARTIAL, 5 passed
     - 754
   * - Equivalence
     - routed slice and placed top equivalent to the RTL
     - 35
   * - Netlist simulations
     - 52 slice chains and 512 top chains shift correctly; no control output unknown after reset;
       BIST_CYCLES 2,708 with all 96 results, clean and with one planted fault; each check fails
       on its bad copy
     - 38
   * - Layout checks and the bad case
     - slice 15 of 15, top 14 of 14; the bad slice fails on 4 checks
     - 5

The bench figures were the same as in landing-trial: tile 128 cycles, accumulator tile 256,
operand latency 12, MBIST 2,708 cycles. The slice's placed slack moved from +45.5 to +47.2 ps when
stacked macros were set one row apart.
