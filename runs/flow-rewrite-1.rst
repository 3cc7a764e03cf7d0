flow-rewrite-1
==============

Checks that the rewrites of the layout scripts in commits 92e7e3d and 71e1c9b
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
alone does not exercise the rewritten walk. ``runs/flow-rewrite-1.tcl`` opens the top's taps stage
database as the routed repair does, reads ``flow/modes.tcl`` as it stood at commit b68260f (from
git) and as it stands now, each into a namespace of its own, and runs both versions of
``drop_spare_hold_cells`` and ``shrink_spare_hold_cells`` with a hold margin of 20 ps for each
setup margin given. The edits that they ask for are recorded instead of made, so that both
versions see the same layout, and the probe stops with an error if the two versions ask for
different edits or print different lines, or if no margin leads to an edit. It ran in a session of
the layout tool with the routed repair's settings (``PROBE_MARGINS`` set, four threads):

.. code-block:: text

   hold: 175 delay cells taken off 63 paths within 30 ps of setup
   hold: 205 delay cells made one size smaller on 62 paths within 30 ps of setup
   hold: 400 delay cells taken off 181 paths within 60 ps of setup
   hold: 438 delay cells made one size smaller on 158 paths within 60 ps of setup
   probe: every run the same

Each ``hold:`` line was printed the same by both versions, and every edit asked for was the same.
Two bad inputs were seen to fail: margins of -1,000 ps, which lead to no edit ("probe: no margin
led to an edit"), and a copy of the flow whose shared walk asks for a hundredth of the paths
("probe: 2 runs differ"). The probe is not part of ``make`` or CI.
