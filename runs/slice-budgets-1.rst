slice-budgets-1
===============

The top's side of every slice port, measured against the slice's own port budgets on the routed
layouts of top-signoff-3 (top DEF ``9b9d6229...``, slice DEF ``7afa7564...``, as the main build
rebuilt them). ``make ci-slice-budgets`` at commit 2bd892b ran the check on the slice's views
and then its bad case. Each of the six modes and corners takes a session of the slice for its
budgets and one of the top, two of them side by side with two threads each (530 s in all).
``make slice-budgets-flat BUDGET_JOBS=1 BUDGET_THREADS=4`` ran it flat, each slice's SPEF under
its instance joined to the top's at the slice pins (six sessions of about 9 GB, one at a time,
79 minutes). Both end in FAIL. The reports are ``build/slice_budgets/views.rpt`` and
``flat.rpt`` of that run.

The budgets are the slice's constraints: 300 ps on every input and 400 ps on every output in
every mode, 5,000 ps on the scan pins in shift, and 0 ps for hold. Each counts from the clock
arrival at the register that the constraints pick nearest the mean of the slice's registers,
late for setup and early for hold. The report gives the exact figure for each kind of port. The
register and its latency behind the slice's clock pin are:

.. list-table::
   :header-rows: 1

   * - Modes and corner
     - Reference register
     - Latency (ps), early to late
   * - func and mbist, SS
     - ``u_accum.u_buffer1.rdata[230]``
     - 220.9 to 261.8
   * - func and mbist, FF
     - ``u_ingress.g_column_max[0].column_copy[46]``
     - 120.0 to 143.3
   * - shift, SS
     - ``u_transposer.plane[2862]``
     - 221.8 to 261.3
   * - shift, FF
     - ``u_transposer.select_diagonal[10]``
     - 121.4 to 142.2

The top clocks the eight reference registers at 570.0 to 639.2 ps early and 661.9 to 740.6 ps
late at SS (views). Flat, they come 4 to 5 ps earlier. The mbist sessions read the same
constraints as func and give the same figures to the last digit.

Results
-------

Of the 112 lines (eight slices, fourteen groups), the views give 55 within budget, 41 that miss
and 16 that fail on ports the top does not time. Flat gives 48, 40 and 24. Shift holds the
functional ports to the same budgets, and its setup figures for them lie within 4 ps of func's,
so several groups take their worst setup line from shift at SS. The worst line of each group,
over the eight slices, both corners and the three modes:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup figure (ps) and margin, views
     - Setup margin flat
     - Hold figure (ps) and margin, views
     - Hold margin flat
     - Slices not met, views and flat
   * - ``op_*`` in
     - 443.4, -143.4 (slice 4 ``op_valid``)
     - -141.4
     - 11.6, +11.6
     - +11.5
     - 8, 8
   * - ``op_*`` out
     - 488.0, -88.0 (slice 5 ``op_hold_a``)
     - -83.2
     - -5.8, -5.8 (slice 4 ``op_hold_a``, FF)
     - -5.4
     - 5, 5
   * - ``sc_*`` in
     - 526.4, -226.4 (slice 0 ``sc_word[13]``)
     - -231.2
     - 15.4, +15.4
     - +15.4
     - 8, 8
   * - ``q_*`` in
     - 287.8, +12.2
     - +11.0
     - 32.9, +32.9
     - +32.5
     - 0, 0
   * - ``q_*`` out
     - 467.0, -67.0 (slice 7 ``q_valid``)
     - -62.2
     - -60.2, -60.2 (slice 4 ``q_data[49]``)
     - -62.0
     - 8, 8
   * - ``el_*`` in
     - 223.9, +76.1
     - +77.3
     - 49.3, +49.3
     - +48.3
     - 0, 0
   * - ``el_*`` out
     - 523.1, -123.1 (slice 3 ``el_scale[27]``)
     - -118.1
     - -74.0, -74.0 (slice 4 ``el_data[108]``, SS)
     - -78.3
     - 8, 8
   * - ``acc_*`` in
     - 378.2, -78.2 (slice 5 ``acc_data[168]``)
     - -83.6
     - 8.9, +8.9
     - +8.9
     - 8, 8
   * - ``acc_*`` out
     - 421.7, -21.7 (slice 7 ``acc_hold``)
     - -17.0
     - -18.5, -18.5 (slice 4 ``acc_error``)
     - -18.1
     - 5, 5
   * - ``bist_*`` in
     - 190.1, +109.9
     - +104.5
     - 14.6, +14.6
     - +14.6
     - 0, 0
   * - ``bist_*`` out
     - 681.4, -281.4 (slice 7 ``bist_fail_addr[0]``)
     - -276.2
     - -36.4, -36.4 (slice 3 ``bist_fail_addr[2]``)
     - -40.9
     - 6, 6
   * - ``rst_n``
     - 222.1, +77.9
     - +72.6
     - 34.5, +34.5
     - +34.5
     - 0, 0
   * - ``scan_*`` in
     - 4,664.0, +336.0
     - +297.6
     - -0.8, -0.8 (slice 0 ``scan_in[45]``)
     - +14.4
     - 1, 0
   * - ``scan_*`` out
     - 4,961.7, +38.3
     - +76.4
     - 40.0, +40.0
     - +25.2
     - 0, 8

