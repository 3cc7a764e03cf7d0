slice-signoff-6
===============

The whole sign-off run of the routed slice, with 4 cores and ``--record``, at commit a790891 (an
attempt on the same layout, started before the bench followed the restaged top's ready latency,
failed bench, coverage and mutants on the bench's old receivers and was stopped). The layout is byte for byte that of slice-signoff-5 (slice DEF
``7afa7564...``): the restaged RTL changes only the top's modules, and every rebuild of the slice
at 8 threads gave the same DEF. The run reads the locked limits with the slice's outline as a
goal on die area (23,680 um2).

The verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. It took 73 minutes while layout runs shared the machine. Its 22
figures replace slice-signoff-5's in ``runs/signoff.csv``, and its lines are in
``signoff/reports/opstage_slice.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-5
     - slice-signoff-6
     - Limit
   * - Setup slack, func at SS
     - +41.8 ps
     - +41.8 ps
     - 0
   * - Hold slack, every mode at FF
     - +9.8 ps
     - +9.8 ps
     - 0
   * - Power
     - 104.0 mW
     - 104.0 mW
     -
   * - Die area
     - not a goal
     - 23,679 um2
     - 23,680 um2
   * - Operand latency, A and B
     - 12
     - 10 and 12
     - 14
   * - MBIST cycles
     - 2,708
     - 2,764
     - 20,000
