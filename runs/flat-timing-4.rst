flat-timing-4
=============

``make flat-timing FLAT_JOBS=2 FLAT_THREADS=2`` with the flat scripts of commit f51830a, on the
routed layouts that the flow of commit 32cc9c2 builds. These are byte for byte the DEFs that
flat-timing-3 and top-signoff-3 read (slice ``7afa7564...``, top ``9b9d6229...``). Six sessions,
two at a time with two threads each, took 44 minutes beside other work. The verdict is FAIL, on
setup at SS alone. Every register clock pin is now timed in every mode and corner, shift
included. The figures are in ``build/flat/summary.txt`` of that run.

Cause
-----

An ASAP7 clock gate (``ICGx*``) has three arcs from CLK to GCLK. One has no condition and
carries both edges. The other two carry only the falling edge, under the conditions
``ENA + !ENA*SE`` and ``!ENA*!SE``. When case analysis makes one of those conditions true, the
timer takes that arc and disables the unconditional one, so only the falling edge passes. In
shift, ``scan_mode`` holds SE at 1 on all 994 gates (922 at the top and 9 in each slice), and
the registers behind them got no rising edge. A small netlist showed this with five flops, three
gate types (``ICGx1`` R, ``ICGx5`` SL and ``ICGx8DC`` SL) and one ``ICGx1`` whose ENA is tied
high:

.. code-block:: text

   scan_mode 0   r0/CLK rise 15.35   fall 515.34    (tied ENA: r3/CLK rise -INF)
   scan_mode 1   r0/CLK rise -INF    fall 515.08    (every gated flop alike)
   don't care    r0/CLK rise 15.35   fall 515.34    (ENA and SE marked don't care, every flop)

Fix
---

The session script marks ENA and SE of every clock gate don't care (``set_logic_dc``) before it
reads the constraints, which keeps the unconditional arc. It must come first, because the
constraints take the mean clock arrival of the registers for the port budgets. After the
constraints, each gate is settled by the values held at its pins. A gate held open by a 1 keeps
the clock, and its enable checks (CLK to ENA and SE) are disabled, as the constant had them. A
gate held closed by 0 on both pins gets its zeros back and stops the clock. In func and mbist no
gate is held either way, and every slack and margin of those sessions equals flat-timing-3. The
constraints are unchanged, so the sign-off command reads what it read before.

The sessions now count the clock pins of every register, on either clock, by level. A pin
counts as timed when the edge that clocks its register arrives. The summary gives timed against
existing pins for each session and fails on any untimed pin. Before, only the core clock's
rising-edge registers were counted, which left out the 50 registers on ``reg_clk``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), failing ends
     - Hold WNS (ps), failing ends
     - Register clock pins timed (top, slices, SRAMs)
   * - func, SS
     - -122.1, 2,141
     - +24.1, 0
     - 25,418 of 25,418, 106,064 of 106,064, 96 of 96
   * - func, FF
     - +68.4, 0
     - +9.4, 0
     - 25,418 of 25,418, 106,064 of 106,064, 96 of 96
   * - mbist, SS
     - -122.1, 2,141
     - +24.1, 0
     - 25,418 of 25,418, 106,064 of 106,064, 96 of 96
   * - mbist, FF
     - +68.4, 0
     - +9.4, 0
     - 25,418 of 25,418, 106,064 of 106,064, 96 of 96
   * - shift, SS
     - +4,884.6, 0
     - +24.1, 0
     - 25,418 of 25,418, 106,064 of 106,064, 96 of 96
   * - shift, FF
     - +5,933.5, 0
     - +9.4, 0
     - 25,418 of 25,418, 106,064 of 106,064, 96 of 96

The shift sessions before and after the fix, on the same layouts:

.. list-table::
   :header-rows: 1

   * - Shift figure
     - flat-timing-3
     - flat-timing-4
   * - Top register clock pins timed
     - 1,726 of 25,368 (core clock only)
     - 25,418 of 25,418
   * - Slice register clock pins timed
     - 99,624 of 106,064
     - 106,064 of 106,064
   * - Setup WNS at SS
     - +4,891.9 ps
     - +4,884.6 ps
   * - Hold WNS at FF
     - +10.4 ps
     - +9.4 ps

The worst shift hold at FF is now the top path that is also worst in func
(``u_scale_broadcast.north_scale[31]`` to ``north_scale[52]``), which runs behind the north clock
gate of the scale broadcast and was not timed in shift before. The worst shift setup end at SS
is ``scan_out[479]``, from ``u_slice7/u_slot_control.op_hold_b``, which no gate clocks. The scan
output budgets count from the register nearest the mean clock arrival, and that mean now takes
in the registers behind gates, which is the likely cause of the few picoseconds that the shift
setup figures moved; this was not traced further.

The setup misses at SS are those of flat-timing-3: the handshake paths at the top's pins and one
end inside slice 0 (-30.6 ps). The macro input margins, the SLVT shares and the utilization are
unchanged too.

Bad inputs
----------

``make flat-timing-bad`` was run after the sessions, on the same layouts, and passed: the
missing slice parasitics and the SRAM inputs under their margin with the faster clock
(-103.6 ps on the data inputs) were caught as before. The new third case holds the first clock
gate of the top closed at its enable pins in shift at SS. The 153 registers behind it, entry 0 of
the accumulator queue in the top's east part beside slice 0 (``g_slice[0].u_east``), were listed
as untimed, and the check failed on them alone:

.. code-block:: text

   flat-timing: flat_shift_slow_clock_gates_held_closed 1
   flat-timing: flat_shift_slow_register_clock_pins_top 25265 of 25418 timed  (all timed, more than 0: FAIL)
   flat-timing: flat_shift_slow_register_clock_pins_slice 106064 of 106064 timed  (all timed, more than 0: ok)
   flat-timing: 1 checks failed: flat_shift_slow_register_clock_pins_top
   PASS: flat-timing-bad, the missing SPEF, the SRAM inputs under their margin and the untimed registers were all caught

A first try of the target ran out of memory in its third case, beside other work on the machine,
and the kernel ended the session. The whole target was then run again.

Unchecked
---------

The enable checks of the gates held open are not timed in shift, as before, because the gate
ignores ENA while SE is 1. The fix finds the gates by their cell name (``ICG*``), so a clock gate
of another kit would need its own pattern.
