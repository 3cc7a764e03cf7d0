slice-signoff-2
===============

The whole sign-off run of the routed slice at commit 1d9a82a, on the build of landing-trial-2,
with 12 cores, in 21 minutes. The verdict is SIGNOFF OPEN: 26 checks passed, and only gatesim and
record are open, both listed in ``signoff/pending``. The report's lines are in
``signoff/reports/opstage_slice.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack, func at SS
     - +30.0 ps
     - 0
   * - Hold slack, func and shift at FF
     - +9.8 ps
     - 0
   * - Clock skew / port-register skew
     - 30.6 ps / 18.1 ps
     - 37 ps for port registers
   * - Clock-pin slew at typical
     - 28.8 ps
     - 60 ps
   * - Clock latency
     - 247 ps
     -
   * - Utilization
     - 66.1%
     - 62% planned
   * - Power on the workload
     - 105.7 mW
     -
   * - Static IR drop
     - 0.72%
     - 1% (the slice's share)
   * - Router and DRC violations
     - 0 and 0
     - 0
   * - Lines and branches covered
     - 99.7% and 99.5%
     - 90%
   * - Mutants caught, all and control
     - 93.3% and 95%
     - 26 of 30 and 14 of 20

.. code-block:: text

   OPEN  gatesim      20 of 24 items passed, 804 s
         fail synth/test=bist,sram_faults=march_faults_a: fails from seed1, seed2, seed3, ones:
         BENCH FAIL, after: ERROR [bist] cycle 2837: BIST pass flag 1, STATUS 00000006

The fault-list runs pass in RTL and in the project's own netlist simulation, but in sign-off's
gate-level runs no planted fault reached a macro (the pass flag stayed 1), on the synthesized and
the routed netlist alike. The macro models find their instance by matching the path text of each
fault line against their own path, and the netlist's escaped instance names evidently print
otherwise in that simulator. The other twenty gate-level runs pass from three random starts and
from all ones. ``record`` stays open until a passing whole run writes ``runs/signoff.csv``. The
figures that rest on the SRAMs' typical-only views (paths into and out of the macros, their power)
are estimates.
