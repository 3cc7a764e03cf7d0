Integration notes
=================

The operand staging unit (``opstage``) is delivered as one hard macro for each streaming
multiprocessor. It is built in ASAP7 for a 1.35 GHz core clock from eight hardened slices
(``opstage_slice``, instances ``u_slice0`` to ``u_slice7`` from north to south) under a top level,
and its GDS holds the slices already merged. The top outline is 249.64 x 980.64 um. Shared memory
connects on the west edge, the tensor core array on the east edge, and the register port, the
resets and the scan pins on the north edge. The ports, handshakes and registers are defined in
Operand staging unit interface, and the construction is described in Operand staging unit
specification.

Sign-off status
---------------

The final slice is the one that the flow of commit e658d43 builds, and later commits build byte for
byte too (slice DEF ``c02512b9...``); the final top is the one that the flow of commit c4835fb
builds, filled with decap cells first (top DEF ``93515c1e...``). Both are signed off: the slice's
whole sign-off run ended with SIGNOFF PASS on 28 checks (runs slice-signoff-10 and
slice-signoff-11, setup +43.5 ps at SS and hold +10.3 ps at FF in every mode), and the top's with
SIGNOFF PASS on 29 checks (run top-signoff-11, setup +3.2 ps at SS and hold +1.6 ps at FF in every
mode). The unit is not released, since the slice port budgets below are missed.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - Result
     - Run
   * - Lock, size, design, structure, bench (16 of 16), coverage, equivalence, RTL, crossings,
       grid, netlist simulations (24 of 24), mutants, LVS, macros, power, DRC, parasitics,
       electrical, timing with the slices' views, corners, IR drop
     - Pass on the final top: setup +3.2 ps at SS, hold +1.6 ps at FF; IR drop 1.64% on VDD and
       1.41% on VSS (limit 2%)
     - top-signoff-11
   * - Routing (the router's own check), clock, constraint, exception and SDC audits, levels,
       goals
     - Pass on the final top: port register skew at most 24.3 ps against 37.0 ps, no router
       violation, the slice's run PASS, the six goals met
     - top-signoff-11
   * - Antenna
     - Not applicable, the kit has no antenna rules
     - top-signoff-11
   * - Scan shift, reset and MBIST simulations of the routed netlists
     - Pass
     - signoff-scripts-3
   * - Port register skew, each interface within 30 ps of its own mean at SS and FF
     - Pass, at most 22.0 ps (``el_out`` at FF)
     - top-port-skew-1
   * - Flat timing of both levels
     - Pass in func, mbist and shift at SS and FF, setup +8.6 ps at SS and hold +5.0 ps at FF,
       every register clock pin timed
     - flat-timing-7
   * - Slice port budgets at the top
     - Fail: 57 of 112 lines miss on the final layouts (see Slices inside the top)
     - slice-budgets-5
   * - Hand-off views
     - 14 of 16 checks pass; the slice's slow and typical views are 2.3 to 2.9 ps past the 2 ps
       tolerance on two arcs each, asking more setup than the routed slice (on the layout before
       the same two checks failed on ``acc_valid`` and ``acc_release``)
     - handoff-5, handoff-6

Figures in the sections below that name a run on the layouts before (slice-signoff-9,
top-signoff-8, signoff-scripts-2, handoff-4) were not measured again on the final layouts, unless
they name a later run.

Flat timing counts the interface budgets from the same reference register as the top's sign-off,
the top register nearest the mean clock arrival of the top's own registers. Counted from the mean
over every register of the unit, which the slices' registers move later at SS (19 ps on the layout
before last, 17 ps on the layout before, run signoff-scripts-2), the data pin registers of the station parts
behind ``op_in_data`` and ``acc_in_data`` missed setup by 14.9 ps on the layout before (run
flat-timing-5); that count was not made again.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/opstage/`` and
``build/handoff/opstage_slice/`` from the routed layouts in ``build/``, and then checks them. It
builds no layout, so run it after ``make signoff``, which rebuilds both levels.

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
     - Final netlist with scan chains, without fill, decap and tap cells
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
``opstage_shift.sdc`` on the netlist and its parasitics. The slice's views are the ones that the
top was built and timed with.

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

