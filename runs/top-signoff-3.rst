top-signoff-3
=============

The top's whole sign-off run, ``signoff run signoff/opstage.toml --record -j 8``, on the layout
that the flow of commit 32cc9c2 builds (top DEF ``9b9d6229...``, GDS ``4b5bd3bb...``; the slice's
DEF ``7afa7564...`` is that of slice-signoff-5), with the tools' time-outs at three times their
default (``patience = 3``). It started at 02:48, shared the machine with landing-trial-7,
flat-timing-3 and the grouped run below, and ended at 07:06 with SIGNOFF FAIL: 27 checks
passed, slack is open, and routing failed only on its pending row (below). It wrote the top's
20 figures to ``runs/signoff.csv``. The report lines are in ``signoff/reports/opstage.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - lock, size, design, structure, bench, equiv, coverage, placement, rtl, crossings, grid,
       lvs, mutants, power, macros, parasitics, electrical, corners
     - pass
     -
   * - gatesim
     - pass, 24 of 24 runs
     -
   * - drc
     - pass: no marker beyond the classes that stock blocks break, in the deck's 495 sampled
       windows of 2,475
     -
   * - ir
     - pass: 1.62% on VDD (11.3 mV) and 1.32% on VSS (9.2 mV) against 2%, on 883 mW
     - The dense M8 and M9 straps of commit 29a3c84; top-signoff-2 read 3.89% and 4.23% on the
       old grid
   * - slack
     - open: setup -104.7 ps at SS in func and mbist (329 of 55,901 ends, -6.41 ns in all); TT,
       shift and every hold check pass
     - Worst: ``u_slice7/bist_fail_addr[0]`` to ``local_fail_addr[49]`` (-104.7 ps), then the
       clock gate enables of slice 0's east part from ``acc_in_valid`` (-97.3 ps)
   * - clocks (24 of 24), sdc (30 of 30), constrained (26 of 26), exceptions (3 of 3)
     - pass
     - Their first result on a routed top: the audit sessions at SS took 73 (func), 70 (shift)
       and about 75 minutes (mbist), within the tripled time-outs
   * - routing
     - fail, only on its pending row: 6 of 7 items passed, and the seventh says that nothing
       fails under the row ``opstage:routing``
     - The run read the pending file at its start, when it still held the routing row of
       top-signoff-2; the grouped run below had shown the check passing and the row was removed
       at 06:25
   * - levels (1 of 1), goals (4 of 4)
     - pass
     -
   * - faults, record
     - not applicable: no fault is listed; the run wrote its 20 figures to ``runs/signoff.csv``
     -

The 329 ends that miss setup in func at SS, by where their paths start (from the run's own
timing table, ``timing/func/SS/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Start
     - Ends
     - Worst (ps)
   * - ``u_slice7/bist_fail_addr`` (BIST result)
     - 3
     - -104.7
   * - ``acc_in_valid``
     - 15
     - -97.3
   * - ``op_in_valid``
     - 62
     - -83.2
   * - ``reset_middle`` (reset tree register)
     - 1
     - -75.0
   * - ``acc_out_ready``
     - 29
     - -71.0
   * - ``el_out_ready``
     - 24
     - -62.0
   * - ``u_slice6/bist_fail_addr``
     - 2
     - -53.6
   * - ``op_in_format``
     - 7
     - -49.8
   * - BIST status registers (``bist_slice_done``, ``bist_slice_refused``)
     - 5
     - -37.3
   * - ``acc_in_release``, ``acc_in_afree``, ``acc_in_bfree``, ``acc_in_bref``
     - 10
     - -34.1
   * - Station part registers (queue pointers)
     - 20
     - -29.7
   * - ``op_in_data``
     - 147
     - -23.6
   * - ``op_in_operand``
     - 4
     - -12.2

The setup misses are those of top-trunk-study: the pin paths of the handshake and control pins
that reach every slice, which run up to 450 um from the middle of an edge with the 5% derates
taking about 65 ps of each budget, and one BIST result register that the placer put 480 um from
the slice pin it captures. The BIST path reads -104.7 ps here and -89.5 ps in the flow's own
extraction, the handshake paths within 2 ps of the flow's.

Grouped run of the routing and drop checks
------------------------------------------

Because the whole run had not started its routing check an hour and a half in, the routing and
drop checks were also run on their own (``--only routing,ir -j 4``, a folder of its own, from
04:24 to 06:09). The drop check gave the same figures as the whole run. The routing check
passes on this layout: 6 of its 7 items passed, and the seventh failed only on the pending row
``opstage:routing``, which asked for the markers of top-signoff-2 and is removed. Its passes over
the die in strips of two tile sizes (17 and 21) met markers of the router's check in the top's
own wiring (44 in the first pass, mostly end-of-line keep-out, spacing and corner markers on M2
in the west station strip), none at the inner end of a slice pin, where top-signoff-2 found
12,055; the joined abstract pins removed that class. The report lines are in
``signoff/reports/opstage.txt``.