The margins of each slice and group on the views, setup then hold in ps (u: the group also
holds ports that the top does not time):

.. list-table::
   :header-rows: 1

   * - Group
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - Slice 4
     - Slice 5
     - Slice 6
     - Slice 7
   * - ``acc_*`` in
     - -32.0 / +29.6
     - -40.1 / +33.8
     - -41.0 / +52.9
     - -23.9 / +49.7
     - -51.4 / +50.9
     - -78.2 / +38.5
     - -31.6 / +26.4
     - -20.8 / +8.9
   * - ``acc_*`` out
     - +8.9 / +12.2
     - +14.3 / +4.5
     - +58.5 / +1.9
     - +41.7 / -4.6
     - +19.3 / -18.5
     - +13.0 / -14.6
     - -19.8 / +28.2
     - -21.7 / +12.2
   * - ``bist_*`` in
     - +145.2 / +29.4
     - +216.2 / +24.5
     - +133.0 / +52.2
     - +184.7 / +30.6
     - +212.9 / +37.8
     - +147.9 / +48.9
     - +109.9 / +14.6
     - +167.2 / +35.5
   * - ``bist_*`` out
     - +72.4 / +12.1
     - +86.4 / +1.3
     - +194.1 / -21.4
     - +152.0 / -36.4
     - +191.8 / -16.8
     - -22.6 / +10.4
     - -235.0 / +16.1
     - -281.4 / +96.8
   * - ``el_*`` in
     - +109.1 / +67.6
     - +117.9 / +73.9
     - +136.0 / +70.2
     - +154.3 / +68.3
     - +76.1 / +99.0
     - +95.6 / +89.1
     - +168.0 / +54.9
     - +158.9 / +49.3
   * - ``el_*`` out
     - -59.9 / -53.1 (u)
     - -43.1 / -41.5 (u)
     - -42.3 / -54.3 (u)
     - -123.1 / -64.8 (u)
     - -36.3 / -74.0 (u)
     - -64.5 / -44.0 (u)
     - +19.2 / -19.7 (u)
     - -32.6 / -5.0 (u)
   * - ``op_*`` in
     - -107.4 / +39.5
     - -109.1 / +40.5
     - -128.1 / +53.8
     - -115.9 / +54.4
     - -143.4 / +64.7
     - -67.6 / +37.6
     - -94.5 / +27.4
     - -94.3 / +11.6
   * - ``op_*`` out
     - +20.6 / +17.7
     - -7.1 / +41.7
     - +53.6 / +7.5
     - -29.1 / +0.8
     - +24.1 / -5.8
     - -88.0 / +14.7
     - +7.8 / +50.1
     - -53.6 / +67.8
   * - ``q_*`` in
     - +12.2 / +112.0
     - +73.6 / +90.8
     - +69.6 / +97.9
     - +87.5 / +86.4
     - +88.8 / +100.3
     - +124.0 / +68.4
     - +138.3 / +55.8
     - +193.5 / +32.9
   * - ``q_*`` out
     - -37.6 / -44.5 (u)
     - -22.0 / -38.1 (u)
     - +40.8 / -46.8 (u)
     - +14.3 / -50.2 (u)
     - -39.9 / -60.2 (u)
     - +55.0 / -33.9 (u)
     - -15.6 / -8.4 (u)
     - -67.0 / -7.2 (u)
   * - ``rst_n``
     - +93.7 / +81.7
     - +209.4 / +34.5
     - +121.6 / +74.3
     - +81.3 / +76.7
     - +210.4 / +42.9
     - +77.9 / +91.1
     - +173.8 / +41.2
     - +78.8 / +78.0
   * - ``sc_*`` in
     - -226.4 / +67.5
     - -41.9 / +32.4
     - -75.0 / +54.6
     - -83.2 / +46.1
     - -75.3 / +67.3
     - -59.2 / +46.2
     - -76.1 / +15.4
     - -71.4 / +20.6
   * - ``scan_*`` in
     - +1909.8 / -0.8
     - +1615.7 / +28.1
     - +1228.6 / +105.5
     - +938.6 / +270.9
     - +728.1 / +359.4
     - +559.9 / +433.2
     - +372.4 / +496.5
     - +336.0 / +494.4
   * - ``scan_*`` out
     - +1775.0 / +40.0
     - +1497.5 / +80.6
     - +1144.8 / +105.4
     - +887.0 / +297.1
     - +735.3 / +387.4
     - +497.0 / +492.9
     - +247.8 / +597.1
     - +38.3 / +646.9

