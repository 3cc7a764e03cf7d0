slice-signoff-9
===============

The whole sign-off run of the routed slice with 14 cores and ``--record``, started at 23:45 at
commit 87b5042 (whose files are those of b7373b5), on the slice that the flow of commit 8716093
builds (slice DEF ``2ea907cd...``, GDS ``510db870...``): the slice of the repaired RTL, with the B
transposer's row copy, in the outline of RTL freeze. The top's whole run top-signoff-7 reads it
in its level check. An earlier start of the same run was stopped after five minutes, when the bbb
run gained its stalled part (commit b7373b5), so that every check reads the same bench.

While it ran, a ``make readme-image`` given THREADS=3 rebuilt both levels' stages on 3 other
cores, since the stamps record the thread count. Every layout file came out byte for byte the
same (slice DEF ``2ea907cd...``), and the stamps of 8 threads were put back afterwards.

The verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. It took 16 minutes (23:45 to 00:01). Its 22 figures are in
``runs/signoff.csv`` and its lines in ``signoff/reports/opstage_slice.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-9
     - slice-signoff-8 (the layout before)
     - Limit
   * - Setup slack, every mode at SS
     - +33.3 ps (func and mbist), +4,676 ps (shift)
     - +41.8 ps
     - 0
   * - Hold slack, every mode at FF
     - +9.5 ps
     - +9.8 ps
     - 0
   * - Port register skew (func, SS)
     - 13.3 ps
     - 15.2 ps
     - 37.0 ps
   * - Static IR drop
     - 0.66% (4.6 mV, VSS)
     - 0.82%
     - 1%
   * - Power
     - 104.7 mW
     - 104.0 mW
     -
   * - Die area
     - 23,679 um2 (217.62 x 108.81 um)
     - 23,679 um2
     - 23,680 um2
   * - Utilization (cells and macros over the die)
     - 67.2%
     - 65.3%
     -
   * - Synthesized cells
     - 48,152
     - 42,391
     - 64,000 x 1.5
   * - bbb_tile_cycles
     - 128
     - 130 (the old case)
     - 128 (top's goal)

The bench, coverage and mutant checks ran the bench of commit b7373b5: twelve runs, coverage
passed, and the mutants passed with the same three survivors as before (8, 9 and 102: the scale
bank enable in reset, the egress idle flag and the BIST state in ``ports_closed``, which
mutant-survivors explains).
