flat-timing-2
=============

``make flat-timing FLAT_JOBS=1 FLAT_THREADS=2`` on the routed layouts that the flow of commit
db2e7ad builds (those of slice-signoff-5 and top-signoff-2), each slice's SPEF under its
instance joined to the top's at the slice pins. Six sessions (func, mbist and shift at SS and FF),
one at a time with two threads, took 40 minutes, beside the grouped sign-off runs. The verdict
is FAIL, on setup at SS and on the shift sessions' untimed clock sinks. The figures are in
``build/flat/summary.txt`` of that run.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), failing ends
     - Hold WNS (ps), failing ends
   * - func, SS
     - -132.6, 3,094 (none inside the slices, whose worst is +34.5)
     - +21.1, 0
   * - func, FF
     - +25.7, 0
     - +10.0, 0 (slice +10.0, top +10.3)
   * - mbist, SS
     - -132.6, 3,094
     - +21.1, 0
   * - mbist, FF
     - +25.7, 0
     - +10.0, 0
   * - shift, SS
     - +4,791.6, 0
     - +21.3, 0
   * - shift, FF
     - +5,927.4, 0
     - +11.1, 0

Other figures:

* Macro input setup margin in ``func`` at SS: address 110.6 ps, write data 96.4 ps, write
  enable 131.6 ps, chip enable 154.5 ps (limit 60 ps).
* SLVT share: 2.9% of the slice's cells, 9.7% of the top's, 4.3% of the unit flat (limit 25%).
* Utilization: slice 65.3%, top 84.5% with the slices (31.4% of the area outside them).
* Shift mode times the clock at only 1,726 of the top's 25,368 register clock pins and at
  99,624 of the slices' 106,064: ``scan_mode`` holds the clock gates open, and the timer then
  passes no clock through them. Those registers' shift paths are not timed here, and the check
  fails on that, as it must.
* The hold miss at the slice outputs that flat-timing-first showed (-23.1 ps at FF) is gone:
  the worst flat hold at FF is +10.0 ps.
