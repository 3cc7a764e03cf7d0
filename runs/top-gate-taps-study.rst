top-gate-taps-study
===================

The runs that took the late port registers behind slice 0's east part clock gates back within the
clock check's limit, on the top built at commit 485b0ba from an empty build folder: the slice of
slice-signoff-10 (slice DEF ``c02512b9...``) and the top's placement, tree and detailed route of
that build. Only the taps stage and, for the last three, the stages after it ran, with 8 threads
on 8 pinned cores, beside slice-signoff-10. Figures are the flow's own extraction at the slow
corner, over the top's 5,111 port registers.

The miss
--------

The first build of the top on the new slice views ended its routed repair at +7.6 ps setup (SS)
and +5.1 ps hold (FF), but its taps stage found the port registers spread from 506.7 to 591.5 ps
around a mean of 530.2 ps, 61.3 ps after the mean at the latest against the clock check's 37.0 ps.
The late ones were all behind twelve clock gates of slice 0's east part (the accumulator queue's
entries, the element queue's entries and the element output gate, with their copies), which the
stage's leaf buffer moves do not reach. The tree builder had hung those gates on leaf nets, as it
does registers: ``clknet_leaf_9_clk`` and ``clknet_leaf_10_clk`` at 496 to 512 ps, and two of them
on ``clknet_leaf_4_clk`` and ``clknet_leaf_5_clk`` at 429 ps. Behind a gate the registers came
76 to 80 ps after its clock pin (the gate, then one or two buffers), against about 25 ps behind an
ungated leaf net, and the tree's buffers in that corner of the top took 80 to 90 ps each with their
wires. The tree stage's own estimate, with placement wires, had put every port register within
12.5 ps of the mean: the gap opened only on the routed wires.

The tries
---------

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - Move each gate onto an existing net of the ungated tree within 40 um whose arrival would
       bring its registers to +10 ps
     - Latest +64.0 ps: the gates' clock pins and wires loaded those leaf nets and their drivers'
       input nets, which came 20 to 35 ps later, and other gates on them with them
   * - A new BUFx8 on the input net of the gates' leaf buffer, at the gates' centre
     - Latest +79.0 ps: a buffer there is as late as the leaf buffer beside it
   * - A new BUFx4f two levels above the leaf net, at the gates' centre
     - Gated registers -6.9 to +7.7 ps, but the long stub on ``clknet_5_5_0_clk`` made the rest
       of its subtree later: latest +44.6 ps (slice 1's element output registers, the register
       port's)
   * - A new BUFx12f two levels up, beside that net's input pin nearest to the gates
     - Gated registers -32.6 to -18.2 ps, all registers -32.6 to +26.0 ps
   * - The same with a BUFx6f
     - Gated registers -15.7 to +0.6 ps, all -23.0 to +23.5 ps; the routed repair then ended at
       +0.1 ps setup, on the clock gating check from ``acc_taken`` into the first accumulator
       queue entry's gate, whose clock now came 110 ps earlier
   * - The same with a BUFx4f (the stage as committed, commit 548df1d)
     - Gated registers +7.3 to +26.0 ps (the two gates on the second buffer +12.3 to +18.1), all
       registers -23.3 to +26.0 ps around a mean of 530.0 ps; routed repair +9.2 ps setup (SS),
       +5.1 ps hold (FF), 0 router violations

The stage now gives each group of late gates a BUFx4f of its own on the net two tree levels above
their leaf net, beside that net's input pin nearest to them, so that the net gains only a stub and
the wire to the gates hangs on the new buffer; gates under one such net share it. The routed repair
after it mends the paths that the gated registers' earlier clock shifts, the gating checks among
them. The top's final layout is the one that this stage gives: top DEF ``78f58558...``, GDS
``858489dd...``; the slice is unchanged.

The stage judges nothing: the clock check of the top's whole run top-signoff-9 judges the result.
A tap chosen by the routed arrivals of one layout is not chosen again for another; each rebuild of
the top runs the stage afresh, and a top whose gates need a tap of another strength would show it
in the stage's report (its gated registers' span) and in that check.
