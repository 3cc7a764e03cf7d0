slice-route
===========

The slice taken from placement through the clock tree, global and detailed routing, extraction,
GDS and its three timing views, first in a build of its own and then as part of ``make ci``
(run landing-trial-2). A whole sign-off run of the routed slice followed (slice-signoff-first).

Clock tree
----------

The tree builder would put the SRAMs on a macro tree of their own, so the twelve macro clock pins
are taken off while the tree is built and hung on the root net afterwards, one driver for each
macro column and one buffer beside each pin. The extra load delays every register alike, so it
adds no skew. The macros are then clocked ahead of
the registers that drive them, by the amount that the hold margin at their inputs needs.

.. code-block:: text

   cts: u_element_banks.g_macro\[0\].u_bank.u_macro slow macro clock 185.0 ps, 86 input registers at 265.7 ps, 80.6 ps early
   cts: u_scale_store.g_bank\[0\].u_bank.u_macro slow macro clock 164.4 ps, 86 input registers at 261.7 ps, 97.4 ps early
   cts: u_accum.u_buffer0.u_macro slow macro clock 178.6 ps, 276 input registers at 264.4 ps, 85.7 ps early
   cts: slow insertion delay 266.4 ps mean, 255.6 to 274.1 ps over 13258 registers

The element banks come out 80 to 91 ps early at the slow corner (43 to 51 ps at the fast one),
short of the planned 100 ps, but the fast-corner hold at every macro input is +25.3 ps with no
hold buffer on those paths, and the macro inputs keep +81.9 ps of setup in ``func`` against the
60 ps target.

Routing
-------

The first detailed routes always left 16 violations. Two causes were found in the layout: stacked
macros abutted, so a macro's lowest pin (0.048 um above its edge) stood next to the wide-metal
obstruction of the macro below, which needs 0.072 um of M4 spacing, and north scan pins had been
placed on M5 power straps because the grid was built after the pins. Stacked macros now stand one
row apart and the grid is built first. Global-route adjustments of 0.20 on M2 and M3 and 0.10 on
M5 came from the congestion map (the A-bank and buffer pin edges were the hot spots); nearby values
left 1 to 3 overflowed edges, so the setting is fragile.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - Hold, slow (ps)
     - Hold, fast (ps)
   * - Global route, before repair
     - -35.6
     - +20.9
     - +0.9
   * - Global route, repaired
     - +7.0
     - +27.9
     - +10.1
   * - Extracted, after detailed route
     - +16.3
     - +28.0
     - +10.4

Detailed routing ended with 0 violations and 0 overflow. The GDS leaves the two SRAM masters as
empty cells, because the kit has no layout for them.

slice-signoff-first
-------------------

The whole sign-off run of the routed slice (38 minutes) gave SIGNOFF FAIL. Most failing checks
failed only because their ``signoff/pending`` row stood over a passing check; those rows are
removed. The real misses were:

.. code-block:: text

   slack   hold/shift/SS: -0.049004 ns (at least 0), scan_in[1] to u_ingress.ra2_max[1]$_DFF_P_/SI; 52 of 27647 endpoints miss
   gatesim synth/test=bist,sram_fault=u_slice3...: fails from seed1, seed2, seed3, ones: BENCH FAIL
   crossings static/scan_in: scan_in: matches no crossing that an earlier entry has not taken
   record  run: runs/signoff.csv has no row for opstage_slice

The shift-mode hold miss came from the flow's hold repair, which still read the functional false
path on ``scan_in``. The clock-tree and route scripts now repair shift-mode hold too, and a check
of the timing groups afterwards passed all 54 slack items. The scan_in crossing entry matched
nothing and is removed. The gatesim misses stay open. Figures of that run: setup +21.8 ps and hold
+27.7 ps at SS, hold +9.7 ps at FF in ``func``; utilization 66.0%; power 105.6 mW on the workload;
static IR drop 0.72% against the slice's 1%; 0 router and 0 DRC violations; line coverage 99.7%
and branch coverage 99.5%. The bench's fault runs have since been replaced by fault lists, which
this run did not simulate on the netlists.
