clock-entry-study
=================

Layout builds of the top at 4 threads on the RTL of commit cf7e651, with the slice of
slice-signoff-5 (final DEF ``7afa7564...``, unchanged byte for byte in every build here). The
build before the change is the flow of cf7e651 with the clock at the middle of the north edge.
Its final DEF (``9b9d6229...``) is the one that top-signoff-3 read, so its counts are those of that
run. The build after it is the flow of commit 0d804b9, with the clock at the middle of the west edge
and the farthest slice hung on the clock pin's own net (final DEF ``dbe0f511...``). Timing figures
are the flow's own, on extracted wires unless the stage says otherwise.

Cause
-----

With the clock pin at the middle of the north edge, the tree ran a trunk of about 380 um down to
the middle of the die before its first split, and the southmost slice's clock pin lay 863 um from
the pin. The registers' tree came to 647 ps at the clock tree stage, while u_slice7's port registers
could not be reached before 709 ps. Every input's hold check launches at the reference register's
early arrival and captures at its own register's late arrival, and the timer gives an input delay no
credit for the shared tree (``clock reconvergence pessimism 0.00`` on every input path), so the
derates act on the whole latency: the reference register's late and early arrivals stood 92 ps apart
at SS and 55 ps at FF.

From the middle of the west edge the trunk to the middle of the die is 125 um and the farthest slice
pin 584 um away. Hung on the root net, that slice (u_slice0) still came 34 ps late, because the root
buffer takes about 30 ps, so the flow now lets a slice hang on the clock pin's own net as well. The
derivation is in the specification (Clocks and resets, Clock entry and hold).

Lines from the clock tree logs::

  before: cts: u_slice7 on clknet_0_clk at 34.7 ps, 863 um away, 15 repeaters, estimate 472.9 ps for 408.9 ps
  before: cts: slow u_slice7 clock pin 479.8 ps, port registers 709.1 ps, registers here 647.2 ps, 62.0 ps apart
  after:  cts: u_slice0 on clk at 0.0 ps, 584 um away, 10 repeaters, estimate 319.3 ps for 304.7 ps
  after:  cts: slow u_slice0 clock pin 319.3 ps, port registers 548.6 ps, registers here 554.9 ps, -6.3 ps apart

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - North entry (before)
     - West entry, slices on the root net
     - West entry (after)
   * - Register mean at the clock tree stage, SS / FF
     - 647.3 / 401.0 ps
     - 546.0 / 322.9 ps
     - 555.7 / 327.6 ps
   * - Slice port registers against the registers at the tree stage, SS
     - -8.0 to +62.0 ps
     - -7.1 to +33.9 ps
     - -7.1 to +6.4 ps
   * - Hold cells at the clock tree stage
     - 13,822
     - 10,078
     - 9,888
   * - Register mean, routed, SS / FF
     - 601.4 / 368.4 ps
     - not routed
     - 516.4 / 301.4 ps
   * - Register spread, routed, SS
     - 578.8 to 627.4 ps
     -
     - 491.3 to 541.9 ps
   * - Slice port registers behind the mean, routed, SS / FF
     - +2.7 to +76.7 / -14.2 to +43.3 ps
     -
     - +0.2 to +28.6 / -6.8 to +23.8 ps
   * - Reference register, late less early arrival, SS / FF
     - 92.3 / 54.5 ps
     -
     - 80.6 / 44.2 ps
   * - Mean hold need of the data inputs at FF, ``op_in`` / ``acc_in``
     - 63.6 / 55.7 ps
     -
     - 54.8 / 52.8 ps
   * - Hold cells in the final netlist
     - 34,481
     -
     - 24,558
   * - Delay cells (HB1xp67 to HB4xp67) in the final netlist
     - 31,495
     -
     - 24,318
   * - Hold cell area, of the top's own cell area
     - 2,394 of 17,125 um2 (14.0%)
     -
     - 1,724 of 16,483 um2 (10.5%)
   * - Worst setup slack, SS (TNS, failing ends)
     - -95.5 ps (-5,478 ps, 276)
     -
     - -116.8 ps (-5,128 ps, 216)
   * - Worst hold slack, SS / FF
     - +24.1 / +9.4 ps
     -
     - +10.5 / +7.7 ps
   * - Clock tree nodes at the tree stage
     - 651
     - 885
     - 886

