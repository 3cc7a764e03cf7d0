bench-ready-latency
===================

The bench was brought to the restaged handshakes: every control pin of ``op_in`` and ``acc_in``
sampled beside the pin, and a ready latency of two cycles on ``el_out`` and ``acc_out``. The runs
below are the sign-off command's bench, mutant and coverage checks on the merge of the restaged RTL
(``signoff run --only design,bench,mutants`` and ``--only coverage``, both levels, 4 jobs).

Receivers and checks
--------------------

Each output receiver has four places and a consumer behind them. It takes every beat presented
and keeps ready high only while it has a place for each beat that its ready has already let
through, and one more. A beat presented while ready was low two cycles earlier fails an assertion,
which replaces the old check that a refused beat stays on the pins. ``+bad_receiver`` counts only
the beats held, so a beat that finds no place is dropped.

The reset run now closes the ports under random back-pressure and checks the interface's bound
of 6 cycles from the ``rst_n`` fall. It prints the cycles to reopen, for which the interface gives
no port bound. The ``holds`` run drives the workload at full rate against output stops of 200 to
711 cycles. ``make bench-holds`` binds a probe into it that counts the slices' hold rises while
a beat was taken at the matching pins in each of the last four cycles. The sign-off bench may not
look inside the unit, so the probe is compiled only there. ``fp4`` and ``fpedge`` share the
``formats`` run with a reset between them, so the bench stays at 12 runs.

The consumers' stop counts went through a function's inout argument, which the sign-off simulator
did not keep, so the long stops of the earlier back-pressure run were lost. That run ended at
cycle 2,308 there and at cycle 5,147 in a four-state simulator. The counts are now kept in an
array, and both simulators give the holds run the same 8,470 cycles. The tile rate figure indexed its tiles with a signed 4-bit cast,
which a four-state simulator reads as negative past tile 7.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``tile_cycles`` (workload)
     - 128
     - 128
   * - ``acc_tile_cycles`` (workload)
     - 256
     - 256
   * - ``operand_latency`` A / B
     - 10 / 12
     - 14
   * - ``mbist_cycles``
     - 2,764
     - 20,000
   * - Ports closed after the ``rst_n`` fall
     - 6 cycles
     - 6
   * - Ports open after the ``rst_n`` rise
     - 6 cycles
     - none given
   * - Hold rises with beats streaming (8 slices)
     - ``acc_hold`` 56, ``op_hold_a`` 16, ``op_hold_b`` 16
     - above 0
   * - Coverage, top / slice
     - lines 98.9% / 99.4%, branches 98.7% / 99.3%
     - 90%

The holds run takes 8,470 cycles, with ``op_in`` held back in 1,545 and ``acc_in`` in 5,322, and
every beat checked. The mutant results are in mutant-survivors.

Checks seen to fail
-------------------

Each new check failed once on a bad input, run by hand and not kept in the bench:

* Permission, on the RTL before the restage, which keeps a refused beat on the pins:
  ``el_out beat without permission`` in the back-pressure run at cycle 198.
* Permission, on a copy of the restaged RTL with one more register on the ``el_out_ready`` sample:
  the same error at cycle 198.
* Receiver places, ``+bad_receiver`` on the restaged RTL: a dropped beat shows as east beat 92 of
  the back-pressure run arriving wrong at cycle 339.
* Reset bound, on a copy with one more register in each slice's reset leaf: ``6 cycles into
  rst_n: op_in_ready 1 acc_in_ready 1`` at cycle 1075, ports closed after 7 cycles.
* Hold probe, ``make bench-holds-bad``: the plain workload gives no hold rise and the check fails.

Open
----

Mutant ``ra_word_done`` in slice 6 has no test that reaches it. Netlist runs of the new bench
(gate simulation) and the scan benches on the 532-bit ports of a routed top were not made. The
scan benches take their width from the netlist's port in a constant expression, which the
four-state simulator accepts with a warning and Verilator refuses.
