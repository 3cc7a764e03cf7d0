Design review
=============

The rows below are the faults found in the unit's plan before design work began, when the plan was
read against the requirements and concrete cases were worked through it. Each row gives the failing
case, the fix that Operand staging unit specification now carries and the test or run that covers
it. Rows 16 and 17 came from a second reading of the plan. Rows R2-1 to R2-3 were found in the top's
second revision, which puts a register beside every handshake and control pin, and their fixes are
in commit ef941f5.

A bench run is named by its plusarg (``+test=NAME``), and a layout run by the name of its run record.

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 30 28

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - high
     - ``el_out_ready`` low for one cycle reached the station parts only through two registers, so the
       refused beat left the pins and the tile arrived a row short. ``acc_out_ready`` failed the same way.
     - The ready pin drives each station part's clock gate directly. Registered copies stop the
       slices, and a buffer sized from the loop latency holds the beats in flight. The second
       revision replaces this fix with a ready latency of two. Each ready pin is sampled by a
       register beside it, every beat presented is taken, and the receiver keeps two places. The
       egress buffers have seven entries, with hold at two.
     - ``+test=backpressure`` (random and long stalls on both output ports, every beat checked).
       Slow-corner slack of the ready paths in the first placed top. In the routed top
       (top-signoff-3) the ready pins' paths to the station parts miss setup at the slow corner
       (``acc_out_ready`` -71.0 ps on 29 ends, ``el_out_ready`` -62.0 ps on 24), listed open. At
       commit ef941f5 ``+test=backpressure`` fails until the bench's receivers follow the ready
       latency of two. With the bench's receivers brought to that rule (bench-ready-latency),
       ``+test=backpressure`` passes in the sign-off bench of top-signoff-5, and the ready paths meet
       setup at the slow corner there (+5.9 ps worst over the top).
   * - 2
     - high
     - With A, A, B, B and a long tensor-array latency, tile i+2 rewrote Ra while the accumulator tile
       of pair i was still being rescaled. An accumulator tile that came first after reset read
       unwritten words.
     - Four Ra and four Rb sets taken in turn, named by ``el_out_ref`` and freed by the accumulator
       tile. Unwritten sets read as 127 and set ``ref_error``.
     - ``+test=refsets``
   * - 3
     - high
     - With three A tiles in a row, egress of tile n started late enough that its last reads met the
       first writes of tile n+2 on the same single-port banks.
     - Egress starts the cycle after the last bank write, and a slot takes a new tile only after its
       previous tile has been read out.
     - ``+test=aaaa`` and ``FIGURE operand_latency`` from ``+test=latency``
   * - 4
     - high
     - A B beat needs sixteen column scales per slice, and ``el_out_scale`` has 32 bits per slice.
     - A block's column scales go out in its first four beats, and the tensor array applies them when
       the block is complete.
     - ``+test=bbb`` and ``+test=fp4`` check ``el_out_scale`` on every B beat
   * - 5
     - high
     - The scale banks' pin edge stood 0.28 um from another macro, so their pins could not escape, and
       the accumulator buffers did not fit their column.
     - A new column plan with a 7 um channel on the scale banks' pin side. The slice was then about
       200 x 98 um. The final outline is given in the specification, section Floorplan.
     - Floorplan picture and global route of the first placed slice
   * - 6
     - medium
     - The tensor array needs Rb[n] early, but it depends on the last K block.
     - Rb goes east in beats 4 to 7 of the tile's first block.
     - ``+test=bbb`` checks the Rb beats
   * - 7
     - medium
     - ``rst_n`` asserted just after the core raised ``ack`` for a register read, so the read could be
       lost or return reset data depending on the clock phase.
     - The register port's core side is reset by ``reg_rst_n`` only. A core reset stops new requests.
     - ``+test=resets``
   * - 8
     - medium
     - BIST started while a complete A tile waited for ``el_out_ready``, and the tile left east as the
       march background.
     - BIST starts only on an idle unit. Every port is closed during the run, and all state is empty
       afterwards.
     - ``+test=bist``
   * - 9
     - medium
     - The transposer's flops and muxes overfilled a 40 um column walled off by the A banks.
     - The column is 50 um wide. It became 57.7 um in the final floorplan (specification, section
       Floorplan).
     - Placement density map of the first placed slice
   * - 10
     - medium
     - Macro inputs need 55 ps of hold with the derate, and a small clock offset shrinks at the fast
       corner.
     - The banks are clocked about 100 ps ahead of their input registers, set from the fast-corner hold
       report.
     - Fast-corner hold report at every macro input in ``func`` and ``mbist`` on the first routed slice
       (slice-route), and hold in every mode at FF in slice-signoff-5 (+9.8 ps worst)
   * - 11
     - medium
     - In 12 um station strips the rows beside a slice were too short for tap cells.
     - 16 um strips. The top was then about 232 x 894 um. The final outline is given in the
       specification, section Floorplan.
     - ``signoff run --early`` tap rule on the first placed top, and the placement check of the
       routed top (top-signoff-3)
   * - 12
     - low
     - A block whose largest value lies in [2^-120, 2^-119) got scale -1 (the NaN code). An all-zero
       block got 2^121. Rescale turned subnormals and zero into other values.
     - The scale is clamped at 0, an all-zero block gets 0, and rescale gives zero for zero and
       subnormal inputs.
     - ``+test=fpedge`` and the model's own directed cases
   * - 13
     - low
     - With one write address for all lanes, the first beat of a group overwrote bytes of the previous
       group that had not drained.
     - Every nibble lane has its own write and read address.
     - ``+test=bbb``
   * - 14
     - low
     - The accumulator buffer is read a row at a time, so a strip's sixteen scales cannot leave with
       their elements.
     - The scales go out in the strip's first sixteen beats, and the receiver holds the elements.
     - ``+test=workload`` checks ``acc_out_scale`` positions
   * - 15
     - low
     - The plan's counts of stages, top flops and top chains disagreed.
     - Counts corrected.
     - First synthesis counts at both levels (run first-synthesis), and the chain-length check
   * - 16
     - high
     - A sum over several K tiles (K = 640: five A and five B tiles) returns its accumulators only after
       the fifth pair. A4 needs Ra set 0, which only an accumulator tile could free, so ingress hung.
     - Release-only beats (``acc_in_release``) free sets apart from accumulator tiles. The tensor array
       realigns its running sum to each new pair and then releases the older sets.
     - ``+test=refsets`` runs a five-pair sum with release-only beats
   * - 17
     - high
     - A BIST command after A0 and B0 had gone east overwrote the scale banks, which held the sets that
       the returning accumulator tile named, so every result was off by a factor of 64. Waiting for all
       sets to be free instead could hang if the command came between A0 and B0.
     - The march starts only when no tile is staged and no set is in use. Otherwise the command is
       refused with ``bist_refused`` and traffic goes on. The sets are unwritten after the march.
     - ``+test=bist`` (refused command with traffic continuing)
   * - R2-1
     - high
     - ``acc_hold`` rises at a strip boundary while the tensor array sends every cycle. With a pin
       register in front of the two-entry accumulator queue and the ready rule unchanged, a third
       beat overwrites the held strip's first beat. The operand queue loses a tile's first beat the
       same way under ``op_hold_a`` or ``op_hold_b``.
     - Every ingress ready rule counts the pin register and a beat for each cycle of ready. The
       operand queue keeps four entries and the accumulator queue gets a third.
     - ``+test=holds`` drives the workload at full rate on both inputs against output stops of 200
       to 711 cycles, with every beat checked, and ``make bench-holds`` counts the slices' hold
       rises while beats were still being taken at the pins (bench-ready-latency). The sign-off
       bench of top-signoff-5 passes it, with ``FIGURE acc_tile_cycles`` at 256.
   * - R2-2
     - medium
     - The reset synchronizer and the BIST controller in the north band put a register beside
       slice 7 at least 831 um away. Two hops of about 415 um fail at the slow corner (BIST status
       registers -37.3 ps, ``reset_middle`` -75.0 ps in top-signoff-3), and four hops would break
       the reset bound.
     - The core reset synchronizer and the BIST middle relay stand at the middle of the height,
       with a north relay and one relay for each half, so every hop is about two slices and the reset
       tree keeps its depth. The BIST settle and drain counts are recounted (14 and 16 cycles).
     - Every reset and BIST stage of the routed top meets setup at the slow corner in top-signoff-5
       (+5.9 ps worst over the top). ``+test=resets`` checks the bound of 6 cycles to closed ports
       and that no beat is lost across ``rst_n``, and passes in the same run. The reset X check and
       the gate-level MBIST run pass on the final netlists (top-signoff-4, ``make netlist-sim``),
       the march taking 2,764 cycles.
   * - R2-3
     - medium
     - The pin registers add about 3,000 flops and the deeper queues about 2,100 more, so 96 top
       chains would average 297 to 319 flops against the limit of 300.
     - Chains recounted: 116 top chains for the 32,705 top flops of synthesis at commit ef941f5,
       532 scan ports.
     - On the final layouts, ``make check-layout`` finds 116 top chains on 116 scan ports, and the
       scan shift simulation shifts all 532 chains with their lengths, the longest top chain 284
       flops (top-signoff-4).
