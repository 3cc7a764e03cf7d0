slice-signoff-3
===============

The whole sign-off run of the routed slice at commit b35a75b, with 10 cores, in 22 minutes, run
with ``--record``. The verdict is SIGNOFF PASS: 27 checks passed and none is open. Its figures
are in ``runs/signoff.csv`` and its lines in ``signoff/reports/opstage_slice.txt``.

Two runs before it on the same day failed. The first (at commit 41e3f83) failed electrical on
124 pins over the 200 ps slew limit, worst 343 ps, all on the scan-enable tree. ``scan_en`` is
held by case analysis in every mode, so the flow's timer gave its nets no slew and repair passed
them by, while sign-off reads their slew all the same. The enables now come off case analysis
for the design repair, which also keeps 20% of the slew and load limits in hand. The second
failed the same way before that change and was stopped. The gate-level fault-list runs, open in
slice-signoff-2, pass since the macro models match planted faults by instance names.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-2
     - slice-signoff-3
     - Limit
   * - Setup slack, func at SS
     - +30.0 ps
     - +5.7 ps
     - 0
   * - Hold slack, every mode at FF
     - +9.8 ps
     - +11.0 ps
     - 0
   * - Clock skew / port-register skew
     - 30.6 / 18.1 ps
     - 32.1 / 16.3 ps
     - 37 ps for port registers
   * - Clock latency (SS)
     - 247 ps
     - 257 ps
     -
   * - Clock-pin slew at typical
     - 28.8 ps
     - 28.3 ps
     - 60 ps
   * - Utilization
     - 66.1%
     - 65.8%
     - 62% planned
   * - Power on the workload
     - 105.7 mW
     - 104.5 mW
     -
   * - Static IR drop
     - 0.72%
     - 0.80%
     - 1% (the slice's share)
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
     - 0
   * - Lines and branches covered
     - 99.7% and 99.5%
     - 99.7% and 99.5%
     - 90%
   * - Mutants caught, all and control
     - 93.3% and 95%
     - 93.3% and 95%
     - 26 of 30 and 14 of 20
   * - Gate-level runs
     - 20 of 24
     - 24 of 24
     - all

The setup slack fell from +30.0 to +5.7 ps. The slice's pins are now 0.5 um deep, its abstract
keeps its edge shapes, and the repair keeps slew margins, all for the top's sake, and the
flow's own extraction reads -2.5 ps where sign-off reads +5.7 ps. The margin is thin. The flat
run below the top (run flat-timing-first) reads the slice's inputs from the top with the top's
wires, which this run does not.
