Integration notes
=================

The operand staging unit is delivered as one hard macro (``opstage``) for each streaming
multiprocessor, with its slices already merged into its GDS. This page gives what you need to place
it between shared memory and the tensor core array and to close timing and test around it. The ports,
handshakes and registers are given in the interface page (Operand staging unit interface).

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/opstage/`` and
``build/handoff/opstage_slice/`` from the routed layouts in ``build/``, and then checks them. It
builds no layout: run it after ``make signoff`` (see the README), which rebuilds both levels.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top holds the slices and the SRAM macros, which stay empty cells.
   * - ``LEVEL.lef``
     - Abstract for placement and routing. Each signal pin runs on into the block along its own
       wire, as far as that wire goes on the pin's track.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing views at SS, TT and FF, each written in a session of its own corner, without
       driving cells on the inputs. The clock-to-output arcs carry no derate, because your timer
       applies the 5% cell and net derates to them.
   * - ``LEVEL.v``
     - Final netlist with scan chains, without fill and tap cells
   * - ``LEVEL.spef``
     - Extracted parasitics. ASAP7 has a single extraction rule set, so one file serves SS, TT
       and FF.
   * - ``LEVEL_func.sdc``, ``LEVEL_mbist.sdc``, ``LEVEL_shift.sdc``
     - The constraints of each mode as the timer read them on the routed level. Each port
       budget names the register nearest the mean clock arrival as its reference pin, so the
       files need no other script.
   * - ``sha256sums.txt``, ``sources.txt``
     - Checksums of the files, and the build file that each was copied from

The top's views carry the functional mode, since its constraints have no view mode. The scan
pins are bounded there by ``set_max_delay`` alone, so time scan shift at your level with
``opstage_shift.sdc`` on the netlist and its parasitics. The slice's views are exactly the ones
that the top was built and timed with.

``make handoff`` checks each folder in 16 steps, which you can repeat with ``make handoff-check``:

* Every copy equals its build file, and the slice's LEF and Liberty views equal the files whose
  checksums the top's floorplan, clock tree and routed repair recorded when they read them.
* Every signal pin of the routed DEF is in the LEF, on the same layer, with the DEF's pin
  shape inside a LEF pin shape on the same track, and the LEF has no other signal pin.
* At each corner, the setup arcs of the first, middle and last bit of every input bus and
  every single input, and the clock-to-output arcs of the outputs, lie within 2 ps or 1%
  of what the timer reports on the routed level with its SPEF, with the port delays left out.
  Arcs whose worst path is bounded by ``set_max_delay`` (scan pins and resets) are not compared.
* Each SDC is read against the final netlist without a warning, and holds ``scan_en`` and
  ``scan_mode`` as its mode does.

``make handoff-check-bad`` shows each check failing on a bad input: a LEF with one pin moved
1 um, the slow view held to the fast corner's timing, an SDC that names a missing port, and a
recorded checksum of the slice's slow view that differs from the file.

The SRAM macros are the kit's ``fakeram7_128x64`` and ``fakeram7_64x256``, whose views are abstract
and typical only. Every timing figure that involves them is an estimate.

Placement
---------

The outline is about four times as tall as it is wide. Operand and accumulator pins for shared memory
are on the west edge and those for the tensor array on the east edge, each bit level with the slice
that uses it, so the tensor array should abut the east edge with its own lane groups in the same
north-to-south order. The register port, the clock, the resets and the scan pins are on the north
edge. The unit routes signals on M1 to M7 and keeps M8 and M9 for power, so the SM level can cross it
on M8 and above only with power.

Clocks and budgets
------------------

Drive ``clk`` at 1.35 GHz and ``reg_clk`` at up to 200 MHz, with no phase relation between them.
The interface budgets that the unit was signed off with are below. Each is the part of the cycle that
the unit leaves to the outside, counted from the mean clock arrival at the unit's port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Budget
     - Outside path
   * - ``op_in_*``
     - 300 ps
     - Shared memory to the west pins, ``op_in_ready`` back
   * - ``acc_out_*``
     - 370 ps
     - West pins to the register file across the SM, ``acc_out_ready`` back
   * - ``el_out_*``
     - 260 ps
     - East pins to the abutting tensor array, ``el_out_ready`` back
   * - ``acc_in_*``
     - 260 ps
     - Tensor array to the east pins, ``acc_in_ready`` back
   * - ``reg_*``
     - 2.5 ns
     - Register port on ``reg_clk``

Every handshake and control pin is sampled by a register beside it, and each data bit by a register
in the station part level with it, so no pin reaches a clock gate or a ready rule inside the unit.
Keep the outside part of each path within its budget.

Receivers on el_out and acc_out
-------------------------------

``el_out_ready`` and ``acc_out_ready`` have a ready latency of two cycles, and every beat that the
unit presents is taken (the cycle table is in Operand staging unit interface, section Handshakes).
A receiver that lowers ready in cycle t can still receive beats in cycles t and t+1, so it must keep
two places free whenever it lowers ready. This replaces the same-cycle rule of the unit's first
revision, in which a beat refused by ready low stayed on the pins. A receiver built for that rule
loses up to two beats each time it lowers ready. The tensor array on ``el_out`` and the register
file path on ``acc_out`` both receive under the new rule.

What the tensor array must do
-----------------------------

* Hold the column scales of a B block from their beats until the block is complete (at most three beats
  later), and take Rb from beats 4 to 7 of the tile's first block.
* Name the reference sets of each accumulator tile with ``acc_in_aref`` and ``acc_in_bref``, and free
  them with ``acc_in_afree`` and ``acc_in_bfree`` on the last tile that uses them.
* For a sum over several K tiles, realign the running sum to each new pair's references and free the
  older sets with release-only beats, so ingress never waits for a set that only the finished sum could
  free.
* Hold the elements of a requantized strip until its sixteen scales have arrived in its first sixteen
  beats.

Test
----

Run memory BIST by writing 1 to CTRL bit 0 while the unit is idle, poll STATUS until bist_done is set,
and read the 96 BIST_RESULT words. A command while tiles are staged or reference sets are in use is
refused with bist_refused and does not disturb traffic.

For scan, hold ``scan_mode`` high, run both clocks at 100 MHz, and shift with ``scan_en`` high through
the 532 chains on ``scan_in`` and ``scan_out`` (116 of the top level, 52 of each slice). The chain
order of each slice and of the top is written with the netlist.

Power
-----

The unit's IR-drop share is 2% of the supply at the top level and 1% inside each slice. Feed its M9
grid from the SM's bump array at the pitch that the specification states.
