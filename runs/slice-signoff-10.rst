slice-signoff-10
================

The whole sign-off run of the routed slice with 14 cores and ``--record``, started at 15:22 at
commit 485b0ba on the slice that the flow of that commit builds (slice DEF ``c02512b9...``, GDS
``b085c0aa...``): the slice of the RTL that counts each slot's complete tiles (commit 8f14341),
built from an empty build folder with eight layout threads, in the outline of RTL freeze. The
top's flow ran its taps, routed repair and finishing stages beside it on eight other pinned cores
for part of the run. The top's whole run top-signoff-9 reads this run in its level check.

The verdict is SIGNOFF PASS: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge. It took 26 minutes (15:22 to 15:48). Its 22 figures are in
``runs/signoff.csv`` and its lines in ``signoff/reports/opstage_slice.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-signoff-10
     - slice-signoff-9 (the layout before)
     - Limit
   * - Setup slack, every mode at SS
     - +43.5 ps (func and mbist), +4,707.0 ps (shift)
     - +33.3 ps
     - 0
   * - Hold slack, every mode at FF
     - +10.3 ps
     - +9.5 ps
     - 0
   * - Port register skew (func, SS)
     - 6.9 ps
     - 13.3 ps
     - 37.0 ps
   * - Clock pin slew at TT
     - 32.8 ps
     - not read
     - 60 ps
   * - Static IR drop
     - 0.86% (6.0 mV)
     - 0.66%
     - 1%
   * - Power
     - 105.4 mW
     - 104.7 mW
     -
   * - Die area
     - 23,679 um2 (217.62 x 108.81 um)
     - 23,679 um2
     - 23,680 um2
   * - Utilization (cells and macros over the die)
     - 67.4%
     - 67.2%
     -
   * - Synthesized cells
     - 48,471
     - 48,152
     - 64,000 x 1.5
   * - bbb_tile_cycles
     - 128
     - 128
     - 128 (top's goal)

The bench, coverage and mutant checks ran the bench of commit 8f14341, whose bbb run adds the east
stops of 125 cycles begun once 112 to 122 beats have left and one of 400 cycles: twelve runs in
14.1 s of RTL simulation, coverage 99.4% of lines and 99.3% of branches, and the mutants passed
with the same three survivors as before (8, 9 and 102: the scale bank enable in reset, the egress
idle flag and the BIST state in ``ports_closed``, which mutant-survivors explains). The slot
count's own lines drew no survivor.
