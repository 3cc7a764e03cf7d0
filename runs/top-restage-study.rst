top-restage-study
=================

Four builds of the top on the restaged RTL (commit ef941f5: pin registers beside every handshake
and control pin, ready latency two on el_out and acc_out, relays across the height), each with
the slice of slice-signoff-5 and slice-signoff-6 (slice DEF ``7afa7564...``, rebuilt byte for
byte at each run), at 8 threads. Figures are the flow's own, with extracted parasitics, except the
last row, which is the sign-off timer's.

The restaging took the handshake trunks out of the critical paths at once. The first build
missed setup only on the 17 output pins that slice 2's acc_out registers drive, by up to 30.5 ps,
and each of those paths carried three delay cells that an earlier hold repair had put in, with
63 ps of hold slack left at the fast corner. Setup repair keeps such cells, so the global-route
stage now takes them off each path within its 20 ps setup margin while the endpoint's hold slack
over the functional and shift modes stays above 10 ps (commits 1b9008c, b968956, c86ae35). The
clock entry moved to the middle of the west edge (run clock-entry-study), which shortened the tree
by 116 ps at SS and took 4,084 hold cells out.

.. list-table::
   :header-rows: 1

   * - Build
     - Clock entry
     - Spare delay cells
     - Setup SS (ps), TNS
     - Hold FF (ps)
     - Tree mean SS
     - Cells, hold cells
   * - restage-1 (6d2f1c4)
     - north middle
     - kept
     - -30.5, -199.0 (17 ends)
     - +5.4
     - 691.1 ps
     - 131,965, 33,290
   * - restage-2 (1b9008c)
     - north middle
     - off paths that miss (54 cells, 19 paths)
     - -2.4, -3.8 (3 ends)
     - +10.0
     - 691.1 ps
     - 135,404, 36,715
   * - rclk-1 (6263ad9 with 1b9008c)
     - west middle
     - off paths that miss (9 cells, 3 paths)
     - -0.7, -1.8 (3 ends)
     - +10.1
     - 575.5 ps
     - 131,206, 32,922
   * - rclk-3 (c86ae35)
     - west middle
     - off paths within 20 ps (371 cells, 219 paths)
     - +5.9, 0
     - +9.9
     - 575.5 ps
     - 130,933, 32,631
   * - restage-2 in the sign-off timer
     - north middle
     - as restage-2
     - +5.4 setup (SS), +4.3 hold (FF)
     - in every mode
     - 
     - 

The sign-off row is a grouped run of the slack check alone (``--only slack``, 66 minutes with 4
cores) on restage-2's layout: 54 of 55 items passed, and the 55th was the pending row for the
top's slack, which nothing failed under any more. rclk-2 stopped in the global-route stage on an
endpoint without a hold check in shift; c86ae35 passes over such endpoints. rclk-3 is the layout
of main at commit fbd343f and after, on which the whole sign-off checks run next (top DEF
``d0d363c2...``).

The restaged top holds 32,705 flops against 25,418 before, and the hold cells remain a quarter of
its cells: every data pin now ends at a pin register, whose hold against the 0 ps minimum budget
each bit pads.
