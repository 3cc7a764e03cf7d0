slice-budgets-4
===============

The slice budget check (``make THREADS=8 slice-budgets``, views, two sessions of two threads) on
the final layouts (slice DEF ``c02512b9...``, top DEF ``67e4d62c...``), at commit b68260f, from
21:30 to 21:47 beside the whole sign-off run top-signoff-10, at a lower priority than that run.
The check had not run on these layouts before; signoff-scripts-2 had measured the layout before.
The sessions took 965 s. The check fails: 55 of 112 slice and port group lines meet their
budgets and 57 miss, against 54 and 58 on the layout before. The report is
``build/slice_budgets/views.rpt``.

.. code-block:: text

   slice-budgets: 55 lines ok, 57 miss a budget, 0 hold ports that fail
   slice-budgets: FAIL 57 slice and group lines miss their budget

Worst margin of each group over the eight slices and the six sessions (func, mbist and shift at
SS and FF); the input and output budgets are 300 ps and 400 ps in func and mbist, and 5,000 ps
for the scan pins in shift, with 0 ps for hold.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup margin (ps)
     - Hold margin (ps)
     - Lines not met
   * - acc_* in
     - -138.9 (u_slice3 acc_data[23], func SS)
     - +29.9
     - 8
   * - acc_* out
     - -115.9 (u_slice1 acc_hold, shift SS)
     - -28.8 (u_slice3 acc_hold, shift FF)
     - 6
   * - bist_* in
     - -34.3 (u_slice7 bist_start, func SS)
     - +18.7
     - 1
   * - bist_* out
     - -136.4 (u_slice0 bist_refused, shift SS)
     - -56.8 (u_slice6 bist_fail_addr[0], shift SS)
     - 4
   * - el_* in
     - +11.0
     - +59.3
     - 0
   * - el_* out
     - -150.6 (u_slice1 el_scale[13], shift SS)
     - -94.7 (u_slice1 el_data[69], shift SS)
     - 8
   * - op_* in
     - -64.4 (u_slice1 op_valid, func SS)
     - +19.3
     - 8
   * - op_* out
     - -71.2 (u_slice7 op_hold_a, shift SS)
     - +30.4
     - 4
   * - q_* in
     - +70.4
     - +35.3
     - 0
   * - q_* out
     - -97.9 (u_slice2 q_valid, shift SS)
     - -84.1 (u_slice7 q_data[21], shift SS)
     - 8
   * - rst_n in
     - +33.7
     - +54.7
     - 0
   * - sc_* in
     - -74.6 (u_slice7 sc_word[50], func SS)
     - +20.1
     - 7
   * - scan_* in
     - -365.7 (u_slice7 scan_in[40], shift SS)
     - +3.0
     - 2
   * - scan_* out
     - -338.0 (u_slice7 scan_out[35], shift SS)
     - +55.3
     - 1

The groups that miss are those of the layout before. Every output hold miss falls in shift (at
SS for el, q and bist, at FF for acc_hold); their cause was not traced in this run. The scan
lines of slices 6 and 7 miss the 5,000 ps shift budget by up to 365.7 ps. The top meets setup
and hold against the slices' own views (top-taps-trial) and flat (signoff-scripts-3), since each
slice's own side of these paths is shorter than its budget allows for; the top's flow does not
hold the slice pins to the budgets, which is why the check fails.
