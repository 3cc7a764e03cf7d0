Operand staging unit interface
==============================

The operand staging unit (``opstage``) sits between shared memory on its west side and the
tensor core array on its east side. It takes MXFP8 and MXFP4 operand tiles from the west, transposes
B tiles, and sends element beats with their scales east. It takes FP32 accumulator tiles from the
east, rescales them by the operand scales, requantizes them to MXFP8 and sends them west. Everything
that can be seen at its ports and registers is defined below, and you can verify the unit from this
page alone.

Every interface but the register port runs on ``clk``. All sizes are in bits unless a unit is given.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.35 GHz (740.7 ps) in functional and MBIST mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``op_in_valid`` / ``op_in_ready``
     - in / out
     - 1
     - Operand beat handshake
   * - ``op_in_data``
     - in
     - 1024
     - Operand beat, eight lane groups of 128 bits
   * - ``op_in_scale``
     - in
     - 64
     - Eight E8M0 block scales, byte s for lane group s
   * - ``op_in_operand``
     - in
     - 1
     - 0 for an A tile, 1 for a B tile
   * - ``op_in_format``
     - in
     - 1
     - 0 for MXFP8 (E4M3 elements), 1 for MXFP4 (E2M1 elements)
   * - ``el_out_valid`` / ``el_out_ready``
     - out / in
     - 1
     - Element beat handshake
   * - ``el_out_data``
     - out
     - 1024
     - Element beat, eight lane groups of 128 bits
   * - ``el_out_scale``
     - out
     - 256
     - 32 bits for each lane group
   * - ``el_out_operand``, ``el_out_format``
     - out
     - 1 each
     - The tile's operand and format
   * - ``el_out_last``
     - out
     - 1
     - High on the tile's last beat (beat 127)
   * - ``el_out_ref``
     - out
     - 2
     - The tile's reference set
   * - ``acc_in_valid`` / ``acc_in_ready``
     - in / out
     - 1
     - Accumulator beat handshake
   * - ``acc_in_data``
     - in
     - 2048
     - Sixty-four FP32 values, 256 bits for each lane group
   * - ``acc_in_aref``, ``acc_in_bref``
     - in
     - 2 each
     - The A and B reference sets that the tile names
   * - ``acc_in_afree``, ``acc_in_bfree``
     - in
     - 1 each
     - The tile is the last user of its A or B set
   * - ``acc_in_release``
     - in
     - 1
     - The beat is a release-only beat
   * - ``acc_out_valid`` / ``acc_out_ready``
     - out / in
     - 1
     - Requantized beat handshake
   * - ``acc_out_data``
     - out
     - 512
     - Sixty-four E4M3 elements, 64 bits for each lane group
   * - ``acc_out_scale``
     - out
     - 64
     - One E8M0 shared scale for each lane group
   * - ``acc_out_last``
     - out
     - 1
     - High on the tile's last beat (beat 255)
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous at the pin
   * - ``reg_req`` / ``reg_ack``
     - in / out
     - 1
     - Four-phase request and acknowledge
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - Word address
   * - ``reg_wdata`` / ``reg_rdata``
     - in / out
     - 32
     - Write and read data
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode, holds every clock gate open
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 532
     - Scan chains. Chains 0 to 115 belong to the top level. Chain 116 + 52s + i is chain i of slice s

Handshakes
----------

On ``op_in`` and ``acc_in`` a beat is transferred at a rising edge of ``clk`` at which valid and
ready are both high. The sender keeps valid, the data and the side fields unchanged until the beat is
transferred, and may leave gaps (valid low) anywhere, even inside a tile. The unit can lower ready in
any cycle, with or without a transfer.

``el_out`` and ``acc_out`` have a ready latency of two cycles. ``el_out_valid`` can be high in cycle
t only if ``el_out_ready`` was high in cycle t-2, and a beat is transferred at the end of every cycle
in which ``el_out_valid`` is high, whatever ``el_out_ready`` is in that cycle. The receiver cannot
refuse a beat. If it lowers ready in cycle t, beats can still arrive in cycles t and t+1, so it must
have two places free whenever it lowers ready. The unit can leave gaps while ready is high.
``acc_out_valid`` and ``acc_out_ready`` follow the same rule. The table shows a receiver that lowers
ready for two cycles, with ready high from cycle t-4.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Cycle
     - t-2
     - t-1
     - t
     - t+1
     - t+2
     - t+3
   * - ``el_out_ready``
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
   * - ``el_out_valid`` can be
     - 0 or 1
     - 0 or 1
     - 0 or 1
     - 0 or 1
     - 0
     - 0
   * - Set by ready of cycle
     - t-4
     - t-3
     - t-2
     - t-1
     - t
     - t+1

