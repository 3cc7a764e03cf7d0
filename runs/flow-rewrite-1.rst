flow-rewrite-1
==============

Checks that the rewrites of the layout scripts in commits 92e7e3d and the one that records this run
build the same layouts. The first shares the stages' opening (``flow/stage.tcl``), the tree stage's
clock buffer procedure (``flow/clocks.tcl``) and the routed stages' end (``finish_routed_stage``
in ``flow/routing.tcl``); the second gives the routed repair's two delay cell steps one walk of
the near-critical setup paths (``setup_path_hold_cells`` in ``flow/modes.tcl``).

Rebuilds
--------

Each rewrite was built in a clone of the repository with a build folder of its own, a copy of the
final layouts' stages, at eight threads on eight pinned cores at lower priority beside the whole
sign-off run top-signoff-10. The scripts' content changed, so ``make gds-top views-slice`` redid
both levels from placement (the floorplans' inputs were unchanged): the first from 21:55 to 22:55,
the second from 23:02 to 23:40.

Both times every stage's report lines (placement, tree, global and detailed route, routed repair,
finish, the slice's three views and the top's taps stage) were the same as those of the final
layouts, and so were the files that sign-off reads: slice DEF ``c02512b9...``, GDS
``b085c0aa...``, its slow, typical and fast views and LEF, top DEF ``67e4d62c...``, GDS
``cb8d728e...``, netlist and parasitics. The first rebuild also compared the databases after
placement, tree, detailed route and taps: the same bytes.

Probe of the shared walk
------------------------

On the final top the routed repair's two delay cell steps find no path within their 5 ps of
setup at the point where they run (``hold: 0 delay cells taken off 0 paths``), so the rebuild
alone does not exercise the rewritten walk. ``runs/flow-rewrite-1.tcl`` opens the top's taps
stage database as the routed repair does and builds, for the margins given, the dictionaries
that both steps start from, by the loops before the rewrite and from the shared walk, and stops
with an error if any pair differs or if no margin reaches a delay cell. It ran in a laypnr
session with the routed repair's settings (``PROBE_MARGINS`` set, four threads):

.. code-block:: text

   probe: drop_cells within 30 ps: 63 endpoints, 279 delay cells before; the same after
   probe: shrink_ends within 30 ps: 62 endpoints, 205 delay cells before; the same after
   probe: drop_cells within 60 ps: 181 endpoints, 719 delay cells before; the same after
   probe: shrink_ends within 60 ps: 158 endpoints, 438 delay cells before; the same after
   probe: every dictionary the same

Within 5 ps it found 29 endpoints and 137 and 103 delay cells, the same both ways. Two bad inputs
were seen to fail: margins of -1,000 ps, which reach no delay cell ("probe: no margin reached a
delay cell"), and a copy of the flow whose shared walk asks for a hundredth of the paths ("probe:
2 dictionaries differ"). The probe is not part of ``make`` or CI.
