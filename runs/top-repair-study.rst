top-repair-study
================

Trial builds of the top from placement to GDS, made in scratch build folders with the flow
scripts of the working tree of the day, to find why the routed top of top-signoff-first missed
setup by 183 ps at SS. Each build is named by its folder. The slice was the one of
slice-signoff-4 throughout (its DEF and views byte for byte). Slack is the flow's own, on
extracted wires (``route: extracted``), at the slow corner.

What the routed top of top-signoff-first showed
------------------------------------------------

``report_failing_paths`` on its final database (flow slack -163 ps at SS on the worst end):

* ``acc_out_ready`` to the west part of slice 7 (437 um): 253 ps in buffers and 93 ps of wire,
  where the best wires would take 139 ps; three hold buffers of 30 ps each sat on the net's
  trunk, right behind the input buffer, and so delayed every part.
* At the fast corner the parts nearest the pin held 40 to 75 ps of hold slack on these nets:
  the hold delay put in on placement estimates was far more than the routed wires need.
* The clock gates of the west station's pin registers were clocked about 120 ps ahead of the
  registers' mean (skew -171 ps with the derates), and the tree builder had sized them to
  ``ICGx8DC``, whose enable setup is 98 ps against 41 to 55 ps for the plain sizes.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Build
     - Change
     - Result
   * - b1
     - LVT clock tree, clock gates copied, slice taps repeated every 60 um (the sink
       clustering options were dropped by mistake)
     - tree 585 ps at SS, but slices 6 and 7 could not be reached before 420 to 435 ps and
       stood 64 and 80 ps behind the registers; stopped at global route (-481 ps)
   * - b2
     - RVT tree with sink clustering again, clock gates copied, ``ICGx*DC`` barred, each
       slice hung again with the delay a micron that its own chain took, the handshake trunks
       held during hold repair before routing
     - slices within -11 to +9 ps of the registers, slice 7 +40 ps; -216.2 ps, TNS -50.7 ns
   * - b2, routed repair again
     - parasitics extracted before the constraints are read in the routed repair
     - -210.5 ps, TNS -48.4 ns
   * - b3
     - as b2, with the tree's skew bounded (``-max_skew 20``, no useful skew)
     - tree skew 11.8 ps, the same hold buffer counts; -222.1 ps, TNS -108.7 ns. Not kept
   * - b2, scoped shift repair
     - shift-mode hold repair on the scan paths alone; trunks held in the routed repair too
     - hold left at -93 ps (SS) after the clock tree: the repair stopped at its cap of
       17,520 buffers. Stopped
   * - b2, delay cells
     - hold repair frees the kit's delay cells (HB1xp67 to HB4xp67) and may add up to 60%
     - 10,705 hold cells at the clock tree; -104.2 ps, TNS -5.8 ns, hold +10.3 ps (FF)
   * - b2, setup round
     - a setup-only routed round on the handshake trunks after the held round
     - -104.0 ps, TNS -4.9 ns, hold +10.3 ps (FF), +14.8 ps (SS). Committed as db2e7ad; the
       sign-off runs of the day read this layout
   * - b2, scale nets
     - the scale broadcast's 130 register-stage nets routed on M6 and M7 as well
     - -319.7 ps, hold -58.0 ps (SS). Not kept; the cause was not looked into
   * - b2, no gate copies
     - the committed flow without the tree builder's copies of clock gates, tried because the
       one-step equivalence proof of the routed top against the RTL gave no answer (4,777
       registers behind copies without a partner, exit 2 after 846 s)
     - -142.1 ps, TNS -99.5 ns, hold -73.9 ps (SS) and -41.1 ps (FF) on the handshake pins'
       loads next to the pins. Not kept: the proof is made in two steps instead (RTL to placed
       top, placed to routed top register by register)

Causes found
------------

* The routed repair read the constraints before any parasitics. The port budgets count from
  the register at the mean clock arrival, which the constraints pick from the timing at hand:
  without wires that mean was 343 ps (SS) and 183 ps (FF), against 616 and 366 ps with the
  extracted wires, and the repair padded the inputs' hold for a reference register that was
  30 to 80 ps early. ``op_in_data[247]`` then carried 18 hold buffers (about 450 ps at SS)
  and 68 ps of hold slack at FF.
* Shift-mode hold repair read the constraints with ``scan_mode`` at 1, so the registers behind
  clock gates had no clock when the mean register was picked, and it repaired the functional
  inputs too, which shift does not use. Its padding landed on the handshake trunks.
* Every input needs 60 to 90 ps of hold delay under the port budgets: the launch counts from
  the early arrival of the mean register and the capture from the late arrival of its register,
  so the 5% derates on a 660 to 700 ps tree alone take about a tenth of the latency. With
  buffers alone, the clock-tree stage reached hold repair's cap of 17,500 cells.
* The clock enters at the middle of the north edge (architecture), and the southmost slice's
  pin lies about 930 um from it; no tree faster than about 660 ps at the registers leaves the
  southern slices on time, so the derate share of the port paths stays near 65 to 70 ps.