Valid can rise again in cycle t+4.

An operand tile is 128 beats. Its first beat decides ``op_in_operand`` and ``op_in_format``, and the
values on later beats are not used. An accumulator tile is 256 beats, and its first beat decides
``acc_in_aref``, ``acc_in_bref``, ``acc_in_afree`` and ``acc_in_bfree``.

Tiles are taken and leave strictly in order. A tile leaves east in the order in which it arrived west,
and accumulator tiles leave west in the order in which they arrived east.

Operand beats
-------------

A tile holds 128 rows of 1,024 bits as stored in shared memory. In FP8, element e of a 128-bit lane
group is bits [8e+7:8e], for e = 0 to 15. In FP4, element e is bits [4e+3:4e], for e = 0 to 31. MX
blocks run along a stored row, 32 elements to a block. Lane group s is bits [128s+127:128s] of
``op_in_data`` and ``el_out_data``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Beat
     - Lane group s carries
   * - A, ingress beat t
     - Stored row t, elements 16s to 16s+15 (FP8) or 32s to 32s+31 (FP4)
   * - A, egress beat t
     - The same 128 bits, unchanged
   * - B, ingress beat t
     - Stored row n = 16s + (t mod 16), which is column n of B, element group g = t/16. Element e of
       the lane group is K index 16g + e (FP8) or 32g + e (FP4)
   * - B, egress beat k
     - FP8: element c (c = 0 to 15) is B[K = k][n = 16s + c]. FP4: nibble q = 16r + c (r = 0 or 1,
       c = 0 to 15) is B[K = 2k + r][n = 16s + c]

Shared memory therefore sends a B tile in an interleaved order, and each group of 16 ingress beats
becomes egress beats 16g to 16g+15 in both formats.

Scales
~~~~~~

Each ingress beat carries a 64-bit scale word. Byte s is the E8M0 scale of the MX block to which lane
group s belongs. In an FP8 A beat, bytes 2b and 2b+1 carry the same scale. In a B beat, byte s is the
scale of K block j = g/2 (FP8) or j = g (FP4) of stored row 16s + (t mod 16). The unit does not check
that repeated scales agree, and it uses each byte as given.

The reference exponents of a tile are:

* Ra[m] for A row m, the largest of the eight bytes of ingress beat m's scale word.
* Rb[n] for B column n = 16s + c, the largest byte s over the tile's ingress beats t with
  t mod 16 = c.

Every scale byte counts as an unsigned number here, ``8'hFF`` included.

``el_out_scale`` gives lane group s the bits [32s+31:32s]:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Bits [32s+31:32s]
   * - A, egress beat t
     - Bits [7:0] are byte s of ingress beat t's scale word. Bits [31:8] are 0
   * - B, beat i = 0 to 3 of K block j
     - Byte c (c = 0 to 3) is the block j scale of column 16s + 4i + c, taken from ingress group 2j
       in FP8
   * - B, beat i = 4 to 7 of K block 0
     - Byte c is Rb[16s + 4(i - 4) + c]
   * - B, any other beat
     - 0

K block j of a B tile is egress beats 32j to 32j+31 in FP8 and 16j to 16j+15 in FP4, and i counts
from the block's first beat. The tensor array holds a block's column scales until the block is
complete, which is at most three beats later than their arrival.

Accumulator beats
-----------------

An accumulator tile is 128 x 128 FP32 values. In beat b (0 to 255), lane group s of ``acc_in_data``
(bits [256s+255:256s]) carries row m = b/2, columns n = 16s + 8(b mod 2) + i, with value i at bits
[32i+31:32i].

Beat b of the requantized tile on ``acc_out_data`` carries the same row and columns, as E4M3 elements.
Element i of lane group s is bits [64s+8i+7:64s+8i]. Requantization blocks run down a column, 32 rows
to a block, so strip q (rows 32q to 32q+31) is output beats 64q to 64q+63. Byte s of ``acc_out_scale``
in beat 64q + j is the shared scale of column 16s + j for strip q when j is below 16, and 0 otherwise.
You must therefore hold a strip's elements until its sixteen scales have arrived.

