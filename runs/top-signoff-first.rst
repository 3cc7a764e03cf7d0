top-signoff-first
=================

The first whole sign-off run of the routed top, at commit fb3bfaa with 10 cores, on the build
that landing-trial-3 repeated exactly. The top is timed on the slice's Liberty views, and the
slices are simulated as their RTL. The verdict is SIGNOFF FAIL. The report's lines are in
``signoff/reports/opstage.txt``, and every miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - fail: 31 unread inputs
     - ``reg_wdata[31:1]``: every writable register field is bit 0, so no register reads them.
       Allowed with that reason since; structure alone then passes (7 of 7)
   * - crossings
     - fail: 9 of 11
     - The read registers sample the held register-port address every cycle, with no enable from
       the synchronized request, so that address is not ``qualified``; and the shift-mode reset
       entry matched nothing, because shift is not searched. Both entries are corrected since;
       crossings alone then passes (11 of 11)
   * - gatesim
     - fail: 0 of 24
     - Every run stops at time 0 on the slice RTL's output-queue assertion, which a random start
       state breaks before the top's synchronous reset reaches the slices. Open
   * - electrical
     - fail: slew on 3 pins
     - The slices' clock taps: one buffer beside a tree node drives a wire of up to 265 um to
       the buffer at the slice pin (436 ps at ``block_clock_buffer1/A``). Open
   * - slack
     - fail: setup -183.1 ps at SS (867 ends), -57.2 ps at TT; hold in shift -23.0 ps at FF (40
       ends)
     - The setup misses are the paths from the control pins that reach all eight slices
       (``acc_out_ready``, ``op_in_valid``, ``el_out_ready``, ``acc_in_*``) and the slices' view
       min period (-2.5 ps, from the slice's own extraction in the flow). The hold misses are
       pass-through scan inputs into the slices. Open
   * - lock, size, design, bench, coverage, equiv, placement, rtl, mutants, grid, macros, lvs,
       parasitics, corners, power
     - pass
     -
   * - drc
     - fail: V4 spacing, 10 markers in the 495 of 2,475 windows the deck ran
     - At the slices' west edge (x 16.12 um), between the top's vias and the slice's. Open
   * - ir
     - pass: 1.83% on VDD and 1.64% on VSS against 2%, fed at the generated bump points
     -
   * - routing, clocks, sdc, constrained, exceptions, levels, record
     - had not finished when this record was written, after 150 minutes in the timing audits,
       and are not counted as passed
     - levels and record must fail (see ``signoff/pending``)

The layout figures of the final layouts (``scripts/layout_figures.tcl``): the top's cells and
slices fill 85.3% of its core and its cells 35.0% of the area outside the slices, and SLVT cells
are 5.5% of the top's standard cells and 2.0% of the slice's.

The setup misses are structural to the pin budgets with a
clock tree of 700 ps at the slow corner (run top-route): the 5% derates take about 70 ps of
every pin path's 260 to 370 ps, and the broadcast nets cover up to 450 um.
