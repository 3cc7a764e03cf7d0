top-place-density-study
=======================

The layout runs that took the repaired RTL (commits aeb64be and b262562) and the constraints of
commit 70ec7dc to a routed top. Each built both levels with 8 threads on 7 or 8 pinned cores,
from the same synthesized netlists; the slice's stages gave the same layout in every run from
the second on (setup +28.2 ps at SS, hold +10.1 ps at FF, slice DEF ``2ea907cd...``).

Slice outline
-------------

The first build sized the slice from its synthesized cells, as the floorplan did at RTL freeze.
The row copy of the B transposer (384 flops) and its read multiplexer took the slice's cells from
6,946 to 7,328 um2 and its flops from 13,258 to 13,650, and the slice came out 220.32 x 110.16 um and the top 252.342 x 991.44 um,
past both die area goals. Its macro columns moved 1.8 um east, and with them the slice's M6
straps, under which the top's M6 to M7 grid vias then broke cut spacing (56 router violations on
VSS, V6). Commit 8716093 gives the slice's height, 108.81 um, in the Makefile, which keeps the
outline of RTL freeze (217.62 x 108.81 um, 63.5% filled at the floorplan).

Top placement density
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.60 (the flow before)
     - 0.63
     - 0.58
   * - Register tree at the slow corner (mean, levels)
     - 663.6 ps, 18
     - 568.5 ps, 13
     - 563.0 ps, 13
   * - Global route overflow (the flow stops above 5)
     - 18 tracks
     - 168 tracks
     - 5 tracks
   * - Setup at SS after the global route repair
     - -110.1 ps (slice 0 ``acc_data``)
     - -100.4 ps
     - -21.8 ps
   * - Routed, extracted, before the new ECO step
     - not routed
     - not routed
     - -3.8 ps setup at SS on 7 port paths, hold +5.3 ps at FF

At 0.60 the overflow lay along the east edge of slice 0 and in the channel corner between slices 0
and 1 (x 230 um, y 830 to 960 um), where the placer had put the queue control registers of both
slices' east parts; the worst path ran from slice 0's accumulator queue index through the head
multiplexer to ``u_slice0/acc_data``, launched at 815 ps on a tree of 18 levels. At 0.63 the
overflow spread along the same edge. The flow now places the top at 0.58.

Routed ECO of the top
---------------------

At 0.58 the routed top missed setup at SS on the ``acc_out_data`` pins of slices 5 and 6 (-3.8 and
-3.0 ps) and on five ``acc_in`` data pin registers of slices 1 and 2 (-1.5 to -0.6 ps), each behind
delay cells that hold repair had put in, with 53 to 81 ps of hold slack at FF (a probe of the
routed database, timed on the flow's own extraction). The routed repair stage now ends, at the top
alone, with two steps on paths within 5 ps of setup, each keeping 20 ps of hold at FF in
functional and shift mode, and an incremental route of the changed nets:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Setup at SS
   * - Take delay cells off
     - 64 on 47 paths
     - -0.7 ps (two ``acc_in`` pin registers of slice 1, behind three HB4xp67 each)
   * - Make delay cells one size smaller
     - 13 on 13 paths
     - +5.9 ps, 0 router violations

The final top: setup +5.9 ps at SS, hold +16.4 ps at SS and +5.3 ps at FF (the flow's
extraction, functional mode), top DEF ``ca06e3ba...``, GDS ``ba3c1e1d...``.
