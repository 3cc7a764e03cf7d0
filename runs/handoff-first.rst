handoff-first
=============

The first runs of ``make handoff`` and of the project's own steps of ``make signoff``, on the
layouts that the flow of commit 32cc9c2 builds (those of top-signoff-3: slice DEF
``7afa7564...``, top DEF ``9b9d6229...``, top GDS ``4b5bd3bb...``). No layout was rebuilt and no
sign-off run was made. The hand-off sessions ran with four threads.

Hand-off
--------

``make handoff`` wrote both folders and passed all 16 checks in 14 minutes. The top's views were
written first (``make views-top``, three sessions of about 40 s). The slice's LEF and its three
Liberty views equal the files whose checksums the top's floorplan, clock tree and routed repair
recorded, and each level's SPEF equals the one its views were written from.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - LEF pins against the routed DEF
     - 829 of 829
     - 6,120 of 6,120
   * - Liberty arcs compared at each corner
     - 132
     - 108, and 22 not compared (scan pins and resets, bounded by ``set_max_delay``)
   * - Largest difference from the level's timing, SS / TT / FF
     - 0.49 / 0.55 / 0.36 ps
     - 1.41 / 0.93 / 0.75 ps
   * - SDC of func, mbist and shift read against the final netlist
     - no warning
     - no warning

The top's clock-to-output arcs read about 1 ps longer than the timer's own figure on the routed
top, the inputs' setup arcs 0.1 to 0.4 ps longer. The tolerance is 2 ps or 1%. A second ``make handoff`` with the flow scripts of the restaged top
(their checksums changed, so the top's views were written again) passed the same 16 checks with
the same figures in 14 minutes.

``make handoff-check-bad`` (21 s) caught each bad input:

.. code-block:: text

   pins: FAIL acc_in_valid DEF shape M4 249.558 490.32 249.642 490.344 not inside a LEF shape on its track (M4 249.505 491.32 249.642 491.344)
   liberty: 108 arcs compared, 22 not compared, 108 outside 2 ps or 1%, largest difference 396.52 ps
   sdc: FAIL Warning 366: opstage_func.sdc line 18399, port 'op_in_missing' not found.
   copies: FAIL opstage_slice_slow.lib is not the file that build/handoff/check/bad/eco.sum recorded

Release steps
-------------

``make signoff-scripts FLAT_JOBS=1 FLAT_THREADS=4`` ran the project's own steps in 80 minutes,
nearly all of it flat timing on a machine shared with other runs. Its summary:

.. code-block:: text

   FAIL  flat-timing    setup WNS -122.1 ps (func_slow), hold WNS +9.4 ps (func_fast); 10 checks failed: ...
   PASS  scan-sim       slice 52 chains and top 512 chains shift with their lengths
   PASS  xcheck         no control output unknown after reset (op_in_ready, el_out_valid, ...)
   PASS  mbist-gate     one command, march 2,708 cycles against 20,000, 96 of 96 macros pass; with a planted fault, slice 3 macro 5 fails at address 37 and the other 95 pass
   FAIL  slice-budgets  make[1]: *** No rule to make target 'slice-budgets'.  Stop.
   PASS  check-layout   opstage_slice: 15 passed, 0 failed; opstage: 14 passed, 0 failed
   FAIL: signoff-scripts, 4 of 6 steps passed, failed: flat-timing slice-budgets

The flat timing gives the figures of flat-timing-3 on the same layouts: setup -122.1 ps at SS in
func and mbist, and the shift sessions' untimed clock sinks. The slice budget check had no
target on this branch, so its step failed, as a step that can't run must.

``make signoff-bad`` pointed the flat timing at a missing slice SPEF. The summary failed on that
step alone, and the layout check after it still ran and passed. ``make -n signoff`` listed the
synthesis and every layout stage of both levels (a dry run can't read the stamps, so it lists them
all), 27 layout sessions at 8 threads, also with ``THREADS=4`` given, both sign-off runs with
``--out build/signoff/LEVEL -j 8 --record``, and the project's steps.

Not run
-------

The whole ``make signoff`` was not run: its layout steps, the two sign-off runs and its summary
over all ten steps are unchecked beyond the dry run.
