outline-and-repair
==================

The outline was derived again with the specification's proportions: the slice area
((6,946 um2 of cells + 967 um2 of scan-flop growth + 6,724 um2 of macros) / 0.62) at a 2:1 aspect
ratio in whole rows gives 217.62 x 108.81 um, and the top is 16 + 217.62 + 16 um wide and
30 + 8 x 108.81 + 8 x 10 um tall, 249.64 x 980.64 um (3.93 times as tall as wide). Placement gained
a setup repair after the slew repair, with wire values of M2 to M6 in the slice and of M7 at the
top, whose long nets can only cross the slices there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - WNS / TNS (ps)
     - +45.5 / 0
     - +46.5 / 0
   * - Utilization
     - 64.2% (cells, taps and macros)
     - 26.8% of the area outside the slices
   * - SLVT share of cells
     - 3.7% of 48,025
     - 5.9% of 74,059
   * - Global-route overflow
     - 97 tracks (34.5% usage)
     - 0 (18.4% usage)
   * - Longest scan chain
     - 255 of 52 chains
     - 268 of 96 chains

The top's overflow fell from 31,571 tracks to 5,421 once the scan pins were spread along the north
edge in chain order, each pass-through pin above the slice pin that it feeds, and to 0 once the
10,219 repeaters on those pass-through nets were moved from the station strips into the channels
between slices. About twelve repeaters stand on each pass-through net, 54 um apart, which is more
than the wire needs; their origin is not found yet. The slice's remaining overflow of 97 tracks
was not examined. The ``op_in_scale`` pins were placed beside their slices rather than at the
middle of the west edge, where the scale broadcast starts.

The worst slice path is ``u_accum.out_count[0]`` to ``u_accum.acc_hold`` (+45.5 ps), and the worst
top path ``acc_out_ready`` to the out-valid flop of slice 0 (+46.5 ps).
