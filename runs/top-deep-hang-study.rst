top-deep-hang-study
===================

The second of three attempts to close the slice port budgets at the top (signoff/pending row
``slice-budgets``). It built the top at commit bb96569 with one change, in
``runs/top-deep-hang-study.patch`` (written by ``git diff`` from the study's work tree, not a
part of the build), on the slice of slice-signoff-7 (slice DEF ``7afa7564...``, rebuilt byte for
byte), with 8 threads on 4 pinned cores. It ran to GDS, and the slice budget check
(``make slice-budgets``, views, func, mbist and shift at SS and FF) and the hold-cell count
(``make hold-cells``) ran on the routed top. The slices' own views were used throughout, as in
the final flow.

What it changed
---------------

Each slice is hung on the latest node of the top's tree whose estimate reaches the slice's goal
within 5 ps, instead of the node nearest the goal. A slice then shares more of the tree with the
top registers around it, and the timer credits the shared part back from the derates on every
path between them. This is the clock half of top-budget-views-study, without its budgeted views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final flow (commit bb96569)
     - Deeper hang
   * - Tree node of each slice (u_slice0 to u_slice7), ps
     - 0, 169.7, 34.9, 169.5, 209.7, 169.7, 266.3, 0
     - 0, 169.7, 229.7, 209.7, 169.7, 169.7, 266.3, 0
   * - Setup at SS after the routed repair
     - +5.9 ps
     - +9.4 ps
   * - Hold at FF after the routed repair
     - +9.9 ps
     - +9.3 ps
   * - Hold cells (delay cells)
     - 32,631 (29,873)
     - 28,692 (27,831)
   * - of these on slice outputs into the top
     - 4,909
     - 3,734
   * - of these on inputs to their port registers
     - 10,319
     - 8,324
   * - Slice budget lines that miss, of 112
     - 58 (slice-budgets-3)
     - 56
   * - Router violations
     - 0
     - 0

Worst margin of each port group over the eight slices and six sessions, deeper hang:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup margin (ps)
     - Hold margin (ps)
     - Lines not met
   * - ``op_*`` in
     - -157.4 (u_slice6 ``op_valid``, shift SS)
     - +20.4
     - 8
   * - ``op_*`` out
     - -60.6 (u_slice7 ``op_hold_a``, func SS)
     - +6.8
     - 3
   * - ``sc_*`` in
     - -102.7 (u_slice6 ``sc_word[63]``, shift SS)
     - +24.4
     - 8
   * - ``q_*`` in
     - +74.4
     - +42.1
     - 0
   * - ``q_*`` out
     - -6.2 (u_slice7 ``q_valid``, func SS)
     - -68.7 (u_slice0 ``q_data[27]``, func SS)
     - 8
   * - ``el_*`` in
     - -0.5 (u_slice3 ``el_hold``, shift SS)
     - +55.2
     - 1
   * - ``el_*`` out
     - -159.3 (u_slice4 ``el_scale[26]``, func SS)
     - -87.5 (u_slice2 ``el_data[68]``, func SS)
     - 8
   * - ``acc_*`` in
     - -78.7 (u_slice1 ``acc_data[63]``, shift SS)
     - +44.1
     - 8
   * - ``acc_*`` out
     - -59.2 (u_slice1 ``acc_hold``, func SS)
     - -26.0 (u_slice6 ``acc_error``, func FF)
     - 7
   * - ``bist_*`` in
     - +55.4
     - +26.9
     - 0
   * - ``bist_*`` out
     - +46.5
     - -20.9 (u_slice2 ``bist_done``, func FF)
     - 4
   * - ``rst_n`` in
     - +30.1
     - +55.9
     - 0
   * - ``scan_*`` in
     - +137.5
     - +24.9
     - 0
   * - ``scan_*`` out
     - -47.8 (u_slice7 ``scan_out[26]``, shift SS)
     - +39.9
     - 1

Slice side of each port
-----------------------

A timing session of the routed slice alone (its own constraints, func mode, SS, the 300 ps and
400 ps budgets as port delays) gave the worst slack inside the slice from or to each port kind.
A port whose slice side has slack S could take a budget larger by up to S, which bounds what a
budget by port group can give:

.. code-block:: text

   op_valid 229.5   op_data 154.9   sc_word 202.2   acc_valid 115.8   acc_data 153.2
   op_hold_a 115.8  op_hold_b 102.5 acc_hold 119.0  q_data 77.9       q_scale 94.8
   el_data 70.3     el_scale 130.1  el_valid 145.3

With the deeper hang, ``op_valid`` (top side 457.4 ps), ``sc_word`` (402.7 ps) and ``acc_data``
(378.7 ps) would fit budgets of their own that their slice sides can still meet. ``el_scale``
(top side 559.3 ps against at most 530.1 ps) and ``el_data`` would not: no budget can split
those paths. Nor can a hold budget cover ``el_*`` out at FF, whose margin is -54.7 ps on
``el_data[79]`` of u_slice6, where the slice's own hold slack on ``el_*`` out is 47.9 ps.

Verdict
-------

The attempt fails: the deeper hang takes 12% of the hold cells off and improves the ``q_*`` and
``acc_*`` groups, but 56 of 112 lines still miss. Slices 0 and 7 stay on the tree's root, since
the clock enters at the middle of the west edge about 500 to 580 um from them, so their outputs
keep the unshared tree that the budgets' 0 ps hold leaves no room for. The change was not taken
into the build, because the final layout is the one that the whole runs read. The third attempt
needs the RTL: registered heads of the scale and operand queues, no path from a slice output to a
slice input through the top's logic (``op_hold_a`` and ``op_hold_b`` into ``op_valid``), the
egress capture registers on the same tree branch as their slice, and budgets by port group
derived from both sides, with both levels signed off again.
