handoff-3
=========

``make THREADS=8 handoff`` at commit 6a530a5 on the final layouts (slice DEF ``2ea907cd...``, top DEF
``ca06e3ba...``), on three cores pinned beside the top's whole run top-signoff-7, ending at 02:06.
It copied the views, netlists and parasitics of both levels into ``build/handoff`` and checked
them: 14 of 16 checks passed, and the command failed.

The two failures are the slice's Liberty views at the slow and the typical corner. Of 132 arcs each,
two lie outside the check's tolerance (2 ps or 1%):

.. code-block:: text

   liberty: FAIL input acc_release rise on clk: view 9.30 ps, level 6.27 ps, difference +3.03 ps (allowed 2.00 ps)
   liberty: FAIL input acc_valid fall on clk: view 20.05 ps, level 16.97 ps, difference +3.08 ps (allowed 2.00 ps)
   liberty: FAIL input acc_release rise on clk: view 0.82 ps, level -1.47 ps, difference +2.29 ps (allowed 2.00 ps)
   liberty: FAIL input acc_valid fall on clk: view 9.55 ps, level 7.22 ps, difference +2.33 ps (allowed 2.00 ps)

The view asks more setup time than timing the routed slice itself gives, so a top timed against it
errs on the safe side; the fast view, the top's views and every pin, copy and constraint check pass.
The slice logic behind these two pins did not change with the repairs (the accumulator path takes
them into its input register), so the difference comes with the new layout of the slice; its cause
in the view writer was not found, and the tolerance was not changed. handoff-2 passed all 16 checks
on the layout before.
