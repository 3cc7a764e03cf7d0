top-trunk-study
===============

Layout builds of the top, 8 threads each, made while the three misses of top-signoff-2 (the
router check's markers at the slice pins, the static drop and setup) were taken on. Slack is
the flow's own at the end of each stage, slow corner unless named, in the functional mode. The
slice's layout is the same in every row (final DEF 7afa7564...). The row marked yes is the flow
of commit e3ec75a with the grid of commit 29a3c84, which top-signoff-3 reads.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Build
     - Result
     - Taken
   * - Abstract pins joined with their own wires (``scripts/abstract_pins.py``), the top's edge
       strips 2 um deep over every pin
     - Detailed routing ends with 73 router violations: 43 M3 and 12 M6 shorts with the strips
       and 18 M3 end-of-line markers, all at the slice corners, where a strip lay over the pins
       of another edge (the north scan pins in the west strip, the east pins near the north
       corner in the north strip)
     - no
   * - As above, each strip leaving out the span of the pins of its own layer
     - Routed with no router violation. Global route repaired -97.2 ps (TNS -13.7 ns);
       extracted -130.8 ps (TNS -9.5 ns), hold +20.8 ps (slow) and +2.0 ps (fast). The setup
       repair at global route had put 96 hold cells on the handshake trunks themselves (none was
       there after the clock tree stage but 3): ``acc_in_bref[1]`` reached slice 0's part through
       three of them and missed by 131 ps
     - the abstract and the strips
   * - Hold cells taken off the trunks after each setup repair (3 after the tree, 123 after
       global route), with the trunks held in hold repair as before
     - Extracted -127.7 ps (TNS -6.9 ns), and hold failed: -66.3 ps (slow), -39.6 ps (fast),
       at registers of the middle slices' parts that hang straight on a trunk, where hold
       repair cannot pad a held net
     - no
   * - As above, and each load straight on a trunk that misses hold gets a delay cell of its
       own, which hold repair then pads (at the tree stage 3 hold cells off and 64 loads padded,
       at global route 11 off and 10 padded)
     - Global route repaired -53.9 ps (TNS -2.1 ns), hold -0.4 ps; extracted -95.5 ps
       (TNS -5.5 ns, 146 ends), hold +24.1 ps (slow) and +9.4 ps (fast)
     - yes (commit e3ec75a)
   * - As above, with the router's rule of wider wires for late long nets at the global-route
       repair, up to four times the least width
     - Extracted -105.2 ps (TNS -6.1 ns)
     - no
   * - As above (without the wide wires), the routed repair allowed rounds of any gain
     - Extracted -95.3 ps (TNS -5.2 ns): 0.2 ps for a second option of the tool
     - no
   * - The taken build, with each register that captures a slice output and was placed more
       than 40 um from that pin moved beside the pin after the timed placement (22 registers,
       among them the BIST result registers of slice 7, which the placer had put 480 um north
       of the slice)
     - Extracted -88.2 ps, but TNS -53.6 ns: the moves spoiled far more paths than they
       mended; not looked into further
     - no

The ends that miss after the taken build (slow corner, the flow's extraction): 15 from
``acc_in_valid`` (worst -95.5 ps, at the clock gate enables of slice 0's east part), 52 from
``op_in_valid`` (-71.9 ps), 28 from ``acc_out_ready`` (-62.5 ps), 18 from ``el_out_ready``
(-57.9 ps), 7 from ``op_in_format`` (-38.6 ps), 9 from ``op_in_data`` (-23.7 ps), and single
ends of the BIST result collection (``u_slice7`` to ``local_fail_addr``, -89.5 ps), the reset
tree and the parts' queue pointers.

Drop analysis of the grid
-------------------------

Before the grid change the place-and-route tool's own drop analysis was run on the routed top
that top-signoff-2 read, its supply straps rebuilt by the grid script with other M7 to M9 settings,
the cell powers of top-signoff-2's drop check (884 mW, 832 mW of it in the eight slices), the
bump feed points that ``scripts/bump_sources.py`` writes for each grid, and the layer
resistances of the extraction rules. Its figures are lower than sign-off's (3.1% here against
3.89% there for the old grid), so they served only to compare grids:

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - VDD
     - VSS
   * - 1.6 um wide, a VDD/VSS pair every 21.6 um (the old grid)
     - 3.06%
     - 3.14%
   * - 1.7 um wide, 1.0 um apart, a pair every 5.4 um (taken, commit 29a3c84)
     - 0.64%
     - 0.89%