On the final layouts ``make handoff`` passes 14 of its 16 checks (runs handoff-5 and, on the
decap-filled top, handoff-6; 2.3 to 2.9 ps past the tolerance on two arcs of each of the two
views, and the top's own views within 1.5 ps). On the layout before (run handoff-4) the slice's slow
and typical views ask 2.3 to 3.1 ps more setup on ``acc_valid`` and ``acc_release`` than timing the
routed slice gives, which is on the safe side but past the 2 ps tolerance, and every other arc,
pin, copy and constraint check passes. On the layout before, ``make handoff`` passed all 16 and
``make handoff-check-bad`` caught each bad input (run handoff-2).

Placement and pins
------------------

The slices stand in one column between a west and an east station strip, below a band along the
north edge that holds the register port, the BIST controller and the scan pins. The sizes of the
strips, the channels and the band are derived in Operand staging unit specification, section
Floorplan. Each data bus is split into eight equal lane groups, and lane group s (bits
[w(s+1)-1:ws] of a bus of 8w bits) stands level with slice s, counted from the north, in the order
of that slice's own pins. Place the tensor array against the east edge with its own lane groups in
the same north-to-south order.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Pins
     - Dir
     - Width
     - Place
   * - **West edge**
     -
     -
     -
   * - ``clk``
     - in
     - 1
     - Middle of the edge, among the handshake pins
   * - ``op_in_valid`` / ``op_in_ready``
     - in / out
     - 1 each
     - Middle of the edge
   * - ``op_in_operand``, ``op_in_format``
     - in
     - 1 each
     - Middle of the edge
   * - ``op_in_scale``
     - in
     - 64
     - Middle of the edge, for the scale broadcast
   * - ``op_in_data``
     - in
     - 1,024
     - 128 bits level with each slice
   * - ``acc_out_valid`` / ``acc_out_ready``
     - out / in
     - 1 each
     - Middle of the edge
   * - ``acc_out_last``
     - out
     - 1
     - Middle of the edge
   * - ``acc_out_data``
     - out
     - 512
     - 64 bits level with each slice
   * - ``acc_out_scale``
     - out
     - 64
     - 8 bits level with each slice
   * - **East edge**
     -
     -
     -
   * - ``el_out_valid`` / ``el_out_ready``
     - out / in
     - 1 each
     - Middle of the edge
   * - ``el_out_operand``, ``el_out_format``, ``el_out_last``
     - out
     - 1 each
     - Middle of the edge
   * - ``el_out_ref``
     - out
     - 2
     - Middle of the edge
   * - ``el_out_data``
     - out
     - 1,024
     - 128 bits level with each slice
   * - ``el_out_scale``
     - out
     - 256
     - 32 bits level with each slice
   * - ``acc_in_valid`` / ``acc_in_ready``
     - in / out
     - 1 each
     - Middle of the edge
   * - ``acc_in_aref``, ``acc_in_bref``
     - in
     - 2 each
     - Middle of the edge
   * - ``acc_in_afree``, ``acc_in_bfree``, ``acc_in_release``
     - in
     - 1 each
     - Middle of the edge
   * - ``acc_in_data``
     - in
     - 2,048
     - 256 bits level with each slice
   * - **North edge**
     -
     -
     -
   * - ``rst_n``
     - in
     - 1
     - Along the edge
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1 each
     - Along the edge
   * - ``reg_req`` / ``reg_ack``
     - in / out
     - 1 each
     - Along the edge
   * - ``reg_write``
     - in
     - 1
     - Along the edge
   * - ``reg_addr``
     - in
     - 8
     - Along the edge
   * - ``reg_wdata`` / ``reg_rdata``
     - in / out
     - 32 each
     - Along the edge
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - Middle of the edge
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 532 each
     - The top's chains in chain order from west to east, and each slice chain's pins above the
       slice pins that they serve

The west edge carries 1,672 pins, the east edge 3,344 and the north edge 1,144. West and east
pins alternate between M4 and M6, and north pins are on M5 and M7.

The unit routes signals on M1 to M7. The slices use M1 to M6, and the top crosses them on M7,
which also carries the top's M7 supply straps. M8 and M9 hold only the top's power grid (see
Power), so the SM level can cross the unit on M8 and above with power only.

Clocks and modes
----------------

Drive ``clk`` at 1.35 GHz (740.7 ps) and ``reg_clk`` at up to 200 MHz (5 ns), with no phase
relation between them. The constraints apply the uncertainties and the cell and net derates of
Operand staging unit specification, section Clocks and resets, to both clocks, and the macro
derates given in SRAM macros below.

Two pins select the mode, and they must stay constant within a mode, because every constraint
set holds them with case analysis and none times them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 16 32

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
     - ``reg_clk``
     - Use
   * - ``func``
     - 0
     - 0
     - 740.7 ps
     - 5 ns
     - Normal traffic
   * - ``mbist``
     - 0
     - 0
     - 740.7 ps
     - 5 ns
     - A BIST run in progress. The collars drive the macros at the full core clock.
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
     - Scan shift, every clock gate held open

The clock pin stands among the handshake pins at the middle of the west edge (see Placement and
pins). This entry is nearer to the farthest slice clock pin than the middle of the north edge, and
it shortens the clock tree and the hold padding that its derated length calls for (Operand staging
unit specification, section Clock entry and hold, and run clock-entry-study).

Interface budgets
-----------------

Each budget is the part of the cycle that the unit leaves to the outside path, for setup, in
``func`` and ``mbist``. It counts from the clock arrival at a reference register, the top register
nearest the mean clock arrival over the top's own registers. That register stands at 529.0 ps at SS
on the final layout (run signoff-scripts-3). Every hold budget is 0 ps. The top meets these budgets
in its own timing with the slices' views (run top-taps-trial).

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
   * - ``scan_in``, ``scan_out``
     - 3 ns, in ``shift`` only
     - Tester to the north pins and back. In ``func`` and ``mbist`` they are bounded by a 10 ns
       maximum delay with no hold check.
   * - ``rst_n``, ``reg_rst_n``
     - Asynchronous
     - The pin to its synchronizers is bounded at 740.7 ps with no hold check

Paths between ``clk`` and ``reg_clk`` inside the unit are bounded at one core period in both
directions and have no hold check. Keep the outside part of each path within its budget.

Handshakes
----------

Each handshake and control pin drives one register beside it, at the middle of its edge, and each
data pin drives a register in the station part level with it. No pin reaches a clock gate or a
ready rule inside the unit (Operand staging unit specification, section Handshakes at the pins and
the slices).

The transfer rules of all four handshakes are given in Operand staging unit interface, section
Handshakes, with a cycle table for the outputs. Note that ``el_out_ready`` and ``acc_out_ready``
have a ready latency of two cycles, and that every beat the unit presents is taken. This replaces
the same-cycle rule of the unit's first revision, in which a beat refused by ready low stayed on
the pins. A receiver built for that rule loses up to two beats each time it lowers ready. The
tensor array on ``el_out`` and the register file path on ``acc_out`` must both receive under the
new rule.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each passes through a two-stage
synchronizer into its own clock domain, so you can release them at any time. Their minimum pulse
widths and their effects are given in Operand staging unit interface, section Resets, and the table
below gives the bounds as measured.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - Bound
     - Limit
     - Measured in RTL
   * - ``rst_n`` falling to closed ports
     - 6 cycles at most
     - 6 cycles (run bench-ready-latency)
   * - ``rst_n`` rising to the core out of reset
     - 8 cycles at most
     - Ports open after 6 cycles (run bench-ready-latency)

The routed netlists leave no control output unknown after reset (run signoff-scripts-3).

What the tensor array must do
-----------------------------

The tensor array must do four things, each defined in a section of Operand staging unit
interface:

* Hold the column scales of a B block until the block is complete, and take Rb from the tile's
  first block (section Scales).
* Name the reference sets of each accumulator tile with ``acc_in_aref`` and ``acc_in_bref``, and
  free them with ``acc_in_afree`` and ``acc_in_bfree`` on the last tile that uses them (section
  Reference sets).
* For a sum over several K tiles, realign the running sum to each new pair's references and free
  the older sets with release-only beats, so ingress never waits for a set that only the finished
  sum could free (section Reference sets).
* Hold the elements of a requantized strip until its sixteen scales have arrived (section
  Accumulator beats).

Shared memory, for its part, must send each tile's partner (the tile of the other operand that it
is multiplied with) before the fourth tile of its own operand that follows it, since a tile waits at
the tile boundary for its set and the tiles behind it wait too (section Reference sets).

