handoff-2
=========

``make handoff`` with two threads for its own sessions, on the final layouts that the flow of
commit fbd343f builds (top DEF ``d0d363c2...``, top GDS ``2f067626...``, slice DEF
``7afa7564...``), run at commit 718cc8f while the top's whole sign-off run top-signoff-5 shared
the machine. It wrote the top's views again (three sessions of about a minute) and both hand-off
folders, and passed all 16 checks in 17 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - LEF pins against the routed DEF
     - 829 of 829
     - 6,160 of 6,160
   * - Liberty arcs compared at each corner
     - 132
     - 108, and 22 not compared (scan pins and resets, bounded by ``set_max_delay``)
   * - Largest difference from the level's timing, SS / TT / FF
     - 0.49 / 0.55 / 0.36 ps
     - 1.30 / 0.69 / 0.66 ps
   * - SDC of func, mbist and shift read against the final netlist
     - no warning
     - no warning
   * - Copies equal their build files and the checksums the top's stages recorded
     - pass
     - pass

The top's abstract has 40 more signal pins than at handoff-first (6,160 against 6,120), the
scan ports of the restaged top's 116 chains. Its slow view gives the port registers a clock
latency of 518.7 ps on average (5,111 registers, 290.6 to 538.9 ps), with clock tree paths of
415 to 458 ps early and 593 to 635 ps late.

.. code-block:: text

   pins: 6160 signal pins in the DEF, 6160 in the LEF, 0 wrong
   liberty: 108 arcs compared, 22 not compared, 0 outside 2 ps or 1%, largest difference 1.30 ps
   handoff-check: 16 of 16 checks passed

``make handoff-check-bad`` then caught each of its four bad inputs on these views:

.. code-block:: text

   liberty: 108 arcs compared, 22 not compared, 108 outside 2 ps or 1%, largest difference 382.13 ps
   sdc: FAIL Warning 366: opstage_func.sdc line 18519, port 'op_in_missing' not found.
   copies: FAIL opstage_slice_slow.lib is not the file that build/handoff/check/bad/eco.sum recorded
   PASS: handoff-check-bad, the moved pin, the slow view at the fast corner, the unknown port and the changed slice view were each caught
