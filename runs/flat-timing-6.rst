flat-timing-6
=============

Flat timing (``make flat-timing``, one session at a time with four threads, 76 minutes) of the
final layouts of flat-timing-5 (top DEF ``d0d363c2...``, slice DEF ``7afa7564...``), at commit
ae040a6, while the top's whole sign-off run top-signoff-5 shared the machine. It passes in every
mode at both corners: setup +6.1 ps at SS, hold +9.9 ps at FF, every one of the 138,865 register
clock pins timed in every session.

Cause and fix
-------------

flat-timing-5 missed setup by 14.9 ps on 454 data pin registers of the station parts. The top's
constraints count each port budget from the register nearest the mean clock arrival of the
registers. In the top's sign-off and in its hand-off constraints the slices are blocks, so that
mean is the top's own registers'. Flat, the slices' 106,064 registers joined it and moved the
reference later (by 19.4 ps at SS, midway between early and late arrival), which timed the unit
against an outside world that is not the one the top was signed off and handed off with. The flat
sessions now put the top register nearest the top's own mean into every budget that names a
reference, and report both references:

.. code-block:: text

   flat_func_slow_budget_clk_top_registers 32655
   flat_func_slow_budget_clk_top_mean_ps 542.91
   flat_func_slow_budget_clk_reference_pin g_slice[6].u_east.u_accum_queue.g_entry[0].value[105]$_DFF_P_/CLK
   flat_func_slow_budget_clk_all_registers_pin u_slice4/u_transposer.plane[2285]$_DFFE_PP_/CLK
   flat_func_slow_budget_clk_all_registers_ps 562.27

The reg_clk budgets keep the register that the constraints chose, since every reg_clk register is
the top's. Nothing in the layout changed, so the 454 paths gained exactly the reference's move,
and the setup figure now equals that of the top's sign-off timing on the same paths (+5.9 ps).
Counted from the mean over every register of the unit instead, they would still miss by 14.9 ps,
as flat-timing-5 shows.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Clock gates held open
   * - func SS
     - +6.07
     - +19.86
     - 0
   * - func FF
     - +196.98
     - +9.86
     - 0
   * - mbist SS
     - +6.07
     - +19.86
     - 0
   * - mbist FF
     - +196.98
     - +9.86
     - 0
   * - shift SS
     - +4,739.44
     - +19.86
     - 977
   * - shift FF
     - +5,902.25
     - +9.86
     - 977

Every session read the slices' parasitics under each instance and the top's with the slice side of
its 6,590 boundary nets joined in, and no loaded driver was left unannotated. The macro input
setup margin in func is 96.4 ps at its worst (``u_slice5/u_accum.u_buffer0.u_macro/wd_in[46]``,
limit 60 ps), an estimate on the macros' typical-only views. SLVT cells are 5.70% of the top's,
2.86% of the slice's and 3.56% of the unit's.

``make flat-timing-bad`` (one session at a time with four threads, 45 minutes) caught each of
its four bad inputs, the fourth new here: constraints whose core budgets name no reference
register, which the session must refuse.

.. code-block:: text

   flat-timing-bad: shift run with one clock gate of the top held closed
   flat-timing: 1 checks failed: flat_shift_slow_register_clock_pins_top
   flat-timing-bad: functional run with the core budgets set without a reference register
   Error: flat_timing.tcl, 173 flat: func_slow the constraints set no port budget on clk
   PASS: flat-timing-bad, the missing SPEF, the SRAM inputs under their margin, the untimed registers and the budgets without a reference were all caught
