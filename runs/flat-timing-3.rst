flat-timing-3
=============

``make flat-timing FLAT_JOBS=1 FLAT_THREADS=2`` on the routed layouts that the flow of commit
32cc9c2 builds (those of top-signoff-3; the slice's is that of slice-signoff-5), each slice's
SPEF under its instance joined to the top's at the slice pins. Six sessions (func, mbist and
shift at SS and FF), one at a time with two threads, took 43 minutes beside the top's whole
sign-off run. The verdict is FAIL, on setup at SS and on the shift sessions' untimed clock
sinks. The figures are in ``build/flat/summary.txt`` of that run.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps), failing ends
     - Hold WNS (ps), failing ends
   * - func, SS
     - -122.1, 2,141 (one inside the slices: -30.6 at ``u_slice0/u_ingress.in_scale[13]``, the
       scale broadcast's north stage into slice 0)
     - +24.1, 0
   * - func, FF
     - +68.4, 0
     - +9.4, 0 (top +9.4, slice +10.0)
   * - mbist, SS
     - -122.1, 2,141
     - +24.1, 0
   * - mbist, FF
     - +68.4, 0
     - +9.4, 0
   * - shift, SS
     - +4,891.9, 0
     - +24.1, 0
   * - shift, FF
     - +5,934.7, 0
     - +10.4, 0

The worst ends at SS are the clock gate enables of slice 0's parts, reached from
``acc_in_valid`` and ``op_in_valid`` (-122.1 ps to -84 ps), the first registers of the
``acc_out_ready`` and ``el_out_ready`` paths, and the BIST result register
``local_fail_addr[49]`` (-86.7 ps). The sign-off run top-signoff-3, which times the slices by
their views, reads -97.3 ps on the worst ``acc_in_valid`` path and -104.7 ps on the BIST result
path: flat timing reads the first 25 ps worse and the second 18 ps better.

Other figures:

* Macro input setup margin in ``func`` at SS: address 110.6 ps, write data 96.4 ps, write
  enable 131.6 ps, chip enable 154.5 ps (limit 60 ps).
* SLVT share: 2.9% of the slice's cells, 8.4% of the top's, 4.1% of the unit flat (limit 25%).
* Utilization: slice 65.4%, top 84.6% with the slices (31.8% of the area outside them).
* Shift mode times the clock at only 1,726 of the top's 25,368 register clock pins and at
  99,624 of the slices' 106,064, as in flat-timing-2: ``scan_mode`` holds the clock gates open,
  and the timer then passes no clock through them. Those registers' shift paths are not timed
  here, and the check fails on that, as it must.
