landing-trial-3
===============

Every step of ``make ci`` at commit fb3bfaa in a fresh clone, with the locked limits beside it, 12
cores for the sign-off steps and 8 threads for the flow. All eleven steps passed in 44 minutes.
The layouts came out exactly as in the working build: the flow repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - Slice: lock, design, bench, mutants
     - pass
     - 159
   * - Top: lock, design, bench, mutants
     - pass
     - 436
   * - Slice flow through routing, GDS and views
     - placed +55.5 ps; 1 overflowed track left to the router; 0 router violations; extracted
       -2.5 ps setup at SS, +11.4 ps hold at FF (sign-off reads +5.7 ps, slice-signoff-3)
     - 186
   * - Slice early sign-off on the placed DEF
     - SIGNOFF PARTIAL, 5 passed
     - 181
   * - Top flow through clock tree, routing, routed repair and GDS
     - placed +46.6 ps; tree 700.6 ps at SS; 0 overflow; 0 router violations; extracted -164.7 ps
       setup at SS, +10.4 ps hold at FF
     - 635
   * - Top early sign-off on the placed DEF
     - SIGNOFF PARTIAL, 5 passed
     - 906
   * - Layout checks of both placed levels
     - slice 15 of 15, top 14 of 14
     - 6
   * - Equivalence of both routed netlists
     - equivalent
     - 41
   * - Netlist simulations of the routed netlists
     - every chain shifts, no control output unknown after reset, MBIST 2,708 cycles with all 96
       results, each check failing on its bad copy
     - 61
   * - Layout check on the bad case
     - fails on the four planted faults
     - 0

Later commits change the sign-off configuration of the top (two crossing entries and one allowed
unread bus, checked by a run of those two checks), records and documents.
