top-clock-taps-study
====================

The runs that took the top's late port registers back within the clock check's limit, at commit
08a8abd, on the slice of slice-signoff-9 (slice DEF ``2ea907cd...``, unchanged) and on the top's
placement, tree and detailed route of the layout before (top DEF ``ca06e3ba...``). Only the new
taps stage and the stages after it ran: taps, the routed timing repair, finishing and the GDS, with
8 threads on 8 pinned cores.

The miss
--------

top-signoff-7 failed its clock check: 7 of 5,015 port registers were clocked more than 5% of the
period (37.0 ps) from the mean arrival, worst ``acc_control[5]`` at 590.7 ps against a mean of
539.4 ps at SS (51.2 ps). Timing the old layout again with sign-off's own SS parasitics and its
list of port registers (``port_register`` lines of its func SS audit) gave the same figures, a mean
of 539.5 ps over the 5,015 registers of ``clk`` and ``acc_control[5]`` at 591.0 ps; the next latest
register after the seven was ``g_slice[0].u_east.u_element.out_data[155]`` at 568.7 ps (+29.2 ps).

The seven (``acc_control[0,1,4,5,6]``, ``acc_taken`` and slice 4's ``acc_in_ready``) and four
other registers of slice 4's east part hang on one leaf buffer, ``clkbuf_leaf_165_clk``. The tree
builder put it two levels below its neighbours: ``clkbuf_leaf_12_clk`` drives ``clkbuf_8_23_0_clk``
(one load), which drives ``clkbuf_9_9__f_clk``, a BUFx8 whose two leaves stand about 60 um to the
south-west and 60 um to the north-west. The long wire gave the leaf's input 143 ps of slew and
43 ps of wire delay at SS, and the leaf itself 65 ps.

The stage
---------

``flow/taps.tcl`` runs on the routed top before the routed timing repair. It extracts the wires
(``-for_timing``, so that timing reads them at once), finds the top's port registers and their mean
arrival at the slow corner, and takes each leaf buffer whose port registers are clocked more than
30 ps after the mean. It moves that buffer's input onto the net of its own ungated tree, within
30 um, whose arrival brings the registers to 10 ps after the mean (within 15 ps), routes only the
changed nets, and lists the late registers behind clock gates, which have no such net. The routed
repair after it then mends the hold and setup of the paths that the move shifts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (layout of top-signoff-7)
     - After (taps, commit 08a8abd)
   * - Leaf buffers moved
     - none
     - 2: ``clkbuf_leaf_165_clk`` from ``clknet_9_9__f_clk`` (519.1 ps) to ``clknet_9_19__f_clk``
       (481.0 ps, 10.3 um away); ``clkbuf_leaf_208_clk`` (register port registers on ``clk``,
       +36.8 ps) from a leaf net to ``clknet_8_46__f_clk`` (496.3 ps, 3.6 um away)
   * - ``acc_control[5]`` at SS, flow extraction
     - 581.4 ps
     - 524.5 ps (the leaf's input slew now sharp, so it moved 57 ps, not the 38 ps aimed at)
   * - Sign-off's 5,015 port registers at SS, flow extraction
     - mean 532.5 ps, latest +48.9 ps
     - mean 532.4 ps, latest +32.4 ps (``g_slice[0].u_east.u_element.out_data[155]``)
   * - Registers more than 30 ps after the mean, behind clock gates
     - not counted
     - 19 listed by the stage (slice 0's west queue, scale queue and result registers), none
       movable
   * - Routed repair, flow extraction
     - setup +5.9 ps SS, hold +5.3 ps FF, 0 router violations
     - setup +5.9 ps SS, hold +5.3 ps FF, 0 router violations
   * - Top DEF, GDS
     - ``ca06e3ba...``, ``ba3c1e1d...``
     - ``bb6b7e4d...``, ``e109e4b7...``

Sign-off's extraction read the old layout's registers about 7 ps later on average than the flow's
(mean 539.5 against 532.5 ps) and ``acc_control[5]`` 9.6 ps later. With those offsets the latest
register of the new layout stands about 29 ps after the mean in sign-off's terms, 8 ps inside the
limit; top-signoff-8 measures it.

The project's own port skew check (``make port-skew``, 30 ps from each interface's mean at both
corners) still fails on the new layout, as it did on the one before: slice 0's west operand and
result registers and its east element registers, all behind clock gates near the top's corners,
stand 30.2 to 38.2 ps after their interface's mean (op_in +35.6 ps SS and +37.6 ps FF, acc_out
+37.6 and +38.2, el_out +30.2 at SS). The acc_in interface, which held the seven, now passes
(+27.7 ps SS, +19.9 ps FF, where it read +46.0 and -30.6 before). Moving those registers needs a
clock gate cloned nearer the tree's trunk or a buffer of the gated net moved, which the stage does
not do.
