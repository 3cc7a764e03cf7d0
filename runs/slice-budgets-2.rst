slice-budgets-2
===============

The slice budget check (``make slice-budgets``, views, 4 threads, about 15 minutes) on the routed
top of commit fbd343f (top-restage-study's rclk-3, top DEF ``d0d363c2...``, slice DEF
``7afa7564...``). It fails: 54 of 112 slice and port group lines meet their budgets, 42 miss one
and 16 hold ports that the top does not time. The report is ``build/slice_budgets/views.rpt``.
The flat variant (``make slice-budgets-flat``) was not run on this layout.

Worst margin of each port group over the eight slices and six sessions (func, mbist and shift at
SS and FF). A negative margin is a miss.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup margin (ps)
     - Hold margin (ps)
     - Lines not met
   * - op_* in
     - -154.8 (u_slice6 op_valid, shift SS)
     - +20.6
     - 8
   * - op_* out
     - -54.4 (u_slice1 op_hold_a, func SS)
     - -1.6 (u_slice2 op_hold_a, func FF)
     - 7
   * - sc_* in
     - -103.7 (u_slice5 sc_word[51], shift SS)
     - +29.1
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
     - +34.3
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
     - +54.0
     - +14.6
     - 0
   * - scan_* out
     - -112.4 (u_slice7 scan_out[32], shift SS)
     - +46.3
     - 1

The top meets setup and hold against the slices' own timing views (top-restage-study), so these
misses are misses of the budgets, not of timing. The top's flow repairs against the views, which
give each slice pin the slice's real internal delay, and never against the 300 ps and 400 ps
budgets. The worst input lines are in shift, where the period is 10 ns and the flow leaves the
functional inputs of the slices unrepaired, and the outputs miss where the top's capturing
registers stand far from the slice pin or behind delay cells. The slice's data outputs (el_data,
el_scale, q_data, q_scale) are not timed by the check in shift, because its sessions hold
scan_mode at 1 on the station clock gates, the blind spot that flat timing cured in flat-timing-4
(the check's 16 failing lines). Closing the budgets needs the top's flow to time the slice pins
against them, which is not done.