Arithmetic
----------

The tensor array returns each accumulator relative to the reference exponent
Ra[m] + Rb[n] - 254 of its row and column. The unit adds it back:

* A zero or subnormal input (exponent field 0) gives zero with the input's sign.
* A NaN input gives ``32'h7FC00000``. An infinite input gives the largest finite value with its sign.
* Otherwise the new exponent field is e + Ra[m] + Rb[n] - 254. If that is 255 or more the result is
  the largest finite value with the input's sign. If it is 0 or less the result is zero with the
  input's sign.

Requantization follows the OCP Microscaling Formats (MX) Specification v1.0, section 6.3, with these
choices. Let E be the largest exponent field in the block.

* If the block holds a NaN, its scale is ``8'hFF`` and every element is ``8'h7F``.
* Otherwise the scale X is E - 8, or 0 if E is below 8. An all-zero block gets scale 0.
* Each element is the value divided by 2^(X - 127), rounded to the nearest E4M3 value with ties to
  even. Subnormal E4M3 values are kept, magnitudes above 448 saturate to 448, and a value that
  rounds to zero keeps its sign.

FP4 elements are moved as nibbles and never interpreted.

Reference sets
--------------

The unit keeps four Ra sets and four Rb sets. A tiles take Ra sets 0, 1, 2, 3, 0 and so on in turn,
and B tiles take Rb sets in the same way, when their first beat is taken. ``el_out_ref`` names the set
on every beat of the tile. A set is in use from then until it is freed by one of these:

* the last beat of an accumulator tile that names it, with ``acc_in_afree`` (or ``acc_in_bfree``) high,
* a release-only beat that names it with ``acc_in_afree`` (or ``acc_in_bfree``) high.

A release-only beat is a beat with ``acc_in_release`` high. It frees the sets that it names and does
nothing else. It may come between accumulator tiles or between the beats of one, and it is not a beat
of the tile. When a sum runs over several K tiles, the tensor array realigns its running sum to the
references of each new pair of tiles and releases the older sets with release-only beats. Its
accumulator tile then names the last pair.

A tile whose operand's next set is still in use waits at the tile boundary, and so do the tiles behind
it. Shared memory must therefore send each tile's partner (the tile of the other operand that it is
multiplied with) before the fourth tile of its own operand that follows it. The same holds for a tile
whose operand's next slot is not yet empty. A tile that waits for its set or its slot can have up to
four beats taken before ``op_in_ready`` falls.

After reset and after a BIST run every set is unwritten. A set is written by the time its tile's first
beat is presented on ``el_out``. An accumulator tile that names an unwritten set uses 127 for every
exponent of that set, so a tile that names two unwritten sets is rescaled by 1, and
``STATUS.ref_error`` is set.

Freeing a set that an accumulator tile in progress still names, freeing a set whose tile has not
finished its ingress, or naming a set before its tile's first beat is presented on ``el_out``, is a
protocol error. Such a free may be lost, and the set then stays in use. When the set is rewritten,
each row of a tile that names it uses the old or the new Ra value of that row. A tile keeps the Rb
values that it read at its first beat.

Throughput and latency
----------------------

With the east ready, one operand beat is taken and one element beat sent every cycle, so a tile stages
in 128 cycles. Three A tiles in a row, three B tiles in a row, and alternating A and B tiles all stage
at that rate. An accumulator tile scatters in 256 cycles.

The operand latency is counted from the cycle in which a tile's last beat is taken at ``op_in`` to the
cycle in which its first beat is presented on ``el_out``. It is at most 14 cycles without back-pressure
and with no earlier tile still leaving.

Registers
---------

