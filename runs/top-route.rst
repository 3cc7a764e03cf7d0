top-route
=========

The first runs of the top through clock tree, global and detailed routing, on the routed slice's
views, with 8 threads. Each row is one change judged at global route or after detailed routing;
the flow script named is the one that changed. Slack is the slow corner's worst setup after the
global-route repair, or extracted after routing where the route closed.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 14 16

   * - Change
     - Overflow
     - Router violations
     - Setup (ps)
     - Script
   * - First route: pins left to the pin placer, slices on a tree of their own from the clock pin
     - 130
     - 4,220
     - -289
     - ``cts.tcl``, ``route.tcl``
   * - Each slice's bus pins spread evenly over its height, on M4 and M6 in turn
     - 357
     - not run
     - -164
     - ``floorplan.tcl``
   * - Bus pins in the order of the slice pins they serve
     - 6
     - 78
     - -235
     - ``floorplan.tcl``
   * - Slice pins 0.5 um deep, slice abstract with its shapes near the edges
     - 2
     - 11
     - -275
     - ``floorplan.tcl``, ``abstract.tcl``
   * - Control pins at the middle of their edges on M6 and M7, unbloated edge shapes, repair of
       what can meet, slices hung on the top's register tree
     - 0
     - 0
     - -231 (extracted)
     - ``floorplan.tcl``, ``place.tcl``, ``cts.tcl``
   * - Slew and load margins of 20% in repair
     - 7
     - not run
     - -237
     - ``place.tcl``, ``route.tcl``
   * - M2 and M3 give up a tenth of their tracks at the top, not a fifth
     - 0
     - 18 (grid vias at the slices)
     - -227
     - ``route.tcl``
   * - The top's own straps stop 0.5 um short of the slices
     - 0
     - 0
     - -345 (extracted)
     - ``pdn.tcl``
   * - Tree clusters of 40 sinks within 50 um; scan enables off case analysis for design repair
     - 0
     - 0
     - -162
     - ``cts.tcl``, ``place.tcl``, ``route.tcl``
   * - Routed timing repair, three rounds (fast hold -13.8 ps before it)
     - 0
     - 0
     - -164.7 (extracted), hold +10.4 at FF
     - ``eco.tcl``

Causes and fixes
----------------

The first route's violations were 1,700 at one slice's west pins, which the pin placer had packed
into 20 um, and about 1,000 at the slices' north pins, where every top wire that dropped onto a
pin touched the slice's obstruction. The second class came from the slice's abstract, which
blocked each layer over the whole slice, and from pins only 0.084 um deep, so that the top's
wire ended beside the slice's own wire to the pin. With the slice's shapes kept within 2 um of
its edges and pins 0.5 um deep, none remained.

Spreading the pins evenly moved the overflow into the station strips, where the bus bits ran
north and south to slice pins at other heights. Ordering each slice's top pins as the slice's
own pins put the station registers in line and took the overflow from 357 to 6 tracks.

The worst paths are the pins that reach all eight slices. With the pins beside the slices, the
scale word and the control bits ran up to 450 um from a pin to the middle and back. At the middle
of the edge each has half the height to cover. A trial that built a buffer chain per pin by
script made things worse (-432 ps), because the first load of several pins is a shared gate
near the pin that fans out again to every slice, and was taken out.

The repair stopped early in the first runs (the whole clock was judged out of reach from the
port paths) and left chains of the smallest buffers on long nets, up to 2 ps a micron. Set to
repair every path that can meet also while some cannot (``layout_repair_settings``), it repairs
what can meet.

The top's register tree came out between 650 and 880 ps at the slow corner from one placement
to the next. Every path that starts or ends at a pin loses about a tenth of that latency to the
5% derates, since an input's reference register and its capturing register share no part of the
tree in the timer. At 700 ps that is 70 ps of the 260 to 370 ps budgets, and the hold padding
that the same derates call for at the fast corner sits on the pins' shared nets, where it costs
the far slices setup.

The routed timing repair (``eco.tcl``) repairs on extracted wires, routes the changed nets again
and keeps a round only if it gains. On the final layout it took the fast-corner hold from
-13.8 ps to +10.4 ps and the failing ends from 2,115 to 703, with no router violation.

Unchecked here: the trial with a buffer chain per pin was judged at global route only.
