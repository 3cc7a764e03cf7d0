top-taps-trial
==============

``signoff run --only electrical,slack,clocks`` with 8 cores, started at 18:08, on the final top:
the top that the flow of commit e658d43 builds (top DEF ``67e4d62c...``, GDS ``cb8d728e...``) on the
slice of slice-signoff-10. Its taps, routed repair and finishing stages were run with make's own
command lines into a scratch folder, since the build folder's top was then being read by
top-signoff-9, and the configuration was a copy of ``signoff/opstage.toml`` whose ``def`` and
``gds`` named that folder; a fresh clone's ``make ci`` later built the same DEF and GDS byte for
byte (landing-trial-11). A partial run is no sign-off.

The taps stage on this layout kept both gate taps: the ten gates of the first group on a BUFx12f
fed from ``clknet_5_5_0_clk`` 69 um away, their 58 port registers -15.4 to -4.3 ps from the mean,
and the two of the second fed from ``clknet_5_4_0_clk`` 87 um away, +13.7 to +19.6 ps; all 5,111
port registers -23.4 to +25.9 ps around the mean of 530.1 ps, slew at most 75.9 ps at SS on the tap
nets. The routed repair ended at +8.7 ps setup (SS) and +5.1 ps hold (FF), 0 router violations.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - Pass, 19 of 19 items (top-signoff-9 failed 3 on the first gate tap's 225.7 ps edge); the
       worst slew is 157.9 ps at SS on ``clkbuf_leaf_10_clk/A``, against 200 ps
   * - slack
     - Pass, 54 of 54 items: setup +3.2 ps at SS in func and mbist
       (``u_relay_middle.back_q[11]``), hold +1.6 ps at FF in every mode
       (``g_slice[0].u_east.u_accum_queue.g_entry[2].value[251]``, behind a gate that the taps
       stage clocks earlier), +5,766 ps setup in shift at FF; read from the run's timing reports
   * - clocks
     - Not ended: it waits on the timing audits, two of which (func and mbist at SS, one thread
       each) had run from 19:14 when the run was stopped at 20:18 for landing