Power
-----

The unit's grid is fed from the SM's bump array on M9, with the bump pitch and pads given in
Operand staging unit specification, section Power. The array starts at the first strap pair on M9
(across the width) and on M8 (along the height) whose pad lies on the die. Your bump array must
land on the same points, because the IR figures below were taken with current entering there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Layer
     - Use
   * - M1 to M6
     - Signals. The slices bring their supply up as M6 straps.
   * - M7
     - Signals of the top, and supply straps 0.544 um wide, a VDD/VSS pair every 8.64 um, joined
       to the slices' M6 straps
   * - M8, M9
     - Supply only. Straps 1.7 um wide and 1.0 um apart, a VDD/VSS pair every 5.4 um, eight pairs
       to a bump pitch

The limits below are the slice's and the top's shares of the static IR drop limit of 3% of the
supply on each rail (Operand staging unit specification, section Power).

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Level
     - Limit
     - Static IR drop
     - Conditions
   * - Slice
     - 1%
     - 0.86%
     - 6.0 mV on 105.4 mW (run slice-signoff-10)
   * - Top
     - 2%
     - 1.64%
     - 909 mW (the total of the IR drop run), each slice counted at its own 105.4 mW, with ideal
       supplies at 3,312 VDD and 2,730 VSS feed points under the pads; 1.64% on VDD and 1.41% on
       VSS (runs top-signoff-10 and top-signoff-11)

