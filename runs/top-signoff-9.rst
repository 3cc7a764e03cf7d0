top-signoff-9
=============

The whole sign-off run of the routed top with 14 cores and ``--record``, started at 16:14 at commit
548df1d on the top that the flow of that commit builds (top DEF ``78f58558...``, GDS
``858489dd...``), the first top on the slice with the per-tile slot count (slice DEF
``c02512b9...``, GDS ``b085c0aa...``), after slice-signoff-10, whose run its level check reads. The
taps stage of that commit gave the late clock gates of slice 0's east part a single BUFx4f tap
(top-gate-taps-study).

It fails: its electrical check found ten clock gate clock pins, those on the new tap, with a slew
of 225.7 ps at SS in every mode against the 200 ps limit. The BUFx4f beside ``clknet_5_5_0_clk``
drove a 60 um wire and ten gates. The flow's taps stage reported the gated registers' arrivals but
not the edge at the gates, and the routed repair does not repair clock nets. The taps stage was
mended in commit e658d43 (a feed buffer beside the net and a drive buffer at the gates, and a tap
taken off again if it does not help); the layout it builds was judged by the checks that failed
here, in the run top-taps-trial, not by a whole run.

Incident during the run: at 16:17 a ``make port-skew`` started with ``THREADS=2`` found the
stages' stamps changed by the thread count and began to rebuild both levels under the running
sign-off. It was stopped at 16:47, in the top's detailed route. It had rewritten the slice's
stages and views (the slice's DEF came out byte for byte the same, ``c02512b9...``, and its
abstract lines and the top's tree stage figures on the rewritten views were digit for digit those
of the 8-thread build) and the top's stages up to global route; the top's final DEF, GDS,
netlist and parasitics that the run reads were not touched. The run's timing sessions started
after the views were written again (16:43 and later).

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 4523 s
           fail slew/func/SS: 10 pins over; worst g_slice[0].u_east.u_element.u_queue.g_entry[5].u_gate.u_icg/CLK 0.2257 ns (at most 0.2), clone_1_g_slice_0__u_east_u_element_u_queue_g_entry_6__u_gate_u_icg/CLK 0.2257 ns (at most 0.2)
           fail slew/mbist/SS: 10 pins over; (the same pins)
           fail slew/shift/SS: 10 pins over; (the same pins)

Checks that ended before the run was stopped at 18:19, 2 hours 5 minutes in, once it had failed
and could not end within the session:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, placement, coverage, equiv, rtl, crossings, grid,
       gatesim, mutants, macros, lvs, drc, power, parasitics, corners
     - Pass (bench 16 of 16 items, gatesim 24 of 24; mutants with one survivor, 90, the east ready
       of slice 7 that mutant-survivors explains; DRC in 495 of the deck's 2,475 windows)
   * - slack
     - Pass, 54 of 54 items: setup +1.5 ps at SS in func and mbist (``u_relay_middle.back_q[11]``),
       hold +4.1 ps at FF (``g_slice[0].u_east.u_accum_queue.g_entry[2].value[251]``), +4,396 ps
       setup in shift; read from the run's own timing reports
   * - electrical
     - Fail, 16 of 19 items (above)
   * - exceptions, clocks, constrained, sdc
     - Not ended: the func and shift audits at SS had run 34 and 28 minutes, the mbist audit had
       not begun
   * - routing
     - Not ended: one strip had been read (60 markers, which the check judges only at its end)
   * - ir, levels, goals
     - Not run
   * - frozen, rebuilt, antenna
     - Not applicable

The flow's own extraction had read +9.2 ps of setup at SS and +5.1 ps of hold at FF on this layout.
Since the run did not end, it wrote no figures to ``runs/signoff.csv``; its printed lines are in
``signoff/reports/opstage.txt``.
