top-port-skew-1
===============

``make THREADS=8 port-skew`` on the decap-filled top of landing-trial-13 (top DEF ``93515c1e...``),
from 06:50 to 06:59 on five pinned cores beside slice-signoff-11: the project's own check that each
interface's port registers are clocked within 30 ps of that interface's mean, at SS and FF, with
the routed wires' extraction.

It passes, with the same figures as on the top before the decap fill (signoff-scripts-3), since
the fill changes no clock net:

.. list-table::
   :header-rows: 1

   * - Interface
     - Port registers
     - SS, from the mean
     - FF, from the mean
   * - ``op_in``
     - 1,092
     - -12.0 / +12.4 ps
     - -16.7 / +11.9 ps
   * - ``acc_out``
     - 579
     - -10.4 / +8.6 ps
     - -12.7 / +8.9 ps
   * - ``el_out``
     - 1,287
     - -18.7 / +20.5 ps
     - -22.0 / +17.9 ps
   * - ``acc_in``
     - 2,057
     - -10.3 / +11.9 ps
     - -15.6 / +15.7 ps
   * - ``reg`` (``reg_clk``)
     - 46
     - -1.6 / +0.7 ps
     - -1.6 / +5.1 ps

No clock gate, register of another clock or path to an output was left out. The sign-off command's
own clock check on the same layout is part of top-signoff-11.