The top's rows are filled with the kit's decap cells wherever one fits and with plain fillers in
the gaps left; the slices' rows hold plain fillers. The kit's Liberty has no model of the decap
cells, so they add no leakage to any power figure here and no charge to the static analysis.

The figures leave out any drop in the bumps and above them. The power comes from activity of the
gate-level runs without cell delays, so glitch power is left out, and the SRAM macros are counted
at estimated figures (see SRAM macros).

Scan
----

The chains are derived in Operand staging unit specification, section Scan and BIST. The table
gives what the tester needs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Chains
     - 532, of which 116 belong to the top and 52 to each slice
   * - Ports
     - ``scan_in[531:0]``, ``scan_out[531:0]``
   * - Numbering
     - Chains 0 to 115 belong to the top. Chain 116 + 52s + i is chain i of slice s.
   * - Longest chain
     - Slice 263 flops, top 285 flops, against the specification's limit of 300 (run
       signoff-scripts-2)
   * - Shift clocks
     - ``clk`` and ``reg_clk`` at 100 MHz
   * - Tester budget in shift
     - 3 ns on each side of the 10 ns period

To shift, hold ``scan_mode`` and ``scan_en`` high and run both clocks at the shift rate in the
table. A slice chain passes straight through the top between its north pin pair and the slice.
Every chain was shifted with its expected length in the netlist simulation of the routed layouts
(run signoff-scripts-3). In shift, ``scan_in[0]`` and ``scan_out[0]`` (the register port's chain,
on ``reg_clk``) take the tester budget against ``reg_clk``, and the other scan pins against
``clk``.

The chain order is given by the netlists. Chain i of a level runs from ``scan_in[i]`` through the
scan inputs of its flops to ``scan_out[i]``, in ``opstage.v`` for the top's chains and in
``opstage_slice.v`` for each slice's, and no separate order file is delivered.

Note that no mode of the constraints holds ``scan_mode`` high with ``scan_en`` low, so capture
cycles have no timing mode of their own at either level.

Memory BIST
-----------

You run BIST through the register port, whose registers and fields are listed in Operand staging
unit interface, section Registers. Write 1 to CTRL bit 0 while the unit is idle, then poll STATUS
until bist_done is set, and read bist_pass and the BIST_RESULT words. Check bist_refused while you
poll, because a command on a unit that is not idle is refused and traffic goes on undisturbed. The
idle condition, the march and the state of the ports during and after a run are given in Operand
staging unit interface, section Memory BIST.

The BIST_RESULT words of slice s lie at 0x10 + 12s to 0x1B + 12s, so slice 0 takes 0x10 to 0x1B
and slice 7 takes 0x64 to 0x6F. Macro m within a slice, and the addresses that the march tests in
it, are:

