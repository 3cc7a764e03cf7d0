slice-budgets-3
===============

The slice budget check (``make slice-budgets``, views, two sessions of two threads, about 20
minutes) on the same routed top as slice-budgets-2 (top DEF ``d0d363c2...``, slice DEF
``7afa7564...``), after the check took over the clock-gate handling of flat timing. The 16
lines that slice-budgets-2 left untimed in shift are timed now, and all 16 miss. The check
fails: 54 of 112 lines meet their budgets and 58 miss. The run wrote its report to
``build/budgets3/views.rpt`` (``BUDGET_DIR=build/budgets3``).

Cause of the untimed lines
--------------------------

The check's sessions read the top with ``scan_mode`` held at 1 in shift. That holds SE at 1 on
the top's 905 clock gates, and the timer then drops the gate's clock arc (flat-timing-4), so
the top registers that capture the slices' el, q and acc outputs had no clock in shift. The
clock gates are now handled by one shared script for flat timing and this check: their enable
pins are marked don't care ahead of the constraints, and after them each gate held open keeps
its clock. Every slice pin that a register of the top captures is timed in every session.

.. code-block:: text

   budgets: views shift slow 154 s, constraints read, 905 clock gates, 905 held open, 0 held closed
   slice-budgets: 54 lines ok, 58 miss a budget, 0 hold ports that fail

.. list-table::
   :header-rows: 1

   * - Group
     - Setup margin (ps)
     - Hold margin (ps)
     - Lines not met
   * - op_* in
     - -154.8 (u_slice6 op_valid, shift SS; -154.4 in func)
     - +19.1
     - 8
   * - op_* out
     - -54.4 (u_slice1 op_hold_a, func SS)
     - -1.6 (u_slice2 op_hold_a, func FF)
     - 7
   * - sc_* in
     - -103.7 (u_slice5 sc_word[51], shift SS)
     - +27.7
     - 8
   * - q_* in
     - +70.9
     - +41.8
     - 0
   * - q_* out
     - -109.7 (u_slice0 q_data[53], func SS)
     - -75.8 (u_slice0 q_data[5], func SS)
     - 8
   * - el_* in
     - +44.8
     - +53.0
     - 0
   * - el_* out
     - -149.6 (u_slice2 el_scale[12], func SS)
     - -75.1 (u_slice2 el_data[98], func SS)
     - 8
   * - acc_* in
     - -123.5 (u_slice1 acc_data[1], shift SS)
     - +32.8
     - 8
   * - acc_* out
     - -84.4 (u_slice1 acc_hold, func SS)
     - -8.1 (u_slice3 acc_error, func SS)
     - 6
   * - bist_* in
     - +104.1
     - +30.0
     - 0
   * - bist_* out
     - +0.2
     - -12.0 (u_slice1 bist_busy, func FF)
     - 4
   * - rst_n in
     - +34.1
     - +55.8
     - 0
   * - scan_* in
     - +50.1
     - +19.2
     - 0
   * - scan_* out
     - -108.5 (u_slice7 scan_out[32], shift SS)
     - +41.8
     - 1

The misses are those of slice-budgets-2 with the 16 output lines added. The worst input lines
miss as much in func as in shift (``op_valid`` into u_slice6 arrives 454.4 ps after the slice's
reference register in func and 454.8 ps in shift), so the top's side of these paths is simply
longer than the slice was promised. The top meets setup and hold against the slices' own views
(top-signoff-4), because each slice's own side of these paths is shorter than its budget allows
for. Closing the budgets needs the top's flow to hold the slice pins to them, which is not done.
