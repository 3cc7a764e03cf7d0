fresh-clone-1
=============

``make signoff SIGNOFF_CORES=14`` and then ``make handoff`` in a fresh clone of commit 8446601,
with an empty build folder, started at 08:53 on a machine whose earlier build folders had been
lost. Each command ran alone as far as sign-off runs go. Layout and study runs of 4 pinned cores
shared the machine during the first two hours, and the project's own checks ran once more on the
same layouts in the working copy (below).

Layouts
-------

Both levels were built from the committed files with the layout's 8 threads: the slice in 113 s
and the top in 425 s. They came out byte for byte the same as the final layouts that
slice-signoff-7, top-signoff-5, flat-timing-6 and handoff-2 read:

.. code-block:: text

   slice DEF 7afa7564...   slice GDS 07e52825...
   top DEF   d0d363c2...   top GDS   2f067626...
   route: extracted slow worst setup slack 34.4 ps, total 0.0 ps, worst hold slack 26.6 ps   (slice)
   route: extracted fast worst setup slack 172.7 ps, total 0.0 ps, worst hold slack 10.0 ps  (slice)
   route: extracted slow worst setup slack 5.9 ps, total 0.0 ps, worst hold slack 19.9 ps    (top)
   route: extracted fast worst setup slack 186.0 ps, total 0.0 ps, worst hold slack 9.9 ps   (top)

Slice sign-off (slice-signoff-8)
--------------------------------

``signoff run signoff/opstage_slice.toml --out build/signoff/opstage_slice -j 14 --record`` ended
with SIGNOFF PASS on 28 checks in 765 s (frozen, antenna, rebuilt, levels, faults and record not
applicable). Its figures equal those of slice-signoff-7: setup +41.8 ps at SS, hold +9.8 ps at
FF, 104.0 mW, bench cycles 1,804, MBIST 2,764 cycles.

Top sign-off (top-signoff-6)
----------------------------

``signoff run signoff/opstage.toml --out build/signoff/opstage -j 14 --record`` ended with
SIGNOFF PASS on 29 checks after 15,955 s (4 hours 26 minutes; frozen, antenna, rebuilt, faults and
record not applicable, the record check because the run wrote its 22 figures to
``runs/signoff.csv``). It is the top's first whole run with a verdict on the final layout, and the
first in which the clock, constraint and exception audits, the router's check and the level check
ended. Its figures: setup +5.9 ps at SS and hold +9.3 ps at FF, 895.2 mW, 62,476 synthesized cells,
about 218,700 timed endpoints, 13 exceptions.

.. list-table::
   :header-rows: 1

   * - Check
     - Ended after
   * - lock, size, structure, design, bench, coverage, equiv, rtl, gatesim, placement, mutants,
       crossings
     - 15 minutes
   * - parasitics, electrical, slack, corners, drc, lvs, power
     - 38 minutes
   * - grid, macros, ir
     - 2 hours 4 minutes
   * - exceptions, clocks, constrained, sdc (the audit sessions at SS, func and shift side by
       side from about 09:51, mbist from 11:10)
     - 3 hours 12 minutes
   * - routing (the router's check in strips, 14 strips from 12:26)
     - 4 hours 26 minutes
   * - levels, goals
     - at the end

The router's check wrote its strip scripts a few minutes into the run and started them only after the
audit sessions had ended. Its strips found markers (38 in the westmost 10 um strip at first), and
the check passed its 6 items. The level check read slice-signoff-8 from
``build/signoff/opstage_slice``.

Project checks
--------------

After the two whole runs, ``make signoff`` ran the project's own steps in the fresh clone and
ended at about 14:05 with FAIL on one step of ten, the slice budget check, whose row stays in
``signoff/pending``:

.. code-block:: text

   PASS  layout-slice   extracted setup WNS 34.4 ps at SS, hold WNS 10.0 ps at FF [113 s]
   PASS  layout-top     extracted setup WNS 5.9 ps at SS, hold WNS 9.9 ps at FF [425 s]
   PASS  signoff-slice  SIGNOFF PASS opstage_slice: 28 passed [765 s]
   PASS  signoff-top    SIGNOFF PASS opstage: 29 passed [15955 s]
   PASS  flat-timing    setup WNS +6.1 ps (func_slow), hold WNS +9.9 ps (func_fast) [1147 s]
   PASS  scan-sim       slice 52 chains and top 532 chains shift with their lengths [5 s]
   PASS  xcheck         no control output unknown after reset (op_in_ready, el_out_valid, ...) [3 s]
   PASS  mbist-gate     one command, march 2,764 cycles against 20,000, 96 of 96 macros pass;
                        with a planted fault, slice 3 macro 5 fails at address 37 and the other 95 pass [9 s]
   FAIL  slice-budgets  FAIL: slice-budgets views (open in signoff/pending) [298 s]
   PASS  check-layout   opstage_slice: 15 passed, 0 failed; opstage: 14 passed, 0 failed [4 s]
   FAIL: signoff, 9 of 10 steps passed, failed: slice-budgets

Every figure equals the README's, which come from the same layouts.

The same six checks ran at 12:08 in the working copy on the same layouts (``make
signoff-scripts FLAT_JOBS=2 FLAT_THREADS=4``, flat timing 1,043 s with sessions of 320 to
357 s):

.. code-block:: text

   PASS  flat-timing    setup WNS +6.1 ps (func_slow), hold WNS +9.9 ps (func_fast)
   PASS  scan-sim       slice 52 chains and top 532 chains shift with their lengths
   PASS  xcheck         no control output unknown after reset (op_in_ready, el_out_valid, ...)
   PASS  mbist-gate     one command, march 2,764 cycles against 20,000, 96 of 96 macros pass;
                        with a planted fault, slice 3 macro 5 fails at address 37 and the other 95 pass
   FAIL  slice-budgets  54 lines ok, 58 miss a budget (open in signoff/pending)
   PASS  check-layout   opstage_slice: 15 passed, 0 failed; opstage: 14 passed, 0 failed
   FAIL: signoff-scripts, 5 of 6 steps passed, failed: slice-budgets

Hand-off views
--------------

``make handoff`` in the same clone after the top's views, 439 s, passed all 16 checks with the
figures of handoff-2: LEF pins 829 of 829 (slice) and 6,160 of 6,160 (top) against the routed
DEFs; Liberty arcs within 2 ps or 1% of the level's own timing at every corner (slice 132 arcs,
largest difference 0.49, 0.55 and 0.36 ps at SS, TT and FF; top 108 arcs and 22 bounded by
``set_max_delay`` and not compared, 1.30, 0.69 and 0.66 ps); each mode's SDC read against the
final netlist with no warning.