.. list-table::
   :header-rows: 1
   :widths: 10 42 28 20

   * - m
     - Macro
     - Type
     - Addresses tested
   * - 0, 1
     - A slot 0, lanes 0 to 7 and lanes 8 to 15
     - ``fakeram7_128x64``
     - 0 to 127
   * - 2, 3
     - A slot 1, lanes 0 to 7 and lanes 8 to 15
     - ``fakeram7_128x64``
     - 0 to 127
   * - 4 to 7
     - B slots 0 and 1, in the same order
     - ``fakeram7_128x64``
     - 0 to 127
   * - 8
     - Row scale bank
     - ``fakeram7_128x64``
     - 0 to 127
   * - 9
     - Column scale bank
     - ``fakeram7_128x64``
     - 0 to 127
   * - 10, 11
     - Accumulator buffers 0 and 1
     - ``fakeram7_64x256``
     - 0 to 63

A fail at address 37 of macro 5 in slice 3 sets bit 8 of the word at address 0x39 and gives 37 in
its bits [6:0]. That is the fault planted in the netlist simulation of run signoff-scripts-3, which
found it there and the other 95 macros passing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Measured
   * - Cycles for one run on all 96 macros
     - 20,000
     - 2,764 in RTL (run slice-signoff-10) and on the routed netlists (run signoff-scripts-3)
   * - Results checked
     - All 96
     - All 96 in RTL (run slice-signoff-10) and on the routed netlists, with the planted fault
       found (run signoff-scripts-3); refused commands leave them as they were (run slice-signoff-10)

SRAM macros
-----------

The SRAM macros are the kit's ``fakeram7_128x64`` and ``fakeram7_64x256``. Their views are an
abstract and a typical-only Liberty view, so the constraints derate their delays by 10% early and
late and grow their setup and hold times by 10%. The GDS holds them as empty cells, and the sign-off
DRC and LVS took them as black boxes with their LEF pins (run slice-signoff-10), so you must merge
the macro layouts and check them at your level.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - Macro
     - Size
     - Count
     - Power for IR analysis
   * - ``fakeram7_128x64``
     - 16.72 x 21.6 um
     - 10 a slice, 80 in all
     - 1.5 mW, the specification's estimate
   * - ``fakeram7_64x256``
     - 33.25 x 46.8 um
     - 2 a slice, 16 in all
     - 3 mW, the specification's estimate

The following figures rest on those views and are therefore estimates:

* The timing of every path into and out of a macro, which the sign-off timer marks as an estimate
  (run slice-signoff-10), and with it the slice's setup and hold slack on those paths.
* The setup margin of the macro address, data-in and enable inputs in ``func``, 103.9 ps at its
  worst (write data) against the specification's 60 ps (run flat-timing-7).
* The power of each macro, and with it the slice's 105.4 mW (run slice-signoff-10), the top's
  power and both IR drop figures (runs slice-signoff-10 and top-signoff-11).
* The MBIST results, which come from simulation models of the two macros.

Slices inside the top
---------------------

The slices are merged into the top's GDS, and you do not place them yourself. You need their
abstract, the budgets that the slice was signed off against and their placements only for checks
that you run on the slices inside the unit.

Abstract and port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice abstract is 217.62 x 108.81 um with 829 signal pins, M4 on its west and east edges and
M5 on its north edge. Each pin is 0.5 um deep, so the top's wires land on its outer end. Its clock
pin, ``scan_en`` and ``scan_mode`` stand at the middle of the north edge, and its west and east
handshakes at the middle of their edges.

Each budget counts from the clock arrival at the slice's reference register, the register nearest
the mean clock arrival of the slice's registers, its late arrival for setup and its early arrival
for hold.

