slice-signoff-7
===============

The whole sign-off run of the routed slice, with 4 cores and ``--record``, at commit fe5b0d4, on
the layout of slice-signoff-6 (slice DEF ``7afa7564...``, GDS ``07e52825...``). It was made
again because the two macro models now share one body (commit bf283a0), so slice-signoff-6's run
no longer read the committed models. The top's whole run top-signoff-5 ran beside it with 10
cores, and its level check reads this run.

The verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. It took 65 minutes (00:01 to 01:06). Its 22 figures in
``runs/signoff.csv`` are those of slice-signoff-6, digit for digit, and its lines are in
``signoff/reports/opstage_slice.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-7
     - Limit
   * - Setup slack, every mode at SS
     - +41.8 ps (func and mbist), +4,717 ps (shift)
     - 0
   * - Hold slack, every mode at FF
     - +9.8 ps
     - 0
   * - Port register skew
     - 15.2 ps
     -
   * - Static IR drop
     - 0.82% (5.8 mV)
     - 1%
   * - Power
     - 104.0 mW, 66.2 mW of it in the macros (estimate)
     -
   * - Die area
     - 23,679 um2
     - 23,680 um2
   * - Utilization
     - 65.3%
     -
   * - Router and DRC violations
     - 0 and 0
     - 0
   * - Mutants killed, control mutants killed
     - 93.3%, 95.0%
     -
   * - Line and branch coverage
     - 99.4%, 99.3%
     -

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3637 s
   PASS  mutants      2 of 2 items passed, 3826 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS opstage_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
