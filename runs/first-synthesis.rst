first-synthesis
===============

The first synthesis of both levels at full size, with every unit and all 96 macros, at 740.7 ps
against the slow-corner libraries of the three threshold flavours.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Estimate (cells / flops)
   * - Slice
     - 46,134
     - 13,232
     - 32,000 / 7,400
   * - Top
     - 45,728
     - 25,122
     - 30,000 / 15,000

Both levels come out well above the estimates, and both stay inside the specification's size
limit (1.5 times 64,000 cells a slice and 60,000 at the top). The slice's extra flops are in the
accumulator path (about 4,000: the seven-stage wait for the first Ra word, kept in a compressed
form of 120 bits, and the 12-entry output queue that absorbs reads committed before ``q_hold``
is seen) and in the transposer's pipeline registers (492 beyond the 4,096 of its planes). The
top's are in the egress buffers of the station parts, which hold seven beats each (the pin
register and six entries) because a slice can present six beats after the last cycle in which
its hold was low.

``LANES`` stays at 16, the top of its range and the only value that meets the 128-cycle tile
time. The slice lies above its cell estimate at 16, so fewer lanes would come nearer to 32,000
cells, but 8 lanes would halve the throughput. The RTL is written for 16 lanes only, and no build
at 8 lanes was made. The specification's planned size is corrected to the measured one instead.

The flop counts set the scan plan: 13,232 slice flops need at least 45 chains of 300, so the slice
has 52, and the top's 25,122 need 84, so the top has 96 of its own, 512 in all.
