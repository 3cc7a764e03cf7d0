top-signoff-7
=============

The whole sign-off run of the routed top with 12 cores and ``--record``, started at 00:11 at commit
b7373b5 on the final layouts (top DEF ``ca06e3ba...``, GDS ``ba3c1e1d...``, slice DEF
``2ea907cd...``), after slice-signoff-9, whose run its level check reads. The project's own steps
(signoff-scripts-1), ``make handoff`` (handoff-3), the CI steps below and ``make hold-cells`` ran
beside it on three other pinned cores.

It had not ended when the work landed, after more than four hours: the audits had ended (at
04:27), and the router's check, the level check and the goal check had not started. The run has
no verdict, and one check failed, the clock check:

.. code-block:: text

   FAIL  clocks       20 of 24 items passed, 15326 s
           fail port_skew/func/SS/clk: 0.051225 ns (at most 0.037035), acc_control[5]$_DFF_P_/CLK at 0.5907, mean 0.5394; 7 of 5015 port registers over
           fail port_skew/func/TT/clk: 0.040291 ns (at most 0.037035), acc_control[5]$_DFF_P_/CLK at 0.4369, mean 0.3966; 7 of 5015 port registers over
           fail port_skew/mbist/SS/clk: 0.051225 ns (at most 0.037035), acc_control[5]$_DFF_P_/CLK at 0.5907, mean 0.5394; 7 of 5015 port registers over
           fail port_skew/mbist/TT/clk: 0.040291 ns (at most 0.037035), acc_control[5]$_DFF_P_/CLK at 0.4369, mean 0.3966; 7 of 5015 port registers over

The east control pin registers sit beside the middle of the east edge, and the tree built at
placement density 0.58 clocks them 51 ps after the mean of the port registers at SS on the routed
layout; the flow checks no port register skew against the limit, and its cause in the tree was not
looked into. The fix is a routed ECO that moves these registers' clock to an
earlier tap, and the top's whole run again. The other checks that ended passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, bench, coverage, equiv, rtl, crossings, gatesim, mutants
     - Pass (bench 16 of 16 items, gatesim 24 of 24; mutants with one survivor, 90, the east ready
       of slice 7 that mutant-survivors explains)
   * - grid, lvs, macros, placement, drc, parasitics, electrical, corners, power
     - Pass (DRC in 495 of the deck's 2,475 windows)
   * - slack
     - Pass, 54 of 54 items: setup +1.9 ps at SS in func and mbist (``acc_in_data[257]`` into slice
       1's east pin register), +4,672.7 ps in shift; hold +4.9 ps at FF in func and mbist
       (``g_slice[1].u_bist.slice_sel[3]`` into ``u_slice1``), +0.6 ps in shift at FF
       (``scan_in[158]`` into ``u_slice0``); worst of the reports in the run's timing folders
   * - ir
     - Pass: 1.63% on VDD and 1.36% on VSS against 2%
   * - exceptions, constrained, sdc
     - Pass (3 of 3, 26 of 26, 30 of 30)
   * - frozen, rebuilt, antenna
     - Not applicable

The flow's own extraction had read +5.9 ps of setup at SS on the same layout; sign-off reads
+1.9 ps.

The CI steps that run on a layout were run one by one on the final layouts while it ran, none of
them in a whole ``make ci``: the equivalence proofs (``make ci-equiv``: the routed slice against
the RTL, the placed top against the RTL and the routed top against the placed one, each proved,
and the changed gate found), the early runs of both placed levels (each with its own ``--out``:
slice 5 checks passed, top 5 passed; the top's constrained check now names only ``reg_rst_n`` and
``rst_n`` as timed by ``set_max_delay`` alone, where the layout before also had ``scan_in[0]`` and
``scan_out[0]``), the bump feed point check and its bad case, the layout
check's bad case, the abstract pin joining's bad case, the slice budget check's bad case and the
bench hold probe with its bad case. All passed.

A grouped run of the router's check alone (``signoff run ... --only routing`` with its own
``--out``, 11 cores) was started at 04:08 beside it.