The hold cells of the final netlists by the paths that they pad (``make hold-cells``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Before
     - After
   * - Inputs to their port registers
     - 9,989
     - 10,644
   * - Scan hops from register to register
     - 13,912
     - 6,640
   * - Slice outputs into the top
     - 5,715
     - 3,866
   * - Registers to outputs
     - 3,143
     - 2,035
   * - Others
     - 1,722
     - 1,373

Port register skew, the spread of each interface's port registers about their own mean on the
routed top (``make port-skew``), SS and FF:

.. list-table::
   :header-rows: 1

   * - Interface
     - Port registers
     - Before, SS
     - Before, FF
     - After, SS
     - After, FF
   * - ``op_in``
     - 4,250
     - -12.8 / +15.5 ps
     - -9.4 / +14.9 ps
     - -15.1 / +14.1 ps
     - -8.5 / +11.8 ps
   * - ``acc_out``
     - 601
     - -7.6 / +15.7 ps
     - -8.8 / +13.9 ps
     - -17.9 / +15.6 ps
     - -10.7 / +13.8 ps
   * - ``el_out``
     - 1,309
     - -10.4 / +19.7 ps
     - -14.5 / +11.7 ps
     - -15.9 / +13.2 ps
     - -9.1 / +10.3 ps
   * - ``acc_in``
     - 4,225
     - -6.7 / +21.3 ps
     - -9.3 / +12.9 ps
     - -17.8 / +14.7 ps
     - -9.9 / +10.5 ps
   * - ``reg``
     - 46
     - -2.9 / +7.3 ps
     - -3.1 / +8.9 ps
     - -1.9 / +5.9 ps
     - -2.1 / +7.9 ps

Both builds pass the 30 ps limit everywhere. The check leaves out the clock gates whose enables the
handshake pins drive (235 for ``op_in`` after the change). On the clock tree database with the
register that ``op_in_data[0]`` ends at clocked through four more buffers (``make port-skew-bad``)
it fails as it must::

  port_skew: op_in   slow mean  555.7 ps,  546.7 to  646.1 ps (-8.9 / +90.4), 1 beyond 30 ps: FAIL
  port_skew:   g_slice[0].u_west.u_operand_queue.g_entry[0].value[0]$_DFF_P_/CLK +90.4 ps from the mean
  port_skew: FAIL, 2 interface corners with a port register beyond 30 ps of their mean

Open
----

* Setup is worse at its worst end: -116.8 ps against -95.5 ps, from ``acc_out_ready`` to u_slice0's
  west part (-62.5 ps before), and ``el_out_ready`` fell from -57.9 to -84.0 ps, ``acc_in_afree``
  from -17.8 to -40.0 ps and ``acc_in_data`` from +2.4 to -6.3 ps. ``op_in_valid``,
  ``op_in_format``, ``acc_in_release`` and ``op_in_data`` gained 17 to 33 ps, and TNS and the count
  of failing ends fell. The ``acc_out_ready`` trunk runs about 65 um south of its pin to an inverter
  and back north, which the buffering of that net decided. It was not looked into further.
* After routing the slices stand 0 to 29 ps behind the registers at SS, where the tree stage had
  them within 7 ps: routing sped the register tree by 39 ps and the slices' clock pins by 22 ps on
  average.
* The input padding did not fall. The data inputs' need fell 3 to 9 ps at FF, and both builds
  leave them about 40 ps of mean hold slack at FF above it.
* The timer's lack of credit for the shared tree on inputs was read in the flow's own reports. The
  sign-off timer was not run on these layouts, and no sign-off check was run.
* The layout check of the placed top (``make ci-layout-top``) passes with the clock on the west
  edge and fails on the placed top before the change (``clk on north, not west``). The build was not
  made on the restaged RTL.
