handoff-5
=========

``make handoff`` at commit 9b67f49 on the final layouts (slice DEF ``c02512b9...``, top DEF
``67e4d62c...``), rebuilt in the build folder at eight threads, from 19:47 to 20:17 on ten pinned
cores beside top-taps-trial. 14 of its 16 checks passed, as on the layout before (handoff-4).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Copies, pins, samples and SDCs of both levels
     - Pass (top LEF 6,160 pins, as the DEF)
   * - Top Liberty against timing the routed top, SS, TT, FF
     - Pass: largest differences 1.43, 1.03 and 0.69 ps
   * - Slice Liberty against timing the routed slice, FF
     - Pass: largest difference 1.98 ps
   * - Slice Liberty, SS and TT
     - Fail: 2 of 132 arcs outside 2 ps or 1% in each, largest differences 2.86 and 2.31 ps (the
       views ask more setup than timing the slice gives, on the safe side, as in handoff-4)
