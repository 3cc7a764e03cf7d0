top-budget-views-study
======================

The first of three attempts to close the slice port budgets at the top (signoff/pending row
``slice-budgets``). It built the top at commit b0cf384 with the changes in
``runs/top-budget-views-study.patch`` (written by ``git diff`` from the study's work tree, not a
part of the build), on the slice of slice-signoff-7 (slice DEF ``7afa7564...``), with 8 threads on
4 pinned cores beside the top's whole run. It ran to detailed routing. The routed repair was still
running when the machine stopped, so the study has no final figures.

What it changed
---------------

* Budgeted slice views. A session of the slice's own constraints in func mode at SS and at FF
  (``scripts/slice_reference.tcl``, as the slice budget check uses it) gives each budgeted slice
  pin its budget and the reference register's latency. A new script, ``scripts/budget_views.py``,
  writes a copy of the slice's Liberty view in which each such pin gets the timing that its
  budget leaves the slice wherever that is worse than the slice's own. The top is placed,
  repaired and routed on these views, so that its repair holds the top's side of each pin to the
  300 ps and 400 ps budgets. The bounds that the views gave were, at SS, 153.9 ps input setup,
  212.9 ps input hold, 577.5 ps late and 228.9 ps early output arrival; at FF, 272.4 ps input
  setup, 459 ps late and 128 ps early output arrival.
* A deeper hang of each slice's clock in the top's tree. Each slice is hung on the latest tree
  node whose estimate reaches the slice's goal within 5 ps, instead of the node nearest the goal,
  so that a slice shares more of the tree with the top registers around it and the shared part
  is credited back from the derates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold
     - Notes
   * - placement
     - -13.3 ps
     - not timed
     -
   * - clock tree
     - -144.1 ps (TNS -6.06 ns); -96.4 ps at FF
     - not read
     - slices 2, 3, 5 and 6 hang on nodes at 213 to 239 ps; slices 0, 1 and 7 stay on the root
   * - global route, before repair
     - -146.2 ps
     - not read
     -
   * - global route, after repair
     - -234.8 ps (TNS -62 ns)
     - -86.4 ps
     - 4,663 fewer hold cells than the final layout
   * - detailed route
     - not timed
     - not timed
     - 0 router violations; the routed repair did not end

The worst path after the tree runs from ``op_hold_a`` of u_slice2 through the west part's valid
and pop logic back into the same slice's ``op_valid``. Repair made setup worse at global route
because the budgeted views ask more of these paths than any placement of the top can give.

Cause
-----

A timing session of the final layout (views, func mode, SS) read the worst line of each group:

* ``op_valid`` into u_slice6 arrives 454 ps after the reference register against 300 ps. The
  path starts at ``u_scale_queue.popped`` (clock at 580 ps) and has 482 ps of logic, the west
  part's valid, empty and pop logic, and ``op_valid`` depends combinationally on the slice's own
  ``op_hold_a`` and ``op_hold_b``. It is a loop from the slice through the top back into the
  slice. Against the slice's own views it has +78 ps of slack, so the final flow had no reason
  to shorten it.
* ``sc_word[51]`` arrives 403 ps after the reference register. The path runs from the scale
  queue's read index through its decode, a fan-out of 25 and the head multiplexer (OA332), then
  two hold cells: 468 ps in all. A registered queue head would leave only the wire.
* ``el_scale[12]`` out has 549.6 ps on the top's side. Four hold cells (about 200 ps) and the
  multiplexer ahead of ``u_element.out_data`` lie on it. At FF these paths have about 100 ps of
  hold slack, so the cells are not needed there. Credit for the shared clock path is only 10 ps,
  because each slice hangs from a tap chain near the tree's root (the tree's log: u_slice0 and
  u_slice7 on the clock pin's net, slices 1, 3 and 5 at 170 ps, slices 2 and 4 at 210 ps,
  slice 6 at 266 ps).
* ``q_data[5]`` misses hold by 75.8 ps: the capturing register's clock arrives at 601 ps against
  the reference register's early 528.5 ps, with no shared-path credit.

The budget of a slice input counts from the slice's reference register. Where the input depends
on another slice pin through the top, as ``op_valid`` does on ``op_hold_a`` and ``op_hold_b``,
that count includes the slice's own output side, which the 400 ps output budget allows to take up
to 316 ps. The two budgets then leave the top's logic on the loop less than nothing whenever the
slice uses its own output allowance, so a uniform pair of 300 ps and 400 ps is inconsistent on
such a pin. The specification's claim that every slice port faces
a station register in the part beside it does not hold for ``op_valid``.

Verdict
-------

The attempt fails at its cause: the budgeted views cannot be met on the loops through the top,
and the rest of the misses need shorter logic on the top's side. The flow change was not taken
into the build. The next attempts, in the order they are needed:

* budgets by port group, derived in the specification, with a budget of its own for the loops
  through the top, ``sc_*`` kept at 300 ps, and the slice signed off again against them;
* registered queue heads in the parts and no combinational path from a slice output to a slice
  input through the top (an RTL change of both levels);
* the deeper hang with the slices' own views, to measure the hold cells and the output credit it
  gives.

Each needs both levels rebuilt and signed off again.