.. list-table::
   :header-rows: 1
   :widths: 14 42 10 17 17

   * - Group
     - Ports
     - Edge
     - Setup budget
     - Hold budget
   * - ``op_*`` in
     - ``op_valid``, ``op_operand``, ``op_format``, ``op_data[127:0]``
     - West
     - 300 ps
     - 0 ps
   * - ``sc_*`` in
     - ``sc_word[63:0]``
     - West
     - 300 ps
     - 0 ps
   * - ``q_*`` in
     - ``q_hold``
     - West
     - 300 ps
     - 0 ps
   * - ``op_*`` out
     - ``op_hold_a``, ``op_hold_b``
     - West
     - 400 ps
     - 0 ps
   * - ``q_*`` out
     - ``q_valid``, ``q_data[63:0]``, ``q_scale[7:0]``, ``q_last``
     - West
     - 400 ps
     - 0 ps
   * - ``el_*`` in
     - ``el_hold``
     - East
     - 300 ps
     - 0 ps
   * - ``acc_*`` in
     - ``acc_valid``, ``acc_data[255:0]``, ``acc_aref[1:0]``, ``acc_bref[1:0]``,
       ``acc_afree``, ``acc_bfree``, ``acc_release``
     - East
     - 300 ps
     - 0 ps
   * - ``el_*`` out
     - ``el_valid``, ``el_data[127:0]``, ``el_scale[31:0]``, ``el_operand``, ``el_format``,
       ``el_last``, ``el_ref[1:0]``
     - East
     - 400 ps
     - 0 ps
   * - ``acc_*`` out
     - ``acc_hold``, ``acc_error``
     - East
     - 400 ps
     - 0 ps
   * - ``bist_*`` in
     - ``bist_start``, ``bist_sel[3:0]``
     - North
     - 300 ps
     - 0 ps
   * - ``bist_*`` out
     - ``bist_busy``, ``bist_refused``, ``bist_done``, ``bist_fail``, ``bist_fail_addr[6:0]``
     - North
     - 400 ps
     - 0 ps
   * - ``rst_n`` in
     - ``rst_n``
     - North
     - 300 ps
     - 0 ps
   * - ``scan_*`` in
     - ``scan_in[51:0]``
     - North
     - 5,000 ps in ``shift``
     - 0 ps in ``shift``
   * - ``scan_*`` out
     - ``scan_out[51:0]``
     - North
     - 5,000 ps in ``shift``
     - 0 ps in ``shift``

Every slice port faces a station register in the part beside it (Operand staging unit specification,
section Handshakes at the pins and the slices). The input budget of 300 ps covers that station
register's clock-to-output (about 120 ps for a scan flop at SS), a short repeated wire and 30 ps of
skew to the mean arrival, and leaves the slice 416 ps of the period after the 25 ps of setup
uncertainty. The output budget of 400 ps covers the wire, the station's enable logic and its setup,
and leaves the slice about 316 ps for its clock-to-output and wire.

Signals that run the height of the top reach the slices through relay registers. The core reset
tree, the BIST command and results and the station flags cross in hops of about two slices, so each
slice pin is also driven or sampled by a register close to it (Operand staging unit specification,
section Relays across the height). The nets of the pin registers at the middle of the top's edges
run up to 450 um, but they end at the parts' clock gates and queue writes and never at a slice pin
(Operand staging unit specification, section Pin-to-part budget).

The scan pins and the mode pins are the exceptions:

* In ``shift`` the top passes scan data straight through to the slice, so each side gets half of
  the 10 ns period. In ``func`` and ``mbist`` the scan pins carry no data and are bounded by a
  10 ns maximum delay with no hold check.
* ``scan_en`` and ``scan_mode`` are held by case analysis in every mode at the values given in
  Clocks and modes, so they are never timed and the top must hold them at the same values. The
  slice's views leave them free, with 300 ps on ``scan_in``, ``scan_en`` and ``scan_mode`` and
  400 ps on ``scan_out``, only so that the views carry the arcs of both the functional and the scan
  paths.
* ``rst_n`` at the slice is a synchronous input from the top's synchronized and relayed reset tree,
  and it carries the ordinary 300 ps input budget. Only the top's own reset pins are asynchronous.

Placements
~~~~~~~~~~

The eight slices stand in one column at the same x, unmirrored, from north to south. The origins
are those of the final top layout (run top-signoff-8; the same as in top-signoff-4 and top-signoff-7).

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Instance
     - Origin (um)
     - Orientation
     - Channel south of it holds
   * - ``u_slice0``
     - 16.032, 841.920
     - N
     - No relay
   * - ``u_slice1``
     - 16.032, 723.072
     - N
     - North relay and north half relay
   * - ``u_slice2``
     - 16.032, 604.224
     - N
     - No relay
   * - ``u_slice3``
     - 16.032, 485.376
     - N
     - Core reset synchronizer and middle relay
   * - ``u_slice4``
     - 16.032, 366.720
     - N
     - No relay
   * - ``u_slice5``
     - 16.032, 247.872
     - N
     - South half relay
   * - ``u_slice6``
     - 16.032, 129.024
     - N
     - No relay
   * - ``u_slice7``
     - 16.032, 10.176
     - N
     - No relay, a 10 um band at the south edge

