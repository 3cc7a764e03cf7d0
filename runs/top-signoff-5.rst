top-signoff-5
=============

The top's whole sign-off run, ``signoff run signoff/opstage.toml -j 10 --record``, at commit
fe5b0d4 on the final layout (top DEF ``d0d363c2...``, top GDS ``2f067626...``, slice DEF
``7afa7564...``), with ``patience = 3``. It started at 00:00, beside the slice's whole run
slice-signoff-7, which its level check reads, and later beside flat-timing-6, handoff-2 and
slice-budgets-3, one session at a time. The pending list held only the project's own rows.

The run was stopped at 05:26, before it had ended, because the machine's working time ran out,
so it has no verdict and wrote no figures to ``runs/signoff.csv``. By then 25 checks had passed,
three were not applicable, and routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record
unfinished. Nothing had failed. The top's rows in ``runs/signoff.csv`` are still those of
top-signoff-3.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench (16), coverage, equiv, rtl, gatesim (24 of 24),
       mutants, grid, placement, crossings (11), macros, power, lvs, parasitics, electrical (19),
       corners (14)
     - pass
   * - slack (54 of 54)
     - pass: setup +5.9 ps at SS in func and mbist (+4,802 ps in shift), hold +9.3 ps at FF in
       every mode, timed with the slices' views
   * - drc
     - pass: no marker beyond the 14 rules that stock blocks break, in the deck's 495 sampled
       windows of 2,475 (its first full verdict on this layout)
   * - ir
     - pass: 1.62% on VDD (11.3 mV) and 1.32% on VSS (9.25 mV), limit 2%
   * - frozen, rebuilt, antenna
     - not applicable
   * - clocks, sdc, constrained, exceptions
     - no verdict: the audit sessions at SS took 3 hours each in func and mbist (01:23 to 04:23,
       side by side), and the shift session, which started only when the func session ended, was
       still running at the stop
   * - routing
     - no verdict: the router's check had written its tile script at 00:09 and not run it by the
       stop
   * - levels, goals, faults, record
     - not reached

.. code-block:: text

   PASS  slack        54 of 54 items passed, 4994 s
           note: timed by the project's Liberty views as given, not flat: opstage_slice
   PASS  drc          3 of 3 items passed, 5238 s
           note: the deck ran on 495 of the die's 2475 windows; --seed draws others
           note: 662346 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 5469 s

The audits' time sets the length of a whole top run. In top-signoff-3 each SS session took
about 75 minutes. Here, on the restaged top with about 7,000 more registers, each took three
hours. The func and mbist sessions started together at 01:23, while a flat timing session of
about 9 GB shared the machine, and the shift session started only when the func session ended at
04:23, though cores were free from 01:31. The router's check of its last tile had not started by
the stop either, with 24 GB of memory free. At this pace the run would have needed about seven and
a half hours, more than the machine's working time allows. The next whole run should
start alone, with no other session beside it, so that the three audit sessions and the router's
check are not held back.

Pin register paths
------------------

A timing session of the same layout with the slices' slow views and the func constraints
(``report_checks`` from each pin register) gave the worst path of each handshake and control pin
register. The specification's pin-to-part budget quotes them.

.. code-block:: text

   el_permit   to g_slice[0].u_east.u_element.u_out_gate.u_icg          slack 24.0 ps
   op_taken    to g_slice[0].u_bist.slice_start                          slack 25.1 ps
   acc_taken   to g_slice[1].u_east.u_accum_queue.g_entry[1].u_gate      slack 55.1 ps
   op_format   to g_slice[7].u_west.u_operand_queue.g_entry[1].value     slack 72.0 ps
   op_operand  to g_slice[0].u_west.u_operand_queue.g_entry[2].value     slack 103.3 ps
   acc_permit  to g_slice[0].u_west.u_result.u_out_gate.u_icg            slack 108.3 ps
