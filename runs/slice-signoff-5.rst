slice-signoff-5
===============

The whole sign-off run of the routed slice built by the flow of commit db2e7ad, with 5 cores,
in 27 minutes, run with ``--record``. The verdict is SIGNOFF PASS: 27 checks passed and none is
open. Its figures are in ``runs/signoff.csv`` and its lines in ``signoff/reports/opstage_slice.txt``.
The top's ``levels`` check passes against this run.

A run before it on the same day, slice-signoff-4 (the flow of commit 05abc3c, 6 cores, also
``--record``), passed the same 27 checks; its figures were overwritten by this run's. Between the
two, the slice's layout changed only through the shared hold repair (delay cells freed, shift
repair on the scan paths alone).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-3
     - slice-signoff-4
     - slice-signoff-5
     - Limit
   * - Setup slack, func at SS
     - +5.7 ps
     - +38.7 ps
     - +41.8 ps
     - 0
   * - Hold slack, every mode at FF
     - +11.0 ps
     - +10.8 ps
     - +9.8 ps
     - 0
   * - Clock skew / port-register skew
     - 32.1 / 16.3 ps
     - not kept
     - 28.9 / 15.2 ps
     - 37 ps for port registers
   * - Clock latency (SS)
     - 257 ps
     - not kept
     - 256 ps
     -
   * - Clock-pin slew at typical
     - 28.3 ps
     - not kept
     - 28.2 ps
     - 60 ps
   * - Utilization
     - 65.8%
     - not kept
     - 65.3%
     - 62% planned
   * - Power on the workload
     - 104.5 mW
     - 104.6 mW
     - 104.0 mW
     -
   * - Static IR drop
     - 0.80%
     - not kept
     - 0.82%
     - 1% (the slice's share)
   * - Lines and branches covered
     - 99.7% and 99.5%
     - 99.7% and 99.5%
     - 99.7% and 99.5%
     - 90%
   * - Gate-level runs
     - 24 of 24
     - 24 of 24
     - 24 of 24
     - all

The setup slack rose from +5.7 to +41.8 ps: the slice now has the routed repair stage, which
aims 10 ps over setup on extracted wires, because its timing view takes the worst internal path
as the clock pin's minimum period (743.2 ps against the 740.7 ps period before, 712.1 ps after).
The slice keeps its own vias 0.1 um inside its west and east edges, for the top's V4 spacing.
