handoff-6
=========

``make THREADS=8 handoff`` at commit 91a054a on the top of top-decap-fill-1 (top DEF
``93515c1e...``) and the final slice (slice DEF ``c02512b9...``), in the build folder at low
priority from 05:06 to 05:33, beside the whole sign-off run top-signoff-11. 14 of its 16 checks
passed, the same two failing as in handoff-5.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Copies, pins, samples and SDCs of both levels
     - Pass (top LEF 6,160 signal pins, as the DEF; each mode's SDC read with no warning)
   * - Top Liberty against timing the routed top, SS, TT, FF
     - Pass: 108 arcs compared in each (22 bounded by set_max_delay not compared), largest
       differences 1.49, 1.02 and 0.69 ps (1.43, 1.03 and 0.69 ps on the top with plain fillers)
   * - Slice Liberty against timing the routed slice, FF
     - Pass: largest difference 1.98 ps
   * - Slice Liberty, SS and TT
     - Fail: 2 of 132 arcs outside 2 ps or 1% in each, largest differences 2.86 and 2.31 ps, the
       slice files being those of handoff-5 byte for byte; the views ask more setup than timing
       the slice gives, and the cause is not found
