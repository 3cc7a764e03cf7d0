flat-timing-7
=============

Flat timing (``make THREADS=8 flat-timing``, two sessions at a time with two threads each, at low
priority, 04:09 to 05:01) of the top of top-decap-fill-1 (top DEF ``93515c1e...``) on the final
slice (slice DEF ``c02512b9...``), at commit c4835fb. It passes in func, mbist and shift at SS and
FF, every one of the 142,081 register clock pins timed in every session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func and mbist, SS
     - +8.64 ps (top paths; slice paths +11.71 ps)
   * - Hold, func and mbist, FF
     - +5.02 ps (top; slice +10.35 ps)
   * - Hold, SS
     - +12.40 ps (slice; top +24.56 ps)
   * - Shift, setup SS and hold FF
     - +4,339.95 ps and +5.02 ps
   * - Macro input setup margin, func SS
     - write data +103.91 ps (``u_slice4/u_accum.u_buffer0.u_macro/wd_in[44]``), address +125.01 ps;
       limit 60 ps
   * - SLVT share
     - 5.12% of the unit, 6.01% of the top
   * - Port budget reference register, SS
     - ``g_slice[2].u_west.u_operand_queue.g_entry[1].value[13]`` at 529.11 ps

These are the figures of signoff-scripts-3 on the top with plain fillers to within 0.1 ps (setup
+8.7, hold +5.1 ps there). The first attempt of the whole sign-off run top-signoff-11 shared the
machine with this run and was stopped by the kernel's out-of-memory killer at 04:27, 19 minutes
in: the sign-off command's own process held 16.8 GB and the two flat sessions 4.5 GB each.
