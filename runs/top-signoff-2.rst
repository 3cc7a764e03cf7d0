top-signoff-2
=============

Grouped runs of the sign-off command on the routed top that the flow of commit db2e7ad builds
(the layout of the last row of top-repair-study), with the slice of slice-signoff-5. Each group
ran with ``--only`` and a folder of its own, side by side, so together they are no sign-off run
and write no row to ``runs/signoff.csv``:

* ``lock,design,bench,coverage,mutants`` (4 cores);
* ``slack,electrical,clocks,sdc,constrained,exceptions`` (4 cores);
* ``size,structure,crossings,gatesim,equiv,rtl,placement,routing,grid,macros,lvs,parasitics,corners,power,ir``
  (3 cores), whose process the kernel killed for memory during ``routing``, after every other
  check of the group had reported;
* ``drc`` (3 cores, 85 minutes);
* ``levels`` (2 cores), after slice-signoff-5 had recorded its figures;
* ``routing`` again alone (3 cores), and ``clocks,sdc,constrained,exceptions`` again alone
  (3 cores), after the second group's four had ended in errors (below).

The report lines are in ``signoff/reports/opstage.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - lock, design, bench, coverage, mutants, size, structure, equiv, rtl, grid, macros, lvs,
       power, placement, crossings, parasitics, corners, levels
     - pass
     -
   * - gatesim
     - pass, 24 of 24 runs
     - The slice RTL's assertions now wait for the first reset; the check failed only on its
       pending row, which is removed
   * - electrical
     - pass
     - The slice clock taps are repeated every 60 um at most; the check failed only on its
       pending row, which is removed
   * - slack
     - open: setup -121.7 ps at SS (313 ends, -7.1 ns), -30.5 ps at TT (2 ends); hold met in
       every mode and corner, shift included
     - The pin paths of the handshake and control bits that reach all eight slices, and the
       scale broadcast's north stage to slice 0's part (-91 ps)
   * - ir
     - fail: 3.89% on VDD and 4.23% on VSS against 2%, at slice 2's supply pins
     - On 884 mW of power from the passing gate-level runs; top-signoff-first read 57 mW
   * - drc
     - pass: no marker beyond the classes that stock blocks break, in the deck's 495 sampled
       windows of 2,475
     - The V4 spacing at the slices' west edge that failed in top-signoff-first is gone; the
       check failed only on its pending row, which is removed
   * - clocks, sdc, constrained, exceptions
     - error in the timing group: the functional audit session at SS had not finished after
       60 minutes, with the machine shared by four other runs
     - Run again alone; see the note below
   * - routing
     - fail by its markers: its first pass over five strips of the die gave 12,153 markers,
       12,055 of them end-of-line keep-out (the run alone had not ended its second pass when
       this record was written)
     - Where a top wire ends at the inner end of a slice pin (M4 on the west edge, the M5 scan
       pins on the north edge), its end-of-line keep-out meets the slice abstract's obstruction
       beyond the pin: 160 such markers at each slice's north edge, 4,198 in the strip of the
       west pins and 6,521 in that of the east pins

The setup misses are the pin paths of the handshake and control pins that reach every slice,
whose nets run up to 450 um, and the scale broadcast's north stage; run top-repair-study gives
the breakdown. The worst drop, 27.2 mV at slice 2's supply pins, lies at the end of the path
from the bumps (43.2 um apart for each net) through the M9 and M8 straps (1.6 um wide, 21.6 um
apart) and the M7 straps (0.544 um at an 8.64 um pitch) to the slices' M6 pins, which carries
884 mW; no grid change was tried in this round.

The clock, constraint and exception checks ended in errors in the timing group: their
functional audit session at SS had not finished after the command's 60 minutes, while the machine
also ran the drc group, the layout group and flat timing. They were started again alone, with 3
cores, beside the routing check and a landing trial: the functional audit session at SS then
ended in 60 minutes (00:02 to 01:02), and the mbist and shift sessions had not ended when this
round stopped. The four checks have no result on this layout and are not counted as passed. The
routing check, run alone, went on to further passes over the die with other strip widths after
the first, and had not ended either; its first pass is the result above.

