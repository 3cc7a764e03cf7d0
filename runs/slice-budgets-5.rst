slice-budgets-5
===============

The slice budget check (``make THREADS=8 slice-budgets``, views, two sessions of two threads) on
the decap-filled top of top-signoff-11 (top DEF ``93515c1e...``) and the final slice (slice DEF
``c02512b9...``), at commit 836cd2e, from 10:29 to 10:42 with nothing else running. The check
fails as on the top before the fill (slice-budgets-4): 55 of 112 slice and port group lines meet
their budgets and 57 miss, the same lines, each group's worst margin within 1 ps of that run's but
for the scan outputs of slice 7 (3.5 ps worse, against their 5,000 ps in shift).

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
     - -139.0 (u_slice3 acc_data[23], func SS)
     - +29.9
     - 8
   * - acc_* out
     - -116.0 (u_slice1 acc_hold, shift SS)
     - -28.8 (u_slice3 acc_hold, shift FF)
     - 6
   * - bist_* in
     - -34.6 (u_slice7 bist_start, func SS)
     - +18.8
     - 1
   * - bist_* out
     - -136.6 (u_slice0 bist_refused, shift SS)
     - -57.0 (u_slice6 bist_fail_addr[0], shift SS)
     - 4
   * - el_* in
     - +10.0
     - +59.4
     - 0
   * - el_* out
     - -151.2 (u_slice1 el_scale[13], shift SS)
     - -94.7 (u_slice1 el_data[69], shift SS)
     - 8
   * - op_* in
     - -64.6 (u_slice1 op_valid, func SS)
     - +19.4
     - 8
   * - op_* out
     - -71.1 (u_slice7 op_hold_a, shift SS)
     - +30.5
     - 4
   * - q_* in
     - +69.9
     - +35.5
     - 0
   * - q_* out
     - -98.1 (u_slice2 q_valid, shift SS)
     - -84.2 (u_slice7 q_data[21], shift SS)
     - 8
   * - rst_n in
     - +32.8
     - +54.8
     - 0
   * - sc_* in
     - -74.9 (u_slice7 sc_word[50], func SS)
     - +20.2
     - 7
   * - scan_* in
     - -365.6 (u_slice7 scan_in[40], shift SS)
     - +3.7
     - 2
   * - scan_* out
     - -341.5 (u_slice7 scan_out[35], shift SS)
     - +54.7
     - 1

The item stays in ``signoff/pending``, as the README's open items say.
