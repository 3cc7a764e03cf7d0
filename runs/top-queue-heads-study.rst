top-queue-heads-study
=====================

The third of three attempts to close the slice port budgets at the top (signoff/pending row
``slice-budgets``). It built the top at commit 509b7a0 with the changes in
``runs/top-queue-heads-study.patch`` (written by ``git diff`` from the study's work tree, not a
part of the build), on the slice of slice-signoff-7 (slice DEF ``7afa7564...``, rebuilt byte for
byte), with 8 threads on 4 pinned cores. It ran to GDS. The slice budget check (``make
slice-budgets``, views, func, mbist and shift at SS and FF) and the hold-cell count (``make
hold-cells``) ran on the routed top.

What it changed
---------------

* The top's register queue (the operand, scale and accumulator queues of the parts and the egress
  buffers) no longer registers the pop and applies it one edge later. The pop now picks between
  next values made from registers: the head index and its step, an empty flag registered from the
  next write and head indices, and a one-hot head select turned at each pop, which picks the head
  entry with one level of AND-OR. Head, count and empty are the same in every cycle as before,
  and the top's bench passed all its runs on it (``signoff run --only design,bench``, 17 of 17).
  The top has 32,905 registers against 32,705.
* The deeper slice clock hang of top-deep-hang-study.

The RTL change targets the causes found in top-budget-views-study: the paths into ``op_valid``
and ``sc_word`` started at the registered pop and ran through the head index's increment, its
decode and the head multiplexer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final flow
     - Deeper hang (attempt 2)
     - Queue heads and deeper hang
   * - Setup at SS after the routed repair
     - +5.9 ps
     - +9.4 ps
     - +9.8 ps
   * - Hold at FF after the routed repair
     - +9.9 ps
     - +9.3 ps
     - +7.3 ps
   * - Global route overflow left to the detailed router
     - 0
     - 0
     - 9 (the flow's limit of 5 was raised to 10 for this study)
   * - Router violations
     - 0
     - 0
     - 0
   * - Hold cells (delay cells)
     - 32,631 (29,873)
     - 28,692 (27,831)
     - 32,055 (31,645)
   * - Slice budget lines that miss, of 112
     - 58
     - 56
     - 66

Worst margin of each port group over the eight slices and six sessions, queue heads and deeper
hang:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup margin (ps)
     - Hold margin (ps)
     - Lines not met
   * - ``op_*`` in
     - -152.1 (u_slice5 ``op_valid``, shift SS)
     - +27.9
     - 8
   * - ``op_*`` out
     - -83.2 (u_slice1 ``op_hold_a``, func SS)
     - +19.7
     - 8
   * - ``sc_*`` in
     - -109.7 (u_slice7 ``sc_word[2]``, shift SS)
     - +35.9
     - 8
   * - ``q_*`` in
     - +93.5
     - +42.0
     - 0
   * - ``q_*`` out
     - -55.7 (u_slice4 ``q_valid``, func SS)
     - -73.2 (u_slice1 ``q_data[48]``, func SS)
     - 8
   * - ``el_*`` in
     - -20.9 (u_slice7 ``el_hold``, shift SS)
     - +73.9
     - 3
   * - ``el_*`` out
     - -110.7 (u_slice6 ``el_valid``, func SS)
     - -77.8 (u_slice1 ``el_data[11]``, func SS)
     - 8
   * - ``acc_*`` in
     - -97.6 (u_slice1 ``acc_valid``, shift SS)
     - +31.0
     - 8
   * - ``acc_*`` out
     - -107.7 (u_slice3 ``acc_hold``, func SS)
     - -25.0 (u_slice1 ``acc_error``, func SS)
     - 7
   * - ``bist_*`` in
     - +87.8
     - +30.2
     - 0
   * - ``bist_*`` out
     - +65.8
     - -35.7 (u_slice6 ``bist_fail``, func SS)
     - 7
   * - ``rst_n`` in
     - +7.4
     - +56.5
     - 0
   * - ``scan_*`` in
     - +76.9
     - +9.7
     - 0
   * - ``scan_*`` out
     - -153.9 (u_slice7 ``scan_out[26]``, shift SS)
     - +58.0
     - 1

Cause
-----

A timing session of the routed study top (slice views, func mode, SS) gave the worst paths of the
two lines that the change aimed at:

.. code-block:: text

   sc_word[2] of u_slice7, 438.6 ps from the select register's clock pin to the slice pin
     head_select[2] clock to output   79.9 ps
     three buffers (fan-out 12, 14, 20)  146.9 ps
     OA22, OA331, inverter             157.5 ps
     buffer and wire to the pin         54.3 ps

   op_valid of u_slice5, 477.5 ps from the select register's clock pin to the slice pin
     head_select[3] clock to output   81.2 ps
     two buffers (fan-out 21, 20)     123.4 ps
     the head multiplexer for op_operand, the hold multiplexer and the valid gate (OA331,
     inverter, OA222, AO21, inverter)  195.3 ps
     buffers and wire to the pin       77.6 ps

Each select bit drives every bit of the entry it picks (64 for the scale queue, 130 for the
operand queue), and its buffer tree takes about as long as the decode that it replaced. The
synthesis then built the AND-OR as the same OA22 and OA331 cells as before. Only a head held in
registers of its own would leave the wire alone between a register and the slice pin, and that
needs about 3,600 registers more in the top (457 in each slice's parts), 11% of its registers,
with longer scan chains than the 300 flop limit at today's chain count. ``op_valid`` also keeps
the slice's own ``op_hold_a`` and ``op_hold_b`` in its cone.

Verdict
-------

The third attempt misses too, by more lines than the second. With three attempts missed, the
slice budgets stay in ``signoff/pending`` with the best figure, that of top-deep-hang-study (56 of
112 lines miss), and the cause: the budgets are uniform while the top's side of the handshake and
data lines into and out of the slices carries multiplexers, hold multiplexers and hold cells
between a register and the slice pin. The change was not taken into the build. Closing the
budgets needs the slice pins driven and captured by registers of the top alone (a head register
per queue and a hold registered beside the slice with one more cycle of hold latency), and
budgets by port group derived from both sides, with both levels signed off again.