Each slice also has a BIST stage beside it.

Slice budget check
~~~~~~~~~~~~~~~~~~

The slice is signed off against these budgets (run slice-signoff-10). The top meets timing against
the slice's own timing views (run top-taps-trial), which give each slice pin the slice's real
internal delay. The top's flow repairs against those views and never against the 300 ps and
400 ps budgets.

The slice budget check (``make slice-budgets``, run slice-budgets-5) fails on the final layouts.
Of the 112 lines (eight slices, fourteen groups), 55 meet their budgets and 57 miss one, the same
lines as on the top before its decap fill (run slice-budgets-4; 54 and 58 on the layout before
that). It ran on the views in func, mbist and shift at SS and FF, with every slice
pin timed in every session. The typical corner and the flat variant were not run on this layout.
The worst margin of each group over the eight slices and six sessions is below, and a negative
margin is a miss.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - Group
     - Worst setup margin (ps)
     - Worst hold margin (ps)
     - Lines not met
   * - ``op_*`` in
     - -64.6 (``u_slice1`` ``op_valid``, func SS)
     - +19.4
     - 8
   * - ``op_*`` out
     - -71.1 (``u_slice7`` ``op_hold_a``, shift SS)
     - +30.5
     - 4
   * - ``sc_*`` in
     - -74.9 (``u_slice7`` ``sc_word[50]``, func SS)
     - +20.2
     - 7
   * - ``q_*`` in
     - +69.9
     - +35.5
     - 0
   * - ``q_*`` out
     - -98.1 (``u_slice2`` ``q_valid``, shift SS)
     - -84.2 (``u_slice7`` ``q_data[21]``, shift SS)
     - 8
   * - ``el_*`` in
     - +10.0
     - +59.4
     - 0
   * - ``el_*`` out
     - -151.2 (``u_slice1`` ``el_scale[13]``, shift SS)
     - -94.7 (``u_slice1`` ``el_data[69]``, shift SS)
     - 8
   * - ``acc_*`` in
     - -139.0 (``u_slice3`` ``acc_data[23]``, func SS)
     - +29.9
     - 8
   * - ``acc_*`` out
     - -116.0 (``u_slice1`` ``acc_hold``, shift SS)
     - -28.8 (``u_slice3`` ``acc_hold``, shift FF)
     - 6
   * - ``bist_*`` in
     - -34.6 (``u_slice7`` ``bist_start``, func SS)
     - +18.8
     - 1
   * - ``bist_*`` out
     - -136.6 (``u_slice0`` ``bist_refused``, shift SS)
     - -57.0 (``u_slice6`` ``bist_fail_addr[0]``, shift SS)
     - 4
   * - ``rst_n`` in
     - +32.8
     - +54.8
     - 0
   * - ``scan_*`` in
     - -365.6 (``u_slice7`` ``scan_in[40]``, shift SS)
     - +3.7
     - 2
   * - ``scan_*`` out
     - -341.5 (``u_slice7`` ``scan_out[35]``, shift SS)
     - +54.7
     - 1

The worst input lines miss in func as in shift. The top's side of these paths is therefore longer
than the slice was promised. The slice's own side is short enough that the paths meet as a whole,
both in the top's timing with the views and flat (runs top-taps-trial and signoff-scripts-3).
The outputs miss where the top's capturing registers stand far from the slice pin or behind delay
cells.

Three attempts to close the budgets missed them, each on a layout built beside the final one and not
taken into the build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Attempt
     - Lines that miss
     - Run
   * - The top placed, repaired and routed on slice views that carry the budgets
     - no final figure; -234.8 ps setup at global route
     - top-budget-views-study
   * - Each slice hung on the latest node of the top's tree that reaches it in time
     - 56 of 112
     - top-deep-hang-study
   * - Queue heads picked by a registered one-hot select, and the deeper hang
     - 66 of 112
     - top-queue-heads-study

The top's side of the missed lines carries logic between a register and the slice pin: the queue
head multiplexers and their select buffers, the hold multiplexer of ``op_valid``, which follows the
slice's own ``op_hold_a`` and ``op_hold_b`` in the same cycle, and hold cells on the slice outputs.
Closing the budgets needs registers of the top alone at the slice pins and budgets by port group,
with both levels signed off again. Until then the top's timing rests on the slice views, so time
the slices inside the unit with the views as delivered.