The register port uses a four-phase handshake on ``reg_clk``. The master sets ``reg_write``,
``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``. The unit performs the access and raises
``reg_ack``, with ``reg_rdata`` valid for a read. The master then lowers ``reg_req``, and the unit lowers
``reg_ack``. The master can raise ``reg_req`` again in the next ``reg_clk`` cycle. Address and data
must stay unchanged while ``reg_req`` is high. Out of core reset, the unit raises ``reg_ack`` within 8
``reg_clk`` cycles of ``reg_req``, and lowers it in the ``reg_clk`` cycle after ``reg_req`` falls.

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - ``32'h4F50_0001``
   * - 0x01
     - CTRL
     - WO
     - Bit 0: writing 1 starts a BIST run. Reads 0
   * - 0x02
     - STATUS
     - RO
     - Bit 0 bist_busy, bit 1 bist_done, bit 2 bist_pass, bit 3 bist_refused, bit 8 ref_error
   * - 0x03
     - CLEAR
     - WO
     - Bit 0: writing 1 clears ref_error. Reads 0
   * - 0x04
     - BIST_CYCLES
     - RO
     - Core cycles from the command to the end of the last run
   * - 0x10 + 12s + m
     - BIST_RESULT
     - RO
     - Bit 8 fail, bits [6:0] first failing address, for macro m of slice s; bits [6:0] are 0 for a
       passing macro

Other addresses read 0, and writes to them are ignored. bist_done stays high from the end of a run until
the next command. bist_pass is all 96 macros passing and is valid while bist_done is high.
bist_refused is the outcome of the last command. ref_error is sticky until cleared.

The macro index m within a slice is:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - m
     - Macro
   * - 0, 1
     - A slot 0, lanes 0 to 7 and lanes 8 to 15
   * - 2, 3
     - A slot 1, lanes 0 to 7 and lanes 8 to 15
   * - 4 to 7
     - B slots 0 and 1, in the same order
   * - 8
     - Row scale bank
   * - 9
     - Column scale bank
   * - 10, 11
     - Accumulator buffers 0 and 1

Memory BIST
-----------

Writing 1 to CTRL bit 0 starts a BIST run if the unit is idle, which means that no reference set is
in use, no slice holds a tile or strip and nothing is in flight at the ports. A beat offered but not
yet taken is not in flight: either it is taken first and the command is refused, or the run starts and
the beat is taken after it. A command that is not taken as a run is refused: bist_refused is set,
bist_done and bist_pass are low, BIST_CYCLES and the BIST results keep the last run's values, and
traffic goes on. A command while a run is in progress is ignored.

A run tests all 96 macros in parallel with March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0,
up r0), first on a solid background and then on a checkerboard, in which bit i of word a is written as
d XOR ((i XOR a) AND 1). The 64-word macros skip addresses 64 to 127. The result of each macro is a fail
flag and the address of the first read that mismatched. A run ends within 20,000 core cycles of the
command. While it runs, ``op_in_ready`` and ``acc_in_ready`` are low and ``el_out_valid`` and
``acc_out_valid`` are low. Afterwards every slot, plane and buffer is empty, every reference set is
free and unwritten, and the next tile of each operand takes set 0. Register accesses are served
during a run.

Resets
------

Each reset pin passes through a two-stage synchronizer into its own clock domain. Hold ``rst_n`` low for
at least 16 ``clk`` cycles and ``reg_rst_n`` low for at least 4 ``reg_clk`` cycles, with the clocks
running.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core is in reset from at most 6 cycles after the pin falls until at most 8 cycles after it
       rises. While in reset ``op_in_ready``, ``acc_in_ready``, ``el_out_valid`` and ``acc_out_valid``
       are low. Every tile, strip, slot, plane and set state is dropped, every set becomes unwritten,
       a BIST run is aborted, and STATUS, BIST_CYCLES and the BIST results are cleared. On an idle unit
       ``op_in_ready`` and ``acc_in_ready`` are high by the time the core is out of reset. The
       register port is not reset. An access in flight completes with defined data (the reset values
       of core registers), and a write in flight may or may not take effect. A new request is taken
       once the core is out of reset
   * - ``reg_rst_n`` alone
     - The register port is in reset from at most 3 ``reg_clk`` cycles after the pin falls until at
       most 3 after it rises. ``reg_ack`` and ``reg_rdata`` are 0 while in reset. Both sides of the
       register port are reset, an access in flight is dropped, and a write in flight may or may not
       take effect. Traffic, a BIST run and STATUS go on unchanged

No port accepts a transfer while the logic behind it is in reset. A beat or access offered in the first
cycle after a reset ends is taken once the logic is ready, and is never lost.

Scan
----

In shift mode ``clk`` and ``reg_clk`` both run at 100 MHz, ``scan_mode`` holds every clock gate open
and ``scan_en`` selects shift. Every flop is on one of the 532 chains, none longer than 300 flops.
Register-port flops on ``reg_clk`` are on chains of their own.
