top-signoff-10
==============

The whole sign-off run of the final top with 14 cores and ``--record``, started at 21:28 at commit
b68260f, the first minute of the session, on the layouts in the build folder: top DEF
``67e4d62c...``, GDS ``cb8d728e...``, on the slice of slice-signoff-10 (slice DEF ``c02512b9...``,
GDS ``b085c0aa...``), whose run folder its level check reads. These are the layouts that the flow of
commit e658d43 builds, and that later commits build byte for byte too (flow-rewrite-1,
landing-trial-12). Beside it ran slice-budgets-4, the two rebuilds of flow-rewrite-1 (eight pinned
cores at lower priority, 21:55 to 23:40), landing-trial-12 (twelve pinned cores, 23:53 to 00:36)
and top-fill-study; from 23:53 the run's timing audits were pinned to cores of their own.

It has no verdict: it was stopped at 02:21, 4 hours 53 minutes in, to land within the session, while
its mbist timing audit was running. The 22 checks that had ended all passed; none failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, bench, coverage, equiv, placement, rtl, crossings, grid,
       gatesim, mutants, lvs, macros, power, drc, parasitics, corners
     - Pass (bench 16 of 16 items, gatesim 24 of 24; mutants with one survivor, 90, the east
       ready of slice 7 that mutant-survivors explains; DRC in 495 of the deck's 2,475 windows)
   * - electrical
     - Pass, 19 of 19 items (top-signoff-9 failed 3 on the layout before)
   * - slack
     - Pass, 54 of 54 items: setup +3.2 ps at SS in func and mbist (``u_relay_middle.back_q[11]``),
       hold +1.6 ps at FF in every mode
       (``g_slice[0].u_east.u_accum_queue.g_entry[2].value[251]``), +4,394.6 ps setup in shift
       at SS; read from the run's own timing reports
   * - ir
     - Pass, 2 of 2 items: 1.64% on VDD (11.5 mV, worst at 0.6885 V of 0.7 V) and 1.41% on VSS
       (9.8 mV) against 2%, read from the run's IR logs; 1.63% and 1.36% on the layout before
   * - exceptions, clocks, constrained, sdc
     - Not ended: they wait on the timing audits. The func and shift audits at SS ran from 22:55
       to 01:44, one thread each, each writing two passes of 5,059 port lines; the mbist audit
       began at 01:44 and had written 1,456 lines of its first pass when the run was stopped
   * - routing
     - Not ended
   * - levels, goals
     - Not run
   * - rebuilt, frozen, antenna
     - Not applicable

Why it could not end: the command runs its large steps side by side only while its memory
estimate, which follows the size of its database of the top (379.8 MB), fits the machine, and that
allows two at a time. The three timing audits, each two to three hours here, therefore take two
turns, and the mbist audit and the VSS IR drop run waited from 22:55 until the other two audits
ended at 01:44 (top-fill-study). The audits alone then need five to six hours after the 1 hour 27
minutes that the run took to reach them. top-fill-study measures what would let all three run
together.

Since the run did not end, it wrote no figures to ``runs/signoff.csv``; its printed lines are in
``signoff/reports/opstage.txt``.
