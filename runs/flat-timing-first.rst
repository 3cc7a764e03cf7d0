flat-timing-first
=================

The first run of ``make flat-timing`` on routed layouts of both levels: the top routed at 14:22
from commit 41e3f83 with the slice of that commit, each slice's SPEF under its instance joined
to the top's at the slice pins. Six sessions (func, mbist and shift at SS and FF), two at a time
with two threads each, took 27 minutes, each about 8.6 GB. The verdict is FAIL. It was not run
again on the final layouts of this round (runs slice-signoff-3 and top-signoff-first), whose
top was rebuilt after it.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), failing ends
     - Hold WNS (ps), failing ends
   * - func, SS
     - -209.1, 533 (35 inside slices, worst -24.5)
     - -7.4, 22
   * - func, FF
     - +81.7, 0
     - -23.1, 393
   * - mbist, SS and FF
     - as func
     - as func
   * - shift, SS
     - +4,697, 0
     - +18.0, 0
   * - shift, FF
     - +5,863, 0
     - -15.9, 8

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - SRAM setup margin, worst address / data / write enable / chip enable (func, SS)
     - 113.8 / 117.3 / 146.2 / 142.8 ps
     - 60 ps
   * - Register clock arrival, func SS: top / slice / SRAM (min to max, mean)
     - 657 to 711 (682) / 589 to 727 (656) / 480 to 613 (550) ps
     -
   * - SLVT share of standard cells: slice / top / whole unit
     - 3.2% / 10.9% / 5.1%
     - 25%
   * - Utilization: slice / top (outside the slices)
     - 66.2% / 85.4% (35.6%)
     -

What flat timing finds that neither level's own run shows:

* Hold at FF on 393 top station registers that capture slice outputs (element queue, result
  queue, BIST results), worst -23.1 ps. The top's own run, on the slice's views, read +7.6 ps
  there.
* Setup at SS on 34 slice input registers (``u_ingress.in_data``, ``in_scale``), worst -24.5 ps,
  fed from the top's wires.
* In shift mode ``scan_mode`` held at 1 disables the clock gates' rising arc in the timer, so
  23,642 top and 6,440 slice registers get no clock there and are untimed in these sessions.
  The check fails on it and lists the pins. The same holds in the flow's own shift-mode hold
  repair.
* The 14 nets that the top's clock tree script adds to hang the slices are only partly
  annotated in the top's SPEF. The check fails on it.

The port budgets count from the mean clock arrival of all registers, of both levels when flat,
so they count from a slightly different point than in the top's own run.
