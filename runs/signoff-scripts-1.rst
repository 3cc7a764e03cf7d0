signoff-scripts-1
=================

``make THREADS=8 FLAT_JOBS=1 FLAT_THREADS=3 signoff-scripts`` at commit 6a530a5 (flow of commit
8716093), on the final layouts (slice DEF ``2ea907cd...``, top DEF ``ca06e3ba...``), on three
cores pinned beside the top's whole run top-signoff-7 (00:12 to 01:06). It ran the project's own
steps: flat timing, the scan shift, reset and MBIST simulations of the routed netlists, the slice
budget check and the layout check. Five of six passed; the slice budget check failed as listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flat-timing
     - Pass in func, mbist and shift at SS and FF (one session at a time, 2,697 s): setup +5.6 ps
       at SS (top paths; slice paths +28.9 ps), hold +5.3 ps at FF; 142,049 of 142,049 register
       clock pins timed in every session; macro input setup margin 98.0 ps (limit 60); SLVT
       share 4.1% slice, 8.0% top, 5.0% flat
   * - scan-sim
     - Pass: the slice's 52 chains and the top's 532 chains shift with their lengths
   * - xcheck
     - Pass: no control output unknown after reset (ten outputs)
   * - mbist-gate
     - Pass: one command, march 2,764 cycles; 96 of 96 macros pass; with a fault planted in slice 3,
       macro 5, that macro fails at address 37 and the other 95 pass
   * - slice-budgets
     - Fail (listed): 58 of 112 slice and port group lines miss the 300 ps and 400 ps budgets,
       worst setup -126.8 ps (``u_slice2`` ``el_scale[22]``, shift SS), worst output hold -91.6 ps
       (``u_slice0`` ``el_data[55]``, shift SS); the count is that of the layout before
       (slice-budgets-3)
   * - check-layout
     - Pass: slice 15 of 15, top 14 of 14
