signoff-scripts-2
=================

``make THREADS=8 FLAT_JOBS=1 FLAT_THREADS=3 signoff-scripts`` at commit 08a8abd, on the final
layouts (slice DEF ``2ea907cd...``, top DEF ``bb6b7e4d...``, the top with the taps stage of
top-clock-taps-study), on three cores pinned beside the top's whole run top-signoff-8 (05:15 to
06:39). Five of six steps passed; the slice budget check failed as listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flat-timing
     - Pass in func, mbist and shift at SS and FF (one session at a time, 4,078 s): setup +5.7 ps
       at SS (top paths; slice paths +28.9 ps), hold +5.2 ps at FF (top; slice +10.1 ps); 142,049
       of 142,049 register clock pins timed in every session; macro input setup margin 98.0 ps
       (limit 60); SLVT share 5.0% of the unit; the port budgets' reference register at SS is
       ``g_slice[0].u_west.u_result.u_queue.g_entry[2].value[11]`` at 532.5 ps, the mean of the
       top's registers, where the mean over every register of the unit is 549.8 ps
   * - scan-sim
     - Pass: the slice's 52 chains (262 to 263 flops) and the top's 532 chains (50 to 285) shift
       with their lengths
   * - xcheck
     - Pass: no control output unknown after reset (ten outputs)
   * - mbist-gate
     - Pass: one command, march 2,764 cycles; 96 of 96 macros pass; with a fault planted in slice 3,
       macro 5, that macro fails at address 37 and the other 95 pass
   * - slice-budgets
     - Fail (listed): 58 of 112 slice and port group lines miss the 300 ps and 400 ps budgets,
       worst setup -127.0 ps (``u_slice2`` ``el_scale[22]``, shift SS), worst output hold -91.6 ps
       (``u_slice0`` ``el_data[55]``, shift SS)
   * - check-layout
     - Pass: slice 15 of 15, top 14 of 14

``make hold-cells`` on the same top: 32,626 hold cells of 2,248 um2 among 135,026 cells (10.7% of
the cell area) and 33,223 delay cells in all; 8,201 on inputs to their port registers and 16,238
on scan hops.
