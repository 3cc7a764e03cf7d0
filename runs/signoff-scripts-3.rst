signoff-scripts-3
=================

The project's own checks on the final layouts (slice DEF ``c02512b9...``, top DEF ``67e4d62c...``),
run step by step and not as ``make signoff-scripts``: the build folder's top was then being read by
top-signoff-9, and its stamps had been changed by a ``make`` with another thread count (that run's
record), so that any step with layout prerequisites would have rebuilt both levels under it. Each
step ran its own command with the final top's files, which lay in a scratch folder
(top-taps-trial): ``make flat-timing`` and ``make netlist-sim`` with ``TOP_NETLIST``, ``TOP_SPEF``,
``TOP_DEF`` and ``GATE_TOP_NETLIST`` pointed there (FLAT_JOBS=2, FLAT_THREADS=2, 18:11 to 19:11),
and the port skew and hold cell scripts with the command lines that ``make port-skew`` and
``make hold-cells`` give, on the scratch folder's database and parasitics. The slice budget check
and the layout check were not run here; the layout check passed on both placed levels in
landing-trial-11.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - flat-timing
     - Pass in func, mbist and shift at SS and FF: setup +8.7 ps at SS (top paths; slice paths
       +11.8 ps), hold +5.1 ps at FF (top; slice +10.4 ps); 142,081 of 142,081 register clock pins
       timed in every session; macro input setup margin 103.9 ps (write data; limit 60); SLVT share
       5.1% of the unit (slice 4.9%, top 6.0%); the port budgets' reference register at SS is
       ``g_slice[5].u_east.u_element.u_queue.g_entry[1].value[8]`` at 529.0 ps
   * - scan-sim
     - Pass: the slice's 52 chains (262 to 263 flops) and the top's 532 chains (50 to 285) shift
       with their lengths and inversion
   * - xcheck
     - Pass: no control output unknown after reset (ten outputs)
   * - mbist-gate
     - Pass: one command, march 2,764 cycles; all 96 results as expected, clean and with a fault
       planted in slice 3, macro 5
   * - port skew (``scripts/port_skew.tcl``)
     - Pass: every interface's port registers within 30 ps of its own mean at SS and FF; the widest
       ``el_out``, -18.7 / +20.5 ps at SS and -22.0 / +17.9 ps at FF (on the top of commit 548df1d
       it passed too, at -19.0 / +23.4 ps at SS)
   * - hold cells (``scripts/hold_cells.tcl``)
     - 38,224 hold cells of 2,604 um2 among 139,443 cells (12.3% of the cell area), 37,694 delay
       cells in all; 8,159 on inputs to their port registers and 19,180 on scan hops
