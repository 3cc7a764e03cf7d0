top-signoff-11
==============

The whole sign-off run of the decap-filled top with 14 cores and ``--record``, started at 07:07 at
commit eaa05e3, on the layouts that landing-trial-13 built from an empty build folder: top DEF
``93515c1e...``, GDS ``6f3ec474...`` (the top of top-decap-fill-1, commit c4835fb), on the slice of
slice-signoff-11 (slice DEF ``c02512b9...``, GDS ``b085c0aa...``), whose run folder its level
check reads. Nothing else ran on the machine beside it.

The verdict is SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt, faults and record had
nothing to judge. It took 3 hours 18 minutes (07:07 to 10:25). Its 22 figures are in
``runs/signoff.csv`` and every line that it printed is in ``signoff/reports/opstage.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, placement, bench, coverage, equiv, rtl, crossings, grid,
       gatesim, macros, mutants, parasitics, electrical, corners, power, lvs
     - Pass (bench 16 of 16 items, its nine cycle figures those of slice-signoff-11; coverage 98.9% of
       lines and 98.5% of branches; gatesim 24 of 24; electrical 19 of 19; mutants with one
       survivor, 90, the east ready of slice 7 that mutant-survivors explains)
   * - slack
     - Pass, 54 of 54 items: setup +3.2 ps at SS in func and mbist (``u_relay_middle.back_q[11]``),
       hold +1.6 ps at FF in every mode
       (``g_slice[0].u_east.u_accum_queue.g_entry[2].value[251]``), +4,394.6 ps setup in shift
       at SS; the same paths and figures as top-signoff-10 on the top before the decap fill
   * - ir
     - Pass: 1.64% on VDD (11.5 mV) and 1.41% on VSS (9.8 mV) against 2%, as before the fill
   * - drc
     - Pass, 0 violations in 495 of the deck's 2,475 windows
   * - clocks
     - Pass, 24 of 24 items: port register skew at most 21.5 ps at SS, 22.3 ps at TT and 24.3 ps
       at FF against 37.0 ps (5,015 port registers on ``clk``), clock pin slew 40.4 ps at TT
       against 60 ps
   * - exceptions, constrained, sdc
     - Pass (3 of 3, 26 of 26, 30 of 30); the three SS timing audits ran side by side, about
       two hours each, and ended at 09:21
   * - routing
     - Pass, 6 of 6 items: no open, short or rule violation among 145,699 signal nets, no net
       above M7; its two passes over the die (strip sizes 17 and 21) took until 10:25
   * - levels, goals
     - Pass: the slice's run folder says PASS; the six goals met (tile 128 cycles, B tiles in a
       row 128, accumulator tile 256, operand latency 12 of 14, MBIST 2,764 of 20,000, die area)
   * - frozen, rebuilt, antenna, faults, record
     - Not applicable

Its figures in ``runs/signoff.csv`` replace those that the top's last ended run, top-signoff-6
of fresh-clone-1, wrote on an earlier layout: B tiles in a row 128 cycles (was 130, before the
repair of B tiles in a row), 61,996 synthesized cells (62,476), cell area 21,189.1 um2
(20,599.7), wire length 1,513,321 um (1,411,820), power 909.1 mW (895.2), setup +3.2 ps (+5.9)
and hold +1.6 ps (+9.3). The power is that of the IR drop run of top-signoff-10, 909 mW, on the
same netlist: the kit's Liberty has no model of the decap cells, so the fill adds no leakage.

Two earlier attempts on the same layout, in the session before, did not end: the first was killed
by the kernel for memory at 04:27 when two flat timing sessions ran beside it (flat-timing-7); the
second, started at 05:04 with nothing beside it, had passed every check up to LVS, its three
timing audits running side by side, when the machine was replaced at about 06:10. The last whole
run of the top to end before this one was that of fresh-clone-1 (top-signoff-6) on an earlier
layout, SIGNOFF PASS in 4 hours 26 minutes; top-signoff-7 to top-signoff-10 were stopped before
their verdicts, top-signoff-7 with a failed clock check and top-signoff-9 with a failed electrical
check on the layouts of their time.
