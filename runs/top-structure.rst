top-structure
=============

The top's RTL was restructured so that no register-to-register hop crosses more than about half
the die in one cycle. Each station part registers its own idle flag, and the flags are combined
by one register a half and one in the north band. A BIST command first closes the ports, waits
twelve cycles for beats in flight to reach the slices and for the idle pipeline to settle, and
only then starts or refuses. The slices' BIST wires and the reference error get a register in
each half and one beside each slice, and the reset tree gets a middle stage at equal depth for
every leaf. Each handshake pin now meets one gate before every clock-gate enable, with one clock
gate and three flops a part on each ready pin.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - Old RTL, same flow and slice views
     - -338.2
     - -252,898
   * - New RTL
     - +46.5
     - 0

The closest paths are now ``acc_out_ready`` to the out-valid, hold and pop flops of slices 0 and 7
(+46.5 to +54.5 ps) and ``acc_in_valid`` and ``op_in_valid`` to the queue pointers (+54 to +56 ps).
A BIST command now closes ``op_in_ready`` and ``acc_in_ready`` for about fifteen cycles, also when it
is refused, and the run as counted by BIST_CYCLES grew from 2,644 to 2,708 cycles. Hold was not
checked, since the clock tree is not built.