Lines from ``views.rpt``::

  u_slice0  sc_* in        526.4 sc_word[13]        shift SS     300  -226.4       67.5 sc_word[18]        func FF        0   +67.5  MISS
  u_slice4  el_* out       436.3 el_scale[17]       func SS      400   -36.3      -74.0 el_data[108]       func SS        0   -74.0  FAIL; 165 ports budgeted but not timed by the top in shift SS, shift FF (el_format, ...)
  u_slice7  bist_* out     681.4 bist_fail_addr[0]  func SS      400  -281.4       96.8 bist_done          func FF        0   +96.8  MISS

Causes
------

The setup misses are the paths that top-signoff-3 and flat-timing-3 already name: the scale
broadcast into slice 0, the handshake and control pins that reach all eight slices
(``op_valid`` and the operand beats), the element and requantized beats out of the slices into
the station queues, and the BIST result path from slices 6 and 7. The budget check reads them
larger than the slack does, because it holds the top to 300 or 400 ps whatever the slice leaves
unused: ``sc_word[13]`` into slice 0 misses its budget by 226 ps, while its slack on the views
is -28.6 ps, since the slice's own path from that pin is short.

The hold misses are of the budget and not of the design, since hold is met flat (+9.4 ps in
flat-timing-3). An output's budget promises the top only the hold uncertainty after the early
arrival at the reference register, while the station registers that capture the element and
requantized beats are clocked late against that early arrival. The queue register that captures
``el_data[108]`` of slice 4 is clocked 93 ps after slice 4's reference register at SS, and 66 ps
after it once the common part of their clock paths is credited. The slices' real
clock-to-output covers the difference.

The failures are the shift sessions. ``scan_mode`` holds the clock gates of the station parts
open there, and the timer then passes no clock through them (one of the open items), so the top
times none of the data and scale outputs of the element and requantized beats of any slice, and
flat also four ``scan_out`` pins of each slice. The slice's constraints budget those ports in shift too.

Bad case
--------

``make slice-budgets-bad`` first judged a folder without sessions, which failed with "the
session did not run to its end", and then gave ``rst_n`` a budget of 0 ps in func at SS. All
eight slices missed it by their reset figure (89.1 to 221.6 ps), and the check failed::

  u_slice4  rst_n in        89.1 rst_n              func SS        0   -89.1       71.4 rst_n              func SS        0   +71.4  MISS
  PASS: slice-budgets-bad, the missing sessions and the tightened rst_n budget in all eight slices were caught

Not checked
-----------

* The typical corner was not run.
* ``scan_en`` and ``scan_mode`` are held constant in every mode by both levels' constraints
  (0 in func and mbist, 1 in shift), so their budget of the slices' view mode is never timed.
* The top uses ``el_format``, ``el_last``, ``el_operand``, ``el_ref`` and ``q_last`` of one
  slice only. The other seven slices' outputs have no load at the top and need nothing.
* The specification gives no slice port budget. The figures are those of the slice's
  constraints.
* On the views the reference register's latency is counted from the slice's first clock buffer,
  so the few microns of clock wire from the pin to it are left out. Flat, a figure is taken at
  the slice's first cell behind the pin, which counts the slice's own wire into the top's side
  (the most is 15 ps, at ``u_slice0/scan_in[45]``, which misses hold by 0.8 ps on the views and
  passes by 14.4 ps flat).
