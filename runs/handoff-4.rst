handoff-4
=========

``make THREADS=8 handoff`` at commit f5569e0 on the final layouts (slice DEF ``2ea907cd...``, top DEF
``bb6b7e4d...``, the top with the taps stage), on five cores pinned beside the top's whole run
top-signoff-8, from 06:40 to 07:00. It copied the views, netlists and parasitics of both levels
into ``build/handoff`` and checked them: 14 of 16 checks passed, and the command failed.

The top's new views (written one corner a session, as the slice's are) pass their pin, sample,
Liberty and constraint checks. The two failures are the slice's slow and typical Liberty views,
whose slice is the one of handoff-3, with the same four arcs outside the check's tolerance
(2 ps or 1%):

.. code-block:: text

   liberty: FAIL input acc_release rise on clk: view 9.30 ps, level 6.27 ps, difference +3.03 ps (allowed 2.00 ps)
   liberty: FAIL input acc_valid fall on clk: view 20.05 ps, level 16.97 ps, difference +3.08 ps (allowed 2.00 ps)
   liberty: FAIL input acc_release rise on clk: view 0.82 ps, level -1.47 ps, difference +2.29 ps (allowed 2.00 ps)
   liberty: FAIL input acc_valid fall on clk: view 9.55 ps, level 7.22 ps, difference +2.33 ps (allowed 2.00 ps)

The views ask more setup than the routed slice gives, on the safe side; the cause was not found
and the tolerance was not changed.
